ENTRESOL-IFS specification
==========================

ENTRESOL-IFS chooses the interpolation filter pair for one luma prediction
block of an AV1 encoder core. For every block from 8x8 to 64x64 it builds the
single-reference prediction for up to five horizontal/vertical filter pairs,
compares each with the source block in 8x8 subblocks, prices every subblock
with a curve model and reports the cheapest pair. The block is hardened flat
in ASAP7 at 1.0 GHz with nine SRAM macros.

Release 2.0 is an eight-lane derivative of release 1.5 (LANES = 8). It has
the same function, memories, ports and registers, gives every result bit for
bit as release 1.5 does and takes half the cycles a pair. It runs at 1.0 GHz
in an outline of its own. The sections on cycle behaviour, floorplan,
clock tree and verification give its figures beside the four-lane ones.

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
the best cost saturated to 43 bits (2^43 - 1).

From release 1.1, a block with the error flag reports pair 0 and cost
2^43 - 1 (every cost bit set), so that an errored block never costs less
than another block. A block without error whose cost saturates also reports
2^43 - 1 and ties with it, so the mode decision, which compares costs
across candidate modes, reads ``err`` to exclude an errored block. Its id
and error flag are as for any other block. The block is still searched, so
the cycle count and the order of results do not change, and every result
without the error flag is the same bit for bit as in release 1.0. Release
1.0 left the pair and cost of an errored block unspecified: they came from
whatever the buffers held.

Single-filter search
~~~~~~~~~~~~~~~~~~~~

From release 1.4, CTRL bit 1 (``single_filter``, reset 0) selects a search
for sequences whose header clears ``enable_dual_filter`` (AV1 Bitstream and
Decoding Process Specification, the sequence header semantics and the inter
block mode info syntax). Such a sequence codes one filter per block for both
directions, so only the pairs with h equal to v can be coded. A block
searched with the bit set visits three pairs in three slots of their own:

====  ===========================  ==========================================
slot  pair                         note
====  ===========================  ==========================================
5     (0, 0), index 0              never abandoned
6     (1, 1), index 4
7     (2, 2), index 8
====  ===========================  ==========================================

The pairs are abandoned by the rule above, and the chosen pair is the one
with the least cost of the three, ties to the lower index. There is no h*
and so no wait: slot 6 follows slot 5 at once, and slot 7 follows slot 6.
An errored block reports pair 0 and cost 2^43 - 1, as in the two-filter
search. With the bit clear, every result and cycle count is release 1.3's,
bit for bit.

The sequencer takes the bit when it starts a block, in the cycle in which
it raises ``blk_start``, and the block carries it to the end as the slot
code of its pair tag: slots 0 to 4 for the two-filter search and 5 to 7 for
this one. The curve and cost units read the search from the tag, so no
block can mix the two searches. A CTRL write therefore never waits: it
changes the bit at the clock edge that ends the cycle in which the register
unit accepts it, before its response leaves, and every block started after
that edge, and no block started before it, takes the new value. This rule
was chosen over holding the write until no block is in flight, as a table
write waits for its band, for three reasons. The register port keeps its
response time (a wait could last two 64x64 blocks, about 11,400 cycles).
The slot field of the tag already has the three unused codes, so the search
needs no register beyond the CTRL bit, which matters because release 1.4 is
made in spare cells. And a block's search is then fixed with its other
parameters at its start.

The reference model computes the three pairs in full.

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

   P(W, H) = (H + 7) * W / LANES   issue cycles (1,136 for 64x64 at LANES = 4,
                                                 568 at LANES = 8)

Slots 0 to 2 of a block are issued back to back. Slot 3 waits until slot 2
has completed or been abandoned, so that h* is known: ``Lh`` idle cycles lie
between slot 2's last issue cycle and slot 3's first (28 at every LANES
setting).
Slot 4 follows slot 3 at once, and the next block's slot 0 follows slot 4 at
once when its frame is loaded and a result entry is free. A block without
abandonment takes ``5*P + Lh`` cycles; ``Lh`` is given with the pipeline
below. An abandoned pair stops issuing in the cycle after its abort reaches
the sequencer.

The throughput figure is the steady-state cycles per pair of 64x64 blocks
back to back with no abandonment: ``(5*1136 + Lh) / 5`` at LANES = 4 and
``(5*568 + Lh) / 5`` at LANES = 8.

In the single-filter search (release 1.4) slots 5, 6 and 7 are issued back
to back, and the next block's first slot follows slot 7 at once on the same
conditions. A block without abandonment takes ``3*P`` cycles, and the
single-filter throughput figure is ``3*1136 / 3 = 1136`` cycles per pair
of 64x64 blocks back to back, which the frame loader keeps up with (a
64x64 frame is 938 beats). At LANES = 8 the figure is ``3*568 / 3 = 568``.
A 64x64 block's 1,704 issue cycles still cover its frame, but a short
block can leave the next block waiting for the stream (see Stream-bound
blocks).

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

Pipeline and the h* wait
~~~~~~~~~~~~~~~~~~~~~~~~

A pair's pixels pass through these stages, each unit registering its
outputs:

#. ``ifs_seq`` issues the macro addresses of one window row of a strip.
#. The macros read, and the read data is captured in the next cycle.
#. ``ifs_ref_align`` selects LANES+7 pixels and ``ifs_hfilt`` filters them.
#. ``ifs_vfilt`` shifts the column buffer and filters vertically.
#. ``ifs_resid`` aligns the source and forms residuals, squares and lane
   sums.
#. ``ifs_stats`` accumulates S and E over the subblock.
#. ``ifs_curve`` and ``ifs_cost`` take the 15 cycles of the abort budget and
   raise ``hsel_valid`` with slot 2's last subblock.

The latencies, counted from the cycle in which the sequencer issues a beat,
are: window pixels 3 cycles later, intermediate pixels 6, prediction 9, lane
sums 12 and the subblock sums (``sb_valid``) 13. ``ifs_curve`` delivers the
interpolated rate and factor 10 cycles after ``sb_valid`` and ``ifs_cost``
its abort, ``hsel_valid`` and ``res_push`` 15 cycles after it. The sequencer
starts slot 3 in the cycle after ``hsel_valid``, so ``Lh = 13 + 15 = 28``
idle cycles. The workload run also measures it as the block period less
``5*P``. It does not depend on the block size or LANES. When slot 2 is
abandoned, ``hsel_valid`` comes with its abort and slot 3 starts earlier.
When the block's last slot is abandoned, ``res_push`` comes with its abort.

The throughput goal bounds it: ``(5*1136 + Lh) / 5`` must stay within 2% of
1,140 cycles, so ``Lh`` may be at most 134 cycles. At LANES = 8 the goal
applies to the cycles a pair counted at four lanes, ``2 * (5*568 + Lh) / 5``,
so ``Lh`` may be at most 67 cycles there.

Stream-bound blocks
~~~~~~~~~~~~~~~~~~~

A block follows the one ahead at once only when its frame is already
loaded, and the loader writes a frame only into the buffer that the block
two ahead has released. In a stream that is never throttled, the first beat
of frame k is therefore taken 4 cycles after the last issue cycle of block
k-2 at LANES = 8, and 3 cycles after it at LANES = 4 (4 when an abort cut
that block's last pair short, and then the eight-lane figures below hold).
That is 3 cycles (2 at LANES = 4) after the first issue cycle of block k-1,
and one beat is taken each cycle. Block k
follows block k-1 at once when the last beat of its frame comes at least
one cycle before the last issue cycle of block k-1, which holds when

.. code-block:: text

   I(k-1) >= N(k) + 4   at LANES = 8
   I(k-1) >= N(k) + 3   at LANES = 4

I is a block's issue cycles, counted from its first issue cycle to the first
of a block that follows it at once. It is ``3*P`` in the single-filter
search and ``5*P + Lh`` in the two-filter search, less the cycles that
abandonment cuts. N is the frame's beats as under Stream framing and
errors, or the beats up to ``tlast`` for an errored frame. A block whose
frame is later issues first 2 cycles after the frame's last beat. With a
descriptor queued and a result entry free (see Issue), block k therefore
starts ``max(I(k-1), N(k) + 4)`` cycles after block k-1 at LANES = 8 and
``max(I(k-1), N(k) + 3)`` at LANES = 4, and when the second term is the
larger, the stream sets the rate. The block is searched as any other, so
its result does not change.

The testbench times an interval only when the frame was complete 10 cycles
before the last issue cycle of the block ahead, which needs
``I(k-1) >= N(k) + 13`` (``N(k) + 12`` at LANES = 4). The eight-lane
vectors of single_sizes, single_errors and single_abandon are ordered so
that every block follows one whose issue cycles exceed its frame's beats by
more than 20.

The table gives, at LANES = 8 (``P = (H + 7) * W / 8``, ``Lh = 28``), each
size's frame beats and its issue cycles in both searches without
abandonment. Beside them are the largest frame that a block of that size
feeds at once and the largest that the testbench can time behind it. Every
frame with fewer beats is fed as well. The rows are in the order of the
frame beats.

=====  ===  =====  ===========  ===========  =====  ===========  ===========
            single-filter search             two-filter search
            -------------------------------  -------------------------------
size   N    I      at once      timed        I      at once      timed
=====  ===  =====  ===========  ===========  =====  ===========  ===========
8x8    38   45     8x8 (38)     none         103    32x8 (92)    16x16 (78)
16x8   46   90     16x16 (78)   8x16 (62)    178    32x16 (156)  32x16 (156)
8x16   62   69     8x16 (62)    16x8 (46)    143    8x32 (110)   8x32 (110)
16x16  78   138    8x32 (110)   8x32 (110)   258    8x64 (206)   8x64 (206)
32x8   92   180    32x16 (156)  32x16 (156)  328    32x32 (284)  32x32 (284)
8x32   110  117    8x32 (110)   32x8 (92)    223    8x64 (206)   8x64 (206)
16x32  142  234    8x64 (206)   8x64 (206)   418    32x32 (284)  32x32 (284)
64x8   154  360    32x32 (284)  32x32 (284)  628    32x64 (540)  32x64 (540)
32x16  156  276    16x64 (270)  8x64 (206)   488    32x32 (284)  32x32 (284)
8x64   206  213    8x64 (206)   32x16 (156)  383    32x32 (284)  32x32 (284)
64x16  266  552    32x64 (540)  64x32 (490)  948    64x64 (938)  32x64 (540)
16x64  270  426    32x32 (284)  32x32 (284)  738    32x64 (540)  32x64 (540)
32x32  284  468    32x32 (284)  32x32 (284)  808    32x64 (540)  32x64 (540)
64x32  490  936    32x64 (540)  32x64 (540)  1,588  64x64 (938)  64x64 (938)
32x64  540  852    32x64 (540)  32x64 (540)  1,448  64x64 (938)  64x64 (938)
64x64  938  1,704  64x64 (938)  64x64 (938)  2,868  64x64 (938)  64x64 (938)
=====  ===  =====  ===========  ===========  =====  ===========  ===========

Every size feeds a frame of its own size at once, so a stream of one size
is never stream-bound. The 8-wide sizes have the least margin, 3 cycles in
the single-filter search. A short block ahead of a larger frame is
stream-bound. In the single-filter search only a 64x64 block feeds a 64x64
frame, and an 8x8 block feeds only an 8x8 frame and none that the
testbench can time. In the two-filter search an 8x8 block feeds frames up
to 32x8 at once, and 64x16 is the shortest block that feeds a 64x64 frame.

The eight-lane constants were measured on the release 2.0 RTL. The sizes
run of ``make x8-bench`` infers block 0's first issue 2 cycles after its
last beat. In ``make x8-bench-4lane`` the testbench finds the 16x8 frame of
single_sizes block 22 (46 beats, behind an 8x8 block of 45 issue cycles)
complete 4 cycles after the last issue cycle of the block ahead, and the
8x8 frame of single_abandon block 9 (38 beats, behind an 8x8 block of 45)
complete 4 cycles before it. Both agree with ``I(k-1) - N(k) - 3``. The
four-lane constants were measured at the ports of release 1.5
(``runs/ports-1.rst``). With three 32x8 blocks of 628 issue cycles, block 0
issued first 2 cycles after the last beat of frame 0, and the first beat of
frame 2 came 632 cycles after that beat, which is 2 + 627 + 3.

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

At LANES = 8 there is one lane group (``GROUPS`` is 1), and the
sequencer's group count resets to 0 and stays there. The source-lane
select of ``ifs_resid`` therefore takes the group term only when there is
more than one group, so that its index never passes the eight pixels of
the source word. Written as a product of the group and LANES, the select
read past the word's end when ``b2_group`` was 1, which simulation and the
equivalence check take as unknown, and the final netlist's proof against
it stayed undecided.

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

From release 1.5 each wrapper clocks its macro through a gate of its own
(``ifs_macro_clock_gate``, the kit's ICGx4), enabled by the macro's
``ce_in``. The macro's clock pin rises at an edge of ``clk`` exactly when
``ce_in`` is high just before that edge, so every access happens in the
same cycle as before and an idle macro draws no clock power. A macro then
keeps ``rd_out`` through its idle cycles instead of driving X, which
nothing reads. The gate's latch takes the enable while ``clk`` is low, so
the enable must arrive before the rising edge, as ``ce_in`` already must.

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

Clocks, resets and crossings
----------------------------

Clocks
~~~~~~

=========  =========  ========================================================
clock      frequency  registers
=========  =========  ========================================================
clk        1.0 GHz    ports for descriptors, stream and results, datapath,
                      memories, registers and the core half of the crossing
ring_clk   100 MHz    ring node and the ring half of the crossing
=========  =========  ========================================================

From release 1.2 the block also comes as a 1.2 GHz speed grade: ``clk`` at
833.3 ps with the same logic, cycle counts and port budgets in ps. Every
other figure of this specification holds for it.

The two clocks are asynchronous. Only ``ifs_cdc_handshake`` carries signals
between them. Every signal it passes is either a toggle or a hold line into a
two-stage ``ifs_sync``, or a held word that is stable while its toggle is in
flight.

Reset of each domain
~~~~~~~~~~~~~~~~~~~~

Either domain can be reset alone, and the other one keeps running. The
edges at which the readies fall and rise are those under Resets.

A core reset (``rst_n``) acts as follows:

- The descriptor queue is emptied, both buffers are marked empty and the
  loader forgets any partial frame.
- The search is abandoned with every pair in flight, and the per-block
  parameter entries are cleared.
- Results that have not been taken are dropped, reserved entries included.
- The table staging bit is cleared, and a table write waiting for its band
  is dropped.
- The registers return to their reset values (CTRL 1, TABLE_INDEX 0,
  COUNT 0).
- The curve table keeps its contents. The buffers' macros keep stale data,
  which the next complete frame overwrites before it is read.

A ring reset (``ring_rst_n``) clears the ring node's buffer and the ring half
of the crossing. The core keeps working: blocks in flight finish and results
leave as usual. A message held in the node is lost.

While a domain is in reset, the readies and valids of its own ports are low.
The other domain's ports keep working, except that the ring node answers
every request addressed to this unit with status 2 from shortly after a
core reset begins until a few ring cycles after it ends (interface
description, section Resets at the ports).

Crossing
~~~~~~~~

Requests go from the ring node to the registers and responses come back,
each through a single-entry handshake. The sender holds the word in a
register and flips a toggle. The toggle reaches the receiver through two
flip-flops, the receiver takes the word and flips its own toggle, which
travels back the same way. The node holds one message, so at most one
request is in flight.

A reset of either half starts a reset handshake. The resetting half raises a
hold line, the other half sees it through a synchronizer, clears its own
toggles and acknowledges. Only then does the resetting half clear its
toggles and drop the hold. Neither half can therefore take a cleared toggle
for a new transfer, and a request is never replayed, however short the
reset. A reset that comes while the other half still acknowledges an
earlier hold waits until that acknowledge has fallen.

The two handshake state registers are the only flip-flops without a
synchronous reset. Their own domain's reset moves them to the hold state,
and an unknown or unused code also goes to hold, so they come out of every
reset through the handshake. Clearing them directly from the reset would
drop the hold before the other half had acknowledged it.

Requests in flight at a reset are answered or dropped, never replayed:

- At a core reset, a request that has crossed or waits to cross is answered
  with status 2 (core in reset). The request may have taken effect before
  the reset (a TABLE_HIGH may have written its word), so a host that needs
  the request writes it again after the reset, and for a table word that
  means TABLE_INDEX, TABLE_LOW and TABLE_HIGH.
- At a ring reset, the request and its response are dropped. A request that
  the core has already taken is completed there, and its response is
  discarded at the crossing.

Reset of the sources
~~~~~~~~~~~~~~~~~~~~

The descriptor source and the stream source belong to the unit's reset
domain and must be reset with ``rst_n``. After a core reset both restart at
the first descriptor and at the first beat of a new frame. The unit cannot
tell the tail of a frame cut by the reset from a new frame, so a source that
kept its place would have that tail paired with the next descriptor, and a
block would be searched on another block's pixels with no error flag.

Clock gating and scan
---------------------

Clock gating
~~~~~~~~~~~~

The datapath registers sit behind ``ifs_clock_gate`` cells, the kit's
integrated clock gate, 40 in all. Each enable is the group's own condition
ORed with the unit's internal reset. A gate is therefore open in every cycle
in which its unit is held in reset, so a synchronous reset reaches every
register whatever the datapath is doing, and out of reset it is open only
when its condition holds. The control registers, the queue pointers, every
ready and valid register, the reset synchronizers and the crossing run on the
free clock.

The conditions follow one beat, pair or subblock down the pipeline. For one
pair of a W x H block they give these counts:

=====  ======================================  ================  ================
count  what is counted, per pair               64x64, LANES = 4  64x64, LANES = 8
=====  ======================================  ================  ================
P      issued beats, (H+7)*W/LANES             see Issue         see Issue
Q      predicted beats (window row 7 or        1,024             512
       later), H*W/LANES
R      window rows of all strips, (H+7)*W/8    568               568
S      source rows of all strips, H*W/8        512               512
B      subblocks, W*H/64                       64                64
=====  ======================================  ================  ================

Out of reset each gate opens exactly once for each event in its row:

=====================================  =======================  ==============================  ===============
gate                                   registers                enable high, out of reset       openings
=====================================  =======================  ==============================  ===============
``u_loader.u_data_gate``               ``wr_data``              a stream beat is taken          one per beat
``u_ref_align.u_gate_word``            ``bank_word``            cycle after a reference read    R per pair
``u_ref_align.u_gate_window``          ``win_pixels``           ``s2_valid``                    P per pair
``u_ref_align.u_gate_taps``            ``win_taps``             ``s2_valid`` of a pair's first  1 per pair
                                                                beat
``u_hfilt.u_gate_product``             ``product_q``            ``win_valid``                   P per pair
``u_hfilt.u_gate_half``                ``half_q``               ``h1_valid``                    P per pair
``u_hfilt.u_gate_inter``               ``inter``                ``h2_valid``                    P per pair
``u_hfilt.u_gate_taps``                ``inter_taps``           ``h2_valid`` of a pair's first  1 per pair
                                                                beat
``u_vfilt.u_gate_column``              ``column``               ``inter_valid``                 P per pair
``u_vfilt.u_gate_product``             ``product_q``            ``inter_valid`` of a predicted  Q per pair
                                                                beat
``u_vfilt.u_gate_half``                ``half_q``               ``v1_valid``                    Q per pair
``u_vfilt.u_gate_pred``                ``pred``                 ``v2_valid``                    Q per pair
``u_resid.u_gate_word``                ``source_word``          cycle after a source read       S per pair
``u_resid.g_delay[d].u_gate_delay``,   stage d of the source    d+2 cycles after the issue of   Q per pair
d = 0 to 6                             delay line               a predicted beat                each
``u_resid.u_gate_diff``                ``diff``                 ``pred_valid``                  Q per pair
``u_resid.u_gate_square``              ``diff_q``, ``square``   ``r1_valid``                    Q per pair
``u_resid.u_gate_part``                ``part_sum``,            ``r2_valid``                    Q per pair
                                       ``part_energy``
``u_stats.u_gate_acc``                 ``sb_sum``,              ``part_valid``                  Q per pair
                                       ``sb_energy``
``u_curve.g_gate[i].u_gate``,          curve stage i and        stage i holds a subblock,       B per pair
i = 1 to 10                            energy delay stage i     i-1 cycles after ``sb_valid``   each
``u_curve.u_port_gate``                ``tbl_addr``,            a table read or write is        B per pair and
                                       ``tbl_wdata``            addressed                       one per word
                                                                                                written
``u_cost.u_product_gate``              ``dist_part``,           ``cv_valid``                    B per pair
                                       ``rate_part``
``u_cost.u_split_gate``                ``dist_cost``,           ``valid_product``               B per pair
                                       ``rate_cost``
``u_cost.u_cost_gate``                 ``subblock_cost``        ``valid_split``                 B per pair
``u_cost.u_run_gate``                  ``run_cost``             ``valid_cost``                  B per pair
``u_result.u_data_gate``               ``res_data``             the port register loads a       one per result
                                                                result
=====================================  =======================  ==============================  ===============

On the sustained workload no pair is abandoned, so every count above is
exact. An abandoned pair stops issuing early and takes correspondingly fewer
openings. The testbench counts the openings of all 40 gates on the workload
run and compares them with this table. Its probes name pins inside the
design, which the netlists do not keep, so they are built only when the
macro ``IFS_ACTIVITY_CHECKS`` is defined.

The gate's test enable is ``scan_en``, so every flop is clocked in shift. The
gated nets are listed for the tree builder (see Clock tree).

The nine macro gates of release 1.5 are not among the 40. Each drives one
macro clock pin and nothing else, with no tree below it, so it is an ICGx4:
an ICGx1 was estimated at about 270 ps of transition at the pin at SS, over
the macro's 227 ps limit, and the repairs do not size clock gates. The test
enable is tied low, because the macros are on no chain and their enables
are held low in shift, so they see no clock edge while ``scan_en`` is high.
On the workload the macros are clocked in these shares of the cycles
(``make lp-macro-clocks``): 21.5% for each reference bank, 10.8% for each
source macro and 4.7% for the curve table. At LANES = 8 the nine macros
take the same 114,104 clock edges in all, but the workload runs in 51,088
core cycles instead of 85,168, so the shares rise to 35.86%, 18.04% and
7.77% (``make x8-macro-clocks``).

Memory reads
~~~~~~~~~~~~

A read is a cycle with ``ce_in`` high and ``we_in`` low at the macro. Only
the sequencer reads the buffers, and only the buffer of the block that it is
issuing. The six macros of the other buffer are only written, by the
loader. For a pair of a W x H block in buffer b, with R, S and B as
under Clock gating:

=================================  ==========================  ==========================================
macros                             reads per pair              when
=================================  ==========================  ==========================================
``u_ref_wb_b0``, ``u_ref_wb_b1``   R each                      both banks, in the cycle in which the
                                                               sequencer issues the first lane group of
                                                               a window row
``u_src_wb_m0``                    min(S, 256)                 in the cycle in which the sequencer
                                                               issues the first lane group of window row
                                                               7 or later, one word for source words 0
                                                               to 255
``u_src_wb_m1``                    S - 256, or 0 if S <= 256   the same, for source words 256 to 511
``u_curve_table``                  B                           once per subblock, six cycles after
                                                               ``sb_valid``
=================================  ==========================  ==========================================

At 64x64 the two source macros take 256 reads each per pair. The curve
table is also written once per table word, in a cycle with no read. While
no pair is issued, no buffer macro is enabled except by the loader's writes.
The workload run checks the read count of all nine macros with the same
probes as the clock gates.

Scan
~~~~

- There are 16 chains, ``scan_in[15:0]`` to ``scan_out[15:0]``, shifted at
  10 ns with ``scan_en`` high.
- No chain mixes clocks. Chains 0 to 14 hold the core-clock flops, balanced
  by length, and chain 15 holds the ring-clock flops.
- Scan flops are SDFH cells, which have only the inverted output QN, so
  every stage inverts. The pattern generator takes the polarity of each
  flop from its place in the chain.
- No chain ends on the first stage of a synchronizer.
- The memory wrappers hold ``ce_in`` and ``we_in`` low while ``scan_en`` is
  high. A shift neither reads nor writes a macro, and the curve table
  survives it. From release 1.5 the macro gates, whose test enable is tied
  low, also stop the macros' clocks in shift.
- The flow's constraints leave ``scan_en`` free, so shift paths behind the
  clock gates get hold repair. Sign-off checks hold in shift at the fast
  corner.

Floorplan
---------

The block is landscape, 1.5:1, at a starting utilization of 54% (cell and
macro area over core area). The plan sized it from an estimate of the cell
area. The outline was frozen with the RTL (LANES = 4) from the areas that
synthesis then gave, and it no longer follows the netlist.

==========================  ==============================  ==============================
item                        plan estimate                   frozen with the RTL
==========================  ==============================  ==============================
fakeram_256x128, 8          11,236 um\ :sup:`2`              11,236 um\ :sup:`2`
fakeram7_128x64, 1          361 um\ :sup:`2`                 361 um\ :sup:`2`
cells                       about 50,000 placed, 6,500       36,806 synthesized,
                            um\ :sup:`2` at 0.13 each        5,383 um\ :sup:`2`
core at 54%                 33,513 um\ :sup:`2`              31,445 um\ :sup:`2`
core, 1.5:1                 about 224 x 150 um              217.2 x 144.8 um
==========================  ==============================  ==============================

The plan's figure of about 50,000 placed cells was its estimate for LANES =
4. Trial synthesis and placement corrected it: LANES = 4 is the setting
nearest to that size, with 42,735 cells routed (route-2), while LANES = 8
gave 61,082 placed cells (trial-lanes8). The planned size is therefore about
43,000 placed cells at LANES = 4, and the cell area of the frozen netlist
sizes the core.

The core is rounded up to whole sites (0.054 um) and rows (0.27 um), and the
die adds 1.08 um on each side:

=====================  =====================================================
item                   value
=====================  =====================================================
core                   (1.080, 1.080) to (218.322, 146.070) um,
                       217.188 x 144.990 um, 1.498:1
starting utilization   53.9%
die                    219.348 x 147.150 um, 32,277 um\ :sup:`2`
=====================  =====================================================

Release 2.0 has an outline of its own, frozen in the same way from its
first synthesis (``make x8-synth``: 57,944 cells, 8,765 flops, 8,511.3
um\ :sup:`2`). Cells and macros, 8,511.3 + 11,597.0 = 20,108.3
um\ :sup:`2`, at 54% give a core of 37,237.6 um\ :sup:`2`, which at 1.5:1
is 236.34 x 157.56 um and rounds up to 4,377 sites and 584 rows.
``flow/floorplan.py --outline 2.0`` holds it as numbers, and releases 1.0
to 1.5 keep the outline above.

=====================  =====================================================
item                   release 2.0
=====================  =====================================================
core                   (1.080, 1.080) to (237.438, 158.760) um,
                       236.358 x 157.680 um, 1.499:1
starting utilization   53.95%
die                    238.518 x 159.840 um, 38,124.7 um\ :sup:`2`
=====================  =====================================================

The sign-off goal for the die is 38,200 um\ :sup:`2`, and the derivative's
locked limits bound it at 40,000 um\ :sup:`2`. The first placement (``make
x8-place``, run r1) holds 60,677 cells at 56.4% utilization, with +23.4 ps
of setup at SS on ideal clocks and +5.1 ps of hold at FF.

Macros
~~~~~~

- The eight 256x128 macros form a row along the north edge, as four pairs
  whose signal pins face each other across a shared channel of 15 um.
  From west to east the pairs are buffer 0 window, buffer 1 window, buffer 0
  source and buffer 1 source. Neighbouring pairs stand back to back.
- The kit's macro has its pins on the west edge, with clock, address and
  control at the north end. The west macro of a pair is placed S and the
  east one FS, so both have their signal pins on the channel and their
  clock, address and control pins at the south end, next to the logic.
- The curve table sits at the east end of the row, flush with the core's
  east edge and 6.71 um east of the last pair, with its pins facing west
  and its clock pin at its south end. Below it, east of the last pair, rows
  about 16 um wide reach up from the logic band to 2.16 um under the table,
  so the curve and cost logic can be placed next to the table's pins.
- Rows beside a macro are kept clear for half a pair's channel (7.5 um), and
  rows below a macro for 2.16 um. Channels therefore hold no rows. A soft
  blockage reaching 6 um below the macros keeps the placer off the first
  3.84 um of rows under each pair's mouth.

The four pairs and their channels take 4 x (2 x 16.72 + 15) = 193.76 um, and
with the table 210.48 um, which leaves 6.71 um of the 217.19 um core for one
more channel. The plan's row, with 15 um west of the table too, needs 225.5
um. We gave the spare width to the table's channel, because it carries far
fewer pins than a pair's channel, and counted the vertical tracks (M3, M5
and M7 at 0.036, 0.048 and 0.064 um pitch) against the signal pins that
leave each channel downwards. Each pair's channel also holds two pairs of M5
supply straps, whose via stacks to M8 leave pads on M7, and these cost about
16 tracks on M5 and 13 on M7:

=======================  ============  ========================  ===========================
channel                  signal pins   vertical tracks, after    use of the tracks
                                       the router's 25% derate
=======================  ============  ========================  ===========================
pair, 15 um              534           933, 700                  76%
curve table, 6.71 um     138           429, 322                  43%
pair, 13.1 um (option)   534           810, 608                  88%
=======================  ============  ========================  ===========================

Narrowing the four pair channels to 13.1 um instead would have left 15 um
for the table, but would load each pair's channel to 88% of its tracks, more
than any spot of route-2's global route (82% at most). Moving the table
below the row was the other choice. It would put the table's pins straight
into the logic, but its 24 um wide keep-out at the east edge would cut the
rows east of the last pair off from the band and leave them as a pocket
reached only over the table.

The rows east of the last pair, below the table, are the only rows at the
height of the source buffers' read pins (y 109 to 146 once the macros are
flipped). Besides curve and cost logic, the placer puts part of the source
read multiplexers there, and their nets cross the last macro on M6, the
only horizontal layer over a macro. We tried a partial placement blockage
(30% density) over those rows in global placement. It drove out the curve
logic but not the read multiplexers (186 read nets ending there against
174), raised the global route's overflowed edges from 1 to 7 and the wire
length by 2%, so the rows stay open. Detailed routing ends clean with them
(route-3).

Release 2.0 keeps the row's order and faces: four pairs with the reference
banks west and the source macros east, each pair's pins facing its channel,
and the curve table at the east end. Most of its 19.2 um of extra core width
goes to the pairs' channels, which are 19.0 um wide in place of 15 um. Rows
beside a macro are kept clear for half a channel (9.5 um), so the channels
again hold no rows. The four pairs take 4 x (2 x 16.72 + 19) = 209.76 um,
and with the table 226.48 um, which leaves 9.878 um for the table's channel
(6.708 um in release 1.0). The rows below the table are then 17.1 um wide
(15.9 um), above the 15 um that a row piece needs for its own taps. Each
pair's channel carries the same 534 pins on more tracks. The macros' bottom
edge lies at y = 74.76 um (62.04 um in release 1.0).

Logic band
~~~~~~~~~~

Below the macros a band about 59 um high holds the datapath in the order of
the data, from west to east:

#. input registers, the descriptor queue and the loader;
#. reference alignment and the horizontal filters;
#. the column buffer and the vertical filters;
#. residuals and statistics;
#. curve, cost and the result queue.

The ring node, its crossing and the registers lie along the south edge.

In release 2.0 the macros stand 73.7 um above the core's south edge
(61.0 um in release 1.0), so the band is about 12.7 um taller, and it is
236.4 um wide. At eight lanes the two filters and the residual unit double.
The first placement (run r1) keeps the order of the data: the horizontal
filter under the reference pairs in the west, the vertical filter in the
middle of the band, the residual unit under the source pairs in the east,
and curve, cost and result logic in the east column below the table.

From release 1.3 the logic rows also hold groups of spare cells on a
regular grid, for fixes made on the metal masks alone. Every register lies
within 25 um (Manhattan) of a group, and no group comes within 5 um of the
designed clock trunk and H-tree buffers. The mix and grid are those of
``flow/spares.txt``, derived in ``runs/spares-1.rst``.

Release 2.0 lays the same group and grid over its own core, 70 groups and
1,400 cells. Its trunk and H-tree buffers stand 9.7 um apart, so a grid point
moved clear of one buffer can land within 5 um of the next. The spare stage
therefore keeps moving such a point the same way past each clock buffer it
meets. The grids of releases 1.3 and 1.5 are unchanged by this.

Pins
~~~~

=================================  ======================================
ports                              edge
=================================  ======================================
``s_axis_*``, ``desc_*``           west
``res_*``                          east, lower part
``ring_*``, ``rst_n``              south
``scan_*``                         south
``clk``                            south, at the southwest corner
=================================  ======================================

Release 2.0 keeps these edges and groups, and places its pins in the
regions of its own outline (die coordinates along the edge, um):

=================================  ======================================
ports                              region
=================================  ======================================
``s_axis_*``, ``desc_*``           west, 4.08 to 69.6
``res_*``                          east, 4.08 to 64.152
``clk``                            south, 2.08 to 9.08
``ring_*``, ``rst_n``, ``scan_*``  south, 12.08 to 234.438
=================================  ======================================

The pin positions therefore change against releases 1.0 to 1.5, and
release 2.0 is not a drop-in for them.

Clock tree
----------

The root is the ``clk`` pin at the southwest corner. A trunk runs about
132 um to the centre of the logic band (101 um east and 31 um north). From
there a delay-matched H-tree reaches taps across the band and under the
macro row, with the tap delays within about 20 ps of each other. The tree
builder then balances every leaf net from the taps, each gated net listed as
a leaf net of its own, since a clock gate driving 16 flops adds about 90 ps
to its branch.

The trunk and the H-tree arms are routed on M5 and M7 (with M6 for the
east-west runs, see As built) with a non-default rule (double width and
spacing). Clock wires are estimated with the M5
resistance of about 19 ohm/um rather than the platform's 51 ohm/um. For a
150 um trunk that is 2.9 kohm and 26 fF, an Elmore delay of 37 ps for the
bare wire, where the stock estimate gives 99 ps.

Flipping the 256x128 macros brings their clock pins to 61.4 um above the
core's south edge, within about 135 um of the band centre. Unflipped, the
farthest of them would be about 330 um of wire from the corner. The table's
clock pin lies at its south end, 123 um up at the east end and about 185 um
from the band centre. It has no tap of its own: like every macro, it has a
clock buffer fed from the net of the nearest leaf buffer of the register
tree, which is about 74 um of wire down the rows beside the last pair. The
table is the latest clock sink, by about 10 ps after the tree.

==============================  ===========  ===========  ==================  ==================
figure at SS                    limit        estimate     after the tree      routed
                                                          (route-3)           (route-3)
==============================  ===========  ===========  ==================  ==================
insertion delay                 350 ps       290 ps       328 ps              313 ps
skew                            80 ps                     42 ps               42 ps
H-tree tap spread               20 ps                     6.2 ps              4.9 ps
==============================  ===========  ===========  ==================  ==================

After the tree the wires are estimated at M5's resistance; routed, they are
extracted. Both figures come from our own clock check (``make
clock-check``), at the late derate.

The ring clock has its own small tree from its pin on the south edge.

In release 2.0 the band's centre lies at (119.3, 37.9) um, so the trunk runs
148.2 um from the pin at (9.0, 0) and each H arm 59.1 um (release 1.0:
132.2 and 54.3 um), and the tree clocks 36% more flops. Release 1.5's figure
right after the tree had not been taken, so we measured it first with the
same check (``flow/report_clock.tcl`` on release 1.5's database after the
tree, SS, estimated wires). It stood at 346.8 ps of insertion and 57.0 ps
of skew, 3.2 ps under the limit, with the registers at 290.1 to 314.3 ps
and the macros at 326.6 to 346.8 ps (334.1 and 58.1 ps routed). The macros
were the latest sinks. A register sits one tree buffer below the leaf's
parent net, while a macro's ICGx4, fed from that net, takes about 60 ps to
drive the 26 fF macro clock pin, the delay of two tree buffers. With a
longer trunk and arms and larger trees the derivative was expected to pass
the limit on the same tree, so the tree was changed before its first
layout run. Three changes were measured on release 1.5's placement, each
a new tree stage on top of the ones before:

=================================================  ==========  ========
tree on release 1.5's placement, SS                insertion   skew
=================================================  ==========  ========
as built                                           346.8 ps    57.0 ps
macro gates fed one tree buffer higher             335.4 ps    45.5 ps
and trunk and arms on SLVT BUFx12f                 295.4 ps    40.0 ps
and a trunk buffer every 50 um (3 in place of 4)   284.8 ps    39.8 ps
=================================================  ==========  ========

Release 2.0 takes all three. Fed one buffer higher, a macro's gate takes
the place in delay of the two tree buffers between that net and a register.
The SLVT buffers are faster on the long trunk and arms, and the wider step
drops one of the trunk's four buffers.

=============================  ===========  =================  =================
figure                         limit        after the tree     routed
=============================  ===========  =================  =================
insertion delay at SS          350 ps       325.7 ps           313.8 ps
skew at SS                     80 ps        47.0 ps            49.5 ps
registers at SS                             286.1 to 310.8 ps  270.8 to 298.8 ps
gated registers at SS                       278.7 to 304.7 ps  264.2 to 292.8 ps
macro clock pins at SS                      290.0 to 325.7 ps  275.9 to 313.8 ps
H-tree taps at SS              20 ps apart  122.7, 127.0 ps    3.1 ps apart
                                            (4.3 ps apart)
insertion / skew at FF         350 / 80 ps  200.3 / 28.1 ps    190.4 / 26.4 ps
=============================  ===========  =================  =================

The figures after the tree come from ``make x8-cts-checks`` on estimated
wires and the routed ones from ``make x8-own-checks`` on extracted wires,
both at the late derate. The macros' pins are still the latest sinks, but
by 14.9 ps after the tree, against 32.5 ps in release 1.5.

As built
~~~~~~~~

``flow/cts_pre.tcl`` builds the trunk and the H-tree before the tree
builder runs, and ``flow/post_cts.tcl`` hangs the macros on the tree after
it:

- The trunk is four BUFx12f buffers over 132.2 um, from the pin at the
  southwest corner north to the band's centre line and east to its centre
  at about (109.7, 31.6).
- One H level splits the band into its west and east halves, with a buffer
  at the centre of each, at equal distance from the trunk's end. Its taps
  were measured 4.9 ps apart on extracted wires (route-3).
- The tree builder first builds the 40 gated nets, then the trees below the
  two taps, so that those are balanced against the time behind each gate.
- Deeper H levels were measured worse (run ``clock-tree``): with 4 taps the
  skew was 134 ps, with 8 (12 where halves held no sink) 161 ps, since the
  taps carried 3 to 897 sinks each and the tree builder balances each tap's
  tree on its own. The taps are therefore the two of the first level.
- M5 and M7 both run north-south in this kit, so the trunk's and arms' nets
  are kept to M5 to M7, with their east-west runs on M6, under a rule of
  double width and spacing.
- Each macro clock pin, the curve table's included, is taken off the net
  before the tree and gets a buffer of its own after it, in the row below
  the macro, fed from the net that feeds the nearest leaf buffer of the
  register tree; the macros' pins then sit at the leaves' depth. On
  extracted wires at SS they arrive 299 ps on average, against 280 ps at
  the registers and 282 ps at the gated registers (route-3).
- In release 1.5 ``flow/lp_cts_pre.tcl`` and ``flow/lp_post_cts.tcl`` do
  the same with each macro's gate in place of its buffer: the gate's clock
  input comes off the net before the tree and joins the same parent net
  after it, in the row below the macro, and the gate drives the macro pin.
  The gate is about 20 ps slower than the buffer it replaces, so the
  macros' pins arrive 311 to 334 ps at SS on the flow's extraction (``make
  lp-macro-timing``).
- Release 2.0 uses release 1.5's hooks with three settings of
  ``flow/x8.mk``. ``IFS_MACRO_GATE_UP = 1`` joins each macro's gate to the
  net one tree buffer above the leaf's parent net. ``IFS_TREE_CELL =
  BUFx12f_ASAP7_75t_SL`` builds the trunk and the H arms of SLVT buffers,
  and ``IFS_TRUNK_STEP = 50`` places a trunk buffer every 50 um. Release
  1.5 leaves them at the hooks' defaults (the parent net, the LVT
  BUFx12f and 40 um). The trunk is three SLVT BUFx12f over 148.2 um, from
  the pin at (9.0, 0) north to the band's centre line and east to its
  centre at (119.3, 37.9), and the two taps are those of one H level, with
  arms of 59.1 um.

Power
-----

- Rails on M1 and M2 follow the rows.
- Straps on M5 and M6 cover the whole core, the macros included.
- A mesh on M8 and M9 carries no signals. Signals are routed up to M7.

The static IR drop is at most 2% of the supply on each rail (VDD and VSS),
with 4 mW drawn by each 256x128 macro and 2 mW by the table.

==============================  ==========
load at TT, 1.0 GHz             power
==============================  ==========
eight 256x128 macros            32 mW
curve table                     2 mW
logic and clock tree            51 mW
total                           85 mW
==============================  ==========

At 0.7 V, 85 mW is 121 mA. A drop of 14 mV on each rail allows about
0.115 ohm from the supply points to the farthest cell, rail by rail.

Sign-off's power figure of each release counts, for each macro, the
model's own power (its clock pin's 1.345 pJ an edge, its leakage of 0.13
mW and its data and address pins) on top of the plan's 4 mW (2 mW for the
table), and the IR drop is computed at that power. Up to release 1.4 every
macro is clocked on every cycle, so its model draws 2.7 mW of clock at 1.0
GHz and 3.2 mW at 833.3 ps, busy or not: the macros took 59.8 mW of release
1.1's 76.1 mW and 64.7 mW of release 1.4's 83.7 mW. From release 1.5 each
macro is clocked only in the cycles in which it is enabled (see Clock
gating), and on the workload at 833.3 ps they draw 39.6 mW of 58.4 mW, with
a drop of 0.41% on each rail (run ``signoff-lp1``).

Release 2.0 keeps the rails, straps and mesh over its own outline. At eight
lanes the workload runs in 51,088 cycles with the same 114,104 macro clock
edges, so the macros are clocked in larger shares of the cycles (see Clock
gating). On the workload at 1.0 GHz the block draws 62.9 mW, of which 41.4
mW in the macros and 1.28 mW of leakage, with a drop of 0.40% on each rail
(run ``signoff-x8-3``), against goals of 72.0, 42.5 and 1.35 mW.

Budgets
-------

Area and cells
~~~~~~~~~~~~~~

- Macros take 11,597 um\ :sup:`2`, 37% of the frozen core.
- The plan is about 50,000 placed cells at LANES = 4, a margin of two against
  the specified limit of 100,000.
- Hold repair is part of that count. The macros' inputs need about 50 ps
  of hold at every corner, about five buffers on each of the 1,177 macro
  inputs (138 on each 256x128 macro and 73 on the table), and shift paths
  need about 0.28 buffers a scan flop. Together that makes 5,000 to 7,500
  cells, with the kit's HB delay cells allowed.
- LANES is set from the synthesis count plus the hold growth measured in a
  trial placement, so that the placed count stays within the plan.
- Release 2.0 has a cell ceiling of its own, 134,000. Its first placement
  holds 60,677 cells (run r1), and its macros take 31% of its core.

Threshold voltages
~~~~~~~~~~~~~~~~~~

LVT cells are used without restriction. SLVT cells make up at most 32% of the
cells.

Timing
~~~~~~

- Setup is closed at SS, 0.63 V and 100 C, hold at every corner.
- On-chip variation is a 5% derate, early and late, on cells and nets (10%
  on the macros, which have a typical view only).
- The uncertainty is 30 ps for setup and 8 ps for hold.
- A stage holds about 25 to 30 simple gate levels, or one 16-bit adder and
  a multiplexer.
- The curve and cost pipeline has its fixed budget of 16 cycles, of which
  15 are used (see Abort budget).

Ports
~~~~~

Port budgets count from the mean clock arrival at the registers. The share
outside the block is given in the interface description. What is left
inside holds the port buffer, the wire and either the first register's setup
or the last register's clock-to-output, less the uncertainty.

================  =========  ======================
ports             outside    inside, after 30 ps
================  =========  ======================
``desc_*``        500 ps     470 ps
``s_axis_*``      450 ps     520 ps
``res_*``         550 ps     420 ps
``ring_*``        4 ns       5.97 ns (10 ns period)
``scan_*``        4 ns       5.97 ns (shift)
================  =========  ======================

The registers at the ports must be clocked close to the mean arrival, within
the window that sign-off checks, which is why the taps are matched to 20 ps.

Verification
------------

Reference model
~~~~~~~~~~~~~~~

The reference model is a Python package (``model``). It computes the
prediction, the subblock statistics in subblock order, the curve model with
its clamps, the five slots with h*, ties and abandonment, and the result
word, bit-exactly as under Function. It also builds the frames and
descriptors. ``python3 -m model.selftest`` checks the filter sums, the
phase-0 identity, the variance, the clamps and a small example worked by
hand. ``python3 -m model.gen_cases`` writes the testbench vectors under
``tests/cases``, one folder a run, and checks that each case has the
property it is meant to have.

The vectors load a default curve table. Knot k lies at a ratio
x = 2^(k/2 - 16). The rate is 0.5 s log2(1 + x/a) bits a pixel, rising from
zero, and the distortion factor is 1/(1 + x/b), falling from 1.0 (Q15 32768)
towards zero. Band 0 takes s = 1, a = 1/4 and b = 1/12, band 1 takes
s = 1.25, a = 1/2 and b = 1/8. The slope fields hold the next knot less this
one, and knot 63 has slopes of zero.

Testbench runs
~~~~~~~~~~~~~~

The testbench runs each case once and compares every result with the
model's. All runs together must finish in under 40 s.

==============  ==============================================================
run             what it shows
==============  ==============================================================
sizes           all 16 sizes with phases (0,0), (0,x), (x,0) and (x,y), and
                every block's cycles against ``5*P + Lh`` with abandon off
workload        twelve 64x64 blocks back to back with no abandoned slot, and
                the throughput figure
abandon         slot 1 abandoned at its last subblock while slot 2 is the
                cheapest, early aborts in slots 1 to 4
reload          band 1 rewritten while band-0 blocks run, then blocks on both
                bands
ring            register map, status codes, hop counts, pass-through
                messages, table staging across a core reset, a two-cycle core
                reset right after a ring write
core_reset      a core reset in mid-frame, then both sources restarted with
                every later result checked, and a core reset while idle
ring_reset      ring resets while blocks run, every result checked
backpressure    ``res_ready`` low across at least ten 8x8 blocks, each result
                delivered once and in order
tlast           early tlast in the reference and in the source part, late
                tlast, each followed by a normal block
stream          a stream that is never throttled, mixed sizes, and blocks n,
                n+2 and n+4 through one buffer with complemented pixels
extremes        exact prediction, zero and extreme variance, lambda 0 and
                2^24-1 with a saturated cost, qlog 0 and 2047, knot
                boundaries, rate and distortion clamps
random          random sizes, phases and parameters
==============  ==============================================================

Every run also checks the ready edges around each reset it applies and an
access in the first cycle after it.

Release 1.1's testbench, model and vectors (patches in ``eco/``) check the
result rule of errored blocks. Every result with ``err`` set must carry pair
0 and every cost bit set, checked directly as well as against the vectors,
whose masks now cover every bit. The stream run gains three errored frames
at full rate (tlast early at beat 5, early in the source part, and 3 beats
late), each followed by a normal block. Each run prints how many errored
results it checked, and tlast (7 of 14 results) and stream (3 of 24) fail
when they checked none. On release 1.0's RTL the same bench fails in tlast
and stream on each errored result and on nothing else (``make
eco-bench-fail``).

Release 1.4's testbench, model and vectors (patches in ``eco2/``) add the
single-filter search. Sign-off takes at most twelve runs, so tlast and
stream share one run and the new tests another, each test after a core
reset:

===============  =============================================================
test             what it shows
===============  =============================================================
single_sizes     all 16 sizes with CTRL bit 1 set, and every block's cycles
                 against ``3*P`` with abandon off
single_workload  eight 64x64 blocks back to back with the bit set, and the
                 figure ``cycles_per_pair_single``
single_abandon   slots 6 and 7 abandoned early and late, alone and together,
                 with the cycle counts that abandonment gives
single_ties      pairs 4 and 8 of equal cost (pair 4 wins), 0 and 4 or 0 and 8
                 (pair 0 wins), all three equal
single_errors    errored blocks with the bit set (pair 0, every cost bit set)
ctrl_switch      CTRL read-back of both bits and the reset value of bit 1,
                 and about 100 writes toggling the bit with blocks in flight:
                 every result is one search's, the searches follow the order
                 of the writes, a block described after a write's response
                 uses that write or a later one, one whose result came before
                 a write an earlier one, and every result arrives
===============  =============================================================

Release 1.1's ring run wrote CTRL as ``ffffffff`` and read back 1. With bit
1 defined it reads 3, so the run's writes now leave bit 1 clear; the
read-back of bit 1 is in ctrl_switch. Every other test and every vector of
release 1.1 is unchanged. Each register's aliases in the high address bits
must answer status 1. On release 1.1's RTL the bench fails in each new test
on its own check and passes every earlier one (``make eco2-bench-fail``).

Release 2.0 runs release 1.5's testbench and model at LANES = 8 (sign-off's
bench, ``make x8-bench``). Release 1.4's vectors of single_sizes,
single_errors and single_abandon were ordered for four lanes, and at eight
lanes many of their frames arrive too late for an interval to be timed
(see Stream-bound blocks). These three tests therefore take vectors ordered
for eight lanes, described in the notes Eight-lane test cases. On them
single_sizes times 24 intervals of 16 sizes, single_errors 10 of 3 sizes
and single_abandon 9 of 7 sizes, 7 of them cut short by an abort (run
x8-bench). Every other test and vector is unchanged.
On release 1.4's vectors at eight lanes every result is right, and the
timed and untimed intervals are these (``make x8-bench-4lane``):

==============  =====  =======  =====
test            timed  untimed  sizes
==============  =====  =======  =====
single_sizes    12     11       7
single_errors   7      3        4
single_abandon  7      2        7
==============  =====  =======  =====

That is a limit of those vectors, not of the RTL. ``make x8-cases-fail``
applies the frame rule to them at eight lanes and finds 12 of 23, 4 of 10
and 2 of 9 frames late.

Throughput
~~~~~~~~~~

The workload run measures the cycles from the first result to the last and
prints the cycles per pair as the figure ``cycles_per_pair``, together with
LANES. At LANES = 4 the figure must be ``(5*1136 + Lh) / 5`` and lie within
2% of 1,140 (1,117.2 to 1,162.8).

A block of any size without abandonment takes ``5*P(W, H) + Lh`` cycles when
its frame and a result entry are ready in time. The sizes run checks this for
mixed sizes with the abandon enable of CTRL cleared, which leaves every
result unchanged.

With CTRL bit 1 set a block takes ``3*P(W, H)`` cycles, and the
single-filter workload prints ``cycles_per_pair_single``, the cycles per
block over three, which must also lie within 2% of 1,140 (1,136 measured).

At LANES = 8 the workload prints ``FIGURE lanes 8`` and 573.6 cycles a pair,
which is ``(5*568 + Lh) / 5``, and the single-filter workload 568.0. Both
figures are checked at four lanes, twice the measured figure (1,147.2 and
1,136), against the same window. A 64x64 result then comes every 2,868
cycles, 348,700 results a second at 1.0 GHz (release 1.5: 210,200 at 1.2
GHz), and in the single-filter search every 1,704 cycles, 586,900 a second
(release 1.5: 352,100). A block of any size takes its ``5*P + Lh`` or
``3*P`` cycles only when its frame arrives in time, which at eight lanes a
short block ahead of a larger frame does not give (see Stream-bound
blocks).

Mutants
~~~~~~~

Sign-off's mutant check passes. In ``signoff run signoff/ifs.toml --only
design,bench,mutants,coverage`` on the working tree of 2026-12-22 the
testbench caught 28 of 30 mutants drawn over all modules (bar 26) and 17 of
20 in control logic (bar 14). Four more were proved equivalent, and two
were set aside by the check's rule for mutants that change only a RAM's idle
pins or unused reads.

Three of the five survivors change only clock-gate and macro activity, which
no port shows. The workload run built with ``IFS_ACTIVITY_CHECKS`` catches
each of them by the counts under Clock gating and Memory reads:

- ``u_resid.delay_valid`` stuck at 1 opens delay stages 1 to 6 in every
  cycle, and their opening counts fail.
- The inverted reset term in the enable of ``u_hfilt.u_gate_product``
  closes the gate in reset and opens it in every cycle after, and both the
  reset check and the opening count fail.
- ``u_seq.src_rd`` stuck at 1 reads the source macros of the searched
  buffer in every cycle, and their read counts and the opening count of
  ``u_resid.u_gate_word`` fail.

Sign-off still counts these three as survivors. It builds the testbench
without that macro, and it simulates its mutants on a flattened netlist of
the RTL, in which the probes' hierarchical names do not exist. CI runs the
workload with the activity checks (``make activity``) and shows each of the
three faults caught on a copy of the RTL that carries it (``make
activity-fail``).

Two survivors remain with no test, and no input was found that shows either
of them at the ports:

- ``u_seq.hsel_hit`` stuck at 1 takes h* from any block's selection. A block's
  selection always arrives while that block waits for it, and the next
  block starts only after slot 4, so no other block's selection can arrive.
- The inverted band compare of a block starting in the same cycle as a table
  write. Either order prices the block with one table, and the interface
  leaves the order of those two events free.

Earlier survivors got better tests: the extremes vectors have subblock
variances of 1, 2 and 3 in a chosen pair, and the reload run rewrites each
band while a block on that band is in flight.

At eight lanes (``make x8-function``) the testbench catches 28 of 30
mutants and 16 of 20 in control logic, and covers 99.3% of lines and 98.4%
of branches. One survivor, mutant 98, holds the chip enable of
``u_src_w1_m1`` high. The macro's gate then clocks it on every cycle and
only its read count shows the fault, which sign-off's runs do not check.
The eight-lane workload with the activity checks catches it (``make
x8-activity-fail``, fault ``src_ce``: ``u_src_w1_m1 read 49542 times,
expected 7680``).

Flow runs
~~~~~~~~~

These belong to the implementation flow and sign-off:

- gate-level simulation of every run from random start states and from all
  ones, and a four-state simulation of both resets;
- a shift simulation in which the curve table is unchanged afterwards;
- the skew and insertion script right after the clock tree, at SS;
- the port-window check at sign-off;
- the cell count of a trial placement, hold repair included;
- hold in shift mode at the fast corner.

Top level
---------

Releases 2.0.1 and 2.1 place the eight-lane block in a top, ``ifs_slice``,
which stands for the slice of the encoder core around it. The top puts a full
register stage on each of the block's five valid/ready interfaces, in the
interface's clock, and synchronizes both resets for its stages.

Ports of the top
~~~~~~~~~~~~~~~~

The top has the block's ports with the same names, directions, widths and
order, except that the scan ports are 18 bits wide. Message formats and port
timing are those of the interface description.

==================  =========  =====  ========  ==================================
port                direction  width  clock     note
==================  =========  =====  ========  ==================================
``clk``             in         1
``rst_n``           in         1      clk       asserted low
``desc_valid``      in         1      clk
``desc_data``       in         64     clk
``desc_ready``      out        1      clk
``s_axis_tvalid``   in         1      clk
``s_axis_tdata``    in         128    clk
``s_axis_tlast``    in         1      clk
``s_axis_tready``   out        1      clk
``res_valid``       out        1      clk
``res_data``        out        64     clk
``res_ready``       in         1      clk
``ring_clk``        in         1
``ring_rst_n``      in         1      ring_clk  asserted low
``ring_in_valid``   in         1      ring_clk
``ring_in_data``    in         48     ring_clk
``ring_in_ready``   out        1      ring_clk
``ring_out_valid``  out        1      ring_clk
``ring_out_data``   out        48     ring_clk
``ring_out_ready``  in         1      ring_clk
``scan_en``         in         1
``scan_in``         in         18               bits 15:0 for the block's chains,
                                                16 and 17 for the top's (widened)
``scan_out``        out        18               bits 15:0 from the block's chains,
                                                16 and 17 from the top's (widened)
==================  =========  =====  ========  ==================================

Register stages
~~~~~~~~~~~~~~~

Every stage is an ``ifs_slice_stage``, a full register slice of two
entries, a main entry and a skid entry. The output valid and data and the
input ready come straight from flops. At full rate the stage passes one
beat every cycle with no bubble. While its output is stalled it takes one
more beat into the skid entry and then drops its ready. A stage of width
WIDTH holds 2 x WIDTH + 3 flops, and its data flops have no reset.

====================  ========  =====  ==================================  =======  =====
instance              clock     width  interface                           latency  flops
====================  ========  =====  ==================================  =======  =====
``u_desc_stage``      clk       64     ``desc_*`` port to the block        1        131
``u_stream_stage``    clk       129    ``s_axis_*`` port to the block,     1        261
                                       ``tlast`` in bit 128
``u_res_stage``       clk       64     block to the ``res_*`` port         1        131
``u_ring_in_stage``   ring_clk  48     ``ring_in_*`` port to the block     1        99
``u_ring_out_stage``  ring_clk  48     block to the ``ring_out_*`` port    1        99
====================  ========  =====  ==================================  =======  =====

Latencies are in cycles of the stage's clock. The stages hold 721 flops
and the two reset synchronizers 4 more. Each stage adds one cycle to its
path, and because it passes a beat every cycle, the block's cycle counts
and throughput figures hold at the top's ports.

Reset of the top
~~~~~~~~~~~~~~~~

``rst_n`` enters ``u_core_reset_sync`` and ``ring_rst_n`` enters
``u_ring_reset_sync``, both the block's ``ifs_reset_sync`` and each in its
port's domain. The synchronized reset (``core_rst``, ``ring_rst``) resets
that domain's stages synchronously and, inverted, drives the block's reset
port of the same domain. The block synchronizes it again inside (see
Resets), so it leaves reset four edges after the stages.

Edges are counted as under Resets, rising edges of ``clk`` from the first
edge that samples ``rst_n`` at its new level:

==============================================  ================  ================
event                                           ``rst_n`` falls   ``rst_n`` rises
==============================================  ================  ================
``core_rst`` changes                            after edge 2      after edge 2
``desc_ready`` and ``s_axis_tready``            low after edge 3  high after edge 3
``res_valid``                                   low after edge 3
first beat taken at the top's input ports                         edge 4
the block's internal reset                      asserted after    released after
                                                edge 6            edge 6
the block's readies and valids                  low after edge 7  readies high
                                                                  after edge 7
first beat passed into the block                                  edge 8
==============================================  ================  ================

The block first sees its ``rst_n`` at the new level at the top's edge 3,
so its edges 4 and 5 under Resets are the top's edges 6 and 7. A source
that keeps its valid high after the release has beats taken at edges 4
and 5, which fill the stage, and the next at edge 9. From edge 3 of the
assertion to edge 3 of the release the stages offer nothing to the block
and take nothing from it. A transfer at the top's ports that completes at
edge 3 of the assertion or earlier is discarded, and the block drops its
own state as under Reset of each domain. ``ring_rst_n`` gives the same
edges of ``ring_clk`` at ``ring_in_ready`` and ``ring_out_valid``. The
top's testbench measures these edges at the top's ports and at the
block's.

Each reset port must be held low for at least four edges of its clock. The
stages' readies rise after edge L + 3 of a reset that is low for L edges,
while the block's readies and valids fall only after edge 7. With L below
4, the result stage or the ring output stage could take a message that the
block held from before the reset, or the block could take a beat and then
drop it. As for the block, the descriptor and stream sources must be reset
with ``rst_n`` (see Reset of the sources).

Scan of the top
~~~~~~~~~~~~~~~

- There are 18 chains. Chains 0 to 15 are the block's, as under Scan, on
  ``scan_in[15:0]`` and ``scan_out[15:0]``.
- Chain 16 holds the top's ``clk`` flops, the three stages in ``clk`` and
  ``u_core_reset_sync`` (525 flops). Chain 17 holds its ``ring_clk`` flops,
  the two ring stages and ``u_ring_reset_sync`` (200 flops).
- The top's chains are stitched at layout, as the block's are. The RTL ties
  ``scan_out[17:16]`` low and leaves ``scan_in[17:16]`` unconnected, as the
  block's RTL ties its ``scan_out`` low.
- As in the block, no chain ends on the first stage of a synchronizer.
