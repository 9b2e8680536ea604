===============================
Synthesis of the complete RTL
===============================

The first synthesis of the whole block ran at commit a58602f with ``make
synth``, on the slow-corner LVT and RVT libraries and the functional
constraints. Registers keep their RTL names and polarity, and the units are
kept apart only so that their cells can be counted. The figures below come
from the clean checkout that the CI run built.

Results
=======

.. table:: Whole block

   =====================================  ===========================
   Figure                                 Value
   =====================================  ===========================
   cells, SRAM macros included            58,577
   standard cells                         58,565
   registers                              21,768
   standard-cell area                     10,053 um2
   total area with the 12 SRAM macros     21,626 um2
   core_clk by the layout estimate        met, 3 ps to spare
   hclk by the layout estimate            met
   worst slack before repair              -604 ps (ideal clocks,
                                          wires by fan-out only)
   run time                               12 s on 4 threads
   =====================================  ===========================

The layout estimate includes the buffering of high-fanout nets that
placement adds. The figure before repair does not, and its worst paths run
from the pass-1 registers through unbuffered select nets into the engine's
bypass FIFO. The run through placement on this netlist reached 54.1%
utilization over the L less the macros and their halos.

.. table:: Cells per unit

   ===================  ======  ======  ==============  ======
   Unit                 Cells   Flops   Area (um2)      Macros
   ===================  ======  ======  ==============  ======
   engines (four)       44,352  16,060  7,558.0         0
   distributor          1,348   738     285.2           0
   merger               5,474   2,546   1,048.6         0
   CTU counter          304     82      47.0            0
   control registers    253     101     45.2            0
   crossings            209     91      38.3            0
   coefficient buffers  2,126   752     360.1           8
   bin buffers          2,731   1,384   533.9           4
   top level            1,768   14      136.7           0
   total                58,565  21,768  10,053.1        12
   ===================  ======  ======  ==============  ======

The locked ceiling is 102,000 cells, twice the requirements' estimate of about
51,000, so synthesis stands at 57% of it.

What the first run found
========================

An earlier run missed hclk by 120 ps on a path from
``hresetn`` to ``ahb_hrdata``. STATUS.CONFIG_BUSY was read from the
handshake's combinational idle term, which ``hresetn`` clears, so the reset
reached the read data in the same cycle. With 1,250 ps budgeted outside at
each end, nothing was left for the path. The RTL now reads CONFIG_BUSY from
flops (commit 9a693f0), and hclk is met.

Equivalence and early sign-off
==============================

The equivalence checker proved both the synthesized netlist and the netlist
after global placement, with its scan flops and stitched chains, equal to
the RTL, with ``scan_en`` held low. The reference reads past the ends of a
few arrays (the distributor's engine candidates, the merger's skid buffer and
the engine's staging and FIFO banks), so unknown values of the RTL are taken
as free. The placed proof took 30 s.

The early sign-off run on the placed DEF passed the constraint, exception
and tap checks in both modes in 522 s.

Not run
=======

Clock tree synthesis, routing and the full sign-off were not run, so no
figure here rests on extracted parasitics, and every path through the SRAM
macros rests on their typical-only timing view.

After the TU queues (run S2)
============================

Commit 84d9263 added a queue of eight TUs to each engine's coefficient
buffers (plan review finding R15). ``make synth`` on that commit gave the
figures below, 15 s on 4 threads.

.. table:: Whole block, S1 against S2

   =====================================  ===========  ===========
   Figure                                 S1           S2
   =====================================  ===========  ===========
   standard cells                         58,565       62,559
   registers                              21,768       23,251
   standard-cell area (um2)               10,053       10,746
   core_clk by the layout estimate        +3 ps        +14 ps
   =====================================  ===========  ===========

Against S1, the coefficient buffers grew from 2,126 to 4,497 cells and from 752
to 2,076 registers, and the distributor from 1,348 to 2,251 cells, about 650
of which came earlier with the least-queued-work choice of engine. The first version of
the queue, at commit bc9d72a, missed the estimate by 7 ps on a path from the
far pipeline registers of the distributor through the placement of a new TU
to the buffer's room bits. Commit 84d9263 forms the aligned place of every
size from the registered fill pointer ahead of the header, and blanks the
room bits for a cycle after a start, which took the path off the clock.

At the restated freeze (run S3)
===============================

Commit aac1a76 lets an engine read a written TU from either coefficient
buffer, with a write and a read of one macro arbitrated (plan review finding
R20), and freezes the RTL again. ``make synth`` on it gave the figures below,
21 s of processor time.

.. table:: Whole block, S2 against S3

   =====================================  ===========  ===========
   Figure                                 S2           S3
   =====================================  ===========  ===========
   standard cells                         62,559       63,325
   registers                              23,251       23,271
   standard-cell area (um2)               10,746       10,791
   scan netlist cell area (um2)           12,441.0     12,487.9
   core_clk by the layout estimate        +14 ps       -12 ps
   =====================================  ===========  ===========

The coefficient buffers grew from 4,497 to 4,786 cells and gained 20
registers, the count of queued TUs in the read buffer that makes the read
grant one gate from registers. The rest of the difference is synthesis's
run-to-run variation in units that did not change. The layout estimate misses
the clock by 12 ps on a path from engine 2's pass-1 registers into its bypass
FIFO, the same kind of path as S1's worst before repair, which placement's
buffering and repair close (run F5). The scan netlist's cell area sets the
outline of the restated freeze.
