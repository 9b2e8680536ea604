==============================
Release 1.1 run (F6 and views)
==============================

Release 1.1 is commit e06f9fb. One release run built it from a clean clone:

#. ``make gds eco THREADS=8`` and ``make signoff RECORD=1 THREADS=10``, both
   levels and the project's own checks (run F6, ``signoff_f6.rst``);
#. ``make views eco-views THREADS=8``, the hand-off views of both levels;
#. ``signoff run signoff/whitefish_rbin.toml --release`` and ``signoff run
   signoff/whitefish_rbin_eco.toml --release``, each with its own ``--out``
   and 7 threads, side by side.

Later commits change only documents, run records and notes in ``tools/``.
Release 1.1 supersedes release 1.0 (commit a5ab308, ``release_1_0.rst``),
whose kit-update level was not signed off because its frozen flow already
held one of the update's bans (plan review finding R21).

Verdicts as printed
===================

.. table:: Verdicts of the release run

   ==========================  ======================================================
   Run                         Last line as printed
   ==========================  ======================================================
   F6, frozen level            SIGNOFF PASS whitefish_rbin: 28 passed; not
                               applicable: frozen, antenna, rebuilt, levels, faults,
                               record
   F6, ECO level               SIGNOFF PASS whitefish_rbin_eco: 29 passed; not
                               applicable: antenna, rebuilt, levels, faults, record
   release, frozen level       SIGNOFF PASS whitefish_rbin: 29 passed; not
                               applicable: frozen, antenna, rebuilt, levels, faults
   release, ECO level          SIGNOFF PASS whitefish_rbin_eco: 30 passed; not
                               applicable: antenna, rebuilt, levels, faults
   ==========================  ======================================================

The own checks of F6 all passed: the floorplan and scan target check with the
IR feed points, the four-state reset simulation (12 of 12), the scan shift
through all eight chains of both levels' netlists, the clock report, and the
ECO check (3 of 3, with 3 banned instances found in the signed-off database
and none left). In the release runs the ``record`` check compared 30 figures
of each level with those F6 wrote and found them equal, and the ECO level's
``frozen`` check passed its seven items against the signed-off DEF. Report
lines are in ``excerpts/release_1_1.txt``.

Views
=====

Both levels' views were written: GDS, the LEF cut to the L, Liberty at SS,
TT and FF, netlist, SPEF and SDC. Each timing model was written in a session
of its own corner. The LEF check passed on both (12 of 12 each). The two
levels' LEFs differ in nothing that the check reads, since the ECO kept pins,
outline and obstructions.

Figures against run F6
======================

.. table:: Release runs against F6

   ====================================  ================  ================
   Figure                                F6                release
   ====================================  ================  ================
   frozen: worst setup, func at SS       +110.7 ps         +110.7 ps
   frozen: worst hold, both modes, FF    +5.0 ps           +5.0 ps
   frozen: IR drop, worst rail           1.10%             1.10%
   frozen: power, workload at TT         82.4 mW           82.4 mW
   ECO: worst setup, func at SS          +100.3 ps         +100.3 ps
   ECO: worst hold, both modes, FF       +5.5 ps           +5.5 ps
   ECO: IR drop, worst rail              1.10%             1.10%
   ECO: cells resized, added, removed,   3, 0, 0, 0        3, 0, 0, 0
   moved
   coverage, lines and branches          100%, 100%        100%, 100%
   mutants caught                        29 of 30, 20 of   29 of 30, 20 of
                                         20                20
   throughput                            3.2002 G/s        3.2002 G/s
   DRC deck, judged markers              0                 0
   ====================================  ================  ================

Nothing changed between F6 and the release runs, as the ``record`` check
confirms. The run took 7 minutes for synthesis and the stages, 77 minutes for
both levels' sign-off and own checks on 10 threads, 2 minutes for the views
and 44 minutes for the two release runs side by side.

Not run or not checked
======================

The release runs judge the same sample of DRC windows as F6 (107 of 532, the
draw of seed 0). Further draws over the windows of the notch pins are in
``signoff_f6.rst``. The SRAMs' typical-only views make every figure that rests
on them an estimate. The views were checked by the project's LEF check and
not read into a chip-level flow. The TT timing model was not compared with
sign-off's TT timing.
