==================================
Release 1.2 run (R3): three levels
==================================

Release 1.2 adds the 1.0 GHz grade to the two 800 MHz levels of release 1.1.
One release run built commit f010bf4 from a clean clone, in two chains side
by side:

#. The 800 MHz levels: ``make gds eco THREADS=8``, ``make signoff RECORD=1
   THREADS=6`` (both levels' whole sign-off and the project's own checks),
   ``make views eco-views THREADS=4``, then ``signoff run --release`` on
   ``signoff/whitefish_rbin.toml`` and ``signoff/whitefish_rbin_eco.toml``,
   each with its own ``--out`` and 5 threads, side by side.
#. The grade: ``make gds-1ghz THREADS=6``, then, once the other chain's
   flow had built the ECO level that the grade's ``frozen`` check reads and
   15 minutes after the 800 MHz sign-off had started, ``make signoff-1ghz
   RECORD=1 THREADS=5`` (the whole sign-off and the project's own checks),
   ``make views-1ghz THREADS=4`` and ``signoff run --release`` on
   ``signoff/whitefish_rbin_1ghz.toml`` with 5 threads.

The later start kept the two sign-off runs from writing ``signoff.csv`` at the
same moment. The commits after f010bf4 change a make prerequisite of the
grade's bench, so that ``make test`` builds the grade's kit first (daeeb07),
and documents and run records. Neither touches what the release run built.

Verdicts as printed
===================

.. table:: Verdicts of the release run

   ==========================  ======================================================
   Run                         Last line as printed
   ==========================  ======================================================
   800 MHz, frozen level       SIGNOFF PASS whitefish_rbin: 28 passed; not
                               applicable: frozen, antenna, rebuilt, levels, faults,
                               record
   800 MHz, ECO level          SIGNOFF PASS whitefish_rbin_eco: 29 passed; not
                               applicable: antenna, rebuilt, levels, faults, record
   1.0 GHz grade               SIGNOFF PASS whitefish_rbin_1ghz: 29 passed; not
                               applicable: antenna, rebuilt, levels, faults, record
   release, frozen level       SIGNOFF PASS whitefish_rbin: 29 passed; not
                               applicable: frozen, antenna, rebuilt, levels, faults
   release, ECO level          SIGNOFF PASS whitefish_rbin_eco: 30 passed; not
                               applicable: antenna, rebuilt, levels, faults
   release, 1.0 GHz grade      SIGNOFF PASS whitefish_rbin_1ghz: 30 passed; not
                               applicable: antenna, rebuilt, levels, faults
   ==========================  ======================================================

The project's own checks all passed on every level: on the 800 MHz levels the
floorplan and scan target check with the IR feed points, the four-state reset
simulation, the scan shift through the eight chains of both netlists, the
clock report and the ECO check; on the grade the floorplan check (with its
ceiling of 60%, and its failure on the doubled netlist), the four-state reset
simulation at 1.0 ns (12 of 12), the scan shift through its eight chains, the
clock report, the banned-instance count (0 of 75,790) and the path classes.
Report lines are in ``excerpts/release_1_2.txt``.

The 800 MHz levels as released
==============================

Plan review finding R23 asks that the grade leave the 800 MHz levels as
released. Their RTL, constraints and flow settings are unchanged since
release 1.1. The sign-off configurations now hold the functional and shift
modes and the ``core_rst_n`` budget themselves, where the shared part held
them, with the same values. The release run rebuilt both levels from the
clean clone, and their final DEFs are byte for byte those of release 1.1's
layouts. The 800 MHz rows that ``make signoff RECORD=1`` wrote into
``signoff.csv`` equal release 1.1's. In the release runs the ``record`` check of each
800 MHz level compared 30 figures with those rows and found them equal, and
the ECO level's ``frozen`` check passed its seven items, with the same 3
cells resized as in release 1.1.

The grade
=========

The grade's layout is byte for byte that of run G1 (``signoff_g1.rst``), so
its figures are G1's, now from one whole run: setup +52.6 ps at SS, hold
+6.9 ps at FF in both modes, IR drop 1.37% and 1.30%, 102.7 mW on the
sustained workload at TT, and 4.0003 G levels/s with no drop or stall. Its
``frozen`` check passed its four items against the released ECO level's DEF
(0 changes), and the hand-off LEF of the grade is byte for byte the ECO
level's. In the release run the ``record`` check compared the grade's
figures with the row that its sign-off had just written. It found all 30 equal.

Views
=====

All three levels' views were written: GDS, the LEF cut to the L, Liberty at
SS, TT and FF, netlist, SPEF and SDC, each timing model in a session of its
own corner. The LEF check passed on each (12 of 12). The grade's timing
models come from its own constraints (``core_clk`` at 1.0 ns, ``core_rst_n``
at 170 ps) and its wires as extracted with the update's rules.

Time
====

The flows of both chains took 5 minutes. The 800 MHz levels' sign-off and
own checks took 2 hours 1 minute on 6 threads, beside the grade's, which took
70 minutes on 5 threads. The views took 1 to 3 minutes a level. The grade's
release run took 79 minutes on 5 threads, and the two 800 MHz release runs
65 and 68 minutes side by side, also on 5 threads each. The whole run took
3 hours 17 minutes, with ``make test`` (22 minutes, ``ci.rst``) and two DRC
draws on the grade beside it.

Not run or not checked
======================

The release runs judge the sample of DRC windows of seed 0 (107 of 532).
On the grade's layout the deck also ran with seeds 1 and 2
(``signoff run signoff/whitefish_rbin_1ghz.toml --only drc --seed N``, each
with its own ``--out``). The three draws judged 8 of the 17 windows over the
notch pins whole, (16, 9), (16, 11), (16, 13), (17, 9), (18, 9), (20, 9),
(21, 9) and (22, 9), and 139 of the 259 ``ac_`` pins, by the same pin-shape
test as in ``signoff_f6.rst``, and found no judged marker. The other nine
windows were not drawn for the grade. The SRAMs' typical-only views make every figure that rests on them
an estimate. The views were checked by the project's LEF check and not read
into a chip-level flow.
