===========
CI run time
===========

``make test`` was run from a clean clone, through ``.ci/run`` with an empty
``HOME``, at commit af113d9, while the whole sign-off run F3 used 6 threads of
the same machine. Every step passed, in 21 min 49 s in all, the package update
included. Each step used at most 4 threads.

.. table:: Wall time of each step

   =================================  ========
   Step                               Time (s)
   =================================  ========
   model tests                        18
   lock, design, bench and mutants    470
   four-state reset simulation        0
   synthesis                          19
   layout through placement           88
   equivalence of the placed netlist  43
   scan shift simulation              18
   early sign-off on the placed DEF   640
   floorplan and scan check           6
   =================================  ========

The mutant check and the early run, which covers two modes at three corners,
are nearly all of the time. An earlier commit (695e1c7) took 15 min 46 s. The
four-state reset simulation took less than a second.
