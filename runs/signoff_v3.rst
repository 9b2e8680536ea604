=====================================================================
RTL repairs on both revised levels (V3, V4): packer padding, snapshot
=====================================================================

Runs V3 and V4 took two RTL repairs into the revised levels by the same
functional ECO that adds STATUS.IDLE, on the routed databases of the released
kit-update level (V3, ``whitefish_rbin_idle``) and of the 1.0 GHz grade (V4,
``whitefish_rbin_1ghz_idle``). Each ran ``make idle-gds-idle`` or ``make
idle-gds-1ghz-idle``, then ``make idle-signoff-idle RECORD=1`` or ``make
idle-signoff-1ghz-idle RECORD=1``, which is the whole sign-off of the level's
configuration and the project's own checks. Both printed SIGNOFF PASS with 29 checks passed,
their ``frozen`` checks included, and wrote the levels' rows into
``signoff.csv`` in place of V1's and V2's. Every own check passed. Report
lines are in ``excerpts/signoff_v3.txt``.

The faults
==========

Both faults are in the RTL that every level shares, so the released levels
keep them.

A one-cycle core reset left records of a dropped TU in the packer. The slot
registers of ``rbin_engine_packer`` have no reset and are written with NULL
while their clock gates are held open in reset (plan review finding R6). At
the first edge of a reset the put terms still saw pass 2's valid, count and
the packer's fill from before it, so the slots took the records that pass 2
presented while fill, full and spill returned to 0. A reset of two cycles or
more writes NULL at its second edge, but after a reset of one cycle the next
TU on that engine filled the slots from 0 and put its TRAIL in slot 7 around
the old records. The bench's new run ``padding_pulse`` gives a one-cycle
reset at every core edge while a group of TUs is packed, with all engines and
with each alone, and checks the small TUs after each. On the revised RTL
before the repair it failed at both periods::

   ERROR ... case padding TU 4 (empty, ctu_end 0) word 0 of 1 (stream word 76)
      record 0: got 155096c0 expected 00000000
   BENCH FAIL (421 errors)

A CTU that closed just after a fabric reset never reached the registers. The
CTU counter cleared ``snap_pending`` in every cycle of the snapshot
crossing's hold, which lasts from the reset until its four-phase release has
gone round, about six core cycles after ``hresetn`` rises at 800 MHz. A CTU
that closed then was dropped, and the core idle register, which takes the
hold as owing nothing, let IDLE rise. The new run ``fabric_close`` takes a
held CTU-closing word at core edges from four before to nine after the end of
fabric resets of one to six ``hclk`` cycles. Before the repair::

   ... word at core edge 3: taken 3.179 ns after the reset's end (strict);
      STATUS 00000008 CTU_NUMBER 00000000 CTU_BINS 00000000 after L_fall
   BENCH FAIL (406 errors)      (800 MHz; 462 errors at 1.0 GHz)

The repairs
===========

Pass 2's output valid is ANDed with the engine's reset, so the packer sees no
record at the first edge of a reset, and every slot is written with NULL
even by a one-cycle reset. A first version gated the packer's put terms
instead, which also removed the failure, but in the routed databases the
packer's logic is mixed by timing repair with cells of other names, and its
input valid arrives in both polarities, so no small set of pins could be
shown to carry it. Gating at the valid register's output needs one OR2 per
engine (the inverted valid and the inverted reset, both register outputs),
which takes over every load of that register but the scan path.

The counter now clears ``snap_pending`` only in the first cycle of the hold,
marked by a new register ``u_ctu.hold_seen`` (``snap_in_reset`` one cycle
late), and a CTU that closes in that cycle wins over the clear. A CTU that
closes later in the hold keeps ``snap_pending``, and so the idle register, at
1 and 0 until the hold ends and the snapshot is sent. The revised bench's
``fabric_reset`` run now takes the first snapshot after a fabric reset to be
of a CTU closed more than 2C after the reset's first ``hclk`` edge, no
longer after its end, because the crossing keeps such a CTU.

The audit of every register without a reset, for the same hazard, found no
other group whose value after a one-cycle reset reaches an output or a state
register before it is rewritten.

ECO
===

The patched RTL was synthesized with each level's own settings on the updated
kit (800 MHz: 62,949 cells). ``eco/idle/cone.py`` took from its netlist the
14 new registers (the 13 of STATUS.IDLE and ``u_ctu.hold_seen``), their
fan-in, the fan-in of the two changed outputs and, new in this run, the
fan-in of one changed register input, ``snap_pending``'s D: 96 gates at 800
MHz and 97 at 1.0 GHz. It matches registers by name without the suffix of
their inferred type, because synthesis of the patched RTL now folds a reset
into the packers' slot 0 registers (``$_DFF_P_`` became ``$_SDFF_PP0_``), and
lists those 128 registers for renaming. ``eco/idle/idle_eco.tcl`` then:

#. created the cones and connected ``snap_pending``'s D to its new cone; the
   five gates of the old read-mux and ``snap_pending`` cones that drove
   nothing any more were removed;
#. put an OR2 on each engine's pass 2 valid register, beside the loads that
   it takes over (6, 6, 7 and 8 loads at 800 MHz, 5, 5, 6 and 5 at 1.0 GHz),
   with the engine's reset taken from the buffer of its reset tree nearest to
   them;
#. gave each input port that a new gate reads (``ac_ready`` and
   ``hresetn``) a buffer of its own;
#. placed, clocked and stitched the new registers as in V1 and V2, legalized
   the new cells with every start cell locked, repaired the new cells alone,
   and set every start cell's placement status back as it was;
#. routed the 202 (800 MHz) and 209 (1.0 GHz) touched nets again, and renamed
   the 128 slot 0 registers.

The router ended with the same 518 markers on both levels as on the start
databases, one end-of-line and one zero-area short at each ``ac_`` pin
against the notch, and no other.

.. table:: ECO figures (the ECO's own extraction, before and after)

   ===============================  ==================  ==================
   Figure                           800 MHz (V3)        1.0 GHz (V4)
   ===============================  ==================  ==================
   cells added, removed, renamed    135, 5, 128         138, 5, 128
   setup at SS, worst               +89.1 / +89.1 ps    +31.5 / +31.5 ps
   hold at FF, worst                +5.6 / +5.6 ps      +6.9 / +6.9 ps
   from ``ac_ready``, setup at SS   +290.3 / +218.4 ps  +43.3 / +38.9 ps
   from the valid registers, setup  +328.9 / +279.8 ps  +191.9 / +164.7 ps
   at SS, worst engine
   from the valid registers, hold   +32.0 / +18.1 ps    +23.6 / +12.6 ps
   at FF, worst engine
   scan chains                      2,908 to 2,920      2,908 to 2,919
   ===============================  ==================  ==================

Two first versions failed before these runs, in the working folder. The
packer-pin version of the valid gating moved a pin of a scan input (one
chain fell to 683 flops) and then, with scan pins left alone, missed packer
logic that timing repair had merged into cells of other names, and
equivalence found the slot registers different. The gate at the valid
register's output replaced it. With it, equivalence first ended undecided,
with no relation found between the registers, because the 128 slot 0
registers kept their old names; renamed, both netlists were proved equal to
the patched RTL. A trial sign-off of the 800 MHz layout then failed only its
``electrical`` check (``port_buffers``: ``ac_ready`` met a gate of the new
``snap_pending`` cone with no buffer between), which the ports' own buffers
mended.

Results
=======

Sign-off read the ECO levels with every corner extracted with the kit
update's rules. The bench ran the twelve runs of the revised bench, with
``padding_pulse`` inside ``core_reset`` and ``fabric_close`` inside
``fabric_reset``, on the patched RTL, the synthesized netlist and the final
netlist.

.. table:: Sign-off figures of the revised levels, before (V1, V2) and after the repairs (V3, V4)

   ==================================  ===================  ===================
   Figure                              800 MHz, V1 / V3     1.0 GHz, V2 / V4
   ==================================  ===================  ===================
   setup at SS, worst (ps)             +100.3 / +100.3      +48.5 / +47.4
   hold at FF, both modes (ps)         +5.5 / +5.4          +6.9 / +6.9
   ``core_rst_n`` to ``rc_valid`` at   +156.8 / +156.9      +67.5 / +67.5
   SS (ps)
   IR drop, VDD and VSS                1.10%, 1.05% / same  1.37%, 1.30% / same
   power at TT (mW)                    82.54 / 82.54        102.70 / 102.70
   standard-cell area (um2)            13,730.7 / 13,731.9  13,781.8 / 13,782.9
   SLVT share of cells (own check)     -- / 0.71%           -- / 2.19%
   scan chains (flops)                 2,908 to 2,919 /     2,908 to 2,919 /
                                       2,908 to 2,920       2,908 to 2,919
   changed standard-cell instances     0.17% / 0.52%        0.17% / 0.53%
   sustained rate (G levels/s)         3.2002 / 3.2002      4.0003 / 4.0003
   isolated-TU latency (cycles)        26 / 26              26 / 26
   ==================================  ===================  ===================

The worst setup path of V4 is ``ac_ready`` to the enable of a skid entry's
clock gate in the merger, 1.1 ps worse than in V2, because ``ac_ready`` now
drives one more buffer, the one that the new ``snap_pending`` cone reads. At
TT and FF the path from ``ac_ready`` into that cone is the worst of V3
(+416.5 ps at TT). The changed instances count the 128 renamed registers
twice, as removed and added. The ECO check, its failure on the DEF with a
banned AOI33, equivalence with the patched RTL (proved at both levels), the
floorplan check with every chain traced, the four-state reset simulation (15
of 15), the scan shift through all eight chains, the clock report and the
new threshold-voltage check all passed.

Beside the sign-off, ``make rate-spread`` ran the revised bench's
``rate_spread`` run on the same patched RTL, on TUs of 8x8 to 32x32 whose
levels are nonzero with a chance of 0.25 wherever they lie (24.72% nonzero),
with ``q_valid`` and ``ac_ready`` held at 1::

   rate_spread: 10016 beats taken in 11091 core cycles from the first to the last, q_ready low in 1075 cycles in 7 drops
   rate_spread: 2.8901 G levels/s, 0.903 of the full rate of 4 levels a cycle      (core_clk 1.25 ns)
   rate_spread: 3.6126 G levels/s, 0.903 of the full rate of 4 levels a cycle      (core_clk 1.0 ns)

That is a miss of the required 3.2 and 4.0 G levels/s for such content, and
it stands in ``signoff/pending``. The same datapath is in every level, so
the released levels give the same figures.

The ``frozen`` check passed its 7 items on both levels, with 133 placement
changes (the 128 renamed registers and the 5 removed gates) and 270 clock
tree changes (the renamed registers under both names and the 14 new sinks)
allowed by its exceptions. The start cells read PLACED in the revised DEFs as
in the released ones.

Not run or not checked
======================

* Only the default draw of sign-off's DRC deck (107 of 532 windows) ran on
  the V3 and V4 layouts. The extra draws of release 1.3 over the notch pins
  were not repeated, and the buffer that the ECO adds for ``ac_ready`` stands
  at the notch's inner corner. The router's own check found no marker beyond
  the 518 of the start databases.
* The simulations have no metastability. If the crossing's synchronizer
  loses an edge, a CTU whose last word is taken between 2C and 3C after the
  first ``hclk`` edge with ``hresetn`` low can still be dropped, as the
  interface description states; the bench accepts either outcome there.
* The bench's IDLE check does not follow CTU closes across a core reset, so a
  STATUS read just after a core reset that follows a CTU close by less than
  L_fall could be flagged wrongly; ``padding_pulse`` avoids that case.
* ``core_reset`` now takes about 4 s in the simulator instead of 0.1 s,
  because of the 884 one-cycle resets of ``padding_pulse``.
