Port cases against the documents
================================

Release 1.5's block (LANES = 4), release 2.0's block (LANES = 8) and the top
``ifs_slice`` were driven at their ports, case by case, against the interface
description and the specification. Every result and response was right. In
five cases the documents stated a rule that the design does not follow, and
in seven the documents gave no rule for behaviour seen at the ports. In each
case the design does what a host needs and meets the requirements, so only
the documents changed: the interface description, the specification, the
integration notes and the README. No RTL, constraint, flow, layout or test
changed, and no figure of any release moved.

Statements that were wrong
--------------------------

**Stream-bound blocks at four lanes.** With CTRL 0, three 32x8 blocks with
their descriptors queued ahead, the stream never throttled and ``res_ready``
high, release 1.5 issued block 0 first 2 cycles after frame 0's last beat
and took 628 issue cycles (``5*120 + 28``). The specification's rule gave
frame 2's first beat 2 + 627 + 4 = 633 cycles after frame 0's last beat.
It came after 632.

=====  =============  ======  ========
size   issue cycles   stated  measured
=====  =============  ======  ========
32x8   628            633     632
8x16   258            263     262
64x8   1,228          1,233   1,232
32x32  1,588          1,593   1,592
=====  =============  ======  ========

The stated and measured columns are the cycles from frame 0's last beat to
frame 2's first beat.

At LANES = 8 the stated 4 cycles hold. The buffer is released two cycles
after the block's last source read (interface description, section Loading
and search), and the sequencer reads the macros only in the first lane group
of a window row. At LANES = 4 a row takes two issue cycles, so the last
source read comes one cycle before the last issue cycle. When an abort cuts
the block's last pair short, the buffer is released from the abort and the
beat comes 4 cycles after the last issue cycle. The second lane group reads
no macro, so the earlier release is safe and no result changes. The
specification now gives 3 cycles (4 after such an abort), 2 after the first
issue cycle of the block ahead, and ``N(k) + 3`` in both formulas at
LANES = 4, with ``N(k) + 12`` for the testbench's timed intervals.

**Switching the search at a given descriptor.** With CTRL 1 and ten 16- and
32-pixel blocks offered ahead, CTRL 3 was written when block 4's result
arrived, so that blocks 5 to 9 would be searched with one filter. Block 5 had
started right after block 4's last issue cycle, about 30 cycles before block
4's result reached the port, and it was searched with two filters and
reported a pair with h different from v. Blocks 6 to 9 were searched with one
filter. The design keeps its rule (a block already started finishes with the
old search), and the example in the interface description was wrong. It now
says to write CTRL once the last block of the old search has started and to
send the first descriptor of the new search only after the write's response.

**Scan ports.** The ports table gave ``scan_in`` and ``scan_out`` 16 bits on
``clk``. Chain 15 holds the ring-clock flops, and the shift constraints and
the shift Liberty of the hand-off relate bit 15 to ``ring_clk``. The table
now lists bits 14:0 on ``clk`` and bit 15 on ``ring_clk``.

**Repeating a request after a core reset.** The specification told a host to
read back a request answered with status 2 and repeat it. No table word can
be read (TABLE_LOW and TABLE_HIGH read zero), and the reset returns CTRL,
TABLE_INDEX and STATUS to their reset values, so nothing read back tells
whether the word was written. A TABLE_HIGH repeated alone was answered with
status 3, since the reset had cleared the staging bit. The specification now
says to write the request again, and for a table word that means
TABLE_INDEX, TABLE_LOW and TABLE_HIGH.

**An errored block and the mode decision.** A block without error whose cost
saturates also reports 2^43 - 1, and legal inputs reach it (a 64x64 block
whose 64 subblocks each cost about 2^38, with lambda near 2^24 and a rate of
65535 at the knot). Such a result ties with every errored one, so a decision
on cost alone can pick the errored block. The specification, the interface
description and the README now say that an errored block never costs less
than another, that a saturated cost ties with it, and that the mode decision
reads ``err``.

Rules that were missing
-----------------------

These were seen at the ports and are now stated where a reader looks for
them:

- ``res_push`` comes with the abort when a block's last slot is abandoned
  (specification, Pipeline and the h* wait).
- ``res_valid`` rises in the cycle after ``res_push`` when the port register
  is free, 30 cycles after the block's last issue cycle, and 31 at the top's
  ports (interface description, Results). That count holds only when the
  block's last pair is not abandoned; ``ports-2.rst`` records the
  correction.
- A block held for a result entry issues first 1 cycle after a result is
  taken at the port (interface description, Results).
- With the other buffer free and the next frame's descriptor queued, the
  loader takes that frame's first beat 2 cycles after the last beat of a
  frame (interface description, Loading and search).
- A TABLE_INDEX write leaves the staging bit and the staged low half as they
  are (interface description, Registers).
- A read answered with status 1 or 2 carries zero data (interface
  description, Ring messages).
- The status-2 answers around a core reset (interface description, Resets at
  the ports). At the ports the last status-2 answer went to a request taken
  about 2 ring cycles after the core's readies rose after a long reset, and
  about 4 after a reset of 4 to 8 edges. The answers outlast the reset
  because the ring half learns of the core's hold through a synchronizer and
  of its end through the reset handshake.

Not run or not checked
----------------------

- The benches that drove these cases are not in the repository, so neither CI
  nor ``make signoff`` repeats them, and no test was added for them.
- The bounds now given for the status-2 answers (begin after the second or
  third ring edge after edge 5 of the assertion, end 2 or 3 ring edges after
  the hold ends, the hold ending at the later of edge 5 of the release and
  the acknowledge) are derived from the RTL of ``ifs_cdc_handshake`` and
  ``ifs_ring_node`` with ``ring_clk`` at 100 MHz. Only the two points above
  were seen at the ports, and the synchronizers' late resolution (the third
  edge instead of the second) was not simulated.
- The four-lane stream-bound constants were measured on release 1.5 only.
  Releases 1.0 to 1.4 were not driven.
- The frame rule in the eight-lane model patch (``x8/model.patch``) is
  described as the first beat 3 cycles after the block ahead starts, which
  holds at eight lanes and is 2 at four. The patch was left as it is, since
  this change is to the documents only.
