==========================
Second whole sign-off (F2)
==========================

Run F2 took commit 7258576 from a clean clone through ``make signoff
RECORD=1 THREADS=8``: every stage to GDS (8 minutes), the whole sign-off run
(47 minutes on 8 threads) and the project's own checks. It followed the
fixes for the misses of run F1, and recorded the figures in ``signoff.csv``.
The checks and their items are in ``excerpts/signoff_f2.txt``.

What changed since F1
=====================

* The ``hclk`` tree is balanced to ``core_clk`` by a chain of tree buffers,
  because the shift mode times the two clocks as one. The scan enable tree is
  repaired for slew with its case analysis lifted.
* The M8 and M9 straps of each rail repeat every 10.8 um instead of 21.6, and
  each feed point stands for a 16 um bump pad over the straps it covers, on a
  50 um lattice carried past the die's edges (run I1, ``ir.rst``).
* The structure check lists the scan lockup latch and the AHB-Lite inputs
  that no register reads.

Result
======

Every check that ran passed. The verdict line reads FAIL only because four
rows of the pending list (``ir``, ``slack``, ``electrical`` and ``record``)
covered items that no longer failed, which the command counts as failures::

   SIGNOFF FAIL whitefish_rbin (not signed off): 24 passed; failed: ir, slack,
   electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The rows were removed after the run, so the list is now empty. The lock was
not compared, because the clean clone had no locked limits beside it; CI
compares it on every landing. The design is not signed off until a whole run
prints SIGNOFF PASS.

.. table:: Before and after

   ==============================  ==============  ==============
   Figure                          F1              F2
   ==============================  ==============  ==============
   setup, func, SS                 +151.2 ps       +100.5 ps
   hold, func, FF                  +5.2 ps         +7.2 ps
   hold, shift, SS                 -120.2 ps       +32.6 ps
   hold, shift, FF                 -88.8 ps        +7.2 ps
   slew at SS, worst pin           446 ps          238 ps (limit 320)
   IR drop, VDD / VSS              5.73% / 4.69%   1.04% / 0.98%
   clock skew, core_clk            40.8 ps         28.8 ps
   mean clock latency              246.8 ps        263.5 ps
   cells placed                    70,408          70,601
   SLVT share                      0.7%            0.9%
   utilization at sign-off         51.3%           51.5%
   global routing over capacity    3 edges         2 edges
   ==============================  ==============  ==============

The router still leaves its 518 markers where the ``ac_`` pins meet the
notch, which it takes as an obstruction. Sign-off's routing check and DRC
deck find none there. The project's own checks passed in the same run: the
floorplan and scan check (8 of 8), the four-state reset simulation (12 of
12) and the scan shift through all eight chains (8 of 8).

Not run or not judged
=====================

The DRC deck ran on a fifth of the die's windows, as sign-off draws them.
The SRAM macros have no layout in the kit and only typical timing views, so
DRC and LVS took them as their LEF pins and every figure that rests on them
is an estimate. Sign-off adds the locked macro powers on top of what the
macros' own views give, so the IR drop is on the safe side.
