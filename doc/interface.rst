ENTRESOL-IFS interface
======================

The unit has three valid/ready interfaces on the core clock ``clk``
(descriptors and the AXI4-Stream in, results out), a register ring on
``ring_clk``, and scan ports. A transfer takes place at a rising edge where
valid and ready are both high. Every ready and valid output is driven
straight from a register.

Ports
-----

===================  =====  =====  ========  =======  =================================
port                 dir    width  clock     edge     budget (of the clock period)
===================  =====  =====  ========  =======  =================================
clk                  in     1      -         SW       -
rst_n                in     1      async     south    -
desc_valid           in     1      clk       west     500 ps
desc_data            in     64     clk       west     500 ps
desc_ready           out    1      clk       west     500 ps
s_axis_tvalid        in     1      clk       west     450 ps
s_axis_tdata         in     128    clk       west     450 ps
s_axis_tlast         in     1      clk       west     450 ps
s_axis_tready        out    1      clk       west     450 ps
res_valid            out    1      clk       east     550 ps
res_data             out    64     clk       east     550 ps
res_ready            in     1      clk       east     550 ps
ring_clk             in     1      -         south    -
ring_rst_n           in     1      async     south    -
ring_in_valid        in     1      ring_clk  south    4 ns
ring_in_data         in     48     ring_clk  south    4 ns
ring_in_ready        out    1      ring_clk  south    4 ns
ring_out_valid       out    1      ring_clk  south    4 ns
ring_out_data        out    48     ring_clk  south    4 ns
ring_out_ready       in     1      ring_clk  south    4 ns
scan_en              in     1      -         south    shift mode
scan_in[14:0]        in     15     clk       south    shift mode
scan_in[15]          in     1      ring_clk  south    shift mode
scan_out[14:0]       out    15     clk       south    shift mode
scan_out[15]         out    1      ring_clk  south    shift mode
===================  =====  =====  ========  =======  =================================

Descriptor
----------

=======  ===========  =====================================================
bits     field        meaning
=======  ===========  =====================================================
15:0     id           block id, returned in the result
17:16    wcode        width 8, 16, 32, 64 for codes 0 to 3
19:18    hcode        height, coded as the width
23:20    hphase       horizontal phase in 1/16 pel
27:24    vphase       vertical phase in 1/16 pel
28       band         curve-table band
39:29    qlog         log2 of the squared quantizer step, Q6, unsigned
63:40    lambda       cost per bit, unsigned
=======  ===========  =====================================================

Result
------

=======  ===========  =====================================================
bits     field        meaning
=======  ===========  =====================================================
15:0     id           the descriptor's block id
19:16    pair         chosen pair index 3*v + h (0 to 8); 0 when err is set
20       err          the frame's tlast came early or late
63:21    cost         best cost, saturated to 2^43 - 1; 2^43 - 1 when err
                      is set
=======  ===========  =====================================================

Results leave in descriptor order, one for each descriptor.

A result with ``err`` set carries pair 0 and every cost bit set from release
1.1 on, so that an errored block never costs less than another block. A
saturated cost ties with it, so the mode decision reads ``err`` to exclude
an errored block. Release 1.0 left both fields unspecified for such a
result (they came from whatever the buffers held), and only its id and
``err`` could be relied on.

Ring messages
-------------

=======  ===========  =====================================================
bits     field        meaning
=======  ===========  =====================================================
31:0     data         write data, or read data in a response
39:32    addr         register address
41:40    status       0 OK, 1 no such register, 2 core in reset,
                      3 table high half without a staged low half
43:42    op           0 write, 1 read, 2 response, 3 reserved
47:44    hop          nodes still to pass before the target
=======  ===========  =====================================================

The node holds one message. A write or read with ``hop`` zero is executed by
this unit and leaves as a response (op 2) with the same ``hop`` (zero), the
address, the status and, for a read, the data; a write's response carries
the written data. A write or read with a nonzero ``hop`` leaves with ``hop``
one less and every other field unchanged. A response and op 3 leave
unchanged. A read answered with status 1 or 2 carries zero data.
``ring_in_ready`` is high only while the node's buffer is empty, so the node
takes the next message only after the previous one has left on
``ring_out``.

Registers
---------

========  =============  ====  =========  ===================================
address   name           kind  reset      contents
========  =============  ====  =========  ===================================
0x00      ID             R     49465331   constant
0x01      CTRL           RW    00000001   bit 0: abandon enable; bit 1:
                                          single-filter search (from
                                          release 1.4)
0x02      COUNT          R     00000000   bits 15:0 results delivered, bits
                                          31:16 results delivered with err,
                                          each wrapping
0x03      TABLE_INDEX    RW    00000000   bits 6:0: table word to write next
0x04      TABLE_LOW      W     -          stages bits 31:0 of the word
0x05      TABLE_HIGH     W     -          bits 63:32; writes the word and
                                          adds one to TABLE_INDEX
0x06      STATUS         R     00000000   bit 0: a low half is staged
========  =============  ====  =========  ===================================

Reads of a write-only register return zero. Writes to a read-only register
and any access to another address are answered with status 1 and change
nothing. Unused bits read as zero and ignore writes.

A TABLE_LOW write stores the low half and sets the staging bit. A TABLE_HIGH
write with the staging bit set writes ``{high, low}`` to table word
TABLE_INDEX, clears the staging bit and increments TABLE_INDEX (wrapping from
127 to 0); its response is sent once the word is in the table. Without the
staging bit, TABLE_HIGH is answered with status 3 and changes nothing. A
TABLE_INDEX write leaves the staging bit and the staged low half as they
are. A core reset clears the staging bit.

CTRL bit 1 (release 1.4) selects the single-filter search, which visits
pairs 0, 4 and 8 only (ENTRESOL-IFS specification, section Single-filter
search); releases 1.0 to 1.3 read it as zero and ignore writes to it. A
CTRL write never waits. The new bits hold from the clock edge that ends the
cycle in which the write is accepted, before its response is sent. The
sequencer takes bit 1 when it starts a block, and the block keeps that
search to its result: every block started after the edge uses the new
value, and a block already started finishes with the old one. No write,
at any time, mixes the two searches within a block or stops the unit. A
descriptor that is queued but not yet started when the write is accepted is
searched the new way, so a host that switches the search at a given
descriptor writes CTRL once the last block of the old search has started
(for example once its result has arrived) and sends the first descriptor
of the new search only after the write's response has arrived.

A table write to band b (TABLE_INDEX bit 6) waits while any block with that
band is between its start by the sequencer and the push of its result, and
otherwise takes the first cycle with no curve read. A block is therefore
priced with one table. The host reloads an idle band and then points its
descriptors at it.

Resets at the ports
-------------------

Each reset acts on the ports of its own domain, with the edges given in the
ENTRESOL-IFS specification, section Resets.

==============  =====================================  ==========================================
reset           readies and valids                     dropped
==============  =====================================  ==========================================
``rst_n``       ``desc_ready``, ``s_axis_tready`` and  queued descriptors, the partial frame and
                ``res_valid`` low                      beats already taken, results not yet
                                                       taken, the staged table half, a table
                                                       write waiting for its band
``ring_rst_n``  ``ring_in_ready`` and                  the message in the node, and the response
                ``ring_out_valid`` low                 to a request already in the core
==============  =====================================  ==========================================

A ring request in flight at a core reset is answered with status 2 and is
never executed again. While the core is in reset, the node answers every
request addressed to it with status 2 at once, in the ring cycle after it
takes the request. The ring half learns of the core's hold through a
two-stage synchronizer and of its end through the reset handshake
(specification, Crossing), so these answers begin and end late. Counting
rising edges of ``ring_clk`` after edge 5 of the core reset's assertion or
release (specification, Resets), with ``ring_clk`` at 100 MHz:

- The ring half sees the hold after the second or third ring edge. From
  then on the node answers a request for the unit with status 2 in the
  ring cycle after it takes it, and a request that it already holds in the
  ring cycle after it sees the hold. Every request taken from the fourth
  ring edge until the end given below is answered with status 2.
- The hold ends at edge 5 of the release, or when the ring half's
  acknowledge reaches the core if that is later. The acknowledge rises at
  the third or fourth ring edge after the assertion's edge 5 and reaches
  the core within four ``clk`` edges.
- A request taken up to the second ring edge after the hold ends is
  answered with status 2, one taken at the third may be, and every request
  taken from the fourth on reaches the registers.

After a reset longer than five ring cycles, the status-2 answers therefore
end with a request taken 2 or 3 ring edges after the core's readies rise.
After a reset of three ring cycles or less the hold outlasts the reset, and
they end with a request taken at the seventh ring edge after the
assertion's edge 5 at the latest. A core reset that comes while the ring
half still acknowledges an earlier one starts its hold only when that
acknowledge has fallen (specification, Crossing), and the counts start
there.

The descriptor source and the stream source are in the unit's reset domain
and must be reset with ``rst_n``. After a core reset, the first descriptor
the unit takes is the first of a new sequence, and the first beat is the
first beat of its frame. A source that kept its place across the reset would
have the tail of a cut frame paired with the next descriptor, and that block
would be searched on the wrong pixels with no error flag.

Where requests meet
-------------------

Curve table
~~~~~~~~~~~

The table has one port, owned by ``ifs_curve``. Curve reads come first, and a
table write takes the first cycle with no curve read.

A write to band b waits while any block with that band is between its start
and the push of its result. A block that starts in the cycle in which the
write checks its band holds the write back as well. Once the write has been
issued, a block that starts is priced with the new word, because its first
curve read comes many cycles later. Writes to the other band do not wait for
these blocks.

While a write waits for its band, the register interface holds its request,
so the node keeps the message and ring traffic through this node waits with
it. A host that reloads a band in use therefore stalls the ring until the
band is idle.

From release 1.5 the table, like every macro, is clocked only in a cycle in
which it is enabled. A table write still takes the first cycle with no curve
read, and its edge is the write's own, so the order and timing above are
unchanged. Nothing at the ports or in the registers differs from release
1.4: the gating changes when the macros draw clock power, not when they are
read or written (specification, Memories).

Loading and search
~~~~~~~~~~~~~~~~~~

A buffer belongs to one side at a time. The loader owns it until its frame
has ended, and the sequencer from then until two cycles after the block's
last source read. ``s_axis_tready`` is low while the loader has no free
buffer. With the other buffer free and the next frame's descriptor queued,
the loader takes that frame's first beat 2 cycles after the last beat of a
frame. The loader can take the first beats of a frame (up to 16, all in
the reference part) before the frame's descriptor is queued, and then waits
for the descriptor with ``s_axis_tready`` low. The sequencer waits while no
buffer holds a complete frame.

Results
~~~~~~~

The sequencer reserves a result entry before it starts a block, and does not
start one while both entries are reserved or full. A low ``res_ready``
therefore stops the search at the next block boundary and never drops a
result. Results leave in descriptor order.

When the port register is free, ``res_valid`` rises in the cycle after the
block's ``res_push`` (specification, Pipeline and the h* wait), 30 cycles
(31 at the ports of the top, behind its result stage) after the last issue
cycle of the subblock that decides the block's last pair: its last
subblock, or the subblock after which that pair is abandoned. A block held
for a result entry issues first 1 cycle after a result is taken at the
port.

Ring node
~~~~~~~~~

The node has one buffer, taken by the first message to arrive while it is
empty. A request for this unit, a request passing through and a response
from another node are served in that order of arrival. A request for this
unit keeps the buffer until its response has left on ``ring_out``, so the
node never holds a request and a response at once.

Errors
~~~~~~

- Framing. A frame whose ``tlast`` comes early or late gives its block the
  error flag, and the next frame starts after ``tlast`` unaffected (see the
  ENTRESOL-IFS specification, section Stream framing and errors).
- Table staging. A TABLE_HIGH write without a staged low half is answered
  with status 3 and changes nothing. A core reset clears the staging bit, so
  a low half written before it must be written again.
- Unknown register or read-only register written: status 1, nothing changes.
