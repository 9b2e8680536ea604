===========
CI run time
===========

``make test`` was run from a clean clone, through ``.ci/run`` with an empty
``HOME``, at commit d38f0e9, while the whole sign-off run F5 used 10 threads of
the same machine. Every step passed, in 20 min 36 s in all, the package update
included. Each step used at most 4 threads.

.. table:: Wall time of each step

   =================================  ========
   Step                               Time (s)
   =================================  ========
   model tests                        19
   lock, design, bench and mutants    474
   four-state reset simulation        1
   synthesis                          20
   layout through placement           70
   equivalence of the placed netlist  37
   scan shift simulation              10
   early sign-off on the placed DEF   594
   floorplan, scan and feed points    7
   =================================  ========

The mutant check and the early run, which covers two modes at three corners,
are nearly all of the time. A second run at commit 437f4a7, which adds only documents, passed in 17 min 50 s
with the machine otherwise idle. Earlier runs took 21 min 49 s at af113d9 and
15 min 46 s at 695e1c7. The
four-state reset simulation took less than a second.
