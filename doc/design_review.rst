===========
Plan review
===========

The plan was reviewed before design work, from the requirements and the plan
alone. Each finding below was worked through as a concrete case, and the plan
was fixed. Findings R15 to R19 come from a second reading of the plan and the
requirements after RTL freeze. R15 needed a design change. R16 to R19 were
already met by the specification, and each got a test. R20 comes from a
reading of the queued coefficient buffers of R15 against the specification and
their RTL, and needed a design change, after which the RTL was frozen again.
R21 comes from a reading of release 1.0 against the requirements, and changed
the frozen flow's cell list. R22 to R26 come from a reading of the plan of the
1.0 GHz grade and its limits against the requirements and the released block's
run records. Their tests ran in run G1 and in the release 1.2 run, not in run F6. The last column names the test or run that covers
the finding and its state at the commit named in the README. Every bench run
named passes in run F6, whose sign-off bench, coverage and mutant checks ran
the twelve runs at commit e06f9fb. R27 to R31, from the plan of the
STATUS.IDLE functional ECO and its later repair, have a section of their own
below.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run, and state
   * - R1
     - high
     - 8x8 luma TU with levels (4,4) = 1 (last), (7,0) = 1, (0,7) = 1, (0,0) = 3, dependent quantization on. At (3,3) the below-right neighbour (4,4) has been overwritten in the column and row stores, so the pass-1 sum reads 0 and the sig context is wrong.
     - The template store also keeps the top-left level of each CG, indexed by xS - yS, which the CG below and to the right shares.
     - Bench run ``directed`` (the exact TU, checked record by record) and the model's check of the context value (1). Both pass.
   * - R2
     - high
     - 8x8 TU whose CG (1,0) holds a 5. With the passes overlapped, CG (0,1)'s first pass-1 record is packed before CG (1,0)'s SIGN record.
     - Records leave in coding order. Pass-1 records of a CG wait in a staging ring until the previous CG's SIGN record has gone.
     - Bench run ``directed`` compares record order on multi-CG TUs with levels of 4 and more. Passes.
   * - R3
     - high
     - 8x8 TU of all 3s. The budget (112) runs out at position 36, so positions 35 to 0 are ``dec_abs_level`` with the Rice parameter from the plain sum (15 gives 2), zeros included.
     - Both Rice parameters are formed ahead and the loop's pass-1 decision selects one. Past the budget every position of a coded CG is visited.
     - Bench run ``budget`` and the model's checks (exhaustion at position 36, Rice parameter 2 for a sum of 15). Both pass.
   * - R4
     - high
     - A 32x32 TU with its last position at 703, followed by many 8x8 TUs. The other engines' bin buffers fill while the merger waits, and ``q_ready`` drops for about 115 cycles.
     - ZRUN records carry four zero significance bins, the TU order FIFO is 64 deep, CGs with no nonzero level cost one cycle with no read, and each TU goes to the free engine with the least queued work.
     - Bench run ``long_short`` reports 0 stall cycles; bench run ``workload`` gives 3.2002 G coefficients/s with no stall (run F5). Both pass, and six other draws of the workload generator run without a stall too. Of 1,000 more draws 20 stall when large TUs come close together, for up to 50 cycles (0.996 of the beats offered at worst, run W1), and with most beats in TUs with a side of 64 the block takes 0.952 at worst even below the cutoff (draws outside the bench). With a quarter of the levels nonzero and spread evenly over the coded region it takes 0.903 of the beats offered (revised bench run ``rate_spread``). These are misses that the README lists.
   * - R5
     - high
     - ``ac_ready`` registered before use. The coder drops ready while word W5 is presented, and the output register loads W6, so W5 is lost.
     - ``ac_ready`` drives the output stage's load enable directly, behind a skid buffer sized for the words in flight.
     - Bench runs ``stalls`` (two seeds) with random and single-cycle ``ac_ready`` stalls, every word checked. Pass.
   * - R6
     - high
     - The packer's clock gate stays shut through a synchronous reset, its fill count survives, and the first TU after reset lands behind stale records.
     - Every clock gate is held open while its domain's reset is asserted, so a reset writes NULL into the packer's slots at its second edge. That holds for resets of two cycles or more. At the first edge the slots still took the records that pass 2 presented, so after a reset of one cycle they stood in the next TU's padding. On the revised levels pass 2's output valid is also gated by the reset, and a reset of any length leaves every slot NULL. The released levels keep the fault for a reset of one cycle.
     - Bench run ``core_reset`` (reset while an engine is stalled, then a TU checked from its first word) passes, and so does the four-state reset simulation (``make reset-sim``), with every control output known after reset. On the revised levels, run ``padding_pulse`` (also inside ``core_reset``) gives a one-cycle reset at every core edge while TUs are packed and checks the small TUs after each. It passes at both periods in runs V3 and V4 and fails on the revised RTL without the gating (421 errors). Open on the released levels.
   * - R7
     - high
     - ``q_ready`` is a register that was 1 when ``core_rst_n`` falls, so a beat is taken at the first edge of reset. With a registered ``hresetn``, a write in the first cycle after reset is lost.
     - ``q_ready``, ``ac_valid`` and ``rc_valid`` are gated by the ``core_rst_n`` pin and its registered copy. The AHB-Lite slave uses ``hresetn`` directly.
     - Bench runs ``core_reset`` and ``fabric_reset`` check every cycle of each reset, a one-cycle reset pulse and an access in the first cycle after it. Both pass.
   * - R8
     - medium
     - A fabric reset alone clears the snapshot handshake's acknowledge while its request is 1, so one CTU is captured twice. A core reset alone leaves the core at default configuration while the register reads back the written value.
     - Both halves of each handshake are reset by either reset through a synchronized request and acknowledge. Configuration lives only in the ``hclk`` registers and is sent again after a core reset.
     - Bench runs ``fabric_reset`` (resets during snapshot transfers, and resets of one side while the other leaves its own) and ``core_reset`` (core reset alone, then traffic that depends on CONFIG). Both pass.
   * - R9
     - medium
     - A CTU with no residual gives no TU with its end flag, so every later count is booked one CTU early.
     - An empty TU with end of CTU gives a TRAIL with zero counts.
     - Bench run ``empty_ctu``, one ``rc_`` word per CTU. Passes.
   * - R10
     - medium
     - 32x32 sub-block-transform TU with a 16x16 coded region. The budget must be 448, the last prefix maximum 7, and CGs outside 16x16 are not coded.
     - The header carries the coded size as well as the real size.
     - Bench run ``sizes`` (64-point and sub-block-transform TUs) and the model's check of budget and prefix maximum. Both pass.
   * - R11
     - high
     - Two engines in the upper half of the west leg need about 106% utilization.
     - Regions sized by area: three equal bands in the west leg and the fourth engine in the south leg.
     - Per-region utilization at the first placement (run P1): 52.6% to 55.9%, so the bands were kept. On the restated outline (run F5): 53.4% to 55.2%.
   * - R12
     - medium
     - A coefficient buffer turned 90 degrees has its M4 supply stripes parallel to the M5 straps.
     - Every macro stands upright with its pin edge east or west.
     - The flow's supply connection check and the floorplan check pass and fail on a rotated macro. Sign-off's macros and grid checks pass in runs F2, F3 and F5.
   * - R13
     - medium
     - AHB-Lite at 2.5 ns with 1.25 ns in and 1.25 ns out leaves -75 ps for an input-to-output path.
     - ``ahb_hreadyout`` from a flop, ``ahb_hrdata`` from a read mux on the registered address, STATUS from flops.
     - Sign-off timing of both modes meets on ``hclk`` with no input-to-output path (runs F2, F3 and F5).
   * - R14
     - medium
     - The platform's don't-use list bars the scan flops and clock gates, and its hold buffers are BUFx2 of the first Vt, banned in SLVT by the kit update.
     - The project's list frees SDF* and ICG*. SLVT is never the first Vt.
     - Synthesis keeps 345 clock gates and the flow swaps all flops to scan flops (runs P1, F2, F3 and F5). In runs F4 and F5 the kit-update ECO found no banned instance in the signed-off database, because the frozen list already held a ban (R21). In run F6 the frozen flow takes the installed list, and the signed-off database holds 3 SLVT ``BUFx2``, all timing-repair buffers and none a hold buffer, which the ECO swaps to LVT.
   * - R15
     - high
     - Every TU a quarter nonzero. Two 32x32 TUs with their levels in the 36 lowest-frequency CGs (about 600 cycles each) are followed by 8x8 TUs every 16 cycles (9, 3, 3 and 1 nonzero levels in their CGs, at least 49 cycles each). With one TU per coefficient buffer only six buffers are free while two engines are busy, and ``q_ready`` drops.
     - Each coefficient buffer queues several TUs, each aligned to its own size with its header, base and work in an eight-entry queue. The engine reads one buffer while the other fills, and the two swap at a TU boundary. The sustained workload holds three stretches of this mix.
     - Bench run ``queues``, case ``large_small``, fails on any ``q_ready`` drop. It dropped for 29 cycles before the fix and passes after it. The workload runs at 3.2 G levels/s with no drop, where the previous design stalled for 79 cycles. Unit test ``tb_distributor`` checks placement, swaps and room.
   * - R16
     - medium
     - Configuration written, then ``core_rst_n`` alone pulsed while ``q_valid`` is held. If ``q_ready`` rose at the end of the reset, beats would be taken with the core's reset configuration for the six or more cycles the repeated transfer needs.
     - ``q_ready`` rises only once the configuration has arrived in the core after the reset, as the interface description states.
     - Bench run ``core_reset``: RC_EN = 0 written, long and three-cycle core resets with the source held, no ``rc_`` word afterwards, first beat 13 and 15 cycles after the reset against a floor of 4, and ``q_ready`` held at 0 while a fabric reset outlasts a core reset. Passes. A copy of the design without the gate fails it.
   * - R17
     - medium
     - A core reset of one ``core_clk`` cycle falls between two ``hclk`` edges, so a level synchronizer on ``hclk`` never sees it. The fabric half of each crossing is not reset and the configuration is not sent again, so the core runs on reset values.
     - Each half of a crossing captures its own reset in a flop that stays set until the other half acknowledges it, and the configuration is sent again after either reset.
     - Bench run ``core_reset``: eight one-cycle pulses at four phases against ``hclk`` with RC_EN = 0, then no ``rc_`` word, CONFIG_BUSY clear, ``rc_`` words back after RC_EN = 1, snapshots advancing. Passes. A pulse that the fabric half misses while its toggle happens to look new is not visible at the ports.
   * - R18
     - medium
     - Configuration written, then ``hresetn`` alone pulsed in traffic. The registers return to reset values, but nothing sends them to the core, or the core clears its copy in mid-TU.
     - The control port sends CONFIG after either reset. The core keeps its copy through a fabric reset, applies ENGINE_MASK to TUs whose first beat follows the value's arrival and RC_EN to CTUs that close after it.
     - Bench run ``fabric_reset``: fabric resets of eight and one ``hclk`` cycles with RC_EN = 0 in the core, CONFIG read back at its reset value, CONFIG_BUSY clear, every later CTU with its ``rc_`` word. Passes.
   * - R19
     - medium
     - A 32x32 sub-block-transform TU coded as 16x16. If the quantizer sent 256 beats and the block counted 64, or the other way round, the stream would lose its TU boundaries.
     - Exactly the coded region is sent, (coded width x coded height) / 4 beats, and ``q_first`` marks only first beats. Row stride in the buffer follows the coded width.
     - Bench run ``sizes`` checks two such TUs (64 beats each) followed at once by the next TU, word by word. The model rejects a beat with ``q_first`` inside a coded region. Both pass.
   * - R20
     - high
     - An engine codes X (32x32) from its read buffer. H (8x8, closing a CTU) is written into the filling buffer, then W (16x16) starts there and the quantizer pauses inside W. X is released and H is the front TU, but the swap waits for W's last beat and the engine may not read the filling buffer, so H's words, every later TU's words and the ``rc_`` word of H's CTU wait on W's input for as long as the pause lasts.
     - The engine reads a written TU from either buffer. A read and a write of one macro in a cycle are arbitrated, the write first and the read repeated, so a read is refused only in a cycle in which a beat of a later TU is written into the same macro. Placement is stated as the RTL does it: the first aligned base at or above the fill pointer, with no gap reused before a swap.
     - Bench run ``queues``, case ``queue_pause``: the case on each engine alone, with a pause of 1,500 cycles after W's fourth beat. It fails when H's first word or its ``rc_`` word comes after the source resumes or after W's last beat. Before the fix H's first word came 37 cycles and its ``rc_`` word 91 cycles after W's last beat (16 errors). After it, H's first word comes 1,011 cycles before W's last beat. Unit test ``tb_distributor`` checks the grant and the refusals against the beats written. Both pass.
   * - R21
     - high
     - The frozen flow's don't-use list holds SLVT BUFx2, with the kit update as its reason, and the other banned cells (the three-high AOI and OAI cells, SLVT INVxp33 and INVxp67) are ``xp`` cells, which the installed platform's list bars anyway. The frozen database can then hold no banned cell, the ECO changes no instance, its DEF equals the signed-off one, and the ECO level's ``frozen`` check cannot run, so that level is not signed off. The update's bans were applied before the update arrived.
     - The frozen flow and synthesis read one list, the installed platform's, with only the scan flops and clock gates freed and ``DFFHQx4`` added for lack of a scan twin. The bans come in by the ECO's run-time list alone, which starts from that list.
     - Run F6 (release 1.1): the frozen database holds 3 SLVT BUFx2 before the ECO, the ECO swaps all 3 to LVT in place and routes 5 nets again, 3 of 75,667 standard-cell instances change (0.004%), and the ECO level's ``frozen`` check runs and passes. Both levels print SIGNOFF PASS, in run F6 and in the release runs.
   * - R22
     - high
     - The grade's first limits scaled the port budgets with the period (``q_`` 400 ps, ``ac_`` 352 ps, ``rc_`` 520 ps), which is kinder than the requirements' absolute delays. The ``core_rst_n`` gating of ``rc_valid`` took 110 to 138 ps at 800 MHz, so with the reset arriving at 300 ps and ``rc_`` at 650 ps it fails at 1.0 GHz by about 100 ps. It passed only on the kinder budget.
     - The grade keeps 500, 440 and 650 ps and 1.25 ns on AHB-Lite. Its ``core_rst_n`` arrival is derived from those budgets as 170 ps, with the gating unchanged, and the interface description states it.
     - The grade's sign-off timing in both modes, with the paths from ``core_rst_n`` to ``rc_valid``, ``ac_valid`` and ``q_ready`` quoted in the grade's run record. In run G1 the path to ``rc_valid`` had +3.8 ps after placement with ideal clocks. Passed in run G1: at SS in the func mode ``rc_valid`` +67.5 ps, ``q_ready`` +103.4 ps and ``ac_valid`` +161.9 ps, and every corner of both modes met (``runs/signoff_g1.rst``). The release 1.2 run repeated it on the same layout with the same figures.
   * - R23
     - high
     - Register duplication in the template, the remedy for the worst path (about -140 ps at 1.0 ns), changes the RTL. Rebuilt from that RTL, the 800 MHz level can leave the utilization band that CI holds, and a rebuilt frozen layout whose repair places no SLVT ``BUFx2`` leaves the ECO nothing to change, as in R21.
     - The 800 MHz RTL stays frozen at aac1a76. A grade RTL change is a patch in the grade's folder that make applies to a copy, and duplication by synthesis or repair comes first. The grade has needed no patch so far.
     - ``make signoff`` on the 800 MHz levels after the grade lands, with a record equal to release 1.1's figures. Passed in the release 1.2 run: both 800 MHz levels, rebuilt from a clean clone, have final DEFs byte for byte those of release 1.1, ``make signoff RECORD=1`` recorded figures equal to release 1.1's rows, and their release runs passed with the ``record`` check at 30 of 30 (``runs/release_1_2.rst``).
   * - R24
     - high
     - The grade's limits lock no corner, so its sign-off would extract with the stock rules unless the configuration names the update's, and the released frozen configuration, the obvious template, does not. The raised capacitance cost 10.4 ps on the worst path of run F6. Nothing counted banned cells on the grade or compared its pins, pin order and L polygon with the released block, and the die-area goal accepts any shape with that bounding box.
     - Every corner of the grade's configuration extracts with the update's rules. ``scripts/eco_check.py`` counts banned instances in the grade's final DEF. A ``frozen`` check against the released ECO level's DEF keeps the ports, pins, pin order and outline.
     - The grade's whole sign-off with its ``frozen`` check, a banned count of zero and each corner's extraction rules quoted in the grade's run record. Passed in run G1: the ``frozen`` check found 0 changes of ports, pins, pin order and outline, the banned count is 0 of 75,790 instances, and the ``corners`` check names the update's rules at SS, TT and FF. The release 1.2 run repeated all three, and its ``record`` check found the grade's 30 figures equal.
   * - R25
     - medium
     - The grade was first justified by an outside need of 4.0 G levels/s, which equals the ``q_`` port's full rate at 1.0 GHz. Two lost cycles in the workload put the figure under 4.0 with no way to catch up, and the drop figures had no bound.
     - The grade is stated as raising the sustained rate to 4.0 G levels/s, the port's full rate, with no outside need claimed. The locked limits hold the ``q_ready`` drops of the workload and of ``large_small`` and the stall cycles of ``long_short`` at zero.
     - The grade's bench at 1.0 ns, with the goals on the rate, the two drop counts and the stall cycles. Passed in run G1: 4.0003 G levels/s, no ``q_ready`` drop in the workload or in ``large_small``, and no stall in ``long_short``. The release 1.2 run gave the same figures.
   * - R26
     - medium
     - The fixed outline leaves about 24,000 um2 for cells, and the cell ceiling admits up to 1.5 times 102,000 cells. Growth at 1.0 ns synthesis would show only late, as a failed placement or routing.
     - The grade's floorplan check holds the starting utilization at or below 60%. Above that the netlist is restructured, not the outline.
     - The grade's floorplan check. It fails on the netlist with every standard cell counted twice (104.02%) and passes at 52.01% in run G1.

STATUS.IDLE functional ECO
==========================

R27 to R30 come from a reading of the plan of the STATUS.IDLE functional ECO,
which gives the revised levels ``whitefish_rbin_idle`` and
``whitefish_rbin_1ghz_idle``, against the requirements and the released RTL
and layouts. Each was fixed in the plan, and the RTL patch follows the fixes.
Their tests are bench runs of the patched testbench and the revised levels'
sign-off, which ran in runs V1 and V2 at commit d2238e9 and again in runs V3
and V4. R31 is a fault of the RTL that every level shares, found after
release 1.3 with the case in its row and mended on the revised levels.

.. list-table:: Findings of the STATUS.IDLE ECO plan
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run, and state
   * - R27
     - high
     - The count beside the crossings tapped far registers directly, the output stage at the inner corner for the fall event and the distributor at the west edge for the rise event. With no repair, the long taps load the ``ac_`` registers, whose paths stand under the 440 ps port budget. Two extra idle terms, no TU taken in part and no ``rc_`` word driven, added nothing and tapped ``rc_valid`` as well.
     - Each event is a new flop beside the register that records it, fed from existing registers only, and the events reach the count through buffers or one more flop counted in the lag. Repair is limited to new cells, and the path slack of the tapped registers is reported at SS and FF before and after the ECO. The two extra terms are dropped.
     - Both ECO levels' whole sign-off, with the slack before and after in the run record. Closed: SIGNOFF PASS in V1 and V2; every tapped path met before and after, the worst loss 4.1 ps on ``ac_ready`` at 1.0 GHz (+48.5 ps).
   * - R28
     - medium
     - The count also fell when a TU "leaves with no ``ac_`` word", which reads as the hand-over of a non-closing empty TU. TU A, empty TU B and TU C give 3, then 2 at B's hand-over, then 1 and 0 at A's and B's last words, so IDLE reads 1 while C is in its engine, and a core reset then drops C. With B alone behind A the count wraps below zero and IDLE stays 0.
     - The only fall is the take of a word with ``ac_tu_last``. Every TU gives such a word, an empty TU a word that holds only its TRAIL.
     - A bench run with a non-closing empty TU between two TUs while ``ac_ready`` is held low, IDLE checked against the scoreboard. Closed: ``idle_empty`` passes at both periods and fails on the RTL with the empty TU's hand-over counted as a fall.
   * - R29
     - medium
     - IDLE rose before the last CTU's snapshot had crossed. With two CTU closes at the end of a stream the second snapshot lands about 16 core cycles after the last word and IDLE rises after about 9, so a CTU_NUMBER read after IDLE returns the older CTU, and a core reset taken on IDLE loses the last snapshot.
     - The core's idle register also needs the snapshot handshake acknowledged and no CTU closed since the last snapshot was sent.
     - A bench end with back-to-back CTU closes that reads CTU_NUMBER in the first cycle that IDLE reads 1. Closed: ``idle_close`` passes at both periods and fails on the RTL without the snapshot terms.
   * - R30
     - medium
     - The new flops were to go on "the chain that ends nearest" and "the nearest clock-tree leaf", which ignores domains and gating. The nearest chain end can be the ``hclk`` segment behind the lockup latch at the south edge, and the nearest leaf a gated engine leaf, on which the count misses events.
     - Core flops go on an ungated ``core_clk`` leaf and into a core segment of a scan chain ahead of any lockup latch. The synchronizer flops go on an ``hclk`` leaf in the ``hclk`` segment.
     - Shift-mode hold in both ECO levels' sign-off, and the scan shift simulation on both ECO netlists. Closed: shift-mode hold +5.5 and +6.9 ps at FF, and every bit returned through all eight chains of both netlists.
   * - R31
     - medium
     - The CTU counter cleared ``snap_pending`` in every cycle of the snapshot handshake's hold, which lasts until about six ``core_clk`` cycles after ``hresetn`` rises at 800 MHz. A 4x4 TU that closes a CTU, whose word waits on ``ac_`` through a fabric reset of one to six ``hclk`` cycles and is taken 0.3 to 7.3 ns after the reset ends, never reached the registers: STATUS read 0x8 (IDLE 1, CTU_SEEN 0) and CTU_NUMBER 0 for good.
     - ``snap_pending`` is cleared only in the first cycle of the hold, marked by a new register of ``snap_in_reset``, and a CTU that closes in that cycle wins over the clear. A CTU that closes later in the hold is sent when the hold ends, and the core idle register waits for it through ``snap_pending``.
     - Bench run ``fabric_close`` (also inside ``fabric_reset``) takes the word at core edges from four before to nine after the end of fabric resets of one to six ``hclk`` cycles and checks that IDLE reads 1 only once CTU_SEEN, CTU_NUMBER and CTU_BINS show the CTU. It passes at both periods in runs V3 and V4 and fails on the revised RTL without the change (406 and 462 errors). Open on the released levels.
