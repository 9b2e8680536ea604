=================================
Release 1.3 run (R4): five levels
=================================

Release 1.3 adds the two revised levels with STATUS.IDLE,
``whitefish_rbin_idle`` and ``whitefish_rbin_1ghz_idle``, to the three
levels of release 1.2, which it keeps as released. One release run built
commit 7359aff from a clean clone on one machine, with at most three whole
sign-off runs at a time, because each takes 6 to 8 GB for the sign-off
command itself and about 2 GB for each timing process beside it:

#. The flows: ``make gds eco THREADS=8`` and ``make gds-1ghz THREADS=6``
   side by side, then ``make idle-gds-idle THREADS=4`` and ``make
   idle-gds-1ghz-idle THREADS=4`` side by side (the revised levels' ECOs on
   the two start databases just built).
#. The views of all five levels: ``make views eco-views``, ``make
   views-1ghz``, ``make idle-views-idle`` and ``make idle-views-1ghz-idle``,
   each with 4 threads.
#. The whole sign-off of each level with ``RECORD=1`` and the project's own
   checks, 4 threads each: ``make signoff-frozen``, ``make signoff-eco``,
   ``make signoff-1ghz``, ``make idle-signoff-idle`` and ``make
   idle-signoff-1ghz-idle``.
#. ``signoff run CONFIG --release -j 4 --out FOLDER`` on each of the five
   configurations, each once that level's sign-off with ``RECORD=1`` had
   written its rows. The grade's came last, on another machine (below).

Runs started at least 4 minutes apart, and from 13:15 at least 12 minutes
apart, so that no two wrote ``signoff.csv`` at once and the first minutes of
each run, where the memory use peaks, did not fall together.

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
   800 MHz, revised            SIGNOFF PASS whitefish_rbin_idle: 29 passed; not
                               applicable: antenna, rebuilt, levels, faults, record
   1.0 GHz, revised            SIGNOFF PASS whitefish_rbin_1ghz_idle: 29 passed; not
                               applicable: antenna, rebuilt, levels, faults, record
   release, frozen level       SIGNOFF PASS whitefish_rbin: 29 passed; not
                               applicable: frozen, antenna, rebuilt, levels, faults
   release, ECO level          SIGNOFF PASS whitefish_rbin_eco: 30 passed; not
                               applicable: antenna, rebuilt, levels, faults
   release, 800 MHz revised    SIGNOFF PASS whitefish_rbin_idle: 30 passed; not
                               applicable: antenna, rebuilt, levels, faults
   release, 1.0 GHz revised    SIGNOFF PASS whitefish_rbin_1ghz_idle: 30 passed; not
                               applicable: antenna, rebuilt, levels, faults
   release, 1.0 GHz grade      SIGNOFF PASS whitefish_rbin_1ghz: 30 passed; not
                               applicable: antenna, rebuilt, levels, faults
   ==========================  ======================================================

Each run with ``RECORD=1`` wrote its level's rows into ``signoff.csv``, so
its ``record`` check had nothing to compare; each release run then compared
its figures with those rows. The project's own checks all passed on every
level: on the frozen level the floorplan and scan target check with the IR
feed points, the four-state reset simulation (13 of 13), the scan shift
through the eight chains and the clock report; on the kit-update level the
ECO check (0 banned of 75,667, 3 cells swapped) and the scan shift; on the
grade the floorplan check (with its ceiling of 60%, and its failure on the
doubled netlist, as it must), the four-state reset simulation at 1.0 ns, the
scan shift, the clock report, the banned-instance count (0 of 75,790) and the
path classes. On each revised level they were the ECO check (0.17% of the
start's standard cells changed, none banned, outline, pins and pin order
unchanged), that check failing on a copy of the DEF with one added gate
turned into a banned AOI33, the floorplan check with all eight chains traced
(2,908 to 2,919 flops, spread 0.38%), the equivalence of the revised netlist
with the patched RTL, the four-state reset simulation with STATUS read after
each reset (15 of 15), the scan shift through every chain of the revised
netlist and the clock report (``core_clk`` skew 33.0 and 31.7 ps at SS).
Report lines are in ``excerpts/release_1_3.txt``.

Levels as released and as revised
=================================

The three released levels' RTL, constraints and flow settings are unchanged
since release 1.2, and the release run rebuilt them with final DEFs byte for
byte those of release 1.2 (frozen level 399189a9, kit-update level c2d74f8b,
grade 4ff3d87d, the first eight hex digits of each file's MD5). Their rows
that the runs with ``RECORD=1`` wrote into ``signoff.csv`` are equal, byte
for byte, to those that release 1.2 wrote: the file was unchanged after
those runs. The revised levels' ECO rebuilt both layouts with final DEFs
byte for byte those of runs V1 and V2 (4fc696aa and 60d43b39), and their
rows are equal to V1's and V2's in the same way, so every figure of the
targets table of the revised levels stands as measured in V1 and V2, now
from the release run. The ``frozen`` checks passed on the kit-update level
(7 items, the same 3 cells resized as in release 1.1), the grade (4 items, 0
changes against the kit-update level) and both revised levels, which hold
ports, pins, pin order, outline, placement and clock tree to the released
levels' DEFs with only the added cells and clock sinks excepted.

Views
=====

The views of all five levels were written from the clean clone: GDS, the
LEF cut to the L, Liberty at SS, TT and FF, netlist, SPEF and SDC, each
timing model in a session of its own corner. The LEF check passed on each
(12 of 12), and the five LEFs are byte for byte equal, so a revised level
drops into the place of the released one with the same abstract. The
revised levels' timing models come from their own constraints and wires as
extracted with the update's rules.

DRC windows over the notch pins
===============================

Sign-off's DRC deck judges 107 of the die's 532 windows, drawn by a seed,
and the 259 ``ac_`` pins lie in 17 of them (``signoff_f6.rst``). A window
counts as judged over the pins when its GDS holds the pin shape of every
``ac_`` pin in it, and a pin counts as judged when the GDS of a window judged
whole holds its shape. Beside the release run, the deck ran on the revised
levels with ``signoff run CONFIG --only drc --seed N -j 2`` and its own
``--out``: seeds 6 and 14 on the 800 MHz level and seeds 6 and 46 on the
1.0 GHz level, each to its verdict, and seeds 0, 1 and 2 on both only until
their window clips were written, to read which windows they draw (their deck
ran in runs V1 and V2 and in the whole runs here). Seeds 0, 1 and 2 gave the
same 8 windows and 139 pins as in ``signoff_v1.rst``.

.. table:: Windows over the notch pins judged whole on the revised levels (column, row)

   ================  ===========  =========================================  ==========  =======
   Layout            Seeds        Windows judged whole                       Pins        Verdict
   ================  ===========  =========================================  ==========  =======
   800 MHz revised   0, 1, 2, 6,  (16, 9), (16, 10), (16, 11), (16, 13),     188 of 259  passed
                     14           (16, 16), (17, 9), (18, 9), (19, 9),
                                  (20, 9), (21, 9), (22, 9)
   1.0 GHz revised   0, 1, 2, 6,  (16, 9), (16, 10), (16, 11), (16, 12),     177 of 259  passed
                     46           (16, 13), (17, 9), (18, 9), (20, 9),
                                  (21, 9), (22, 9), (24, 9)
   ================  ===========  =========================================  ==========  =======

Every draw passed with no judged marker. The ECO's new cells and rerouted
nets reach 8 of the 17 windows on the 800 MHz level, (16, 9) to (21, 9),
(16, 10) and (16, 11), and 7 on the 1.0 GHz level, (16, 9) to (18, 9) and
(16, 10) to (16, 13), by a comparison of the start and revised DEFs (the new
cells' places and the old and new routes of every changed net, with 0.6 um
of margin). All of these were judged whole. Not drawn on the revised levels
were (16, 12), (16, 14), (16, 15), (16, 17), (23, 9) and (24, 9) at 800 MHz,
and (16, 14), (16, 15), (16, 16), (16, 17), (19, 9) and (23, 9) at 1.0 GHz.
By the same comparison they hold the start levels' shapes, which the
draws on the released layouts judged, except (16, 17) and (23, 9), which no
draw has judged on any layout.

Three of the draws were stopped by the machine's memory limit and run again
(below).

What went wrong
===============

* A first attempt at release 1.3, from a clean clone of commit 89129d6,
  failed in its flows: ``make idle-gds-idle`` and ``make
  idle-gds-1ghz-idle``, started side by side, both wrote the patched copies
  of ``rtl/`` and ``tb/`` into the same temporary folder, and one stopped
  with ``patch: Can't change to directory``. Commit 7359aff writes the
  copies by ``eco/idle/sources.sh`` under a lock; three concurrent runs of
  the target then gave identical copies. The machine of that attempt was
  shut down before its sign-off runs ended, and nothing of it is used here.
* In this run, the first three DRC draws over the notch pins, started beside
  the first three whole sign-off runs, were stopped by the machine's memory
  limit 17 to 18 minutes in, when the three runs' first minutes fell
  together and the free memory reached zero. The draws ran with the highest
  claim on being stopped, so no sign-off run was touched. They were run
  again later, and the later whole runs started 12 minutes apart.
* The script that started the runs lost track of the revised 800 MHz level's
  sign-off after it was restarted and started it a second time, in the same
  build folder, 3 minutes after the first. Both were stopped within a
  minute, and the run was started again from the start at 13:21; the
  verdict above is from that run alone.

A weakness found
================

The STATUS.IDLE ECO locks every start cell before it places the new cells,
and never sets them back. On the revised 1.0 GHz level all 75,787 start
standard cells read FIXED in the DEF where the grade has them PLACED, and on
the revised 800 MHz level the 3 cells that the kit-update ECO swapped do.
Their locations are unchanged, and the ``frozen`` placement check passed,
but a later placement step on these databases would not move them. Fixing
it changes both revised DEFs, so it needs the revised levels' sign-off and
release runs again, and it stays open for release 1.3.

Time
====

The flows took 7 minutes, the two revised levels' ECOs 2 minutes side by
side, and the views of all five levels 8 minutes. Each whole sign-off took
85 to 89 minutes on 4 threads, three side by side, and its own checks 1 to
3 minutes more. The four release runs took 89 to 93 minutes on 4 threads,
three side by side. These nine runs took 5 hours 14 minutes from the first
flow to the last verdict, with the DRC draws beside them. A first start of
the grade's release run, on 8 threads after them, had passed 26 of its
checks, its DRC deck still running, when it was stopped for lack of time.

The grade's release run was then run alone on a faster machine, from a clean
clone of commit 7e6f83f, which changes only run records and documents after
7359aff, so the grade's inputs are those of 7359aff. ``make gds eco
THREADS=8`` and ``make gds-1ghz THREADS=6`` side by side took 3 minutes and
rebuilt the three released levels' final DEFs byte for byte (399189a9,
c2d74f8b, 4ff3d87d), ``make views-1ghz THREADS=4`` took under a minute, and
``signoff run signoff/whitefish_rbin_1ghz.toml --release -j 8`` printed its
verdict after 18 minutes, its ``frozen`` check reading the kit-update level's
DEF just built and its ``record`` check passing 30 of 30 items.

Not run or not checked
======================

* The release runs judge the sample of DRC windows of seed 0 (107 of 532).
  The windows over the notch pins that were not drawn are listed above.
* CI was not timed again from a clean clone in this release: ``make test``
  was last timed at commit d2238e9 (``ci.rst``), and commit 7359aff changes
  only how the patched sources are written.
* The SRAMs' typical-only views make every figure that rests on them an
  estimate. The views were checked by the project's LEF check and not read
  into a chip-level flow.
* The simulations have no metastability, so the idle bit's lag bounds are
  checked as upper limits only.
