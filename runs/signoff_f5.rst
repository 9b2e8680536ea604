===============================================================
Fifth whole sign-off (F5): restated freeze, new outline, passed
===============================================================

Run F5 took commit a5ab308 from a clean clone. ``make gds eco THREADS=8``
built every stage to GDS and the kit-update ECO in 5 minutes, and ``make
signoff RECORD=1 THREADS=10`` then ran both levels' sign-off and the
project's own checks. The frozen level printed SIGNOFF PASS with 28 checks
passed, and its own checks passed. The ECO level printed SIGNOFF OPEN with 28 checks passed and only ``frozen`` open, the check that the command refuses to run on an ECO that changes nothing. Report
lines are in ``excerpts/signoff_f5.txt`` and the figures in ``signoff.csv``.

What changed since F3 and F4
============================

Plan review finding R20 changed the coefficient buffers: an engine reads a
written TU from either buffer, and a write and a read of one macro are
arbitrated (commit aac1a76, run S3 in ``synthesis.rst``). The bench gained
the ``queue_pause`` case, which failed on the old design with H's first word
37 cycles and its ``rc_`` word 91 cycles after W's last beat, and the
``idle_swap`` case. The RTL was frozen again at aac1a76.

The outline was derived again from the restated freeze's scan netlist, with
A = 12,487.9 um2 and M = 16,907.8 um2: H = 184.68 um, W = 277.02 um, an L of
40,928.0 um2 in a bounding box of 51,160.1 um2. The floorplan check now holds
the starting utilization to 53% within the outline's rounding and reports the
placed figure apart. On the old outline with this netlist it failed::

   FAIL  starting utilization over the L less macros and halos  56.22% (12441.0 of 22127.9 um2;
         band 51.88% to 53.00% for one 1.08 um step of H)

and on the new one it passes at 51.99% (band 51.95% to 53.00%). The IR feed
points are written from the floorplan by ``make power_sources``, and the
floorplan check failed on the old list until it was written again.

Global routing
==============

F3 ended global routing with 3 tracks of overflow on M6, at the west edge of
engine 1's bin buffer. The new outline alone gave 6, at the same edge and at
the bin buffer's southeast corner. The congestion map showed a band of demand
below engine 1's bin buffer running east to the merger, and the overflowed
nets were the bin buffer's read data, from the macro's ``rd_out`` pins to its
read registers. The placer had put engine 1's read registers east of the
macro, a median 33 um from its origin and so beyond its far edge, because
their loads are in the merger at the inner corner. All 256 read wires then
left the west pin edge, where every M4 track holds a pin, and crossed the
macro on M6. Engine 3's bin buffer did the same on a smaller scale.

Three changes were tried at global route in a copy of the tree, each after
reading the map:

.. table:: Global routing trials on the new outline

   ==================================================  ==========  ===============================
   Floorplan                                           Overflow    Where
   ==================================================  ==========  ===============================
   bin buffers as in F3                                6           engine 1's bin buffer, pin
                                                                   edge and southeast corner
   outer bands' bin buffers against the die's edges    4           engine 1's pin edge
   and engine 1's bin buffer facing the merger         1           engine 3's pin edge
   and engine 3's bin buffer facing the merger         0           --
   ==================================================  ==========  ===============================

A routing-layer adjustment of 0.15 in place of 0.25 on M5 to M7 was also
tried, and left 3 tracks at engine 1's pin edge, so it was dropped. In F5 the
bin buffers of engines 0 and 2 stand against the north and south edges, which
leaves channels of 20 and 18 um beside engine 1's, and the bin buffers of
engines 1 and 3 face their pins to the merger. Global routing ended with no
overflow after three rounds (39, 9, 2, then 0 tracks), at 20.1% of the routing
resources.

The router's markers at the notch
=================================

Detailed routing left 518 markers, as in every earlier run. The router's
marker report was read in full: 259 are end-of-line spacing markers and 259
are shorts, one of each for every ``ac_`` pin, on M5 for the 131 pins of the
notch floor and on M4 for the 128 of the notch wall. Each names one pin and
the notch itself, which the router takes as an obstruction on every layer,
as its two sides. None is between two pieces of the design's metal. The
shorts are boxes of 24 by 2 nm centred on the notch's edge, where the pin
shape ends, and the spacing markers are the 104 nm of edge in front of each
pin's end. The pins' positions on the edge are as intended: a block pin must
reach the edge so that the coder's wire meets it there. The router's own
lines are in ``tools/logs/router_notch.txt``.

Sign-off's DRC deck judges 107 of the die's 532 windows of about 9.9 by
9.7 um, drawn by a seed. The 17 windows that hold ``ac_`` pins are those
along the notch floor (y from 87.5 to 97.2 um, x from 158.3 to 247.3 um) and
along the notch wall (x from 158.3 to 168.2 um, y from 87.5 to 175.0 um).
The run's own draw (seed 0) and two more draws on the same layout (``signoff
run --only drc --seed 1`` and ``--seed 2``, each with its own ``--out``)
covered 8 of them:

.. table:: DRC windows over the notch pins

   ====  ===============================================  ========  ====================
   Seed  Windows over pins (column, row of the grid)      Judged    Markers of stock
                                                          markers   rule classes there
   ====  ===============================================  ========  ====================
   0     (16, 11) wall, (20, 9) floor                     0         857
   1     (16, 13) wall, (17, 9), (21, 9), (22, 9) floor   0         1,084
   2     (16, 9) corner, (16, 13) wall, (18, 9), (21, 9)  0         1,188
         floor
   ====  ===============================================  ========  ====================

No marker of any rule lies in the notch. The markers of stock rule classes in
these windows are of the same kinds as everywhere else (LIG, M1 and via
spacing). Within 0.3 um of the notch's edges there are only three pairs of
M4.S.5, a stock class: two on M4 wires 0.13 um inside the floor, under the
M5 floor pins, and one where the inner end of the wall pin ``ac_data[131]``
meets its own wire. The markers are therefore the router's model of the
notch, not metal that breaks a rule, and they are left as they are. The nine
windows that no draw covered were not checked.

Result
======

.. table:: F3 and F4 against F5

   ====================================  =====================  =====================
   Figure                                F3 / F4 (af113d9,      F5 (a5ab308)
                                         a2da8fe)
   ====================================  =====================  =====================
   standard cells after synthesis        62,559                 63,325
   starting utilization                  53% of the first       51.99% (band 51.95% to
                                         outline, 56.2% with    53.00%)
                                         the queues' netlist
   placed utilization                    57.8%                  53.4%
   cell area at sign-off (um2)           13,765                 13,696
   worst setup, func at SS               +126.9 ps              +139.2 ps
   total negative slack                  0                      0
   worst hold, func and shift at FF      +7.5 ps                +8.2 ps
   worst hold, func and shift at SS      --                     +29.7 ps
   scan shift setup at SS                +4.69 ns               +4.80 ns
   global routing overflow               3 tracks               0
   router's markers at the notch         518                    518
   DRC deck, judged markers              0                      0
   static IR drop, VDD and VSS           1.05%, 0.98%           1.10%, 1.05%
   core_clk skew at SS                   31.1 ps                27.7 ps
   core_clk insertion delay at SS        259.1 ps               255.8 ps
   SLVT share of cells                   0.8%                   1.2%
   scan chain lengths                    2,907 to 2,906         2,909 (seven chains)
                                                                and 2,908
   power, sustained workload (TT)        82.4 mW                82.5 mW
   throughput                            3.2002 G levels/s      3.2002 G levels/s
   ECO: changed instances                0                      0
   ECO: setup at SS, raised wire C       +125.3 ps              +131.5 ps
   ECO: hold at FF, raised wire C        +7.9 ps                +8.4 ps
   ====================================  =====================  =====================

The worst setup path now runs from engine 0's queue read pointer in the
coefficient buffer to the fetch's token count, through the queue head and the
new read grant's fetch logic. The port path from ``core_rst_n`` to
``rc_valid`` has +154.4 ps::

   setup/func/SS          0.13922 ns (at least 0), gen_engine[0].u_cbuf.u_queue.rd_ptr[2]$_SDFFE_PP0P_/QN
                          to gen_engine[0].u_engine.u_fetch.u_tokens.count[2]$_SDFF_PP0_/D
   output_setup/func/SS   0.15441 ns (at least 0), core_rst_n to rc_valid
   hold/func/FF           0.008174 ns (at least 0), gen_engine[3].u_engine.u_bypass.gen_gated.gen_entry[15].entry_q[20]$_DFF_P_/QN
                          to gen_engine[3].u_engine.u_bypass.gen_gated.gen_entry[0].entry_q[20]$_DFF_P_/SI

Hold is set by the flow's hold repair, which pads every path to 10 ps of slack
at both corners after the clock tree and again after global routing. The
worst paths are scan connections between neighbouring flops of a chain, whose
data path is a single wire from QN to SI, so they sit at the repair margin.
Sign-off reads them about 2 ps tighter than the flow, from its own extraction,
which leaves +8.2 ps at FF in both modes, since the scan flops' scan input is
timed in the func mode as well.

Not run or not judged
=====================

The SRAM macros have a typical timing view and no layout, so paths through
them, their power and the IR drop are estimates. The DRC deck ran on 107 of
the 532 windows in the sign-off run, and on two more draws at the notch; the
windows never drawn were not checked. LVS traced metal to pins with no device
extraction, because the kit has no LVS deck. One mutant survived the bench:
bit 3 of the count of queued TUs in engine 1's read buffer stuck at 0. That
count cannot reach 8, since the front TU moves to the filling buffer only
when an entry is released and the queue holds eight entries with the one
being written. A bounded property check of the buffer alone, outside the
repository, found the count never above 7 under four assumptions on the
distributor and engine, which every bench run kept; the assumptions were not
proved for the distributor. The mutant is therefore taken as one that no
input can expose, and it stays listed.
