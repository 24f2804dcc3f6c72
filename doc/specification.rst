ENTRESOL-IFS specification
==========================

ENTRESOL-IFS chooses the interpolation filter pair for one luma prediction
block of an AV1 encoder core. For every block from 8x8 to 64x64 it builds the
single-reference prediction for up to five horizontal/vertical filter pairs,
compares each with the source block in 8x8 subblocks, prices every subblock
with a curve model and reports the cheapest pair. The block is hardened flat
in ASAP7 at 1.0 GHz with nine SRAM macros.

Port timing, message formats and the register map are in the interface
description (doc/interface.rst). This document gives the function bit-exactly,
the cycle behaviour, the units and the physical plan.

Function
--------

Blocks and windows
~~~~~~~~~~~~~~~~~~

A block is W x H luma pixels with W and H each 8, 16, 32 or 64 (codes 0 to 3).
Pixels are 10-bit unsigned. The host sends, for each descriptor, the reference
window of (W+7) x (H+7) pixels whose pixel (0, 0) lies 3 rows above and 3
columns left of the block's integer position, followed by the W x H source
block.

Filters
~~~~~~~

The three filters are AV1's 8-tap regular (index 0), smooth (1) and sharp (2)
kernels of Subpel_Filters, at 16 phases, as defined in the AV1 Bitstream and
Decoding Process Specification, section 7.11.3.4 (Block inter prediction
process), with the table in section 7.11.3.4's filter list. The horizontal
phase ``ph`` and vertical phase ``pv`` come from the descriptor and are the
same for every pair of a block. Round2(x, n) is ``(x + 2^(n-1)) >> n`` with an
arithmetic shift.

For filter pair (h, v), with ``fh = Subpel_Filters[h][ph]`` and
``fv = Subpel_Filters[v][pv]``:

.. code-block:: text

   inter[r][c] = Round2(sum_{t=0..7} fh[t] * ref[r][c+t], 3)        r in 0..H+6, c in 0..W-1
   pred[r][c]  = Clip1(Round2(sum_{t=0..7} fv[t] * inter[r+t][c], 11))  r in 0..H-1

Clip1 clips to 0..1023. These are InterRound0 = 3 and InterRound1 = 11 of the
AV1 specification for 10-bit, single reference, no compound. ``inter`` fits
in 16 bits signed.

Subblock statistics
~~~~~~~~~~~~~~~~~~~

The residual is ``e = src - pred`` (11 bits signed). For each 8x8 subblock:

.. code-block:: text

   S = sum of e          18 bits signed
   E = sum of e*e        27 bits unsigned (the subblock's SSE)
   V = E - ((S*S) >> 6)  27 bits unsigned, never negative

Subblocks are visited strip by strip (strips are 8 pixels wide, left to
right) and, within a strip, top to bottom. Subblock j of a pair is the j-th in
this order, j = 0 .. (W/8)(H/8) - 1.

Curve model
~~~~~~~~~~~

The curve maps the ratio of per-pixel variance (V/64) to the squared
quantizer step to a rate and a distortion factor. Everything is in log2 with
six fraction bits (Q6).

.. code-block:: text

   L(V) = 64*p + m        p = position of the leading one of V (0..26),
                          m = the six bits just below it, after V is shifted
                              left so that its leading one is at bit 26
                              (m = ((V << (26-p)) >> 20) & 63)
   r    = L(V) - 384 - qlog            qlog: descriptor, log2(qstep^2) in Q6
   u    = r + 1024                     knot 0 lies at a ratio of 2^-16

Knots are half an octave apart (32 in Q6), so 64 knots cover ratios from
2^-16 to 2^15.5.

.. code-block:: text

   if V == 0 or u < 0:  k = 0,  f = 0
   elif u > 2047:       k = 63, f = 0
   else:                k = u >> 5, f = u & 31

The fraction is zero whenever the knot index is clamped, so a variance below
the table's range is priced at knot 0 and never at a point between knots. The
table word at address ``band*64 + k`` holds four 16-bit fields:

=======  ===========  ========================================================
bits     name         meaning
=======  ===========  ========================================================
15:0     rate_knot    rate at the knot, unsigned, Q8 bits per pixel
31:16    rate_slope   rate change to the next knot, signed, Q8 bits per pixel
47:32    dist_knot    distortion factor at the knot, unsigned, Q15
63:48    dist_slope   distortion factor change to the next knot, signed, Q15
=======  ===========  ========================================================

.. code-block:: text

   rp = clamp(rate_knot + ((rate_slope * f) >> 5), 0, 65535)   Q8 bits per pixel
   dp = clamp(dist_knot + ((dist_slope * f) >> 5), 0, 65535)   Q15
   D  = (E * dp) >> 15                                         28 bits
   LR = (lambda * rp) >> 2                                     38 bits (lambda * 64 * rp / 256)
   C  = D + LR                                                 39 bits, the subblock cost

The shifts of signed products are arithmetic. The host should give knot 63 a
slope of zero, since a ratio beyond the last knot is priced at knot 63.

Pair cost, search and selection
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cost of a pair is the sum of C over its subblocks (at most 2^45, kept in
45 bits). The pair index is ``3*v + h``. The search visits five pairs in five
slots:

====  ===========================  ==========================================
slot  pair                         note
====  ===========================  ==========================================
0     (0, 0), index 0              never abandoned
1     (1, 0), index 1
2     (2, 0), index 2
3     (h*, 1), index 3 + h*        h* is the best of slots 0 to 2
4     (h*, 2), index 6 + h*
====  ===========================  ==========================================

The chosen pair is the one with the least cost over the five slots, ties to
the lower index. h* is the best of slots 0 to 2 by the same rule. Because
every later slot has a higher index than every earlier one, the search keeps
the first pair found at the least cost and replaces it only with a strictly
lower cost.

A pair is abandoned once its running cost, after any subblock, is strictly
greater than the best complete cost of the block so far (when the abandon
enable of the CTRL register is set, its default). An abandoned pair could
never have been chosen, so abandonment changes the cycle count and never the
result. The reference model computes every pair in full.

The result carries the block id, the chosen pair index, the error flag and
the best cost saturated to 43 bits (2^43 - 1). When the block has the error
flag, its pair and cost fields are not specified: they come from whatever the
buffers held.

Stream framing and errors
~~~~~~~~~~~~~~~~~~~~~~~~~

Each block is one AXI4-Stream frame: first the reference window, then the
source block, with ``tlast`` on the last source beat.

- A reference beat holds 12 pixels in bits 119:0 (pixel i in bits 10i+9:10i);
  bits 127:120 are ignored. A window row is ``wpr`` beats, with wpr = 2, 2, 4
  and 6 for W = 8, 16, 32 and 64. Rows come top to bottom, ``(H+7)*wpr``
  beats.
- A source beat holds 8 pixels of one strip row in 16-bit containers (pixel
  i in bits 16i+9:16i; bits 16i+15:16i+10 are ignored). Beats come in raster
  order: row by row, and within a row strip by strip, ``H*W/8`` beats.

The frame has ``N = (H+7)*wpr + H*W/8`` beats (38 for 8x8, 938 for 64x64).
If ``tlast`` comes on an earlier beat, the block ends there. If it has not
come by beat N, later beats up to and including ``tlast`` are discarded. In
both cases the block's error flag is set; the next frame starts after
``tlast`` and is unaffected. A block with the error flag is still searched.

Cycle behaviour
---------------

Issue
~~~~~

The sequencer issues a pair strip by strip. For each of the H+7 window rows
of a strip, the horizontal filter makes eight intermediate pixels in
``8/LANES`` cycles (a lane group of LANES pixels a cycle), and from window
row 7 on the vertical filter makes LANES prediction pixels a cycle. A pair
therefore takes

.. code-block:: text

   P(W, H) = (H + 7) * W / LANES   issue cycles (1,136 for 64x64 at LANES = 4)

Slots 0 to 2 of a block are issued back to back. Slot 3 waits until slot 2
has completed or been abandoned, so that h* is known: the wait is the
pipeline latency ``Lh`` from slot 2's last issue cycle to slot 3's first.
Slot 4 follows slot 3 at once, and the next block's slot 0 follows slot 4 at
once when its frame is loaded and a result entry is free. A block without
abandonment takes ``5*P + Lh`` cycles; ``Lh`` is given with the pipeline
below. An abandoned pair stops issuing in the cycle after its abort reaches
the sequencer.

The throughput figure is the steady-state cycles per pair of 64x64 blocks
back to back with no abandonment: ``(5*1136 + Lh) / 5``.

Abort budget
~~~~~~~~~~~~

A subblock's sums leave the accumulators every ``64/LANES`` cycles. The abort
decision is due 16 cycles later, so the curve and cost pipeline has this
fixed budget, which leaves one cycle spare:

==========================================  ======
stage                                       cycles
==========================================  ======
square of the sum                           2
variance                                    1
leading one and normalize                   2
quantizer subtraction and table address     1
table read and capture                      2
slope times fraction                        1
knot add and clamp                          1
D and lambda x R multiplies                 2
subblock cost sum                           1
running-cost add                            1
compare with the best                       1
total                                       15
==========================================  ======

The two one-cycle loops, the statistics accumulators and the running cost,
each hold one adder and one multiplexer.

Units
-----

=====================  =======================================================
module                 function
=====================  =======================================================
ifs                    top: ports, reset and clock-gate distribution, macro
                       wiring
ifs_pkg                LANES and shared types
ifs_desc_queue         four-entry descriptor FIFO with a loader pointer and a
                       sequencer pointer
ifs_loader             writes stream beats into the idle buffer, frames by
                       tlast and sets the error flag
ifs_seq                slot order, strip and row addresses, h* dependency,
                       abort, buffer release, per-block parameters
ifs_ref_align          captures both reference banks and selects LANES+7
                       pixels a cycle
ifs_coef_rom           the three filters at 16 phases
ifs_hfilt              LANES horizontal 8-tap filters, Round2 by 3
ifs_vfilt              column buffer (8 rows x 8 columns) and LANES vertical
                       8-tap filters, Round2 by 11, Clip1
ifs_resid              source alignment, residuals, squares and lane sums
ifs_stats              S and E accumulators, cleared at each subblock start
ifs_curve              variance, log2, table read, interpolation; owns the
                       curve-table port
ifs_cost               subblock cost, running cost, compare, abandon, best
                       pair, result word
ifs_result             two-entry result FIFO with reservation
ifs_ring_node          ring node: one-message buffer in the ring domain
ifs_regs               core-side registers and curve-table write staging
ifs_sram_256x128       wrapper of fakeram_256x128
ifs_sram_128x64        wrapper of fakeram7_128x64
ifs_clock_gate         wrapper of the kit's integrated clock gate
ifs_sync               two-stage synchronizer
ifs_reset_sync         two-stage reset synchronizer
ifs_cdc_handshake      request and response crossings with the reset
                       handshake
=====================  =======================================================

Memories
~~~~~~~~

Two buffers (0 and 1) each hold one block: a reference window in two banks
and a source block in two macros.

==============================  =========================================
instance                        contents
==============================  =========================================
u_ref_w0_b0, u_ref_w0_b1        buffer 0 window, banks 0 and 1
u_ref_w1_b0, u_ref_w1_b1        buffer 1 window, banks 0 and 1
u_src_w0_m0, u_src_w0_m1        buffer 0 source, words 0-255 and 256-511
u_src_w1_m0, u_src_w1_m1        buffer 1 source, words 0-255 and 256-511
u_curve_table                   curve table, address band*64 + knot
==============================  =========================================

Reference beat j of window row r goes to bank ``j & 1`` at address
``r*(wpr/2) + (j >> 1)`` (213 words a bank at 64x64). Source beat of row r
and strip s is word ``a = r*(W/8) + s``, in macro ``a >> 8`` at address
``a & 255``. For window row r of strip s, pixels 8s to 8s+14 are needed. They
lie in words ``k = (8s)/12`` and ``k+1`` at an offset of ``(8s) mod 12``
(0, 8 or 4), so each row of a strip reads one word from each bank.

The loader fills buffer 0, then 1, then 0 again, and the sequencer reads them
in the same order. A buffer belongs to the loader until its frame has ended,
and to the sequencer from then until two cycles after the block's last source
read, so no macro is read and written in one cycle. The macro model drives X
on ``rd_out`` in a cycle without ``ce_in``, so read data is captured into a
register in the cycle after the read. The wrappers hold ``ce_in`` and
``we_in`` low while ``scan_en`` is high.

Unit boundaries
~~~~~~~~~~~~~~~

Every signal below is a register output of the unit that drives it, unless
marked as combinational. ``tag`` is ``{blk, slot}``: ``blk`` is one bit that
alternates between consecutive blocks, ``slot`` is 0 to 4.

- ``ifs_stats`` to ``ifs_curve``: ``sb_valid``, ``sb_tag``, ``sb_last`` (the
  pair's last subblock), ``sb_sum[17:0]`` (S), ``sb_energy[26:0]`` (E). One
  pulse per subblock, in subblock order.
- ``ifs_seq`` to ``ifs_curve`` and ``ifs_cost``: the per-block parameters,
  held in two entries indexed by ``blk``: ``id``, ``band``, ``qlog``,
  ``lambda``, ``err``. An entry is written when its block starts and is kept
  until the next block but one starts.
- ``ifs_cost`` to ``ifs_seq``: ``abort_valid`` with ``abort_tag``;
  ``hsel_valid`` with ``hsel_blk`` and ``hsel_h[1:0]`` once slots 0 to 2 of a
  block are resolved. The sequencer acts on an abort only when its tag is the
  pair it is issuing.
- ``ifs_cost`` to ``ifs_result``: ``res_push`` with ``res_word[63:0]``, once
  per block, into the entry that the sequencer reserved (``res_reserve``)
  before it started the block.
- ``ifs_seq`` and ``ifs_cost`` to ``ifs_regs``: ``blk_start`` with its band,
  and ``res_push`` with its band, so that the registers know which bands have
  a block in flight.
- ``ifs_regs`` to ``ifs_curve``: ``tbl_wr_req``, ``tbl_wr_addr[6:0]``,
  ``tbl_wr_data[63:0]``; ``ifs_curve`` answers ``tbl_wr_ack`` in a cycle with
  no curve read, in which it writes the word.
- ``ifs_loader`` and ``ifs_seq`` share ``ifs_desc_queue``: the loader reads
  the entry at its pointer and advances it when that frame has ended; the
  sequencer pops the oldest entry when it starts the block.
- ``ifs_loader`` to ``ifs_seq``: ``buf_full[1:0]`` and ``buf_err[1:0]``;
  ``ifs_seq`` to ``ifs_loader``: ``buf_release[1:0]``.

Resets
~~~~~~

Each reset port enters an ``ifs_reset_sync`` (two flip-flops) in its own
domain, is registered once more, and reaches each unit through a register of
its own. Every unit's registers are reset synchronously by that fourth-stage
signal, which is also the reset of the ready registers at the unit's ports.
Counting rising edges of the port's own clock from the first edge that
samples the port at its new level:

- the internal reset is asserted after edge 4, and every ready and valid
  output is low after edge 5;
- after the port rises, the internal reset is released after edge 4, and the
  readies are high after edge 5, so the first transfer can be accepted at
  edge 6.

A transfer that completes at edge 5 of the assertion or earlier is discarded
with the rest of the domain's state.
