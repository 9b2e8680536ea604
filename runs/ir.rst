====================
Static IR drop (I1)
====================

Run F1 failed sign-off's static drop check on both rails, with 5.73% on VDD
and 4.69% on VSS against the limit of 2.5% of 0.7 V. Run I1 took commit
36d6f56, with the new grid and feed points, from the synthesized netlist to
GDS on 4 threads in 5 minutes, and judged it with
``signoff run signoff/whitefish_rbin.toml --only ir,grid,power`` on its
routed DEF. Both rails now drop about 1%.

Cause
=====

Each rail carries 81.2 mW in the analysis, of which the twelve SRAMs draw
71.4 mW, because sign-off adds the 3 mW and 5 mW of the limits to each
macro's own Liberty power of about 2.3 mW. The coefficient buffers stand at
the outer ends of the bands, along the west edge and at the east end of the
south leg, and the worst points of F1 lay there::

   fail drop/VDD: 5.729 % (at most 2.5), 40.1 mV at gen_engine[3].u_cbuf.u_ram1.u_macro (260.162, 66.528)
   fail drop/VSS: 4.6941 % (at most 2.5), 32.9 mV at clkbuf_leaf_95_clock_trunk4917 (4.536, 88.02)

The grid below M9 was sound. With the whole length of every M9 strap held at
the supply, the F1 layout drops 6.1 mV (0.87%) on VDD and 6.8 mV (0.97%) on
VSS. The drop came from the way in from the bumps:

* Sign-off turns each feed point into one square of the strap's width. With
  one point per bump, a bump's whole current of about 7 mA entered one
  1.6 um square of M9, at 0.4 ohm a square, and even the cells next to a bump
  saw 12 mV.
* Each rail had an M9 strap only every 21.6 um, so the VDD bumps at x = 125
  um and the VSS bumps at x = 100 and 250 um lay 8 to 9 um from the nearest
  strap of their rail. The old script moved them onto that strap, which no
  16 um pad would reach.
* The lattice stopped at the die's edges, 45 um short of the east edge for
  VDD and 50 um short of the west edge for VSS, just where the coefficient
  buffers draw most.

Changes
=======

* **Feed points** (``scripts/power_sources.py``). A bump is a 16 um square
  pad. It feeds every M9 strap of its rail that lies wholly under it, over
  the length that it covers, by points one strap width apart, so that sign-off
  tiles the covered strap with squares. The lattice keeps its 50 um pitch and
  its place, half a pitch from the lower left corner with the ground bumps
  moved by 25 um in x, but runs on past the die, so that a bump whose pad
  reaches over an edge feeds the straps under it. VDD has 250 points and VSS
  230.
* **M8 and M9** (``flow/pdn.tcl``). Each rail repeats every 10.8 um instead
  of 21.6 um, at the same 1.6 um width, so that a pad covers at least one
  whole strap of its rail wherever it lands. Any pitch up to 14.4 um, the pad
  less one strap, would do. M8 follows M9, which halves the length of M7
  that carries an SRAM's current to the next M8 strap. No signal routes above
  M7, so the signal layers lose nothing.
* **Macro grid halo** (``flow/pdn.tcl``). The core straps now end 1 um above
  and below each macro instead of 2 um. At 2 um the M5 straps ended just on
  the rail of the first row past a macro's top edge, so 27 via stacks there
  were dropped and at each of the 12 macros that rail had no via to M5 along
  its length. The rows within 2 um of a macro stay cut, so the longer straps
  run over no cells.

Results
=======

.. table:: Sign-off's static drop (sign-off resistances, workload power)

   ====  =======  ===========================  ======  ======  =========================================
   Run   Commit   Grid and feed                VDD     VSS     Worst point
   ====  =======  ===========================  ======  ======  =========================================
   F1    a9a785b  21.6 um, a point per bump    5.73%   4.69%   40.1 mV at engine 3's coefficient buffer
   I1    36d6f56  10.8 um, 16 um pads          1.04%   0.98%   7.3 mV at engine 0's bin buffer
   ====  =======  ===========================  ======  ======  =========================================

::

   PASS  grid         7 of 7 items passed, 152 s
   PASS  power        4 of 4 items passed, 1062 s
           pass total: 81.2 mW on the run test=workload, mode func, corner TT
   FAIL  ir           2 of 3 items passed, 1302 s
           pass drop/VDD: 1.0434 % (at most 2.5), 7.3 mV at gen_engine[0].u_bbuf.u_ram.u_macro (143.687, 150.912)
           pass drop/VSS: 0.97514 % (at most 2.5), 6.83 mV at gen_engine[3].u_bbuf.u_ram.u_macro (181.001, 25.248)
           fail pending/*: nothing fails under the pending row whitefish_rbin:ir: remove the row

The check fails only on the pending row from F1, which must now go.

The steps were weighed on the F1 layout, with its grid rebuilt and the
analysis run as sign-off runs it, with its resistances and instance powers.
The grid and the feed model each fall short alone, and the width of the M8
and M9 straps matters little.

.. table:: Drop on the F1 layout by grid and feed

   ==============================  ================================  ======  ======
   M8 and M9 straps of each rail   Feed                              VDD     VSS
   ==============================  ================================  ======  ======
   1.6 um every 21.6 um (F1)       a point per bump                  5.73%   4.69%
   1.6 um every 21.6 um (F1)       16 um pads                        5.31%   5.17%
   1.6 um every 21.6 um (F1)       every M9 strap over its length    0.87%   0.97%
   1.6 um every 10.8 um            a point per bump                  2.63%   3.37%
   1.6 um every 10.8 um            16 um pads                        1.04%   0.97%
   2.0 um every 10.8 um            16 um pads                        0.98%   0.87%
   1.6 um every 5.4 um             16 um pads                        1.09%   0.60%
   ==============================  ================================  ======  ======

Where the chip's bumps fall on the block is set at integration. On the same
layout with the new grid, the lattice moved by 12.5 um in both directions
gave 1.39% on VDD and 1.53% on VSS, and moved by 12.5 um in x and 25 um in y,
1.66% and 1.22% (``--origin`` of the script), so the limit holds with margin
wherever the lattice lies.

The flow's own supply checks pass at the floorplan, with every supply pin
connected and both nets whole. The grid step still reports 16 M5 to M6 vias
on VSS at y = 87.31 um over engine 3's coefficient buffers that it cannot
place, where an M6 strap overlaps the macros' top edge by 0.05 um. Other vias
join those straps.

Routing
=======

The grid on M5 to M7 is unchanged but for the 1 um longer M5 straps at the
macros' top and bottom edges. Global routing found nearly the same resources,
used 20.4% of them (20.3% in F1), and ended with 2 gcell edges over their
adjusted capacity by one track each, all with free tracks (3 in F1). The
router left the same 518 markers at the ``ac_`` pins in the notch, and none
elsewhere.

.. table:: Global routing, derated resources and usage

   =====  ==============  ==============  =========  =========
   Layer  Resources (F1)  Resources (I1)  Used (F1)  Used (I1)
   =====  ==============  ==============  =========  =========
   M5     918,414         918,028         14.65%     14.86%
   M6     605,930         605,551         24.76%     24.84%
   M7     624,412         624,349         14.87%     14.68%
   =====  ==============  ==============  =========  =========

Not run or not judged here
==========================

Sign-off's DRC, LVS and timing did not run on I1. The grid has twice the V7
and four times the V8 arrays of F1, built with the same cut pitches. The DRC
deck's rules for M5 to M9 and V4 to V8 alone, run on the whole GDS of I1 and
of F1, found the same five rule classes on both and no more markers on I1.
The macros' power is Liberty's plus the limits' figure, and their supply
stripes are LEF views, so the drop at the SRAMs is an estimate.
