==================================================================
STATUS.IDLE on both released products (V1, V2): closed first pass
==================================================================

Runs V1 and V2 took STATUS.IDLE and ID 0x5242_0101 into the released
products by a functional ECO on their routed databases: V1 on the 800 MHz
kit-update level (``whitefish_rbin_idle``), V2 on the 1.0 GHz grade
(``whitefish_rbin_1ghz_idle``). Each ran ``make idle-gds-idle`` or
``make idle-gds-1ghz-idle``, then ``make idle-signoff-idle RECORD=1`` or
``make idle-signoff-1ghz-idle RECORD=1`` with the inputs of commit d2238e9, which is the
whole sign-off of the level's configuration and the project's own checks.
Both printed SIGNOFF PASS with 29 checks passed, their ``frozen`` checks
included, and wrote the levels' first rows into ``signoff.csv``, so their
``record`` checks had nothing to compare yet. Every own check passed. Report
lines are in ``excerpts/signoff_v1.txt``.

Two things went wrong on the way, neither in the design. The first whole
run of V1 was stopped by the machine's memory limit after 16 minutes, while
CI and V2's run ran beside it, and it was run again from the start. In V2's
run the own check's bad input did not come about: the target turned the gate
``idle_eco_0`` into a banned cell, but the 1.0 GHz ECO's repair had rebuilt
that gate under another name, so the copied DEF was unchanged, the check
passed on it and the target failed, and the own checks after it did not
run. The target now turns the first added gate of any name into the banned
cell; it then failed the check as it must (``FAIL  no banned instance  1 of
75912 instances, such as idle_eco_10``), and the remaining own checks of V2
were run and passed.

The start databases are the released ones, rebuilt in the working folder
from commit 23700e3 with final DEFs byte for byte those of release 1.2. The
revised layouts did not change after their first build: each later rebuild,
after a change of the scripts' reports or of the patched copies' dates, gave
the same DEF. An earlier sign-off run of the same layouts left out the
function checks, whose bench patch was not written yet, and passed all 22
checks that it ran.

ECO
===

The patched RTL was synthesized with each level's own settings on the
updated kit (800 MHz: 62,951 cells; 1.0 GHz: 63,088). Its netlist is the
equivalence reference (``files.synth``). ``eco/idle/cone.py`` takes from it
the 13 new registers and the fan-in of each, and the fan-in of the two
outputs whose function changes, ``ahb_hrdata[0]`` (ID) and ``ahb_hrdata[3]``
(STATUS.IDLE), down to registers and ports of the start design, whose names
match. That gave 90 gates. ``eco/idle/idle_eco.tcl`` then did the rest on
the routed database:

#. The cones were created, the two output cones driving the nets of the
   released output buffers. The three gates of the old cones that drove
   nothing any more were removed.
#. Each new register was placed beside the register that it belongs with,
   the count and the synchronizer beside the crossings, and each gate where
   its connections pull it. Detailed placement put them in free sites with
   every start cell locked. No start cell moved.
#. The core registers hang on ungated ``core_clk`` leaves (the nearest leaf
   reached from the port through buffers only), and the synchronizer's two
   flops on an ``hclk`` leaf. Each new register follows, in the scan chain,
   the nearest flop of its own clock whose successor is of that clock too,
   so no chain end and no lockup latch moved (R30). The shift path into each
   new register has a buffer of its own.
#. Repair ran on the new cells and nets alone, every start cell and net
   held by ``set_dont_touch``. It added one buffer for slew and five (800 MHz)
   or six (1.0 GHz) hold buffers at 10 ps of margin, and at 1.0 GHz remapped
   two new gates for setup.
#. The nets that touch a new or removed cell were routed again, 177 and 180
   of them, and fill was put back.

.. table:: The revised levels against their start (sign-off, SS for setup, FF for hold)

   ============================  ==============  ==============  ==============  ==============
   Figure                        800 MHz start   V1              1.0 GHz start   V2
   ============================  ==============  ==============  ==============  ==============
   cells added                   --              123             --              125
   cells removed                 --              3               --              3
   cells resized, moved          --              0, 0            --              0, 0
   changed share                 --              0.17%           --              0.17%
   nets rerouted                 --              189             --              197
   setup slack, func (ps)        +100.3          +100.3          +52.6           +48.5
   hold slack, FF (ps)           +5.5            +5.5            +6.9            +6.9
   IR drop VDD / VSS             1.10% / 1.05%   1.10% / 1.05%   1.37% / 1.30%   1.37% / 1.30%
   power (mW)                    82.52           82.54           102.68          102.69
   standard-cell area (um2)      13,717.2        13,730.7        13,768.2        13,781.8
   scan chains (flops)           2,908 to 2,909  2,908 to 2,919  2,908 to 2,909  2,908 to 2,919
   chain spread                  0.03%           0.38%           0.03%           0.38%
   ============================  ==============  ==============  ==============  ==============

The start columns are the figures of the release 1.2 runs. The 1.0 GHz
level loses 4.1 ps of setup on its worst path, from ``ac_ready`` to the
enable of a merger skid entry's clock gate. ``ac_ready`` now also drives the
buffer of the fall event's new register beside the port, so the load on the
port rose from 0.66 to 1.20 fF and every path from ``ac_ready`` starts 3.1 ps
later at the merger. The worst of them now ends at skid entry 3 instead of
entry 0. Setup, hold, IR drop and power of the 800 MHz level are unchanged
to within 0.1 ps, 0.01% and 0.03 mW.

.. image:: ../doc/images/idle_cells.png
   :width: 600
   :alt: the revised 800 MHz layout with the cells that the ECO added highlighted

The picture is V1's layout with the macros and the 123 added cells only
(``make idle-picture-idle``). The rise event sits at the distributor on the
west edge, the fall event at the inner corner, and the count, the
synchronizer and the new read-mux cones at the south edge beside the
crossings and the registers. The same target writes a view zoomed on each
group. ``doc/images/idle_cells_crossings.png`` is the one at the crossings,
with the count, the core idle register and the synchronizer among the
released cells.

Tapped registers (R27)
======================

The ECO reports the worst setup slack at SS and hold slack at FF of the
paths from every register and port that the new cones read, before and
after, in the flow's timing with the update's extraction
(``build/*/eco/reports/idle_paths.rpt``). Every such path met its
constraint before and after. The largest losses of setup slack fell on
paths with hundreds of picoseconds in hand, from ``u_regs.snap_number[3]``
into the new read mux (80.0 ps at 800 MHz, to +879.4 ps) and from
``u_dist.in_first`` into the rise event (36.9 ps at 1.0 GHz, to +270.8 ps).
Of the tapped paths with less than 150 ps, the largest loss was 13.6 ps from
``dist_rst_n`` at 1.0 GHz, to +116.1 ps. Hold slack fell by at most 5.7 ps,
from ``ac_ready`` at 1.0 GHz, to +17.2 ps. The flow's timing does not time
clock-gate enables, so sign-off's figures are quoted for ``ac_ready`` and
the reset gating:

.. table:: Sign-off's setup slack at SS of the named paths (ps), start and revised

   ======================================  ==========  ==========  ============  ==========
   Path                                    800 start   V1          1 GHz start   V2
   ======================================  ==========  ==========  ============  ==========
   ``ac_ready``, worst path                +298.2      +298.5      +52.6         +48.5
   ``core_rst_n`` to ``rc_valid``          +156.9      +156.8      +67.5         +67.5
   ``core_rst_n`` to ``q_ready``           +182.5      +181.7      +103.4        +103.4
   ``core_rst_n`` to ``ac_valid``          +220.5      +219.7      +161.9        +161.9
   ======================================  ==========  ==========  ============  ==========

Function
========

The patched bench passed all twelve runs on the patched RTL at both periods,
with every figure of the released bench equal (3.2002 and 4.0003 G levels/s,
isolated-TU latency 26 cycles, no ``q_ready`` drop and no stall). The bench
takes at most twelve runs, so the IDLE runs (``idle_empty``, ``idle_close``,
``idle_resets`` and ``idle_poll``) run inside ``regs`` after the released
register sequence, which raises ``bench_max_cycles`` and no recorded
figure. Every STATUS read of every run checks IDLE against the bench's count
of TUs in flight and the lags of the interface description. Each added
check was seen to fail on a broken copy of the patched RTL (IDLE tied to 1
or 0, the fall taken on every word, the hand-over of an empty TU counted as
a fall, the snapshot terms dropped, the synchronizer reset to 1, and
others), none of which is kept. Coverage of the patched RTL is 100% of
lines and branches (1,271 lines and 562 branches, against 1,247 and 552 on
the released RTL), and the mutants gave 29 of 30 and 20 of 20, with the
released level's one unreachable survivor.

Own checks
==========

Each level's own checks passed: changed instances 0.17% against the 1%
target with no banned instance and outline, pins and pin order unchanged
(and the same check failing on the DEF with one cell turned into a banned
AOI33), the floorplan check with all eight chains traced, the equivalence of
the revised netlist with the patched RTL by the project's own run, the
four-state reset simulation with STATUS read after each reset (``+idle``),
the scan shift through every chain of the revised netlist, and the clock
report (skew 33.0 and 31.7 ps at SS).

DRC windows over the notch pins
===============================

Sign-off's DRC deck judges 107 of the die's 532 windows, drawn by a seed,
and the 259 ``ac_`` pins lie in 17 of them (``signoff_f6.rst``). A window
counts as judged over the pins when its GDS holds the pin shape of every
``ac_`` pin in it. The deck ran with seed 0 in V1's and V2's whole runs,
and then with ``signoff run ... --only drc --seed N`` for seeds 1 and 2 on
both revised levels, and for seeds 6, 7, 14, 46, 48 and 51 on the released
grade's layout, each with its own ``--out``.

.. table:: Windows over the notch pins judged whole (column, row)

   =================  ==============  ====================================================  ===========  =======
   Layout             Seeds           Windows judged whole                                  Pins judged  Verdict
   =================  ==============  ====================================================  ===========  =======
   V1 (800 MHz)       0, 1, 2         (16, 9), (16, 11), (16, 13), (17, 9), (18, 9),        139 of 259   passed
                                      (20, 9), (21, 9), (22, 9)
   V2 (1.0 GHz)       0, 1, 2         the same eight                                        139 of 259   passed
   released grade     0, 1, 2, 6, 7,  the same eight and (16, 10), (16, 12), (16, 14),      243 of 259   passed
                      14, 46, 48, 51  (16, 15), (16, 16), (19, 9), (24, 9)
   =================  ==============  ====================================================  ===========  =======

The corner window (16, 9), which holds ``ac_ready`` and the fall event's new
register and buffer beside it, was judged on both revised levels. Every run
passed with no judged marker. On the revised levels the windows that only
seeds 6 to 51 draw were not drawn, and on the grade (16, 17) and (23, 9)
stay undrawn, as on every layout so far, so ``ac_data[104]`` to
``ac_data[118]`` and ``ac_data[255]`` were not judged there. The grade's
pin count is of the pins in windows judged whole; seeds 101 to 130 were
started and stopped once drawn, and none drew either of the two.

Not run or not checked
======================

* The release runs (``--release``) of the revised levels and the release of
  all five levels from a clean clone belong to release 1.3, which has not
  run.
* The simulations have no metastability, so the lag bounds are checked as
  upper limits only. The branch of the IDLE check for a read during a fabric
  reset was never seen to fail on its own, because the read data is gated to
  0 then.
* The DRC deck judged its sample of 107 windows of seed 0 on each layout in
  the whole runs, and seeds 1 and 2 over the notch pins (above). Nine of the
  17 windows over the notch pins were not drawn on the revised levels.
* The SRAMs' typical-only views make every figure that rests on them an
  estimate.
