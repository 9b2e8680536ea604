===================================================================
Sixth whole sign-off (F6): the kit update by ECO alone, both passed
===================================================================

Run F6 took commit e06f9fb from a clean clone. ``make gds eco THREADS=8``
built every stage to GDS and the kit-update ECO, and ``make signoff RECORD=1
THREADS=10`` then ran both levels' sign-off and the project's own checks. The
frozen level printed SIGNOFF PASS with 28 checks passed, and the ECO level
SIGNOFF PASS with 29, its ``frozen`` check included. Every own check passed
on both levels. Report lines are in ``excerpts/signoff_f6.txt`` and the
figures in ``signoff.csv``. F6 is also the sign-off run of release 1.1
(``release_1_1.rst``).

What changed since F5
=====================

Plan review finding R21: the frozen flow's don't-use list held SLVT
``BUFx2``, a ban of the kit update, so the frozen database was built with
the update's bans already applied. Every other banned cell is an ``xp`` cell
that the installed platform bars anyway, so the frozen database could hold
no banned cell, the ECO changed nothing, and the ECO level's ``frozen``
check refused to compare a layout with itself.

Synthesis and every layout stage now read one list, the installed
platform's, with the scan flops and clock gates freed and ``DFFHQx4`` added
(commit 2398fb3). Synthesis already read that list, so its netlist is S3's,
with 63,325 cells as before. The ECO's run-time list starts from it and adds the bans. The
ECO level's ``frozen`` check also holds the clock tree and the places of the
signed-off cells (commit e06f9fb).

The frozen level
================

Timing repair may now pick SLVT ``BUFx2``, and it placed three, in the
lower west leg (``rebuffer1535``, ``rebuffer2627`` on an engine 1 net and
``rebuffer2786`` on a distributor net). With the choice of buffers changed, the
repairs after them changed too, so the frozen level is a different layout
from F5's at the same outline and floorplan. The ECO check counts the
banned instances of the signed-off DEF with the ECO's own list::

   INFO  banned instances in the signed-off database 3, 3 BUFx2_ASAP7_75t_SL

Setup at SS is +110.7 ps, against +139.2 ps in F5. The worst path now ends
in engine 2's loop stage: it runs from the template's position register,
through an SLVT inverter with a fanout of 19, into the stage's ``t``
register. The path that set F5's figure, from the queue read pointer to the
fetch's token count, is no longer the worst. The loop registers themselves
(budget, state and pass-1 mode, which the flow's loop report follows) keep
319.3 ps in the flow's final timing. Both are above the 62 ps (5% of the
period) that the plan asks the loop to keep for the update. Hold at FF is +5.0 ps in both
modes, set again by a scan connection between neighbouring flops
(QN to SI), which the flow pads to 10 ps before detailed routing. The flow's
own timing after routing reads +5.3 ps, so the routed wires, not sign-off's
extraction, take the rest::

   setup/func/SS   0.11072 ns (at least 0), gen_engine[2].u_engine.u_template.pos[6]$_DFFE_PP_/QN
                   to gen_engine[2].u_engine.u_loop.t[33]$_DFF_P_/D
   hold/func/FF    0.004991 ns (at least 0), gen_engine[1].u_engine.u_groups.gen_gated.gen_entry[3].entry_q[29]$_DFF_P_/QN
                   to gen_engine[1].u_engine.u_pass2.sign_rec[15]$_DFFE_PP_/SI

Global routing ended with no overflow, at 20.0% of the routing resources.
Detailed routing left the 518 markers of every earlier run, one end-of-line
marker and one zero-area short for each ``ac_`` pin against the notch
(``signoff_f5.rst`` reads them). The starting utilization is 51.99% as in F5,
since the netlist and outline did not change, and the cells are placed at
53.4%.

The ECO
=======

The ECO ran on F6's routed frozen database as ``eco/eco.tcl`` describes. Its
log lines are in ``tools/logs/eco_f6.txt``:

#. The three SLVT ``BUFx2`` were swapped in place to LVT ``BUFx2``.
#. The routed wires were extracted with the raised capacitance. Setup at
   the slow corner was +89.1 ps and hold at the fast corner +5.6 ps in the
   flow's timing, against +100.7 ps and +5.3 ps before the update, with no
   slew or capacitance violation.
#. A swap had been made, so the repair ran, and found no setup or hold
   violation. Legalization moved nothing.
#. The six nets of the three buffers were routed again incrementally. The
   router cleared its one new marker (an M2 spacing) in its second pass and
   left only the 518 notch markers.

``make eco-check``::

   INFO  banned instances in the signed-off database 3, 3 BUFx2_ASAP7_75t_SL
   PASS  no banned instance                           0 of 75667 instances
   PASS  changed standard-cell instances              0.00% (3 of 75667: 0 added, 0 removed, 3 resized or swapped, 0 moved; at most 5%)
   PASS  outline, pins and pin order as signed off    die equal, 2059 of 2059 pin lines, 0 differ

The share is 3 of 75,667 standard-cell instances, 0.004%, which the check
prints rounded to two places. Sign-off's ``frozen`` check compared the ECO's
DEF with the signed-off one and passed its seven items (ports, pins, pin
order, outline, logic, placement, clock tree), with 3 cells resized, none
added, removed or moved, and 5 nets rerouted; the sixth net came out with
the wiring it had.

DRC windows over the notch pins
===============================

Sign-off's DRC deck judges 107 of the die's 532 windows, a grid of 28 by 19
windows of 9.9 by 9.7 um, drawn by a seed. Each window's GDS holds every
shape that reaches into it, so it overlaps its neighbours by about 0.5 um.
The 259 ``ac_`` pins lie in 17 windows: row 9 from column 16 to 24 along the
notch floor, and column 16 from row 9 to 17 along the notch wall, with the
corner window (16, 9) in both. On the ECO level's layout of release 1.1 the
deck ran with seed 0 in F6 and in the release runs, and then with ``signoff
run signoff/whitefish_rbin_eco.toml --only drc --seed N`` for the seeds
below, each with its own ``--out`` and 1 or 3 threads. The seeds were picked
by starting runs with seeds 3 to 100, reading the windows that each drew, and
stopping them before the deck ran. Seeds 1 and 2 drew the same windows as on
F5's layout. A window counts as judged over the pins when its GDS holds the
pin shape of every ``ac_`` pin in it.

.. table:: Windows over the notch pins judged on the release 1.1 layout

   ====  ==========================  =====================  =============  ==========
   Seed  Windows judged whole        Markers there          Judged         Within
         (column, row)               (stock rule classes)   markers        0.3 um of
                                                                           the notch
   ====  ==========================  =====================  =============  ==========
   0     (16, 11), (20, 9)           552, 281               0              0, 4
   1     (16, 13), (17, 9),          420, 298, 237, 133     0              7, 10, 2,
         (21, 9), (22, 9)                                                  10
   2     (16, 9), (18, 9)            683, 276               0              3, 6
   6     (16, 10)                    578                    0              2
   7     (16, 12)                    571                    0              5
   14    (16, 16), (19, 9)           379, 255               0              2, 3
   46    (24, 9)                     175                    0              1
   48    (16, 14)                    433                    0              10
   51    (16, 15)                    353                    0              4
   ====  ==========================  =====================  =============  ==========

Every run passed the check, with no judged marker. No marker of any rule
lies inside the notch in any run. The markers in these windows are of the
same stock classes as everywhere else: the via rules of the power grid
(V2.M3 to V7.M8), LIG.S.4-5, M1.S.2, M4.S.5 and, in the corner window, a few
of GATE.S.1, M5.S.5 and V0.S.1. Those within 0.3 um of the notch's edges are
V5.M6.AUX.2 at supply vias next to the edge, and M4.S.5 on M4 wires just
below the floor edge. So the router's 518 notch markers stand for no metal
that breaks a rule in the windows judged.

15 of the 17 windows were judged whole, and 243 of the 259 pins. Two windows
were never drawn whole in the 101 draws of seeds 0 to 100:

* (16, 17), at the top of the wall, holds 2 pins, ``ac_data[254]`` and
  ``ac_data[255]``, and no standard cell: the rest of it is engine 0's bin
  buffer, which has no layout in the kit, and its halo. ``ac_data[254]`` lies in the overlap of
  window (16, 16) and was judged with seed 14. ``ac_data[255]`` was not
  judged.
* (23, 9), on the floor beside engine 3's coefficient buffer, holds 17 pins,
  ``ac_data[103]`` to ``ac_data[119]``. The two at its ends lie in the
  overlaps of windows (22, 9) and (24, 9) and were judged with seeds 1, 7 and
  46. ``ac_data[104]`` to ``ac_data[118]`` were not judged.

How the command draws its windows is its own, and was not read, so these two
windows may only be rare in its draw. The 16 pins that no window covered are
the same kind of M4 and M5 pin shape, on the same routing grid and with the
same router markers, as the 243 that were judged.

Result
======

.. table:: F5 against F6, both levels

   ====================================  ============  ============  ============  ============
   Figure                                F5 frozen     F6 frozen     F5 ECO        F6 ECO
                                         (a5ab308)     (e06f9fb)     (a5ab308)     (e06f9fb)
   ====================================  ============  ============  ============  ============
   verdict                               PASS          PASS          OPEN          PASS
   banned instances found, swapped       0, --         3, --         0, 0          3, 3
   changed instances                     --            --            0 (0%)        3 (0.004%)
   standard-cell instances               75,494        75,667        75,494        75,667
   cell area (um2)                       13,696        13,717        13,696        13,717
   setup WNS, func at SS                 +139.2 ps     +110.7 ps     +131.5 ps     +100.3 ps
   setup TNS at SS                       0             0             0             0
   hold, func and shift at FF            +8.2 ps       +5.0 ps       +8.4 ps       +5.5 ps
   hold, func and shift at SS            +29.7 ps      +24.3 ps      +29.8 ps      +23.8 ps
   scan shift setup at SS                +4.80 ns      +4.77 ns      +4.79 ns      +4.76 ns
   global routing overflow               0             0             --            --
   router's markers at the notch         518           518           518           518
   DRC deck, judged markers              0             0             0             0
   DRC deck, stock-class markers         82,023        82,149        82,023        82,152
   static IR drop, VDD                   1.10%         1.10%         1.10%         1.10%
   static IR drop, VSS                   1.05%         1.05%         1.05%         1.05%
   core_clk skew at SS                   27.7 ps       33.1 ps       27.9 ps       33.8 ps
   core_clk insertion delay at SS        255.8 ps      251.4 ps      261.5 ps      257.3 ps
   SLVT share of cells                   1.2%          0.7%          1.2%          0.7%
   scan chain lengths                    2,909 (7),    2,909 (7),    as frozen     as frozen
                                         2,908         2,908
   power, sustained workload (TT)        82.5 mW       82.4 mW       82.6 mW       82.5 mW
   throughput                            3.2002        3.2002        3.2002        3.2002
                                         G levels/s    G levels/s    G levels/s    G levels/s
   ====================================  ============  ============  ============  ============

Slack, skew, insertion delay, IR drop, power and the DRC counts are
sign-off's. Skew and insertion delay are sign-off's spread and mean of
``core_clk`` arrivals at the registers. The SLVT share is the flow's count at
its final report. The ECO levels have no global routing of their own, so
they have no overflow figure. TNS is 0 because no endpoint has negative
slack. Setup and hold at the ECO level are on the same paths as the frozen
level's: the raised capacitance costs 10.4 ps of setup at SS, and hold at FF
moves by +0.5 ps.

Not run or not judged
=====================

The SRAM macros have a typical timing view and no layout, so paths through
them, their power and the IR drop are estimates. LVS traced metal to pins
with no device extraction, because the kit has no LVS deck. The DRC deck
judged 107 of the die's 532 windows in each run; the windows over the notch
pins are covered above. The surviving mutant of F5 (bit 3 of engine 1's
queued-TU count stuck at 0) survives again, for the reason given there.
