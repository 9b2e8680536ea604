==================================================
Fourth whole sign-off (F4): both levels, with ECO
==================================================

Run F4 took commit a2da8fe from a clean clone through ``make signoff
RECORD=1 THREADS=8``: every stage to GDS, the whole sign-off run of the frozen
design and its own checks, then the kit-update ECO on the routed database, the
ECO level's whole sign-off run and its own checks. It took 84 minutes. The
ECO level's report lines are in ``excerpts/signoff_f4_eco.txt``, and its
figures are recorded in ``signoff.csv``.

Frozen level
============

SIGNOFF PASS, with figures identical to those of F3, because the layout
inputs are the same. The own checks passed again.

ECO level
=========

The ECO script found no banned instance, extracted the routed wires with the
raised capacitance (total wire capacitance 87.6 to 95.8 pF, 9.3% more), and
found nothing to repair in the flow's timing::

   banned instances swapped 0
   repair run 0
   setup at slow (ps) before 88.05 after 88.05
   hold at fast (ps) before 8.27 after 8.27
   slew violations before 0 after 0
   capacitance violations before 0 after 0
   instances added 0 removed 0 resized 0 moved 0

.. table:: Frozen level against the ECO level, sign-off figures

   ================================  ==================  ==================
   Figure                            frozen (F3, F4)     ECO (F4)
   ================================  ==================  ==================
   wire capacitance                  as installed        +12% M1 to M3,
                                                         +7% M4 to M7
   worst setup, func at SS           +126.9 ps           +125.3 ps
   worst register-to-register setup  +147.6 ps           +141.5 ps
   worst hold, both modes at FF      +7.5 ps             +7.9 ps
   scan shift setup at SS            +4.69 ns            +4.68 ns
   static IR drop, VDD and VSS       1.05%, 0.98%        1.05%, 0.98%
   power, sustained workload         82.4 mW             82.5 mW
   slew and capacitance violations   0                   0
   banned instances                  0                   0
   changed instances                 --                  0 of 76,275
   ================================  ==================  ==================

Every check of the ECO level passed except ``frozen``, which did not run::

   ERROR frozen       0 of 1 items passed
         error run: frozen.start is the final layout itself
   SIGNOFF FAIL whitefish_rbin_eco (not signed off): 28 passed; failed: frozen

The check compares the start with the final layout byte by byte before it
starts, and stops when they are equal, which guards against a configuration
that names the same file twice. Here the ECO changed nothing, so the ECO's
DEF equals the signed-off one. That is a limit of the command for an ECO
without changes, so the item is listed in ``signoff/pending`` with a reason
that starts with ``tool:``. ``make eco-check`` stands in. It counts banned
instances and changed standard-cell instances and compares the outline and
every pin line with the signed-off DEF. In F4 it passed its first two items
(the third was added afterwards), and the scan shift simulation of the ECO
netlist passed on all eight chains.

With the pending row in place, ``make signoff-eco THREADS=8`` was run again
on the ECO level in the working tree at commit 5a51274 (39 minutes). The
verdict was the one expected for an item that only the command cannot judge,
and the figures matched those that F4 recorded::

   OPEN  frozen       0 of 1 items passed
         error run: frozen.start is the final layout itself [open: tool: ...]
   PASS  record       24 of 24 items passed
   SIGNOFF OPEN whitefish_rbin_eco (not signed off): 29 passed; open: frozen

The ECO check passed all three of its items there, and the scan shift
simulation of the ECO netlist passed on all eight chains.

The ECO script's repair path did not run in F4. It was tried on two copies of
the database in the working tree: with 25 SLVT BUFx2 cells planted, it swapped
them to LVT and routed the touched nets again, and with a setup margin of
110 ps asked for, it resized two cells and routed four nets again. The check
script failed as it should on a DEF with 35 planted AOI33 cells, on a copy
with 0.41% of its cells changed against a bound lowered to 0.3%, and on a DEF
with one pin moved.
