ENTRESOL-IFS integration notes
==============================

ENTRESOL-IFS is handed over as one hardened block, ``ifs``, of
227.664 x 141.750 um. These notes give what the chip's top level needs to
place, connect, time and verify it. Figures come from the routed run
``route-2`` and its sign-off run ``signoff-1`` (``runs/route-2.rst``).

Views
-----

``make views`` writes them into ``build/views`` from the routed database.
Each Liberty model and SPEF comes from a session with one corner loaded,
so that no view carries another corner's delays, and from the functional
SDC without its driving cells, so that the top's own drivers are not
counted twice.

=========================  ==================================================
file                       contents
=========================  ==================================================
``ifs.gds``                merged layout, macros as the kit's abstracts
``ifs.lef``                abstract: pins, obstructions, supply pins on M9
``ifs.v``                  routed netlist without fill and tap cells
``ifs.sdc``                constraints of mode ``func``
``ifs_slow.lib``           timing model at SS, 0.63 V, 100 C
``ifs_typical.lib``        timing model at TT
``ifs_fast.lib``           timing model at FF
``ifs_CORNER.spef``        extracted parasitics of each corner's session
=========================  ==================================================

The macros' timing views are typical only, so every path into or out of a
macro is an estimate at SS and FF. The models leave out path exceptions
with ``-through`` or ``-to``, so they may be tighter than the block.

Pins and edges
--------------

=================================  ========  ==================================
ports                              edge      clock and budget (specification)
=================================  ========  ==================================
``s_axis_*`` (stream)              west      ``clk``, 450 ps in and out
``desc_*`` (descriptors)           west      ``clk``, 500 ps in and out
``res_*`` (results)                east      ``clk``, 550 ps in and out
``clk``                            south     at the southwest corner
``ring_*``                          south     ``ring_clk``, 4 ns in and out
``rst_n``, ``ring_rst_n``          south     asynchronous, synchronized inside
``scan_*``                         south     shift mode only
=================================  ========  ==================================

Every port is registered inside the block, and every ready comes from a
register. Port delays count from the mean clock arrival at the registers,
as the constraints do, so the top's budget at each port is its share of the
period measured from that arrival.

Clocks
------

- ``clk`` (1.0 GHz) and ``ring_clk`` (100 MHz) are asynchronous. Only the
  ring node's handshake crosses between them.
- The block's tree on ``clk`` has a mean arrival of 270 ps at SS, 203 ps at
  TT and 166 ps at FF at the registers (sign-off's figures). The top
  balances its own registers on the port paths against these.
- Skew inside the block is 31 ps, and the registers on port paths lie
  within 13 ps of the mean.

Resets
------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and synchronized
inside the block. The interface description gives the ready windows around
each. The descriptor source and the stream source must be reset together
with ``rst_n``, so that after a core reset both restart at the first beat
of a new block.

Power
-----

VDD and VSS are reached on M9 straps across the whole block (31 and 32
shapes, 1.2 um wide, 7.2 um apart). Signals use M1 to M7 only, so the top
may route over the block on M8 and M9. The static drop inside the block was
0.84% at TT with every M9 shape fed (signoff-1); the top's drop adds to it.
Power on the sustained workload was 76.1 mW at TT, of which 59.8 mW is the
plan's figure for the nine macros.

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]`` while ``scan_en``
is high: fifteen on ``clk`` of 422 to 423 flops, and one of 112 flops on
``ring_clk``. The scan flops have only an inverted output, so some chains
invert from input to output. Shift runs at 100 MHz, and the memories are
not written during shift.
