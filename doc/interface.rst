==================================
Whitefish-RBIN interface
==================================

This is the behaviour of Whitefish-RBIN at its ports and registers, in enough
detail to verify the block from. The record format and the coding rules are in
the specification (*Whitefish-RBIN residual binarizer*).

Ports
=====

.. table:: Ports

   ================  ====  =====  =========  =========================================================
   Port              Dir   Width  Clock      Function
   ================  ====  =====  =========  =========================================================
   core_clk          in    1      own        core clock, 800 MHz
   core_rst_n        in    1      core_clk   synchronous reset of the core, active low
   hclk              in    1      own        fabric clock, 400 MHz, asynchronous to core_clk
   hresetn           in    1      hclk       synchronous reset of the control port, active low
   q_valid           in    1      core_clk   a beat is offered
   q_ready           out   1      core_clk   the block takes the beat
   q_data            in    64     core_clk   four 16-bit levels, level x + i in bits 16 i + 15 to 16 i
   q_first           in    1      core_clk   first beat of a TU, which carries the header
   q_tu_log2w        in    3      core_clk   TU header (see the specification)
   q_tu_log2h        in    3      core_clk
   q_tu_log2zw       in    3      core_clk
   q_tu_log2zh       in    3      core_clk
   q_tu_chroma       in    1      core_clk
   q_tu_dq           in    1      core_clk
   q_tu_last_x       in    5      core_clk
   q_tu_last_y       in    5      core_clk
   q_tu_ctu_end      in    1      core_clk
   q_tu_empty        in    1      core_clk
   ac_valid          out   1      core_clk   a word is offered to the arithmetic coder
   ac_ready          in    1      core_clk   the coder takes the word
   ac_data           out   256    core_clk   eight bin records, slot s in bits 32 s + 31 to 32 s
   ac_tu_last        out   1      core_clk   the word is its TU's last
   rc_valid          out   1      core_clk   one CTU's counts, for one cycle
   rc_data           out   32     core_clk   context-coded bins in 31 to 16, bypass bins in 15 to 0
   ahb_hsel          in    1      hclk       AHB-Lite slave select
   ahb_haddr         in    12     hclk       byte address
   ahb_htrans        in    2      hclk       transfer type
   ahb_hwrite        in    1      hclk       write
   ahb_hsize         in    3      hclk       transfer size
   ahb_hwdata        in    32     hclk       write data
   ahb_hready        in    1      hclk       previous transfer done
   ahb_hrdata        out   32     hclk       read data
   ahb_hreadyout     out   1      hclk       transfer done (always 1: no wait states)
   ahb_hresp         out   1      hclk       response (always 0, OKAY)
   scan_en           in    1      both       scan shift enable, also the clock gates' test enable
   scan_in           in    8      both       scan chain inputs
   scan_out          out   8      both       scan chain outputs, tied low until stitching
   ================  ====  =====  =========  =========================================================

Streams
=======

``q_``, ``ac_`` and the AHB-Lite port transfer at a rising clock edge where
valid (or ``ahb_hsel`` with ``ahb_htrans[1]`` and ``ahb_hready``) and ready are
both 1. ``rc_`` has no ready: a word is delivered in every cycle with
``rc_valid`` = 1.

The quantizer may hold ``q_valid`` low between any two beats. Once it offers a
beat, it holds the beat until it is taken. ``q_ready`` may fall with no beat
offered.

``ac_data`` carries the TUs in the order their first beats were taken on
``q_``, each TU as a whole number of words, the last with ``ac_tu_last`` = 1.
``ac_valid`` stays 1 and ``ac_data`` stable until the word is taken. The coder
may hold ``ac_ready`` low for any time. With ``ac_ready`` held at 1 the block
takes a beat on every cycle of the testbench's sustained workload (bench run
``workload``), TUs of 8x8 and larger with about a quarter of the levels
nonzero and every nonzero level below a cutoff frequency (*Whitefish-RBIN
specification*, Throughput). It does not keep that rate when the nonzero
levels are spread evenly over the coded region, nor always when large TUs come
close together, even with every nonzero level below the cutoff. About 2 in 100
other draws of the sustained workload stall, for up to 50 cycles (0.996 of the
beats offered at worst), and more do when TUs with a side of 64 carry most of
the beats (0.95 of the beats offered in the worst case seen). With each level
nonzero with a chance of 0.25 wherever it lies, it takes 0.90 of the beats
offered, 2.89 G levels/s at 800 MHz and 3.61 G levels/s at 1.0 GHz, short of
the 3.2 and 4.0 G levels/s of full rate.

A TU takes exactly (coded width x coded height) / 4 beats, in raster order of
its coded region only, with ``q_first`` = 1 on its first beat and 0 on the
others. There is no last-beat signal. The block counts the beats from the
header, so the beat after a TU's last is taken as the first beat of the next.

With the block empty and ``ac_ready`` held at 1, a 4x4 TU whose only nonzero
level is at (0, 0) leaves as one word on ``ac_``. ``ac_valid`` is 1 at the
26th rising edge of ``core_clk`` after the edge that takes the TU's last beat,
or the 27th when its level is 1,036 or more in magnitude, or earlier, also
when further TUs are offered at once after that beat.

A TU's words and the ``rc_`` word of a CTU that it closes do not wait for
input that comes after the TU. Once its last beat is taken, later TUs can
delay it, against the same input without them, by at most one cycle for each
of their beats that is taken and each of their words that is written into a
bin buffer.

One ``rc_`` word is sent for each TU with ``q_tu_ctu_end`` = 1, in TU order, in
the cycle after that TU's last word is taken on ``ac_``, when CONFIG.RC_EN is 1.
A CTU that has no residual is closed by an empty TU with ``q_tu_ctu_end`` = 1,
which gives one word holding only a TRAIL with zero counts, and one ``rc_``
word of zero.

Registers
=========

Registers are 32 bits wide at word addresses, decoded from ``ahb_haddr[11:2]``.
Only word accesses are defined.
A write of another size is ignored, and a read of another size returns the
whole word. Unmapped addresses read as zero and ignore writes. Every transfer
completes with no wait state and an OKAY response.

.. table:: Registers

   ======  ===========  ====  ============  ====================================================
   Offset  Name         Type  Reset         Fields
   ======  ===========  ====  ============  ====================================================
   0x000   ID           RO    see fields    block identifier and version, 0x5242_0100 on the
                                            released levels and 0x5242_0101 on the revised
                                            levels
   0x004   CONFIG       RW    0x0000_00F1   [0] RC_EN, send ``rc_`` words; [7:4] ENGINE_MASK,
                                            engines that may take a TU (0 counts as 0x1);
                                            other bits read as 0 and ignore writes
   0x008   STATUS       RO    see fields    [0] CORE_RESET, the core is in reset;
                                            [1] CONFIG_BUSY, a CONFIG value is on its way to
                                            the core, 1 after a fabric reset until CONFIG's
                                            reset value has arrived; [2] CTU_SEEN, a CTU
                                            count has arrived since the fabric reset;
                                            [3] IDLE, the core holds no work (revised levels
                                            only, 0 on the released levels)
   0x00C   CTU_NUMBER   RO    0x0000_0000   [15:0] number of CTUs closed since the core reset,
                                            as of the last snapshot; a read also copies the
                                            snapshot's counts into CTU_BINS
   0x010   CTU_BINS     RO    0x0000_0000   counts of the CTU named by the last CTU_NUMBER
                                            read, in the ``rc_data`` layout
   ======  ===========  ====  ============  ====================================================

The core keeps the latest closed CTU and sends it whenever the crossing is
idle, so CTU_NUMBER can skip numbers when CTUs close faster than the crossing,
and shows the last CTU once traffic stops. CTU_NUMBER wraps at 16 bits. A read
of CTU_NUMBER of any size copies the counts into CTU_BINS. ENGINE_MASK bits of
engines that the block does not have are ignored, and a mask that leaves no
engine selects engine 0.

STATUS is read from flops, and the bits that follow the core reach them
through two-flop synchronizers, so a read follows the core with a lag. Below,
C is the ``core_clk`` period and H the ``hclk`` period. A read at edge a is a
STATUS read whose address phase ends at ``hclk`` edge a, and it returns the
flops' values after that edge. A core reset has its first edge r, the first
``core_clk`` edge with ``core_rst_n`` low, and ends at e, the first
``core_clk`` edge with ``core_rst_n`` high after it. A fabric reset ends at h,
the first ``hclk`` edge with ``hresetn`` high. Each bound includes one edge
lost to metastability in every synchronizer on the way.

STATUS.CORE_RESET reads 1 at a >= r + 3H while the reset is held, and 0 at
a >= e + 3H after it ends, with 3H = 7.5 ns at both grades. A core reset
shorter than 3H may therefore not show. After a fabric reset CORE_RESET reads
0 at h, and from h + 2H it follows the core again.

The revised levels, ``whitefish_rbin_idle`` (800 MHz) and
``whitefish_rbin_1ghz_idle`` (1.0 GHz), are the kit-update level and the
1.0 GHz grade with STATUS.IDLE added. They read ID as 0x5242_0101, so firmware
can tell them from the released levels (``whitefish_rbin``,
``whitefish_rbin_eco`` and ``whitefish_rbin_1ghz``), which read 0x5242_0100
and return 0 in STATUS[3]. Every other port, stream, register, latency and
cycle behaviour of the revised levels is as released and as this page
describes it.

Idle status
-----------

STATUS.IDLE tells firmware that the core holds no work, so that it can assert
a core reset or change ENGINE_MASK without losing a TU or a CTU's counts. IDLE
is 1 when both of these hold:

* every TU whose first beat has been taken on ``q_`` has had its last word
  (``ac_tu_last`` = 1) taken on ``ac_``;
* the counts of every closed CTU have reached the registers, which means that
  the last snapshot sent has been acknowledged and no CTU has closed since it
  was sent.

The core forms the bit in a ``core_clk`` register, and a two-flop
synchronizer carries it into ``hclk``. Its lags below use C, H, a, r, e and h
as defined above.

.. table:: Lag of STATUS.IDLE

   ==========================  ===============================  =======================  ========  ========
   Change                      Event at ``core_clk`` edge t     Reads that show it       800 MHz   1.0 GHz
   ==========================  ===============================  =======================  ========  ========
   1 to 0, L_rise              a TU's first beat is taken       0 at a >= t + 3C + 3H    11.25 ns  10.5 ns
   0 to 1, no snapshot owed    the last word of the last TU in  1 at a >= t + 2C + 3H    10.0 ns   9.5 ns
                               flight is taken
   0 to 1, L_fall              the last word of the last TU in  1 at a >= t + 8C + 11H   37.5 ns   35.5 ns
                               flight is taken
   ==========================  ===============================  =======================  ========  ========

IDLE reads 0 from L_rise after a first beat for as long as that TU is in
flight, and 1 from the bound after the last word until the next first beat is
taken. A STATUS read inside a lag may return either value. No snapshot is owed
when the last TU closes no CTU and every earlier snapshot has been
acknowledged. L_fall covers the case in which the last TU closes a CTU while
an earlier snapshot is still crossing, so that two round trips of the snapshot
handshake come before IDLE rises.

The core sets its idle bit only after the last snapshot has been acknowledged,
and the acknowledge follows the registers' load of that snapshot. A CTU_NUMBER
read in the first cycle in which IDLE reads 1 therefore returns the number of
the last CTU closed, and copies that CTU's counts into CTU_BINS. This holds
when no reset has come since that CTU closed, since either reset can drop its
snapshot.

A core reset ends all work in the core. Every read at a >= r + C + 3H
returns IDLE = 1, while the reset is held and after it ends, until the next
first beat is taken. IDLE thus reads 1 while the core is in reset, after that
lag. The TUs in flight and the snapshot of a CTU that closed but was not yet
sent are lost, as on the released levels, and STATUS.CORE_RESET behaves as
released.

A fabric reset clears the synchronizer to 0. No transfer is taken while
``hresetn`` is low. The first access after the reset, whose address phase
ends at h, reads
IDLE = 0. A read at h + H returns 0 or the core's value, and every read from
h + 2H returns the core's value, with the lags above for later changes.

A fabric reset drops the snapshot that the core owes when the snapshot
crossing's hold begins. With f the first ``hclk`` edge at which ``hresetn`` is
low, the snapshot of a CTU whose last word is taken more than 2C after f, or
more than 3C after f when the crossing's synchronizer loses an edge, is sent
once the hold after the reset ends, whether the word is taken while
``hresetn`` is low or after it rises. IDLE reads 0 until that CTU's counts
have reached the registers. A CTU whose last word was taken earlier, and whose
snapshot had not reached the registers, is lost. On the released levels the
crossing also drops a CTU that closes later in the hold, up to about six
``core_clk`` cycles after h at 800 MHz.

Requests that meet
==================

.. list-table:: Collisions and their outcome
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - packer write and merger read on one bin buffer
     - the write goes first, and the read follows in the next cycle
   * - distributor write and engine read on one coefficient macro
     - the write goes first, and the engine repeats the row read in the next cycle
   * - snapshot update and a CTU_NUMBER read together
     - the read returns the old number and copies the old counts
   * - CONFIG write during a core reset
     - the register takes the value, and the core receives it after its reset
       ends, before it takes its first beat
   * - CONFIG write while TUs are in flight
     - see Configuration in the core below
   * - ``q_`` beat at the first edge of a core reset
     - not taken (``q_ready`` is gated by ``core_rst_n``)
   * - ``ac_`` word at the first edge of a core reset
     - not taken (``ac_valid`` is gated by ``core_rst_n``)
   * - AHB-Lite access at the first edge after the fabric reset ends
     - taken
   * - STATUS read within L_rise after a first beat is taken while IDLE reads 1
       (revised levels)
     - returns 1 or 0
   * - STATUS read within L_fall after the last word of the last TU in flight is
       taken (revised levels)
     - returns 0 or 1
   * - first beat of one TU and last word of another taken at the same edge
       (revised levels)
     - a STATUS read within L_rise of that edge returns 1 or 0, and from L_rise
       on IDLE reads 0 while the new TU is in flight
   * - core reset asserted while IDLE reads 0 (revised levels)
     - every TU in flight is dropped, as on the released levels, and IDLE reads 1
       from r + C + 3H on (Idle status above)
   * - fabric reset while IDLE reads 1 (revised levels)
     - the first access after the reset reads IDLE = 0

Configuration in the core
=========================

The core holds a copy of CONFIG, which the control port sends after every
write to CONFIG and after either reset ends. STATUS.CONFIG_BUSY is 1 while a
value is on its way, and reads 0 again once the core has taken the value and
its acknowledge has come back to the control port. Below, w is the ``hclk``
edge that completes a CONFIG write (the end of its data phase), X is the later
of e and h, and C, H, a, r, e and h are as defined under Registers.

.. table:: Lag of STATUS.CONFIG_BUSY

   =====================================  =========================  ========  ========
   Change                                 Reads that show it         800 MHz   1.0 GHz
   =====================================  =========================  ========  ========
   0 to 1, CONFIG write completed at w    1 at a >= w                0         0
   0 to 1, core reset from r              1 at a >= r + C + 3H       8.75 ns   8.5 ns
   0 to 1, fabric reset ended at h        1 at a >= h                0         0
   1 to 0 after a write                   0 at a >= w + 4C + 4H      15.0 ns   14.0 ns
   1 to 0 after a write, with another     0 at a >= w + 8C + 7H      27.5 ns   25.5 ns
   value on its way at w
   1 to 0 after a reset                   0 at a >= X + 9C + 12H     41.25 ns  39.0 ns
   =====================================  =========================  ========  ========

A CONFIG read at w returns the new value. Every read from the one that first
shows a write or a reset up to the first read of 0 returns 1, and the bounds
for 0 hold when no further write or reset comes. After a write during a reset's
handshake the later of the two bounds applies. The core applies a
value at defined points. ENGINE_MASK applies to every TU whose first beat is
taken after the value has arrived. RC_EN applies to every CTU whose last word
is taken on ``ac_`` after the value has arrived, so an ``rc_`` word follows the
RC_EN in force when its CTU closes. A TU in flight when the value arrives
keeps its engine, and a CTU that closes before it follows the previous RC_EN.
Neither field can change the ``ac_`` stream.

Resets
======

``q_ready``, ``ac_valid`` and ``rc_valid`` are gated by the ``core_rst_n`` pin
and by the core's registered copy of it, so no transfer completes at the first
edge of a core reset, nor in the cycle after a reset pulse of one cycle.

A core reset (``core_rst_n`` = 0) empties every buffer and FIFO of the core,
discards every TU in flight, and clears the CTU counter's running sums and its
CTU number. While it is asserted, ``q_ready``,
``ac_valid`` and ``rc_valid`` are 0. Words of a TU that were already taken on
``ac_`` stay taken. The next word after the reset is the first word of the
first TU taken after it, so the coder drops a TU that it saw only part of.
``q_ready`` rises once the configuration has arrived from the control port.
It is 1 at most 11 ``core_clk`` and 9 ``hclk`` cycles after e, or after h when
that comes later (X + 11C + 9H, 36.25 ns at 800 MHz and 33.5 ns at 1.0 GHz).
The control port keeps working during a core reset, and reads
STATUS.CORE_RESET as 1 after the lag given under Registers.

From power-up, each reset must be held for at least eight cycles of its own
clock, so that registers loaded through clock gates, which the gates open
during reset, reach known values.

After that a core reset of any length, one cycle included, has the effect
above. On the released levels a reset of one cycle can leave records of a TU
that it drops in an engine's packer, and they then stand between the last
record and the TRAIL of the next TU that the engine packs. The revised levels
do not have this fault.

A fabric reset (``hresetn`` = 0) returns the registers to their reset values.
An AHB-Lite transfer is not taken while it is asserted. The core keeps
working with the configuration it has. When the reset ends the control port
sends CONFIG's reset value to the core, and the next snapshot is that of the
next CTU to close, counted on the revised levels from 2C after the reset's
first ``hclk`` edge (Idle status).

Speed grade 1.0 GHz
===================

The level ``whitefish_rbin_1ghz`` runs ``core_clk`` at 1.0 GHz (1.0 ns).
Its ports, protocol, registers and cycle behaviour are those described above,
and ``hclk`` stays at 400 MHz. Every port budget except the arrival of
``core_rst_n`` keeps its value in picoseconds, with the same driver
(``BUFx4_ASAP7_75t_R``) and 5 fF load.

.. table:: Port budgets of the 1.0 GHz grade (functional mode)

   ======================================  ============  ============  =========
   Ports                                   Input         Output        Clock
   ======================================  ============  ============  =========
   ``q_*`` (``q_ready`` out)               500 ps        500 ps        core_clk
   ``ac_*`` (``ac_ready`` in)              440 ps        440 ps        core_clk
   ``rc_*``                                --            650 ps        core_clk
   ``core_rst_n``                          170 ps        --            core_clk
   ``ahb_*``, ``hresetn``                  1,250 ps      1,250 ps      hclk
   ``scan_en``, ``scan_in``, ``scan_out``  500 ps        500 ps        core_clk
   ======================================  ============  ============  =========

``core_rst_n`` must reach the pin no later than 170 ps after the ``core_clk``
edge, counted from the clock's mean arrival at the block's registers as every
budget here is (*Whitefish-RBIN integration notes*, Timing at the ports). This is the budget
of the reset source's output. It gates
``q_ready``, ``ac_valid`` and ``rc_valid`` directly, so it must arrive early
enough to leave ``rc_valid`` its 650 ps in the shorter period.
