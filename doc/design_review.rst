=======================
Plan review
=======================

The plan was reviewed before design work, from the requirements and the plan
alone. Each finding below was worked through as a concrete case, and the plan
was fixed. The last column names the test or run that covers the finding and
its state at the commit named in the README.

.. table:: Findings

   ====  ========  ================================================  ================================================  ================================================
   Id    Severity  Failing case                                      Fix                                               Test or run, state
   ====  ========  ================================================  ================================================  ================================================
   R1    high      8x8 luma TU with levels (4,4) = 1 (last),         The template store also keeps the top-left level  Bench run ``directed`` (the exact TU, checked
                   (7,0) = 1, (0,7) = 1, (0,0) = 3, dependent        of each CG, indexed by xS - yS, which the CG      record by record) and the model's own check of
                   quantization on. At (3,3) the below-right         below and to the right shares.                    the context value.
                   neighbour (4,4) has been overwritten in the
                   column and row stores, so the pass-1 sum reads
                   0 and the sig context is wrong.
   R2    high      8x8 TU whose CG (1,0) holds a 5. With the passes  Records leave in coding order. Pass-1 records of  Bench run ``directed`` compares record order on
                   overlapped, CG (0,1)'s first pass-1 record is     a CG wait in a staging buffer until the previous  multi-CG TUs with levels of 4 and more.
                   packed before CG (1,0)'s SIGN record.             CG's SIGN record has gone.
   R3    high      8x8 TU of all 3s. The budget (112) runs out at    Both Rice parameters are formed ahead and the     Bench run ``budget`` and the model's own checks
                   position 36, so positions 35 to 0 are             loop's pass-1 decision selects one. Past the      (exhaustion at position 36, Rice parameter 2 for
                   ``dec_abs_level`` with the Rice parameter from    budget every position of a coded CG is visited.   a sum of 15).
                   the plain sum (15 gives 2), zeros included.
   R4    high      A 32x32 TU with its last position at 703,         ZRUN records carry four zero significance bins,   Bench run ``long_short`` reports
                   followed by many 8x8 TUs. The other engines'      the TU order FIFO is 64 deep, and CGs with no     ``long_short_stall_cycles``; bench run
                   bin buffers fill while the merger waits, and      nonzero level cost one cycle with no read.        ``workload`` reports ``gcoeff_per_s``.
                   ``q_ready`` drops for about 115 cycles.
   R5    high      ``ac_ready`` registered before use. The coder     ``ac_ready`` drives the output stage's load       Bench runs ``stalls`` with random ``ac_ready``
                   drops ready while word W5 is presented, and the   enable directly, behind a skid buffer sized for   stalls, every word checked.
                   output register loads W6, so W5 is lost.          the words in flight.
   R6    high      The packer's clock gate stays shut through a      Every clock gate is held open while its domain's  Bench run ``core_reset`` (reset while an engine
                   synchronous reset, its fill count survives, and   reset is asserted.                                is stalled, then a TU checked from its first
                   the first TU after reset lands behind stale                                                         word); the four-state reset simulation.
                   records.
   R7    high      ``q_ready`` is a register that was 1 when         ``q_ready``, ``ac_valid`` and ``rc_valid`` are    Bench runs ``core_reset`` and ``fabric_reset``
                   ``core_rst_n`` falls, so a beat is taken at the   gated by the ``core_rst_n`` pin. The AHB-Lite     check every cycle of each reset and an access in
                   first edge of reset. With a registered            slave uses ``hresetn`` directly.                  the first cycle after it.
                   ``hresetn``, a write in the first cycle after
                   reset is lost.
   R8    medium    A fabric reset alone clears the snapshot          Both halves of each handshake are reset by        Bench runs ``fabric_reset`` (reset during a
                   handshake's acknowledge while its request is 1,   either reset through a synchronizer.              snapshot transfer) and ``core_reset`` (core reset
                   so one CTU is captured twice. A core reset        Configuration lives only in the ``hclk``          alone, then traffic that depends on CONFIG).
                   alone leaves the core at default configuration    registers and is sent again after a core reset.
                   while the register reads back the written value.
   R9    medium    A CTU with no residual gives no TU with its end   An empty TU with end of CTU gives a TRAIL with    Bench run ``empty_ctu``, one ``rc_`` word per
                   flag, so every later count is booked one CTU      zero counts.                                      CTU.
                   early.
   R10   medium    32x32 sub-block-transform TU with a 16x16 coded   The header carries the coded size as well as the  Bench run ``sizes`` (64-point and sub-block
                   region. The budget must be 448, the last prefix   real size.                                        transform TUs) and the model's own check of
                   maximum 7, and CGs outside 16x16 are not coded.                                                     budget and prefix maximum.
   R11   high      Two engines in the upper half of the west leg     Regions sized by area: three equal bands in the   Per-region utilization reported at the first
                   need about 106% utilization.                      west leg and the fourth engine in the south leg.  placement.
   R12   medium    A coefficient buffer turned 90 degrees has its    Every macro stands upright with its pin edge      The flow's supply connection check, the floorplan
                   M4 supply stripes parallel to the M5 straps.      east or west.                                     check script and sign-off's grid checks.
   R13   medium    AHB-Lite at 2.5 ns with 1.25 ns in and 1.25 ns    ``ahb_hreadyout`` from a flop, ``ahb_hrdata``     Sign-off timing of the func mode on ``hclk``.
                   out leaves -75 ps for an input-to-output path.    from a read mux on the registered address.
   R14   medium    The platform's don't-use list bars the scan       The project's list frees SDF* and ICG*. SLVT is   Synthesis and scan reports showing scan flops and
                   flops and clock gates, and its hold buffers are   never the first Vt.                               clock gates; the kit-update ECO's banned-cell
                   BUFx2 of the first Vt, banned in SLVT by the                                                        count.
                   kit update.
   ====  ========  ================================================  ================================================  ================================================
