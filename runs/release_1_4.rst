=====================================
Release 1.4 run (R5): repaired levels
=====================================

Release 1.4 rebuilds the two revised levels with the two RTL repairs of runs
V3 and V4 and keeps the three released levels of release 1.2 as they are.
One release run built commit 491d215 from a clean clone:

#. The flows: ``make gds eco THREADS=8`` and ``make gds-1ghz THREADS=6``
   side by side (3 minutes), then ``make idle-gds-idle THREADS=4`` and
   ``make idle-gds-1ghz-idle THREADS=4`` side by side (1 minute).
#. The views of all five levels, each with 4 threads (3 minutes in all).
#. ``signoff run CONFIG --release -j 4 --out FOLDER`` on each of the five
   configurations, at most three at a time, started 5 minutes apart.
#. The project's own checks of each level, after the release runs.

The whole sign-off runs with ``RECORD=1`` were runs V3 and V4 on the same
inputs in the working folder, so each release run's ``record`` check
compared its figures with the rows that those runs and release 1.2 wrote.

Levels as built
===============

.. table:: Final DEFs of the release run (first eight hex digits of the MD5)

   ====================  ========  ========================================
   Level                 DEF       Equal to
   ====================  ========  ========================================
   800 MHz, frozen       399189a9  release 1.2 and 1.3
   800 MHz, kit update   c2d74f8b  release 1.2 and 1.3
   1.0 GHz grade         4ff3d87d  release 1.2 and 1.3
   800 MHz, revised      a4860a30  run V3
   1.0 GHz, revised      59e0c815  run V4
   ====================  ========  ========================================

The five LEFs are byte for byte equal (05519ec6), and the LEF check passed on
each (12 of 12).

Verdicts as printed
===================

.. table:: Verdicts of the release run

   ==========================  ======================================================
   Run                         Last line as printed
   ==========================  ======================================================
   release, 800 MHz revised    SIGNOFF PASS whitefish_rbin_idle: 30 passed; not
                               applicable: antenna, rebuilt, levels, faults
   release, 1.0 GHz revised    SIGNOFF PASS whitefish_rbin_1ghz_idle: 30 passed; not
                               applicable: antenna, rebuilt, levels, faults
   release, frozen level       SIGNOFF PASS whitefish_rbin: 29 passed; not
                               applicable: frozen, antenna, rebuilt, levels, faults
   release, ECO level          SIGNOFF PASS whitefish_rbin_eco: 30 passed; not
                               applicable: antenna, rebuilt, levels, faults
   release, 1.0 GHz grade      SIGNOFF PASS whitefish_rbin_1ghz: 30 passed; not
                               applicable: antenna, rebuilt, levels, faults
   ==========================  ======================================================

Every ``record`` check passed 30 of 30 items, so each level's figures lie
within the record's bounds of those of runs V3 and V4 and of release 1.2.
The ``frozen`` checks passed on the kit-update level, the grade and both
revised levels, the revised levels' with the exceptions of runs V3 and V4
(the five removed gates, the 128 renamed registers and the 14 new
registers). Report lines are in ``excerpts/release_1_4.txt``.

Own checks
==========

On each revised level, in the clean clone: the ECO check (0.52% and 0.53%
of the start's standard cells changed, none banned, outline, pins and pin
order unchanged), that check failing on a copy of the DEF with one added
gate turned into a banned AOI33, the equivalence of the revised netlist with
the patched RTL (proved at both levels), the floorplan check with all eight
chains traced (2,908 to 2,920 and 2,908 to 2,919 flops), the four-state reset
simulation with STATUS read after each reset (15 of 15), the scan shift
through every chain of the revised netlist and the clock report. All passed.
The threshold-voltage check passed on all five final DEFs (0.72%, 0.71%,
2.19%, 0.71% and 2.19% SLVT), and failed, as it must, on the frozen DEF with
every RVT scan flop swapped to SLVT (31.45%). The released levels' other own
checks were not run again; their inputs and DEFs are those of release 1.3,
whose run passed them.

Time
====

The flows took 3 minutes, the two ECOs 1 minute side by side and the views
of all five levels 3 minutes. The release runs took 35 to 43 minutes each on
4 threads, three side by side for the first three and two for the last two.
The own checks ran beside the last two release runs. From the first flow to
the last verdict the run took 1 hour 38 minutes.

Not run or not checked
======================

* The DRC deck judged the sample of seed 0 (107 of 532 windows) on every
  level. The extra draws over the notch pins of release 1.3 were not
  repeated on the revised layouts.
* CI was timed again from a clean clone at commit 4021b48, which changes only
  documents after 491d215, beside the last two release runs: 6 min 56 s
  (``ci.rst``).
* The SRAMs' typical-only views make every figure that rests on them an
  estimate.
* The simulations have no metastability, so the idle bit's lag bounds and
  the snapshot rule after a fabric reset are checked as upper limits only.
