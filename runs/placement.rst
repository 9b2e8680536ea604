=========================
First full-size placement
=========================

Run P1 took the complete RTL at commit deb07b4 through synthesis, floorplan,
scan flop swap, global placement, chain stitching, repair and detailed
placement with ``make synth place check_floorplan`` from a clean clone, on 4
threads, in 84 s. It set the outline and showed that the engine loop closes
with margin at the slow corner.

Outline
=======

The scan netlist has 11,640 um2 of standard cells (A), against the plan's
estimate of 7,500 um2, because registers are kept and the merger's output
stage holds six 256-bit words. The twelve macros with their halos take
16,908 um2 (M). The L is therefore A / 0.53 + M = 38,870 um2.

::

   W = 270.54 um, H = 180.36 um, notch 108.22 x 90.18 um
   die polygon 0.000 0.000 270.540 0.000 270.540 90.180 162.324 90.180 162.324 180.360 0.000 180.360

.. table:: Per-region utilization

   ========  ======  ================================
   Region    Util.   Engine's own flops in the region
   ========  ======  ================================
   engine 0  54.5%   4,412 of 4,549
   engine 1  52.6%   2,700 of 4,549
   engine 2  55.5%   4,414 of 4,549
   engine 3  55.9%   4,397 of 4,549
   ========  ======  ================================

The bands come out within 3.3 points of each other, so they were not resized.
Engine 1 spreads into the distributor's strip and towards the merger, which
sit at either end of its band.

Timing
======

Placed timing at SS in the func mode, with ideal clocks, scan flops, clock
gates, 5% OCV, the locked uncertainty and the 10% derate on the SRAMs, meets
with 30.5 ps to spare and no failing endpoint. The ten worst paths run from
the template stage into the loop stage's neighbour sums in engines 1 and 3
(30.5 to 94.1 ps), and from the merger's output register into the CTU
counter's saturating adder (98.3 to 99.7 ps). The worst hclk path, from the
registered address to ``ahb_hrdata``, has 696.8 ps::

   Startpoint: gen_engine[1].u_engine.u_template.level[57]$_DFF_P_
   Endpoint: gen_engine[1].u_engine.u_loop.t[33]$_DFF_P_
   ...
                                     1154.005   data arrival time
                                     1184.490   data required time
                                       30.484   slack (MET)

The single-cycle loop itself, the pass-1 decision register back to itself
through the state and the budget, has 218.6 ps of slack, well over the 62.5
ps (5% of the period) that the kit-update ECO needs.

.. table:: Threshold voltage mix of the placed cells

   ====  ======  =====
   Vt    Cells   Share
   ====  ======  =====
   LVT   955     1.5%
   RVT   61,484  98.2%
   SLVT  183     0.3%
   ====  ======  =====

Scan
====

Eight chains of 2,721 flops each (0% spread) were stitched by location after
global placement. The hclk flops close chain 0 behind a lockup latch.

Not run here
============

Clock tree, routing, extraction and the slack at the fast corner. The slack
above uses ideal clocks and placement wire estimates.
