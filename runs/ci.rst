===========
CI run time
===========

``make test`` was run from a clean clone, through ``.ci/run`` with ``env -i``
(only ``PATH``, ``TERM`` and an empty ``HOME`` set), at commit 4021b48 on a
faster machine than the earlier runs, beside two release sign-off runs of 4
threads each. Every step passed, in 6 min 56 s in all, the package update
included. The revised levels' bench steps now hold the runs
``padding_pulse`` and ``fabric_close`` inside ``core_reset`` and
``fabric_reset``.

.. table:: Wall time of each step at 4021b48, by chain

   ===================================  ========  =========================
   Step                                 Time (s)  Chain
   ===================================  ========  =========================
   model tests                          7         800 MHz function checks
   lock, design, bench and mutants      339       800 MHz function checks
   four-state reset simulation          0         800 MHz function checks
   synthesis                            12        800 MHz layout
   layout through placement             41        800 MHz layout
   equivalence of the placed netlist    22        800 MHz layout
   scan shift simulation                6         800 MHz layout
   early sign-off on the placed DEF     327       800 MHz layout
   grade: lock, design, bench, 1.0 ns   29        1.0 GHz grade
   grade: synthesis and placement       52        1.0 GHz grade
   grade: floorplan check               3         1.0 GHz grade
   grade: floorplan check, bad input    2         1.0 GHz grade
   grade: early sign-off, placed DEF    316       1.0 GHz grade
   revised 800 MHz: lock, design,       50        revised levels
   bench at 1.25 ns
   revised 1.0 GHz: lock, design,       52        revised levels
   bench at 1.0 ns
   revised 800 MHz: early sign-off      150       revised levels
   on the synthesized netlist
   revised 1.0 GHz: early sign-off      104       revised levels
   on the synthesized netlist
   ===================================  ========  =========================

Run at d2238e9
==============

``make test`` was run from a clean clone, through ``.ci/run`` with an empty
``HOME``, at commit d2238e9, while the whole sign-off runs of both revised
levels (6 and 5 threads), their views and two DRC draws ran on the same
machine. Every step passed, in 21 min 59 s in all, the package update
included. ``make test`` now runs four chains side by side, each step alone
in its chain at 4 threads, so the machine was loaded well past its 15 cores
for most of the run, and one of those sign-off runs was stopped by the
machine's memory limit while it ran.

.. table:: Wall time of each step at d2238e9, by chain

   ===================================  ========  =========================
   Step                                 Time (s)  Chain
   ===================================  ========  =========================
   model tests                          23        800 MHz function checks
   lock, design, bench and mutants      1,079     800 MHz function checks
   four-state reset simulation          1         800 MHz function checks
   synthesis                            30        800 MHz layout
   layout through placement             171       800 MHz layout
   equivalence of the placed netlist    84        800 MHz layout
   scan shift simulation                54        800 MHz layout
   early sign-off on the placed DEF     966       800 MHz layout
   floorplan, scan and feed points      7         800 MHz layout
   grade: lock, design, bench, 1.0 ns   106       1.0 GHz grade
   grade: synthesis and placement       205       1.0 GHz grade
   grade: floorplan check               17        1.0 GHz grade
   grade: floorplan check, bad input    10        1.0 GHz grade
   grade: early sign-off, placed DEF    972       1.0 GHz grade
   revised 800 MHz: lock, design,       128       revised levels
   bench at 1.25 ns
   revised 1.0 GHz: lock, design,       164       revised levels
   bench at 1.0 ns
   revised 800 MHz: early sign-off      520       revised levels
   on the synthesized netlist
   revised 1.0 GHz: early sign-off      334       revised levels
   on the synthesized netlist
   ===================================  ========  =========================

The longest chain, the 800 MHz layout, took 1,312 s, and the grade's 1,310 s.
The early sign-off of the grade's placed DEF and the revised levels' steps
are new in this run. CI does not lay the revised levels out, so their early
sign-off reads their synthesized netlists, where no taps are judged.

Run at daeeb07
==============

``make test`` was run from a clean clone, through ``.ci/run`` with an empty
``HOME``, at commit daeeb07, while the release 1.2 run used 6 threads for the
800 MHz sign-off and 5 for the grade's on the same machine. Every step passed,
in 22 min 23 s in all, the package update included. Each step used at most 4
threads.

.. table:: Wall time of each step at daeeb07

   ==================================  ========
   Step                                Time (s)
   ==================================  ========
   model tests                         19
   lock, design, bench and mutants     484
   four-state reset simulation         0
   synthesis                           17
   layout through placement            76
   equivalence of the placed netlist   37
   scan shift simulation               6
   early sign-off on the placed DEF    557
   floorplan, scan and feed points     5
   grade: lock, design, bench, 1.0 ns  45
   grade: synthesis and placement      78
   grade: floorplan check              8
   grade: floorplan check, bad input   6
   ==================================  ========

The 1.0 GHz grade's steps add about 2 min 20 s. A run at commit a8da634
failed at the grade's bench, because the grade's configuration names the
kit update's extraction rules at every corner and the bench ran before
anything had written them. Commit daeeb07 makes the grade's bench, early and
validate runs build the kit first.

Earlier runs
============

``make test`` was run from a clean clone, through ``.ci/run`` with an empty
``HOME``, at commit e06f9fb, while the whole sign-off run F6 used 10 threads
and two DRC draws one thread each on the same machine. Every step passed, in
23 min 8 s in all, the package update included. Each step used at most 4
threads.

.. table:: Wall time of each step

   =================================  ========
   Step                               Time (s)
   =================================  ========
   model tests                        26
   lock, design, bench and mutants    526
   four-state reset simulation        1
   synthesis                          22
   layout through placement           114
   equivalence of the placed netlist  54
   scan shift simulation              31
   early sign-off on the placed DEF   598
   floorplan, scan and feed points    8
   =================================  ========

The mutant check and the early run, which covers two modes at three corners,
are nearly all of the time. A second run at commit 7fa564f, which changes
only documents and a tools log after e06f9fb, passed in 14 min 49 s with the
machine otherwise idle. Earlier runs took 20 min 36 s at d38f0e9 beside
run F5, 17 min 50 s at 437f4a7 with the machine otherwise idle, 21 min 49 s
at af113d9 and 15 min 46 s at 695e1c7. The four-state reset simulation took
less than a second.
