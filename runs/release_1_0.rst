==============================
Release 1.0 run (F5 and views)
==============================

Release 1.0 is commit a5ab308. One release run built it from a clean clone:

#. ``make gds eco THREADS=8`` and ``make signoff RECORD=1 THREADS=10``, both
   levels and the project's own checks (run F5, ``signoff_f5.rst``);
#. ``make views eco-views THREADS=8``, the hand-off views of both levels;
#. ``signoff run signoff/whitefish_rbin.toml --release`` and ``signoff run
   signoff/whitefish_rbin_eco.toml --release``, each with its own ``--out``
   and 7 threads, side by side.

Later commits change only documents, run records and notes in ``tools/``.

Verdicts as printed
===================

.. table:: Verdicts of the release run

   ==========================  ======================================================
   Run                         Last line as printed
   ==========================  ======================================================
   F5, frozen level            SIGNOFF PASS whitefish_rbin: 28 passed; not
                               applicable: frozen, antenna, rebuilt, levels, faults,
                               record
   F5, ECO level               SIGNOFF OPEN whitefish_rbin_eco (not signed off): 28
                               passed; open: frozen; not applicable: antenna,
                               rebuilt, levels, faults, record
   release, frozen level       SIGNOFF PASS whitefish_rbin: 29 passed; not
                               applicable: frozen, antenna, rebuilt, levels, faults
   release, ECO level          SIGNOFF FAIL whitefish_rbin_eco (not signed off): 29
                               passed; failed: frozen; not applicable: antenna,
                               rebuilt, levels, faults
   ==========================  ======================================================

The own checks of F5 all passed: the floorplan and scan target check with the
IR feed points, the four-state reset simulation (12 of 12), the scan shift
through all eight chains of both levels' netlists, the clock report, and the
ECO check (3 of 3). In the release runs the ``record`` check compared 30
figures of each level with those F5 wrote and found them equal.

The ECO level's release run fails on one check only: ``frozen``, which the
sign-off command refuses to run because the ECO changed no instance and its
DEF is byte for byte the start it would compare with. A release admits no
open item, so the pending row that stands for this fault of the command does
not hold there, and the check prints as an error. The project's ECO check
(no banned instance, no changed instance, outline, pins and pin order equal)
passed in the same run and stands in for it. The ECO level is therefore not
signed off, although every target is met on it.

Views
=====

Both levels' views were written: GDS, the LEF cut to the L, Liberty at SS,
TT and FF, netlist, SPEF and SDC. The LEF check passed on both (12 of 12
each). Against the stock abstract, which obstructs the whole bounding box,
the check fails::

   FAIL  OBS inside the L      20 rectangles on 20 layers; 20 outside the L, such as LVTN (0 0 277.02 184.68)
   FAIL  OVERLAP is the L      0 rectangles covering 0.0 of 40928.0 um2
   10 passed, 2 failed

and it failed likewise on a copy of the hand-off LEF with its upper M5
obstruction moved 110.808 um east into the notch.

Figures against run F5
======================

.. table:: Release runs against F5

   ====================================  ================  ================
   Figure                                F5                release
   ====================================  ================  ================
   frozen: worst setup, func at SS       +139.2 ps         +139.2 ps
   frozen: worst hold, both modes, FF    +8.2 ps           +8.2 ps
   frozen: IR drop, worst rail           1.10%             1.10%
   frozen: power, workload at TT         82.5 mW           82.5 mW
   ECO: worst setup, func at SS          +131.5 ps         +131.5 ps
   ECO: worst hold, both modes, FF       +8.4 ps           +8.4 ps
   ECO: IR drop, worst rail              1.10%             1.10%
   coverage, lines and branches          100%, 100%        100%, 100%
   mutants caught                        29 of 30, 20 of   29 of 30, 20 of
                                         20                20
   throughput                            3.2002 G/s        3.2002 G/s
   DRC deck, judged markers              0                 0
   ====================================  ================  ================

Nothing changed between F5 and the release runs, as the ``record`` check
confirms. The run took 5 minutes for the stages, 75 minutes for both levels'
sign-off on 10 threads, 1.5 minutes for the views and 53 minutes for the two
release runs side by side.

Not run or not checked
======================

The release runs judge the same sample of DRC windows as F5 (107 of 532, one
draw); two further draws covered 8 of the 17 windows over the notch pins
(``signoff_f5.rst``). The SRAMs' typical-only views make every figure that
rests on them an estimate. The views were checked by the project's LEF check
and not read into a chip-level flow. The TT timing model was not compared
with sign-off's TT timing.
