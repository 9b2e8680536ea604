===========
CI run time
===========

``make test`` was run from a clean clone, through ``.ci/run`` with an empty
``HOME``, at commit 695e1c7, with the mutant check in the bench step. Every
step passed, in 15 min 46 s in all, the package update included. Each step
used at most 4 threads.

.. table:: Wall time of each step

   =================================  ========
   Step                               Time (s)
   =================================  ========
   model tests                        11
   lock, design, bench and mutants    361
   synthesis                          14
   layout through placement           51
   equivalence of the placed netlist  31
   early sign-off on the placed DEF   470
   floorplan and scan check           4
   =================================  ========

The mutant check takes 358 s of the bench step and the early run covers two
modes at three corners, so these two steps are nearly all of the time. The
aim of 20 minutes leaves about 4 minutes for the RTL and the layout to grow.
