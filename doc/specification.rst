==========================================
Whitefish-RBIN residual binarizer
==========================================

Whitefish-RBIN is the residual binarizer of the broadcast VVC encoder. It
takes quantized levels from the quantizer one transform unit (TU) at a time,
binarizes each TU as ITU-T H.266, *Versatile video coding*, clause 7.3.11.11
(residual coding syntax) and clause 9.3 (CABAC parsing process) define it, and
hands 256-bit words of 32-bit bin records to the arithmetic coder in TU order.
The chip has one block per encode pipe.

The block runs on two clocks. ``core_clk`` (800 MHz) clocks the data path.
``hclk`` (400 MHz, asynchronous to ``core_clk``) clocks the AHB-Lite control
port. Port and register behaviour is given in the interface description
(*Whitefish-RBIN interface*). This document describes the function, the
micro-architecture and the implementation plan.

Data flow
=========

.. table:: Units

   ====================  =====================  ==========================================================
   Unit                  Module                 Function
   ====================  =====================  ==========================================================
   TU distributor        rbin_tu_distributor    registers ``q_`` beats, assigns each TU to an engine,
                                                writes it into a free coefficient buffer, records the
                                                engine number in the TU order FIFO
   coefficient buffers   rbin_coeff_buffer      two 256x64 SRAMs per engine, one filling while the
                                                engine reads the other, each holding several TUs, with
                                                a queue of TU headers and a nonzero flag for each 4x4
                                                coefficient group (CG)
   binarization engine   rbin_engine            walks the TU's CGs in reverse diagonal scan and forms
                                                bin records, one coefficient a cycle
   bin buffer            rbin_bin_buffer        64x256 SRAM per engine used as a 64-word FIFO, with a
                                                flop FIFO of TU-last flags
   ordered merger        rbin_merger            pops the TU order FIFO and drains the named bin buffer
                                                onto ``ac_`` until the TU's last word
   CTU counter           rbin_ctu_counter       adds the trailer counts of each CTU, drives ``rc_`` and
                                                the status snapshot
   control               rbin_regs              AHB-Lite slave with configuration and status (``hclk``)
   crossings             rbin_cdc_sync,         two-flop synchronizers and toggle handshakes between
                         rbin_cdc_handshake     ``hclk`` and ``core_clk``
   ====================  =====================  ==========================================================

``NUM_ENGINES`` (3 to 5) is the top-level sizing parameter. The design is built
with four engines. With ``NUM_ENGINES`` = 5, engine 4 follows ENGINE_MASK
bit 3.

TU header
=========

The header travels on the first beat of each TU (``q_first`` = 1) on the
``q_tu_*`` sideband. Fields are ignored on other beats.

.. table:: TU header fields

   ================  =====  =============================================================
   Field             Bits   Meaning
   ================  =====  =============================================================
   q_tu_log2w        3      log2 of the TU width, 2 to 6
   q_tu_log2h        3      log2 of the TU height, 2 to 6
   q_tu_log2zw       3      log2 of the coded width after zero-out, 2 to min(log2w, 5)
   q_tu_log2zh       3      log2 of the coded height after zero-out, 2 to min(log2h, 5)
   q_tu_chroma       1      1 for a Cb or Cr TU, 0 for luma
   q_tu_dq           1      dependent quantization enabled for the TU
   q_tu_last_x       5      column of the last significant level, inside the coded region
   q_tu_last_y       5      row of the last significant level, inside the coded region
   q_tu_ctu_end      1      the TU is the last TU of its CTU
   q_tu_empty        1      the TU has no residual; the beat carries no levels
   ================  =====  =============================================================

A 64-point dimension has a coded size of 32. A luma TU with sub-block transform
zero-out has a coded size of 16 in the zeroed dimension (H.266 clause
7.3.11.11, ``log2ZoTbWidth`` and ``log2ZoTbHeight``). Sign data hiding,
transform skip residual coding and the range extensions are not supported, so
every sign is coded and ``log2TransformRange`` is 15.

Levels arrive in raster order of the coded region only, four horizontally
adjacent levels a beat, as 16-bit two's complement numbers with level
``x + i`` in ``q_data[16*i+15:16*i]``. One beat is therefore one row of one CG,
and a TU takes exactly (coded width x coded height) / 4 beats. Nothing outside
the coded region is sent, so a 32x32 TU with sub-block transform zero-out to
16x16 takes 64 beats, and a 64x64 TU takes 256. There is no last-beat signal,
because the distributor counts the beats from the header. ``q_first`` must be
1 on the first beat of each TU and 0 on every other beat. The first beat
carries the header and the first row's first four levels. An empty TU is a
single beat with ``q_first`` and ``q_tu_empty`` set, and its ``q_data`` is
ignored.

A non-empty TU must have a nonzero level at (``q_tu_last_x``, ``q_tu_last_y``)
and no nonzero level after it in the scan order. A TU that breaks these rules
gives undefined records.

Scan and coding order
=====================

The CGs of a TU are scanned in up-right diagonal order (H.266 clause 6.5.3)
over the coded region's CG grid, (coded width / 4) by (coded height / 4), and
the 16 positions inside a CG likewise over a 4x4 grid. Coding runs in reverse
scan order, from the last position back to position 0 of CG 0. CGs that lie
outside the coded region are not visited. This equals the H.266 process,
because a CG that is visited with all levels zero leaves the dependent
quantization state unchanged (16 transitions with parity 0 return every state
to itself) and codes no bin.

For each TU the engine produces, in this order:

#. the last position (``last_sig_coeff_x_prefix``, ``last_sig_coeff_y_prefix``,
   then the two suffixes);
#. for each CG from the one holding the last position down to CG 0:

   #. ``sb_coded_flag``, for every CG except the last one and CG 0, which are
      inferred to be coded;
   #. if the CG is coded, pass 1 in reverse scan order over its pass-1 region:
      ``sig_coeff_flag`` (unless inferred), then for a significant level
      ``abs_level_gtx_flag[0]`` (gt1), and if that is 1, ``par_level_flag`` and
      ``abs_level_gtx_flag[1]`` (gt3);
   #. ``abs_remainder`` of each pass-1 position with gt3 = 1, in reverse scan
      order;
   #. ``dec_abs_level`` of each position of a coded CG that lies past the bin
      budget, in reverse scan order, zeros included;
   #. ``coeff_sign_flag`` of each nonzero level, in reverse scan order;

#. the TU trailer.

``sig_coeff_flag`` is inferred to be 1 at the last position, and at position 0
of a CG whose ``sb_coded_flag`` was coded as 1 when every other level of that
CG is zero.

Coded-bin budget
----------------

The budget starts at ``(7 << (log2zw + log2zh)) >> 2`` (1.75 bins per level of
the coded region). Each coded ``sig_coeff_flag``, gt1, parity and gt3 bin
takes one from it. Pass 1 visits a position only while at least 4 bins remain.
Once fewer remain, the budget never rises again, so every later position of a
coded CG is coded as ``dec_abs_level``. ``sb_coded_flag`` and the last position
do not count against the budget.

Dependent quantization state
----------------------------

The state starts at 0 for each TU and steps at every position visited, in coding
order, with the parity of the level there: 0 -> (0, 2), 1 -> (2, 0), 2 -> (1, 3),
3 -> (3, 1) for parity 0 and 1. With ``q_tu_dq`` = 0 the state stays 0.
Because the pass-1 value of a level (below) has the parity of the level, the
state sequence does not depend on where the budget runs out.

Templates
---------

For a position (x, y) of the TU the template is the five neighbours (x+1, y),
(x+2, y), (x, y+1), (x, y+2) and (x+1, y+1) that lie inside the TU's real size.
All of them are coded before (x, y). With L the absolute level:

* pass-1 value ``p1(L)`` = L for L <= 3, else 4 + (L & 1);
* ``sum1`` = sum of ``p1`` over the template, ``num_sig`` = number of nonzero
  template levels;
* ``sum_abs`` = sum of L over the template.

Every neighbour of a pass-1 position was itself coded in pass 1 or is zero,
so these sums follow from the levels alone, as H.266 clauses 9.3.4.2.8 and
9.3.4.2.9 compute them from the parsed values.

Contexts
--------

``d`` = x + y is the diagonal of the position in the TU and ``q`` = max(0, state - 1).

.. table:: Context increments

   ==================  ===============================================================================
   Element             ctxInc
   ==================  ===============================================================================
   sig_coeff_flag      luma: 12 q + min((sum1 + 1) >> 1, 3) + (d < 2 ? 8 : d < 5 ? 4 : 0), 0 to 35;
                       chroma: 36 + 8 q + min((sum1 + 1) >> 1, 3) + (d < 2 ? 4 : 0), 36 to 59
   gt1, par, gt3       last position: 0 (luma), 21 (chroma); otherwise with o = min(sum1 - num_sig, 4),
                       luma: 1 + o + (d = 0 ? 15 : d < 3 ? 10 : d < 10 ? 5 : 0),
                       chroma: 22 + o + (d = 0 ? 5 : 0)
   sb_coded_flag       min(coded right CG + coded lower CG, 1) + (chroma ? 2 : 0)
   last prefixes       carried as the TU's sizes and component (H.266 clause 9.3.4.2.4)
   ==================  ===============================================================================

The same ctxInc serves gt1, parity and gt3; the coder selects the context set
of each element. For ``sb_coded_flag``, a neighbouring CG counts as coded when
it is the last CG, or its flag was coded as 1. CGs past the last one and CGs
outside the coded region count as not coded.

Rice parameter and remainder binarization
-----------------------------------------

The Rice parameter is ``r = T[min(max(s, 0), 31)]`` with T = 0 for 0 to 6, 1 for
7 to 13, 2 for 14 to 27 and 3 for 28 to 31 (H.266 clause 9.3.3.2). For
``abs_remainder``, s = ``sum_abs`` - 20. For ``dec_abs_level``, s = ``sum_abs``.

``abs_remainder`` = (L - p1(L)) >> 1 for a pass-1 position with L >= 4.

``dec_abs_level`` of level L uses ``ZeroPos`` = (state < 2 ? 1 : 2) << r, with
the state at that position: it is ``ZeroPos`` for L = 0, L - 1 for
0 < L <= ``ZeroPos`` and L otherwise.

A value v is binarized with parameter r as follows (H.266 clause 9.3.3.11,
written in one piece):

* if v < 5 << r: (v >> r) ones, one zero, then the r low bits of v, most
  significant first;
* otherwise, with c = (v >> r) - 5: if c >= 4095, then p = 12 and the suffix
  length is 15; else p is the least value with c <= (2 << p) - 2 and the suffix
  length is p + r + 1. The codeword is 5 + p ones, then the suffix
  ``((c - ((1 << p) - 1)) << r) | (v & ((1 << r) - 1))`` in its length, most
  significant first.

A codeword is at most 32 bins long.

Last position
-------------

Each coordinate c of the last position becomes a prefix and a suffix
(H.266 clause 7.4.11.11): prefix = c for c < 4, otherwise the group index with
``c = m[prefix] + suffix``, m = {0, 1, 2, 3, 4, 6, 8, 12, 16, 24}, and a suffix
of ``(prefix >> 1) - 1`` bits. The prefix is truncated unary with
cMax = ``(log2z << 1) - 1`` of the coded size in that dimension, so its final
zero bin is absent when prefix = cMax.

Bin records
===========

A record is 32 bits. Bits 31 to 28 hold its type. Unused bits are zero. Bin
strings are stored most significant bit first, starting at bit 22.

.. table:: Record types

   ======  ======  ================================================================================
   Type    Name    Fields
   ======  ======  ================================================================================
   0       NULL    padding
   1       LAST    [27:24] x prefix, [23:20] y prefix, [19] x prefix ends with a zero bin,
                   [18] y prefix ends with a zero bin, [17:15] x suffix, [14:12] y suffix,
                   [11:9] log2w, [8:6] log2h, [5] chroma
   2       SBF     [27] ``sb_coded_flag``, [26:25] ctxInc
   3       ZRUN    [27:26] number of bins minus 1, then up to four ``sig_coeff_flag`` bins of
                   value 0, each a 6-bit ctxInc, first at [23:18], then [17:12], [11:6], [5:0]
   4       COEF    one nonzero level's pass-1 bins: [27] sig coded, [26:21] sig ctxInc (0
                   when the flag is inferred), [20:16] gtx ctxInc, [15] gt1, [14] parity,
                   [13] gt3 (parity and gt3 are coded only when gt1 is 1, and are 0
                   otherwise)
   5       BYP     [27:23] number of bypass bins (1 to 23), [22:0] the bins
   6       SIGN    [27:23] number of sign bins (1 to 16), [22:7] the bins, 1 for negative
   7       TRAIL   [27] end of CTU, [26:16] context-coded bins of the TU, [15:0] bypass bins
                   of the TU
   ======  ======  ================================================================================

Record rules:

* A ZRUN holds consecutive zero levels of one CG's pass 1. It is closed when it
  holds four bins, before a COEF, and at the end of the CG's pass-1 region.
* ``abs_remainder`` and ``dec_abs_level`` codewords go in BYP records, one
  codeword a record. A codeword of more than 23 bins takes two records, the
  first with its first 23 bins and the second with the rest.
* One SIGN record follows each coded CG that holds a nonzero level.
* TRAIL counts every bin of the TU. Context-coded bins are the last-position
  prefixes (with their final zero bins), ``sb_coded_flag``, ``sig_coeff_flag``,
  gt1, parity and gt3. Bypass bins are the last-position suffixes, the BYP bins
  and the sign bins. An empty TU gives only a TRAIL with both counts zero.

Packing
-------

Records fill a 256-bit word from slot 0 (bits 31 to 0) to slot 7 (bits 255 to
224) in order. Each TU starts in slot 0 of a new word. The TRAIL is always in
slot 7 of the TU's last word, with NULL records between the TU's last record
and slot 7. When the TU's last record fills slot 7, the TRAIL takes a word of
its own, with NULL in slots 0 to 6. The TU's last word is flagged
(``ac_tu_last``).

Micro-architecture
==================

Distributor
-----------

The input stage registers every ``q_`` input before any logic. On a first beat
the distributor picks one of the enabled engines whose coefficient buffers
have room for the TU (below). It takes the engine with the least queued work,
and among engines with equal work the first one counting on from the engine
after the one that took the previous TU. It pushes the engine number into the
TU order FIFO and writes the TU's beats into that engine's filling buffer.
The TU is handed to the engine after its last beat. ``q_ready`` is a register,
deasserted when no engine can take the next beat. An empty TU only takes a
queue entry, and is handed over at once.

The work of a non-empty TU is the number of CGs scanned up to and including
the one that holds the last position, in the up-right diagonal scan of the
coded region's CG grid. That CG lies at (``q_tu_last_x`` / 4,
``q_tu_last_y`` / 4), and the work is its scan index plus one. It bounds the
positions the engine visits in units of 16. An empty TU has no work. The
queued work of an engine is the sum of the work of the TUs it holds, at most
eight. The coefficient buffer keeps each TU's work in its queue entry and
returns it when the engine releases the TU.

The pick reads registered counts. A TU counts from the fourth cycle after the
cycle in which its first beat is dispatched, and stops counting in the fourth
cycle after its engine releases the buffer, which the coefficient buffer
reports on ``cb_release``. The previous TU of the tie rule is the last one
picked two or more cycles earlier, so it differs only for a pick in the cycle
right after an empty TU. The choice decides only which engine binarizes a TU
and when, so the ``ac_`` stream does not depend on it.

The TU order FIFO holds 64 engine numbers. Write data reaches engines 0, 2 and
3 through pipeline registers placed on the way.

Coefficient buffers
-------------------

Each engine has two 256x64 buffers. The distributor writes into one, the
filling buffer, while the engine reads TUs from the other. A buffer holds as
many TUs as fit, so a short TU can queue behind a long one instead of holding
up the input (plan review finding R15).

A TU of coded width W and height H takes W x H / 4 words, a power of two from 4
to 256. It is placed at the first base at or above the fill pointer that is a
multiple of its own size, and its rows follow one another from there, so the level at (x, y) of the
coded region lies in word base + y x (W / 4) + x / 4. The fill pointer then
moves to the TU's end and only grows until the buffers swap, so neither an
alignment gap nor the words of a released TU are used again before the swap.
Alignment lets the address be formed by OR instead of an adder, at the cost of
a gap of at most W x H / 4 - 4 words before a TU. The nonzero flags of a buffer are one per 4
words, so CG (gx, gy) of the TU has flag base / 4 + gy x (W / 4) + gx.

Every written TU gets an entry in an eight-entry queue (header, buffer, base and
work) at its last beat. The engine takes TUs in queue order, from either
buffer, so a TU can be read as soon as its last beat is written, also while a
later TU is being written into the same buffer (plan review finding R20).
Each macro has a single port, so a row read and a write of one macro in the
same cycle are arbitrated: the write goes first, and the engine repeats the
refused read in the next cycle. A read is refused only in a cycle in which a
beat after the first of a later TU is written into the macro that holds the
front TU, so the wait is bounded by beats that arrive, one cycle for each, and
a pause of the quantizer never holds up a written TU. The later TU shares the
buffer with the front one, so it has at most 128 beats. Once the front TU lies
in the filling buffer, the buffers swap at the next TU boundary of the fill
side: the distributor starts the next TU at word 0 of the other buffer, whose
flags are cleared, and no read of the front TU is refused after that. A TU
whose last beat finds its engine's queue empty is the front TU from that beat,
so the buffers swap at it. The
buffer reports, for each size of TU, whether the filling buffer has room for
it and the queue has an entry, and the distributor reads the bit for the size
in the next TU's header.

The room bits and the work value rest on the distributor's pipeline depth
rather than on a handshake. A starting TU clears every room bit for exactly the
cycle after the distributor's own hold-off on that engine ends, and the buffer
samples the TU's work at its last beat, one cycle after the distributor has it
for a TU of four beats to the near engine. A pipeline stage added on the way to
an engine needs a longer blank and a later sample. An empty TU carries no work,
so the buffer stores zero for it in place of the distributor's value.

The queue depth was set on the sustained workload and six other draws of its
generator. With four entries one draw stalled for 65 cycles. With six or eight
none did, and eight are kept for margin, at about 1,300 flops for the four
engines.

Engine
------

Each engine sustains one coefficient a cycle. Its pipeline stages are fetch,
template, loop, context and record.

* **fetch** reads the four words of the next coded CG into a CG register while
  the current CG is coded. CGs whose nonzero flag is clear are not read.
* **template** forms ``sum1``, ``num_sig`` and ``sum_abs`` of one position a
  cycle from the CG registers and the template store.
* **loop** is the single-cycle recurrence: the dependent quantization state,
  stepped by the parity of the previous position's level, and the remaining
  budget, less the bins of the previous position. It decides whether a
  position is coded in pass 1 or as ``dec_abs_level``. The template sums need
  no forwarding from the loop, because they follow from the levels alone.
* **context** forms the sig and gtx context increments and both Rice
  parameters. The loop's pass-1 decision selects one.
* **record** forms the COEF, ZRUN, SBF and LAST records (pass-1 unit) and the
  BYP and SIGN records (pass-2 unit), and hands up to two records a cycle to the
  packer.

A CG whose nonzero flag is clear costs one cycle with no buffer read.
Positions past the last one cost nothing, because the walk starts at the last
position. Pass 1 of CG k runs while pass 2 and the signs of CG k+1 (the CG
coded just before it) finish. Records leave in coding order, so pass-1 records
of CG k wait in a staging ring until CG k+1's SIGN record has gone. A CG gives
at most 17 such records (an SBF or the LAST record, and 16 pass-1 records),
and the ring holds 20, so that pass 1 of the next CG can start writing while
the last records of a full CG are still waiting. The codewords of pass 2 wait
in a FIFO of 16 entries, one for each position of a CG.

The template store holds, as 6-bit levels (min(L, 63) with L's parity kept,
enough because every sum saturates at 31 after the offset of 20):

* the two top rows of the last coded CG of each CG column (8 x 8 levels);
* the two left columns of the last coded CG of each CG row (8 x 8 levels);
* the top-left level of each CG, indexed by xS - yS (15 levels), because the
  CG below and to the right shares that index and the stores above are
  overwritten by the two CGs between them before it is needed.

A CG that is not coded writes zeros. The store is cleared at each TU start.

Bin buffer and merge
--------------------

The packer collects up to two records a cycle into a 256-bit word and writes
the bin buffer. The bin buffer is single-ported. A packer write wins over a
merger read in the same cycle, and the packer never writes in two consecutive
cycles, so a read waits one cycle at most and a write waits none. A flop FIFO of
TU-last flags beside the pointers tells the merger where each TU ends before it
reads.

The merger pops the TU order FIFO, then reads that engine's words until the
TU's last word. Each engine registers its bin buffer's read data next to the
macro. The words reach the notch corner on two branches, the west leg (engines
0 to 2) and the south leg (engine 3), with a final 2:1 stage at the corner.
The output stage is a skid buffer sized for the words in flight. ``ac_ready``
drives its load enable directly.

CTU counter
-----------

The CTU counter watches every ``ac_`` transfer of a TU-last word and adds the
TRAIL's two counts (saturating at 65,535 each). At a TRAIL with end of CTU it
emits ``rc_data`` = {context-coded bins, bypass bins} for one cycle on
``rc_valid`` (when enabled), updates the status snapshot, and restarts both
sums.

Clocks, resets and crossings
============================

Resets are synchronous and active low, one per domain, and each can be
asserted alone. Inside the core, ``core_rst_n`` is registered once before it
reaches the logic, so that its tree gets a whole cycle. ``q_ready``,
``ac_valid`` and ``rc_valid`` are gated by the pin itself and by that
registered copy. The AHB-Lite slave
uses ``hresetn`` directly.

Configuration lives only in the ``hclk`` registers. A toggle handshake carries
it to the core, and it is sent again whenever the core leaves reset. Status
snapshots cross the other way on a second handshake. Each half of every
handshake is reset by its own reset and by the other domain's reset through a
two-flop synchronizer, so a reset of either side returns the crossing to idle.

Every clock gate is ``ICGx1`` behind ``rbin_clock_gate``, with its test enable
driven by ``scan_en``, and is held open while its domain's reset is asserted.

Sizing
======

Throughput
----------

The quantizer delivers four levels a cycle, 3.2 G levels/s at 800 MHz. An
engine visits one position a cycle, so four engines keep up while fewer than
all positions need a visit. On the testbench's sustained workload most of the
levels lie past the last position or in all-zero CGs, so the engines have
capacity in hand on average. Bursts of large TUs use that margin up, because a
TU can only start once its last row has arrived and the merge is in TU order.

The sustained workload (bench run ``workload``) holds 236 TUs of 8x8 and
larger in 12,864 beats, with 24.7% of its levels nonzero. The size of each TU
is drawn with the chances in the table below, and TUs with a side of 64 carry
13.9% of the beats. Chroma takes 35% of the TUs without a side of 64,
dependent quantization is on in 85% of the TUs, and a CTU closes after every
2 to 6 TUs. A level at column x and row y of a W x H TU lies at the frequency
f = x/W + y/H, with W and H the real size, so the coded 32x32 region of a
64x64 TU stays below f = 1. The level is zero where f exceeds a cutoff c,
drawn for each TU between 0.75 and 1.5 and divided by
1 + 0.1 (log2 W + log2 H - 6). Below the cutoff it is nonzero with the chance
p exp(-s f / c), with p drawn between 0.75 and 1.0 and s between 0.5 and 1.5
for each TU, so at the cutoff the chance has fallen to 0.22 to 0.61 of its
value at DC. A nonzero level has the magnitude 1, raised by 1 as long as a
draw with the chance 0.55 exp(-1.2 f) succeeds. With the chance 0.0005 the
magnitude is instead drawn from 200 to 3,000, and otherwise with the chance
0.006 exp(-3 f) less 0.0005, where that is positive, from 8 to 120. Signs are
drawn with equal chance, and a TU that draws no nonzero level gets a DC level
of magnitude 1. Every value drawn between two bounds is drawn uniformly. TUs
are drawn until they hold 40,000 levels, and three stretches of the
``large_small`` mix (below), each of two 32x32 and 24 8x8 TUs, are inserted at
CTU boundaries near a quarter, a half and three quarters of the stream, which
adds 32x32 and 8x8 beats to the shares of the draw.

.. table:: TU sizes of the sustained workload

   ================  ===================  ===============================
   TU size (W x H)   chance for each TU   share of the workload's beats
   ================  ===================  ===============================
   8x8               34.7%                15.9%
   8x16, 16x8        10.4% each           8.5%
   16x16             20.8%                20.9%
   16x32, 32x16      5.8% each            9.0%
   32x32             8.1%                 31.8%
   32x64, 64x32      1.2% each            8.0%
   64x64             1.7%                 6.0%
   ================  ===================  ===============================

The queue in each coefficient buffer carries such bursts. The bench's
``large_small`` run sends two 32x32 TUs, a quarter nonzero in their 36
lowest-frequency CGs (about 600 cycles each in one engine), and then 8x8 TUs
every 16 cycles with 9, 3, 3 and 1 nonzero levels in their four CGs (at least
49 cycles each). Two engines are then busy for hundreds of cycles while 8x8
TUs arrive faster than the other two can code them. With one TU per buffer
only six buffers were free and ``q_ready`` dropped for 29 cycles (plan review
finding R15). With the queue the 8x8 TUs wait in the buffers and ``q_ready``
stays high. The sustained workload runs with ``q_ready`` high throughout
(3.2 G levels/s), where the design with one TU per buffer stalled for 79
cycles (3.181 G levels/s). Six other draws of the workload generator also run
without a stall.

Other draws of the sustained workload stall now and then. Of 1,000 draws of
the same generator with its two seeds changed (run W1), each run like the
bench's ``workload`` run with ``q_valid`` and ``ac_ready`` held at 1, 20
stalled, for 1 to 50 cycles each, although TUs with a side of 64 carried only
4% to 24% of their beats. The worst took 0.9961 of the beats offered
(3.188 G levels/s at 800 MHz and 3.985 G levels/s at 1.0 GHz), every draw
stalled for the same number of cycles at both periods, and over all 1,000
draws the block took 0.99998 of the beats offered, with every word checked.
Every stall begins on the third beat of a TU whose coded region is 32x32. In
19 of the 20 draws that TU is one of the first five after a ``large_small``
stretch, with a 64x64 TU among the 40 TUs before it, and in the other it
comes 18 TUs after a stretch. Large TUs that come close together use up the
engines' margin, as the first paragraph of this section gives.

The rate is not kept when the nonzero levels are spread evenly. The revised
bench's ``rate_spread`` run sends TUs of 8x8 to 32x32, luma and chroma,
dependent quantization on and off, with each level of the coded region nonzero
with a chance of 0.25 (24.7% nonzero), and with ``q_valid`` and ``ac_ready``
held at 1 the block takes 10,016 beats in 11,091 cycles, 0.903 of full rate:
2.89 G levels/s at 800 MHz and 3.61 G levels/s at 1.0 GHz, a miss of the
sizing's 3.2 G levels/s for such content. Nearly every position of such a TU
needs a visit, and four engines that visit one position a cycle then need
every cycle for the four levels that a beat brings.

The same holds below the cutoff for a TU with a side of 64 whose cutoff is
drawn high, because nearly every position of its coded 32x32 region then needs
a visit, and a run of such TUs uses up the engines' margin. The rate therefore
depends on the share of such TUs as well as on where the levels lie. Draws of
12,000 beats were run on the RTL with log2 W drawn from 3 to 6, log2 H within
one of it, chroma in 30% of the TUs without a side of 64 and the nonzero
levels placed as in the sustained workload, so that TUs with a side of 64
carry about half to three quarters of the beats. With magnitudes mostly 1 to 3
and up to 40 near DC, ``q_ready`` fell in 10 of 100 draws, for 2 to 615 cycles
in all. The worst draw took 0.952 of the beats offered (3.05 G levels/s at
800 MHz), and in every draw that stalled TUs with a side of 64 carried 52% to
74% of the beats. With the sustained workload's magnitudes ``q_ready`` fell in
1 of 100 draws, for 2 cycles. Each draw stalls for the same number of cycles
at 1.0 GHz. These draws are not among the bench's runs, and their generator is
not kept in the repository. The block keeps four engines, and the rate on both
kinds of content stands as a miss, as do the stalls in draws of the sustained
workload.

Record density, bin buffers and the TU order FIFO
-------------------------------------------------

On the sustained workload a word carries 7.8 records and a record 2.0
levels, about 16 levels a word. ZRUN records carry a third of the records and
save three of every four significance records of zero levels.

The worst case for the in-order merge is one long TU followed by many short
ones (plan review finding R4). A 32x32 TU whose last position is at scan
position 703, with dense levels, takes 117 words and about 960 cycles in one
engine. In that time 60 TUs of 8x8 arrive behind it. Dealt over the other
three engines they need at most 17 words of bin buffer each, against 64, and
at most 45 entries of the TU order FIFO, against 64. The bench's
``long_short`` run confirms that ``q_ready`` does not drop in this case. The
FIFO would fill first on a run of 64 TUs of 4x4 behind one long TU, since one
of the 64 entries is kept for a push on its way.

Cells
-----

The first synthesis of the complete RTL gave 58,565 standard cells and the
twelve macros, against the plan's 51,000. Each engine has about 11,100 cells
(4,000 of them registers, 1,100 of those in the template store), close to the
plan's 11,500. The shared logic is about 14,900 cells against the plan's
5,000, mostly because the merger's output stage holds six 256-bit words to
cover the round trip from a read grant to the output, and because every
register is kept under its RTL name. The least-queued-work choice of engine
added about 650 cells to the distributor. The TU queues of the coefficient
buffers and their read arbitration (plan review findings R15 and R20) took the
block to 63,325 cells at the restated freeze (aac1a76). Four engines
are kept: three would give about 50,000 cells, nearer the plan's figure, but
nine macros and 3.175 G levels/s on the sustained workload (103 stall cycles).

Floorplan and clocking
======================

Outline
-------

The outline is an L: a rectangle of width W and height H = W / 1.5 whose
northeast corner, 0.4 W by 0.5 H, is the notch that holds the arithmetic
coder. The L covers 0.8 W H, and its inner corner lies at (0.6 W, 0.5 H). Its
area is A / 0.53 + M, with A the standard-cell area of the scan netlist and M
the area of the macros and their halos (5 um on a macro's pin edge and 2 um
on the others), so that the cells start at 53% of the free area.

The RTL was first frozen at commit a9a785b, with an outline of 270.54 by
180.36 um from A = 11,724 um2. Two findings of a later reading of the plan
changed the coefficient buffers after that freeze (R15 and R20), which added
about 6% of cell area, so the placed cells filled 57.8% of that outline's free
area (run F3). That freeze and its outline are superseded. The RTL is frozen
again at commit aac1a76, and the outline is derived afresh from its scan
netlist.

With A = 12,487.9 um2 and M = 16,907.8 um2 the L needs 40,469.8 um2. H is the
smallest multiple of 1.08 um for which 1.2 H^2 reaches that, and W is 1.5 H
rounded up to the placement grid. M counts every halo whole, also where a halo
reaches past the die's edge, and the floorplan check measures the free area
the same way. The rounding of H sets the band of the starting utilization: the
next smaller H would leave the cells above 53%, so the figure lies between
51.95% and 53.00% for these areas.

.. table:: Outline at the restated freeze

   ======================  ===============================================================
   Item                    Value
   ======================  ===============================================================
   die polygon (um)        (0, 0), (277.02, 0), (277.02, 92.34), (166.212, 92.34),
                           (166.212, 184.68), (0, 184.68)
   bounding box            277.02 x 184.68 um, 51,160.1 um2
   L area                  40,928.0 um2
   notch                   110.808 x 92.34 um at the northeast corner
   free area (L - M)       24,020.3 um2
   starting utilization    51.99% (band 51.95% to 53.00%)
   ======================  ===============================================================

The die is drawn as the L polygon, on the placement grid, and is fixed at these
figures.

Regions and macros
------------------

Each engine with its three macros and halos needs about 9,800 um2 at the
starting utilization, so the west leg (x below 0.6 W) is cut into three bands
of equal height, engine 0 north, engine 1 in the middle and engine 2 south,
and the south leg holds engine 3. In each band the two coefficient buffers sit
at the outer end, because they carry 64 bits, and the bin buffer towards the
inner corner, because it carries 256 bits to the merger. The engine's logic
lies between them. Every macro stands upright (R0 or MY), so its pin edge
faces east or west and its M4 supply stripes cross the M5 straps. The bin
buffers of engines 0 and 2 stand against the die's north and south edges, which
leaves channels of 18 and 20 um below and above engine 1's bin buffer for the
read buses on their way to the merger. The bin buffers of engines 1 and 3 face
their pins to the merger, so that their read registers sit on the merger's
side and no 256-bit read bus crosses its own macro. The
distributor takes a 12 um strip at the west edge of the middle band under the
``q_`` pins, the merger sits at the inner corner with no macro within 30 um,
and the registers and counters at the east end of the south edge.

Pins and layers
---------------

Signals route on M1 to M7. Pins are on M4 on vertical edges and on M5 on
horizontal edges. The ``q_`` pins are on the west edge, the ``ahb_``, ``rc_``,
``scan_``, clock and reset pins on the south edge, and the ``ac_`` pins on the
notch's inner edges: ``ac_data[127:0]`` east along the notch floor and
``ac_data[255:128]`` north along the notch wall, both starting at the corner,
with ``ac_valid``, ``ac_ready`` and ``ac_tu_last`` at the corner. That order is
the coder's, and ``flow/ac_pins.csv`` holds it for the pin placement.

Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps, M7 straps, and M8 and M9
straps that are the block's supply pins, where the chip's grid joins it. Each
rail has an M8 and an M9 strap every 10.8 um, so that a bump's pad of about
16 um always covers a whole M9 strap of its rail. The macros get M5 straps
over their M4 supply stripes. Static IR drop is held to 2.5% per rail with 3 mW
for each 256x64 macro and 5 mW for each 64x256 macro. The chip's bumps are
taken as 16 um pads on a 50 um lattice for each rail, carried past the die's
edges, and each pad feeds the M9 straps of its rail that lie under it. Where
the bumps land on the block is an assumption for chip integration.

Clocks
------

``core_clk`` enters the south edge below the L's centroid, at about
(0.43 W, 0.44 H), and a trunk runs to the centroid before the tree. The SRAM
clock pins hang on the register tree. ``hclk`` has a small tree of its own at
the south edge.

Kit-update ECO
==============

The late kit release bans the three-high AOI and OAI cells (AOI33, OAI33,
AOI333, OAI333) in every threshold and the SLVT INVxp33, INVxp67 and BUFx2,
and raises wire capacitance per unit length by 12% on M1 to M3 and 7% on M4
to M7. The block takes it by ECO on the signed-off routed database. The frozen
RTL, constraints and flow stay as they are, and ``make signoff`` rebuilds the
frozen database before the ECO runs on it. The ECO needs no RTL or test
change, so it has no patch.

The frozen flow is built with the kit as installed. Synthesis and every layout
stage read one don't-use list, the installed platform's, with the scan flops
and clock gates freed and ``DFFHQx4`` added because it has no scan twin. The
update's bans are not in it, so the frozen database may hold banned cells.

``eco/kit_update.py`` writes a run-time copy of the platform's wire RC
(``setRC.tcl``) and extraction rules (``rcx_patterns.rules``) with the
coupling and fringe capacitance of every table of M1 to M7 scaled, and of
that don't-use list with the banned cells added. ``eco/eco.tcl`` then runs on
the routed database with that copy:

#. Every banned instance is swapped in place for the same cell at LVT, or
   else RVT, which has the same footprint. The three-high AOI and OAI cells
   have no permitted twin and would need a decomposition. They are all ``xp``
   cells, which the installed platform's list already bars, so the frozen
   netlist holds none of them, and the script stops if it finds one.
#. The routed wires are extracted with the new rules at both corners.
#. If the update breaks setup, hold, slew or capacitance, or a cell was
   swapped, the fill is taken out, the repair runs against the extracted wires
   with no margin beyond the constraints' uncertainty, only new and resized
   cells are legalized, the nets that touch a changed cell are routed again
   incrementally, and the fill goes back.
#. The database is written for the final report, which extracts it with the
   new rules, and for the GDS merge.

The ECO's own sign-off configuration, ``whitefish_rbin_eco``, takes the same
locked limits, extracts every corner with the new rules, and freezes the
ports, pin shapes and order, the outline, the logic, the clock tree and the
places of the signed-off cells against the signed-off DEF.
``scripts/eco_check.py`` counts the banned instances of the signed-off
database and of the ECO's, and the share of changed standard-cell instances
(added, removed, resized or moved), which must stay at or under 5%.

Setup was closed with margin and SLVT kept near 1% of cells for this update.
In run F6 the signed-off database holds three SLVT ``BUFx2`` cells, all
inserted by timing repair. The ECO swaps them to LVT in place, and the
repair then finds no setup, hold, slew or capacitance violation at the raised
capacitance, so nothing else changes: 3 of 75,667 standard-cell instances
(0.004%) are changed and the six nets of the three cells are routed again.

Speed grade 1.0 GHz
===================

The level ``whitefish_rbin_1ghz`` runs ``core_clk`` at 1.0 GHz. It is built
from the same RTL as the 800 MHz levels, frozen at commit aac1a76 and
unchanged, and has the same cycle behaviour. No RTL change has been needed for
the grade so far. The L outline of 277.02 x 184.68 um, the pins and their
order, the supply pins, the twelve macros and the eight scan chains are those
of release 1.1, so the grade is a drop-in for it. The grade has no ECO level.

Clocks and ports
----------------

.. table:: Timing of the 1.0 GHz grade

   ========================  ============================================================
   Item                      Value
   ========================  ============================================================
   ``core_clk``              1.0 ns, uncertainty 35 ps for setup and 8 ps for hold
   ``hclk``                  2.5 ns
   shift mode                10 ns on both clocks
   ``q_`` budget             500 ps in and out
   ``ac_`` budget            440 ps in and out
   ``rc_`` budget            650 ps out
   AHB-Lite budget           1.25 ns of ``hclk`` in and out
   ``core_rst_n`` arrival    170 ps in the functional mode, 300 ps in the shift mode
   driver and load           ``BUFx4`` (RVT) and 5 fF
   ========================  ============================================================

The port budgets keep their absolute values from 800 MHz, because the chip's
wires and the neighbours' launch do not shrink with the period.

``core_rst_n`` is registered on entry, but it also gates ``q_ready``,
``ac_valid`` and ``rc_valid`` directly. Of the 1000 ps cycle, 35 ps go to
uncertainty and 650 ps to the ``rc_`` budget, which leaves 315 ps for the
reset's arrival and the gating. The gating took 110 to 138 ps at 800 MHz and
up to about 145 ps at the raised wire capacitance, so the functional arrival
is 170 ps, against 300 ps at 800 MHz. In the grade's first placement (run G1)
the path from ``core_rst_n`` to ``rc_valid`` had +3.8 ps with ideal clocks at
that arrival.

Kit
---

The grade is built on the kit with the late release applied from synthesis on.
The update's bans, listed under Kit-update ECO, are in the don't-use list of
synthesis and of every layout stage. The raised wire capacitance is in the
flow's layer RC and in sign-off's extraction at every corner (SS, TT and FF).
The run-time copy of the kit is written into ``build/1ghz/kit`` by the ECO's
generator, ``eco/kit_update.py``. The grade's final DEF must hold no banned
instance by the count of ``scripts/eco_check.py``.

Static IR drop is held to 2.5% per rail with 3.75 mW for each 256x64 macro and
6.25 mW for each 64x256 macro, the 800 MHz figures scaled with the clock.

Throughput
----------

At 1.0 GHz the ``q_`` port's full rate is 4.0 G levels/s. The grade has no
rate to spare, because two lost cycles in the sustained workload would put it
under 4.0 G levels/s with no way to catch up. The bench's goals at 1.0 ns are
therefore:

.. table:: Bench goals of the grade

   ========================================  ====================
   Figure                                    Goal
   ========================================  ====================
   levels per second, sustained workload     at least 4.0 G
   ``q_ready`` drops, sustained workload     0
   ``q_ready`` drops, ``large_small``        0
   stall cycles, ``long_short``              0
   ========================================  ====================

The RTL is the same, so every cycle figure that counts ``core_clk`` cycles
alone equals the one at 800 MHz, the isolated-TU latency of 26 cycles (27
for a level of 1,036 or more) included. Two figures also count the
configuration's trip from ``hclk``, which keeps its period, and so take more
``core_clk`` cycles at 1.0 GHz: the first beat after a short core reset comes
17 cycles after it (15 at 800 MHz), and the sustained workload's run, counted
from reset, ends after 13,618 cycles
(13,615). Its rate is counted from the first accepted beat, so the start does
not enter it.

Size and utilization
--------------------

``NUM_ENGINES`` stays 4. The grade is synthesized at 1.0 ns, which gave 63,025
cells, 23,271 of them registers, in run G1, against a ceiling of 102,000
cells.

The outline is given, so utilization is reported with no band. The starting
utilization must be at most 60%. Above that the netlist is restructured, not
the outline. In run G1 it was 52.01% (12,493 of 24,020 um2 over the L less
macros and halos). The floorplan check was seen to fail on a bad input, the
netlist with every standard cell counted twice, at 104.02%.

At most 25% of the cells may be SLVT. It is still never the first Vt, but repair
may use it where a path needs it.

Build and sign-off
------------------

The grade builds in ``build/1ghz``, with its views in ``build/views/1ghz``.
The 800 MHz targets and their recorded figures are unchanged.

.. table:: Targets of the grade

   ==========================  =================================================================
   Target                      Result
   ==========================  =================================================================
   ``make signoff-1ghz``       whole sign-off of the grade, after building the 800 MHz ECO level
   ``make views-1ghz``         hand-off views
   ``make gds-1ghz``           layout to GDS
   ``make NAME-1ghz``          the stage ``NAME`` with the grade's settings
   ==========================  =================================================================

The grade's sign-off configuration keeps the released ECO level's ports, pins,
pin order and outline by a ``frozen`` check against that level's DEF, which is
why ``make signoff-1ghz`` builds the ECO level first.

STATUS.IDLE revision
====================

The levels ``whitefish_rbin_idle`` (800 MHz) and ``whitefish_rbin_1ghz_idle``
(1.0 GHz) add STATUS[3] IDLE and change ID from 0x5242_0100 to 0x5242_0101.
Firmware reads the bit before it asserts a core reset or changes
ENGINE_MASK, because a core reset drops every TU in flight. The interface description
gives its definition, lags and reset values (*Whitefish-RBIN interface*, Idle
status). The released levels keep ID 0x5242_0100 and have no IDLE bit.

Each level is taken by a functional ECO on a routed database,
``whitefish_rbin_idle`` on that of the released kit-update level and
``whitefish_rbin_1ghz_idle`` on that of the released grade. ``rtl/`` and ``tb/`` stay
as released. The change is a patch of the RTL and one of the testbench in
``eco/idle``, which ``make idle-sources`` applies to copies in
``build/idle_src``, and the revised levels' design descriptions and sign-off
configurations read those copies. Every stream, register and latency other
than STATUS[3] and ID is as released, so the bench figures and the isolated-TU
latency are unchanged, except where the revision mends two faults of the
released RTL (Repairs below).

Structure
---------

The revision adds 14 flops and the gates around them: 13 for the idle status
and ``u_ctu.hold_seen`` for the snapshot repair (Repairs below).

.. table:: Parts of the idle status

   ============  ============================  ==============================  ========  =====================
   Part          Registers                     Fed from                        Clock     Reset
   ============  ============================  ==============================  ========  =====================
   rise event    ``u_dist.tu_started``         ``in_valid``, ``in_taken``,     core_clk  ``dist_rst_n``
                                               ``in_first``
   fall event    ``u_merger.last_word_shown``  ``ac_valid_q``, ``ac_tu_last``  core_clk  ``merger_rst_n``
   ready copy    ``u_merger.ready_seen``       ``ac_ready``                    core_clk  none
   count         ``u_idle.in_flight[6:0]``     ``tu_started``,                 core_clk  ``cross_rst_n``, to 0
                                               ``tu_finished``
   core idle     ``u_idle.core_idle``          ``in_flight``,                  core_clk  ``cross_rst_n``, to 1
                                               ``snap_pending``,
                                               ``snap_idle``,
                                               ``snap_in_reset``
   synchronizer  ``u_idle_sync.meta``,         ``core_idle``                   hclk      ``hresetn``, to 0
                 ``u_idle_sync.q``
   ============  ============================  ==============================  ========  =====================

The count, ``rbin_idle_count`` (instance ``u_idle``), sits at the top beside
the crossings. It holds the number of TUs in flight. It rises by one for each
TU at its first beat, falls by one at the take of a word with ``ac_tu_last``,
and stays unchanged when both events reach it in one cycle. That take is the
only fall. Every TU gives at least one word, an empty TU a word that holds
only its TRAIL, so the hand-over of an empty TU in the distributor is not a
fall (plan review finding R28). The rise event reaches the count a cycle
later than the fall event of the same edge, so a first beat and a last word
taken together can let the core idle register rise for a cycle.

Nothing is taken combinationally from ``q_valid``, ``q_ready`` or
``ac_ready``. Each event is a new flop beside the registers that record it,
fed from existing registers only (R27). ``tu_started`` lies beside the
distributor's input registers and is set by ``in_valid``, ``in_taken`` and
``in_first``, the registered ``q_valid``, ``q_ready`` and ``q_first``. Beside
the merger's output stage, ``last_word_shown`` registers ``ac_valid_q`` with
``ac_tu_last``, and ``ready_seen`` is a plain register of ``ac_ready``. The
latter adds one flop pin to the ``ac_ready`` input and no gate to the output
stage's load enable. Their AND, ``tu_finished``, and ``tu_started`` reach the
count through gates and buffers in the next cycle, and that cycle is counted
in the lag.

At the pin, ``ac_valid`` is ``ac_valid_q`` gated by ``core_rst_n`` and the
registered reset, so at the first edge of a core reset the flops can record a
take that did not happen. The same reset clears the count at the next edge,
so the false event does no harm.

The core idle register is set when the count is zero, ``snap_pending`` is 0,
and the snapshot handshake ``u_snap_cdc`` is idle or holding for a reset
(R29). ``snap_pending`` is the CTU counter's existing register (a CTU has
closed and its snapshot has not yet been sent), now brought out as a port.
``snap_idle`` and ``snap_in_reset`` are the handshake's existing status. The
first says that the last toggle has been acknowledged and the handshake is not
holding for a reset. The second says that it is holding for a reset. The
snapshot owed when the hold begins is dropped, and a CTU that closes later in
the hold keeps ``snap_pending`` at 1, so the hold owes nothing beyond
``snap_pending`` (Repairs below). An ``rc_`` word leaves in the
cycle after its CTU's last word is taken, before the register can be set, and
a TU taken in part is counted from its first beat, so neither needs a term of
its own.

``u_idle_sync`` is an ``rbin_cdc_sync`` of two flops on ``hclk``, reset to 0
by ``hresetn``. ``rbin_regs`` reads its output as STATUS[3] through the read
mux, so STATUS is still read from flops. Apart from the ID value nothing else
in ``rbin_regs`` changes.

Each part takes the reset of the unit beside which it sits. The count and the
core idle register are reset by ``cross_rst_n``, the core reset registered
once as every unit's, the idle register to 1. ``ready_seen`` needs no reset,
because ``tu_finished`` also needs ``last_word_shown``, which is reset.

The count has seven bits (``COUNT_W``). A TU holds an entry of the TU order
FIFO from shortly after its first beat until the merger starts on it, and the
stages before and after the FIFO hold only a few TUs more, so with 64 entries
the count stays well under 127.

Lag
---

With C the ``core_clk`` period and H the ``hclk`` period, a first beat taken
at ``core_clk`` edge t0 is in the input registers after t0, sets
``tu_started`` at t0 + C, raises the count at t0 + 2C and clears the core idle
register at t0 + 3C. The synchronizer shows a new value within 3H:
up to H to the next ``hclk`` edge, one edge that metastability can cost, and
the second flop. L_rise is therefore 3C + 3H.

A last word taken at edge t1 is in ``last_word_shown`` and ``ready_seen``
after t1 and lowers the count at t1 + C. With no snapshot owed the idle
register is set at t1 + 2C, and the bound is 2C + 3H. A snapshot's round trip,
from one send to the next, is at most 4H to the registers (two-flop
synchronizer, the metastability edge and the load edge), 3C for the
acknowledge back through its own two-flop synchronizer with its metastability
edge, and C to send. At most
one snapshot is in flight and one pending, because the snapshots of CTUs that
close while one is in flight are merged and the last closed CTU is sent. The
idle register is set at the edge where the next send would come, at most two
round trips after t1, which is t1 + 8C + 8H. With the synchronizer, L_fall is
8C + 11H.

The configuration handshake sets the lags of STATUS.CORE_RESET,
STATUS.CONFIG_BUSY and ``q_ready`` on every level, with r, e, h, w and X as
in the interface description (*Whitefish-RBIN interface*, Registers and
Configuration in the core). Each of its synchronizers shows a change within
three edges of its own clock, as above, and an input that is already steady
two edges after its own reset ends.

STATUS.CORE_RESET is ``cross_rst_n``, which changes at r and at e, through
``u_core_reset_sync`` on ``hclk``, so it follows both by 3H.

A core reset sets the core half's request at r + C, and the control port sees
it by r + C + 3H, which raises CONFIG_BUSY. Since r + C <= e, that is by
e + 3H at the latest. The core's acknowledge synchronizer leaves reset at e
and sees the control port's acknowledge by e + 3C + 3H, the core drops its
request at the next edge, and the control port sees the drop by e + 4C + 6H,
ends its hold and sends the value at the next edge, e + 4C + 7H. The core ends
its own hold by e + 8C + 6H, once it has seen the acknowledge fall, and its
toggle synchronizer shows the toggle 2C later, since H < 3C. The value is
therefore taken by e + 11C + 6H, and ``q_ready`` is 1 two edges later, at
e + 13C + 6H.

A fabric reset sets the control port's request at its first edge, at least H
before h. The core sees it by X + 2C, either 2C after its synchronizer leaves
reset at e or 3C after the request, which is no later than h + 2C since
H > C. The control port sees the acknowledge by X + 2C + 3H and drops its
request at the next edge. The core sees the drop by X + 5C + 4H, and the
control port sees that by X + 5C + 7H, drops its release at the next edge and
sends at the one after, by X + 5C + 9H. If a core reset came as well, the
control port has seen the core's request drop by X + 4C + 6H, and the core
ends its hold by X + 8C + 6H, early enough, since 3H > 2C, for its toggle
synchronizer to show the toggle by X + 8C + 9H. The value is taken at the next edge, and
``q_ready`` is 1 by X + 11C + 9H. The acknowledge of the value reaches the
control port 3H after the core takes it, so CONFIG_BUSY reads 0 from
X + 9C + 12H. Both bounds also cover the core reset alone, again because
3H > 2C.

A write sends at w + H when the handshake is idle. The toggle reaches the core
by w + H + 3C, the core takes the value at the next edge, and the acknowledge
returns by w + 4C + 4H. A value already on its way at w was sent at w or
earlier and is acknowledged by w + 4C + 3H. The new value is sent an ``hclk``
cycle later and acknowledged by w + 8C + 7H.

Repairs
-------

The revised levels mend two faults of the RTL that every level shares. The
released levels keep both.

A core reset of one cycle left records of a dropped TU in the packer's slots.
The slot registers have no reset and are written with NULL while their clock
gates are held open in reset (R6). At the first edge of a reset pass 2 still
presented its records, and the slots took them while the packer's fill
returned to 0. A reset of two cycles or more writes NULL at its second edge,
but after a reset of one cycle the next TU on that engine was packed around
the old records, which then stood between its last record and its TRAIL. On
the revised levels pass 2's output valid is gated by the engine's reset, so
that the packer takes nothing at the first edge of a reset, and every slot is
NULL after a reset of any length.

A CTU that closed just after a fabric reset never reached the registers. The
counter cleared ``snap_pending`` in every cycle of the snapshot handshake's
hold, which lasts from the reset until the four-phase release after it has
gone round, about six ``core_clk`` cycles after ``hresetn`` rises at 800 MHz.
On the revised levels the counter clears it only in the first cycle of the
hold, which ``u_ctu.hold_seen``, a register of ``snap_in_reset``, marks, and
a CTU that closes in that cycle wins over the clear. A CTU that closes later
keeps ``snap_pending`` at 1, and with it the core idle register at 0, until
the hold ends and its snapshot is sent (R31). The hold begins when
``hresetn`` low has passed the handshake's synchronizer, at the second
``core_clk`` edge after the first ``hclk`` edge with ``hresetn`` low, or the
third when metastability costs an edge, so the clear comes one edge later.

ECO method
----------

The new and changed cones are copied into the routed database: the new
registers' cones, the cones of the two changed outputs (ID and STATUS[3]), and
the input cone of ``snap_pending``. Pass 2's gated valid is one OR2 an engine,
of the inverted valid and the inverted engine reset, that takes over every
load of the valid register but the scan path. An input port that a new gate
reads is taken through a new buffer. The packers' slot 0 registers, whose
type as synthesis infers it changes, take their names from the patched RTL's
netlist so that equivalence pairs them. New cells are placed in free sites
near their sources with every cell of the start database locked, which then
gets its placement status back, and repair is limited to new cells. The path slack of the tapped
registers is reported at SS and FF before and after the ECO (R27). The core
flops go on an ungated ``core_clk`` leaf and into a core segment of a scan
chain ahead of any lockup latch, and the synchronizer flops on an ``hclk``
leaf in the ``hclk`` segment (R30). The chains stay within 5% of each other in
length. The changed nets are routed incrementally, and the fill is put back
last. The run records give the cell counts, slacks and chain lengths.
