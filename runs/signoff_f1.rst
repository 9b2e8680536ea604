=================================
First full pass and sign-off (F1)
=================================

Run F1 took commit a9a785b from a clean clone through ``make gds`` on 8
threads (8 minutes) and then through the whole sign-off run,
``signoff run signoff/whitefish_rbin.toml -j 4`` (87 minutes). It was the
first layout with clock trees, routing and a GDS, and the first time every
check ran. The checks and their failing items are in
``excerpts/signoff_f1.txt``.

Layout
======

.. table:: Stage results (slow corner setup, fast corner hold)

   =========  ========  =========  ==========  =======  ======
   Stage      Setup     Hold (FF)  Loop slack  Cells    SLVT
   =========  ========  =========  ==========  =======  ======
   cts        +48.1 ps  +10.0 ps   +381.2 ps   68,402   0.7%
   global     +111.1    +10.1      +371.4      70,408   0.7%
   final      +125.9    +4.9       +392.9      70,408   0.7%
   =========  ========  =========  ==========  =======  ======

Global routing ended with 3 gcell edges over their adjusted capacity by one
track each, all with free tracks, and 20% of the routing resources used. The
router left 518 markers on M4 and M5, all where the ``ac_`` pins meet the
notch, which the router takes as an obstruction. Its own lines on them are
kept with the tools' log excerpts (``tools/logs/router_notch.txt``), and run F5
explains them.

Sign-off's own DRC deck, which ran on 107 of the die's 532 windows, found no
marker beyond the rule classes that stock blocks break too, and LVS passed.

Sign-off
========

Equivalence, the RTL check, gate-level simulation of the final netlist,
crossings, placement, macros, grid, routing, antennas, power, DRC, LVS,
corners, parasitics, clocks, constraints and exceptions passed. Setup met in
every mode and corner, with 151.2 ps at SS in the func mode, and hold met in
the func mode at every corner (5.2 ps at FF). Clock skew was 40.8 ps and the
mean latency 246.8 ps. The misses:

* **Hold in the shift mode.** 8 to 10 endpoints, all between the crossings'
  synchronizer flops, miss by up to 120.2 ps::

     fail hold/shift/SS: -0.12021 ns (at least 0), u_snap_cdc.u_src_request_sync.q$_SDFF_PP0_/QN
          to u_snap_cdc.u_dst_ack_sync.meta$_SDFF_PP0_/D; 8 of 45610 endpoints miss

  In the func mode these paths cross between asynchronous clocks and carry
  no hold check, so the flow, which repairs in the func mode, left them. The
  shift mode runs both clock ports on one tester clock and times them
  together. The fix is to balance the hclk tree against core_clk and repair
  hold with the shift constraints as well.
* **Output hold at scan_out[0]**, 3.9 ps at FF, on the same cause.
* **Slew at SS.** 25 pins of repair buffers on the scan enable tree reach
  446 ps against the 320 ps limit. The flow repaired slew with ``scan_en``
  held by case analysis, which hides that tree.
* **Static IR drop.** 5.73% on VDD and 4.69% on VSS against 2.5%, worst at
  engine 3's coefficient buffer at the east end of the south leg and at the
  west edge. The feed points model each bump as one point on the nearest M9
  strap, 50 um apart per rail, so the thin M9 straps carry the whole current
  into each point.
* **Structure.** The scan lockup latch and 30 AHB-Lite inputs that no
  register reads were not listed. They are listed now with their reasons.
* **Record.** No whole run has been recorded in ``runs/signoff.csv``.

The pending list was cut down to these items after this run.

Not run or not judged here
==========================

The DRC deck ran on a fifth of the windows, as sign-off draws them. The SRAM
macros have no layout in the kit, so DRC and LVS took them as their LEF pins,
and every timing and power figure that rests on them is an estimate.
