====================================
Whitefish-RBIN integration notes
====================================

The chip places two Whitefish-RBIN blocks, one per encode pipe, each with the
arithmetic coder of its pipe in the block's notch. This page gives what chip
integration needs to place, supply, clock, time and test the block. Port and
register behaviour is in the interface description (*Whitefish-RBIN
interface*), and the design itself in the specification.

Views
=====

Two levels are handed off. The frozen level is the signed-off database, built
with the kit as installed. The kit-update level is that database after the
late kit release's ECO, which swapped three SLVT ``BUFx2`` cells to LVT in
place and routed their six nets again. Both levels are signed off. Every
view below comes from release run F6 at commit e06f9fb. A faster grade of the
same block, with ``core_clk`` at 1.0 GHz, is described under Speed grade
1.0 GHz. The revised levels add an idle bit to the kit-update level and to the
grade, and replace them for integration (STATUS.IDLE revision below).

.. table:: Hand-off views, in ``build/views/frozen`` (``make views``) and ``build/views/eco`` (``make eco-views``)

   ================================  ===============================================================
   File                              What it is
   ================================  ===============================================================
   ``whitefish_rbin.gds``            layout with the kit's cells merged; the SRAMs are abstracts,
                                     since the kit ships no layout for them
   ``whitefish_rbin.lef``            abstract: SIZE is the bounding box, obstructions and OVERLAP
                                     cover the L only, signal pins as routed, supply pins on M8
                                     and M9
   ``whitefish_rbin_slow.lib``       timing model at SS (0.63 V, 100 C)
   ``whitefish_rbin_typical.lib``    timing model at TT (0.70 V, 25 C)
   ``whitefish_rbin_fast.lib``       timing model at FF (0.77 V, 25 C)
   ``whitefish_rbin.v``              routed netlist, scan chains included
   ``whitefish_rbin.spef``           extracted parasitics of the routed database
   ``whitefish_rbin.sdc``            the functional constraints as the flow last read them
   ================================  ===============================================================

Each timing model is written in a session of its own corner, from the
functional constraints with the clock tree built, the extracted parasitics and
ideal drivers at the inputs, because a driving cell would be counted into
every arc. The chip must add its own drivers. The models leave out the
crossings' bounds between ``core_clk`` and ``hclk`` and the shift mode, so
they can be tighter than the block there. The SRAMs have only a
typical timing view, which sign-off derates by 10%, so every timing and power
figure that rests on them, in the models and on this page, is an estimate.

The kit's technology LEF does not define the OVERLAP layer. A reader without
it warns and drops the OVERLAP shapes, and then sees the L only through the
obstructions, which the chip's technology LEF can put right by defining the
layer.

Outline and pins
================

The block is an L drawn as a polygon, with its origin at the lower left.

.. table:: Outline

   ======================  ===============================================================
   Item                    Value
   ======================  ===============================================================
   die polygon (um)        (0, 0), (277.02, 0), (277.02, 92.34), (166.212, 92.34),
                           (166.212, 184.68), (0, 184.68)
   bounding box            277.02 x 184.68 um, 51,160.1 um2
   L area                  40,928.0 um2
   notch                   110.808 x 92.34 um, from (166.212, 92.34) to the bounding
                           box's northeast corner
   ======================  ===============================================================

Nothing of the block lies in the notch, on any layer. The coder placed there
meets the block's ``ac_`` pins on the notch's two inner edges.

.. table:: Pin edges and layers

   ======================================================  ==================================  =======
   Pins                                                    Edge                                Layer
   ======================================================  ==================================  =======
   ``q_*``                                                 west                                M4
   ``ac_data[127:0]``                                      notch floor, from the inner corner  M5
                                                           eastwards
   ``ac_data[255:128]``                                    notch wall, from the inner corner   M4
                                                           northwards
   ``ac_valid``, ``ac_ready``, ``ac_tu_last``              notch floor, next to the corner     M5
   ``ahb_*``, ``rc_*``, ``scan_*``, clocks and resets      south                               M5
   ``VDD``, ``VSS``                                        straps over the whole L             M8, M9
   ======================================================  ==================================  =======

The ``ac_`` pins follow the coder's pin order, which ``flow/ac_pins.csv``
gives as each port's edge and offset from the inner corner. The coder must
place its pins to that table. Every signal pin is 24 nm wide and 84 nm long,
on the routing grid of its layer, with one end on the block's edge. The LEF
obstructs the block's area on every routing layer, so the chip's router must
reach each pin from outside the edge it lies on.

Power
=====

M8 and M9 are the chip's supply layers. The block's M8 and M9 straps are its
supply pins, 1.6 um wide, with one strap of each rail every 10.8 um on each
layer, VDD and VSS alternating. M8 runs horizontally and M9 vertically, over
the whole L. The chip's grid joins the block on these straps.

Static IR drop is held to 2.5% per rail. The block's own drop, from the straps'
feed points to the cells, is 1.10% on VDD and 1.05% on VSS (run F6, both levels, with 3 mW for each 256x64 SRAM and 5 mW for each 64x256 SRAM on top of their
own power). The feed points model the chip's bumps as 16 um pads on a 50 um
lattice for each rail, the ground bumps 25 um east of the supply bumps, with
the lattice's origin half a pitch from the block's lower left corner, and each
pad feeding the M9 straps of its rail that lie wholly under it. The feed points
are listed in ``signoff/whitefish_rbin.power.toml``. The drop of the chip's own
grid and bumps adds to the block's, so the chip has 1.40% on VDD and 1.45% on
VSS of the 2.5% per rail left for them if the bumps land as modelled. Where
they land otherwise, the block's drop must be measured again with the chip's
feed points. Total power on the sustained workload is 82.5 mW at TT (run F6,
kit-update level).

Clocks and resets
=================

.. table:: Clocks

   ==========  =========  ===========================  ======================================
   Clock       Period     Uncertainty (setup, hold)    Relation
   ==========  =========  ===========================  ======================================
   core_clk    1,250 ps   35 ps, 8 ps                  asynchronous to hclk
   hclk        2,500 ps   75 ps, 8 ps                  asynchronous to core_clk
   ==========  =========  ===========================  ======================================

Each clock has a tree of its own inside the block, built from its pin. The
chip must balance its clock to the block's pin with the insertion delays
below, measured from the pin to the registers on the frozen level's routed
database with the kit's extraction rules (run F6). With the kit update's
raised wire capacitance, sign-off reads the mean ``core_clk`` arrival at SS
5.9 ps later on the kit-update level (257.3 against 251.4 ps) and the skew
0.7 ps larger.

.. table:: Insertion delay and skew inside the block

   ==========  ======  ===============  ===============  ==========
   Clock       Corner  Mean insertion   Range at flops   Skew
   ==========  ======  ===============  ===============  ==========
   core_clk    SS      249.7 ps         229.4 to 262.4   33.0 ps
   core_clk    TT      182.5 ps         168.3 to 195.3   27.0 ps
   core_clk    FF      145.5 ps         133.5 to 157.9   24.4 ps
   hclk        SS      242.0 ps         241.1 to 242.6   1.5 ps
   hclk        TT      179.9 ps         179.1 to 180.6   1.4 ps
   hclk        FF      145.0 ps         144.1 to 145.8   1.7 ps
   ==========  ======  ===============  ===============  ==========

Both resets are synchronous and active low, each in its own domain:
``core_rst_n`` with ``core_clk`` and ``hresetn`` with ``hclk``. Each must be
held for at least eight cycles of its own clock from power-up. Either may be
asserted alone at any time, and they may be released in either order. A core
reset alone empties the core and drops the TUs in flight, and the coder drops
a TU that it saw only in part. The control port keeps working through it.
After a core reset ``q_ready`` rises once the configuration has reached the
core, at most 11 ``core_clk`` and 9 ``hclk`` cycles after the reset ends, or
after a fabric reset ends when that comes later (36.25 ns at 800 MHz, 33.5 ns
at 1.0 GHz). A fabric reset alone returns the registers to their reset values
while the core keeps working, and CONFIG's reset value is then sent to the
core. The interface description gives the exact behaviour of each port.

Timing at the ports
===================

The block was closed to the budgets below in the functional mode at SS and FF,
with every input driven by ``BUFx4_ASAP7_75t_R`` and every output loaded with
5 fF. A budget is the part of the clock period that the chip uses outside the
block, counted from the mean clock arrival at the block's registers. An input
must therefore be stable at the pin no later than its budget after that
arrival, and hold until it. An output is valid at the pin no later than the
period less its budget after that arrival. The chip's side must meet the
budget with its own launch or capture path, its wires and its clock skew to
the block.

.. table:: Port budgets (functional mode)

   ======================================  ============  ============  =========
   Ports                                   Input         Output        Clock
   ======================================  ============  ============  =========
   ``q_*`` (``q_ready`` out)               500 ps        500 ps        core_clk
   ``ac_*`` (``ac_ready`` in)              440 ps        440 ps        core_clk
   ``rc_*``                                --            650 ps        core_clk
   ``core_rst_n``                          300 ps        --            core_clk
   ``ahb_*``, ``hresetn``                  1,250 ps      1,250 ps      hclk
   ``scan_en``, ``scan_in``, ``scan_out``  500 ps        500 ps        core_clk
   ======================================  ============  ============  =========

``core_rst_n`` has 300 ps because it also gates ``q_ready``, ``ac_valid`` and
``rc_valid`` on the way out. ``ac_ready`` drives the load enable of the
output stage directly, so the coder's ready must meet 440 ps. No ``ahb_``
input reaches an ``ahb_`` output in the same cycle.

Test
====

Every flop is a scan flop, in eight chains between ``scan_in[7:0]`` and
``scan_out[7:0]``, stitched by location. Their lengths are 2,909 flops for seven chains and
2,908 for one (run F6). Chain 0 holds the ``hclk`` flops at its end, behind a lockup latch.
``scan_en`` = 1 selects shift, and also holds every clock gate open through
its test enable. In the shift mode both clock ports carry the same 100 MHz
tester clock, so the two domains are timed together, and the scan ports have
4 ns of the 10 ns period outside the block. There is no capture-at-speed mode.

Kit-update ECO level
====================

The late kit release bans the three-high AOI and OAI cells and three SLVT
cells, and raises wire capacitance by 12% on M1 to M3 and 7% on M4 to M7.
The frozen database, built with the kit as installed, held three of the
banned cells, SLVT ``BUFx2`` buffers placed by timing repair. The ECO swapped
them in place to LVT ``BUFx2``, which has the same footprint and pins, and
routed their six nets again. No other cell was added, removed, resized or
moved, and ports, pins, outline and clock tree are as signed off. With the
raised capacitance the block meets every target (setup +100.3 ps at SS, hold
+5.5 ps at FF, IR drop 1.10% and 1.05%, run F6), and its sign-off passes.
Its database and GDS are in ``build/eco/results`` and its views in
``build/views/eco``. For integration it is replaced by its revision with the
idle bit, ``whitefish_rbin_idle`` (STATUS.IDLE revision below).

Speed grade 1.0 GHz
===================

The level ``whitefish_rbin_1ghz`` is the same block with ``core_clk`` at
1.0 GHz, built on the kit with the late release applied from synthesis on. It
has the outline, pins, pin order, supply pins, macros and scan chains of the
kit-update level, which its sign-off checks against that level's DEF, so it
drops into the same place of the chip. Its ports and cycle behaviour are
those above. Its views are in ``build/views/1ghz`` (``make views-1ghz``), the
same files as above, written from the grade's constraints and its wires as
extracted with the update's rules. For integration it is replaced by its
revision with the idle bit, ``whitefish_rbin_1ghz_idle`` (STATUS.IDLE revision
below).

.. table:: Clocks of the 1.0 GHz grade

   ==========  =========  ===========================  ======================================
   Clock       Period     Uncertainty (setup, hold)    Relation
   ==========  =========  ===========================  ======================================
   core_clk    1,000 ps   35 ps, 8 ps                  asynchronous to hclk
   hclk        2,500 ps   75 ps, 8 ps                  asynchronous to core_clk
   ==========  =========  ===========================  ======================================

.. table:: Insertion delay and skew inside the 1.0 GHz grade (run G1)

   ==========  ======  ===============  ===============  ==========
   Clock       Corner  Mean insertion   Range at flops   Skew
   ==========  ======  ===============  ===============  ==========
   core_clk    SS      252.4 ps         234.2 to 265.9   31.7 ps
   core_clk    TT      184.5 ps         169.9 to 195.6   25.7 ps
   core_clk    FF      146.7 ps         134.0 to 158.0   24.0 ps
   hclk        SS      264.4 ps         263.7 to 264.9   1.3 ps
   hclk        TT      196.8 ps         196.1 to 197.5   1.4 ps
   hclk        FF      158.7 ps         158.0 to 159.6   1.6 ps
   ==========  ======  ===============  ===============  ==========

The port budgets keep their values in picoseconds, since the chip's wires and
the neighbours' launch do not shrink with the period: ``q_`` 500 ps, ``ac_``
440 ps, ``rc_`` 650 ps and AHB-Lite 1,250 ps, as in the table above. The one
change is ``core_rst_n``, which must arrive within 170 ps of the mean clock
arrival at the block's registers, against 300 ps at 800 MHz. It gates
``rc_valid`` directly, and 1,000 ps less 35 ps of uncertainty and the
650 ps of ``rc_`` leave 315 ps for the reset's arrival and the gating. In the
grade's sign-off (run G1) the reset to ``rc_valid`` keeps +67.5 ps at SS,
to ``q_ready`` +103.4 ps and to ``ac_valid`` +161.9 ps. In the shift mode the
reset keeps its 300 ps.

Static IR drop is 1.37% on VDD and 1.30% on VSS with the same feed points,
with 3.75 mW for each 256x64 SRAM and 6.25 mW for each 64x256 SRAM, the
800 MHz figures scaled with the clock. The chip then has 1.13% on VDD and
1.20% on VSS of the 2.5% per rail left for its own grid and bumps. Total
power on the sustained workload is 102.7 mW at TT (run G1). Scan test is as
above, at the same 100 MHz tester clock.

STATUS.IDLE revision
====================

The revised levels add STATUS[3] IDLE, which tells firmware that the core
holds no work, and read ID as 0x5242_0101 (*Whitefish-RBIN interface*, Idle
status). Each is a released level after a functional ECO on its routed
database. Integration should take ``whitefish_rbin_idle`` in place of the
kit-update level, and ``whitefish_rbin_1ghz_idle`` in place of the 1.0 GHz
grade, from release 1.4 (commit 491d215), whose revised levels also mend two
faults that the released levels keep (Known limits below). The views are
written by ``make idle-views-idle`` and ``make idle-views-1ghz-idle``.

.. table:: Revised levels

   ============================  ========  ================  ===================================  ===========================
   Level                         Clock     Replaces          Database and GDS                     Views
   ============================  ========  ================  ===================================  ===========================
   ``whitefish_rbin_idle``       800 MHz   kit-update level  ``build/idle/eco/results``           ``build/views/idle``
   ``whitefish_rbin_1ghz_idle``  1.0 GHz   1.0 GHz grade     ``build/1ghz_idle/eco/results``      ``build/views/1ghz_idle``
   ============================  ========  ================  ===================================  ===========================

Each views folder holds the same files as the released levels' (Views above),
written from the level's own constraints and its wires as extracted with the
update's rules.

The ECO adds 14 flops and their gates, and an OR2 in each engine, in free
sites and routes their nets. It
leaves the outline, pins, pin order, supply pins, macros, clock periods, port
budgets and constraints of the level it revises as they are, so a revised
level drops into the same place of the chip. Inside the block ``ac_ready``
drives one more flop pin. The new core flops join core segments of the scan
chains and the two synchronizer flops join the ``hclk`` segment, so the chain
lengths change slightly. The figures on this page (insertion delays, IR drop,
power and chain lengths) were measured on the released levels. On the
revised levels the chains hold 2,908 to 2,920 flops, the IR drop and the
clock insertion are those of the released levels to within 0.01% and 1 ps,
and the power at TT is 82.54 mW and 102.70 mW (runs V3 and V4).

Use of the idle bit
-------------------

Firmware reads ID first. Only a level that reads 0x5242_0101 has the bit. A
released level returns 0 in STATUS[3], so a poll on it would never end. To drain the core
before a core reset or a write of ENGINE_MASK:

#. Stop the quantizer after the last beat of a TU, so that no further beat is
   offered on ``q_``. A TU taken in part keeps IDLE at 0.
#. Keep the coder taking words on ``ac_``.
#. Poll STATUS until IDLE reads 1. A read counts only when it comes at least
   L_rise after the last beat was taken, because until then IDLE can still
   show the state before that beat.
#. Assert ``core_rst_n`` or write ENGINE_MASK.

.. table:: Lag of the idle bit

   ======  =========================  ========  ========
   Lag     Cycles                     800 MHz   1.0 GHz
   ======  =========================  ========  ========
   L_rise  3 core_clk + 3 hclk        11.25 ns  10.5 ns
   L_fall  8 core_clk + 11 hclk       37.5 ns   35.5 ns
   ======  =========================  ========  ========

IDLE reads 1 at most L_fall after the coder takes the last word, so the poll
ends within L_fall of it. CTU_NUMBER and CTU_BINS then hold the last CTU
closed, and can be read before the core reset clears the CTU counter. A core
reset sets IDLE to 1 within one ``core_clk`` and three ``hclk`` cycles of its
first edge, and IDLE stays 1 until the next first beat is taken. After a fabric
reset the first access reads IDLE as 0 whatever the core holds, and reads
from the third ``hclk`` cycle on show the core's state.

Known limits
============

* The released levels (frozen, kit-update and 1.0 GHz grade) have two
  faults of their RTL that the revised levels mend. After a core reset of
  one cycle an engine can pad the last word of its next TU with records of a
  TU that the reset dropped, so the coder receives records that belong to no
  TU. A CTU whose last word is taken while ``hresetn`` is low, or within
  about six ``core_clk`` cycles after it rises (800 MHz), never reaches
  CTU_NUMBER and CTU_BINS, and on such a level STATUS.CTU_SEEN can stay 0.
  With a released level, hold ``core_rst_n`` low for two cycles or more and
  do not rely on the snapshot of a CTU that closes around a fabric reset.
* The SRAMs have only a typical timing view and no layout, so paths through
  them, their power and the IR drop are estimates, and the GDS holds their
  abstracts only.
* The latency of an isolated 4x4 TU is exactly at the interface's bound on
  three of the four engines, 26 ``core_clk`` cycles (run F6), or 27 when its
  level is 1,036 or more in magnitude.
* The block's drop of 1.10% (VDD) rests on the bump model above. Other bump
  places give another figure.
* The router leaves 518 markers where the ``ac_`` pins end on the notch's
  edge, which it takes as an obstruction. None is between two pieces of
  metal. Sign-off's DRC deck, which judges a sample of 107 of 532 windows in
  each run, found nothing in the 15 of the 17 pin windows that its draws
  covered on the release 1.1 layout. ``ac_data[255]`` and ``ac_data[104]`` to
  ``ac_data[118]`` lie in the two windows that no draw covered, and were not
  judged.
* The timing models have ideal input drivers and leave out the crossings'
  bounds and the shift mode.
* A core reset pulse that the fabric half misses while its toggle happens to
  look new is not visible at the ports (plan review finding R17).
