First routed run (route-1)
==========================

The first run from the placed trial netlist to a GDS, and a full sign-off
run on it. It was made on the working tree of commit ``62c8256`` with the
first form of the clock-tree and routing stages, which commits ``b9a7de3``
and ``2027d70`` hold in their later form. The tree was the tree builder's
own from the ``clk`` pin, with each macro clock pin hung on the nearest
leaf net after it.

A first attempt stopped in global routing: 2,050 macro pins had no access
point, since each macro row sat flush with the core's top edge and its pins'
centres fell between the horizontal M4 tracks. The floorplan generator now
puts every macro pin on a track, and the floorplan check fails a pin off
them.

Flow stages to the GDS took under three minutes on eight threads; detailed
routing ended with no violation.

===================================  ==============================  ==========================
figure                               route-1                         cause found
===================================  ==============================  ==========================
placed cells (sign-off count)        41,999
setup slack, func, SS                +86.1 ps
hold slack, func, FF                 -14.7 ps (5 endpoints)          macro inputs, see below
clock insertion, skew (own, SS)      393 ps, 137 ps (estimated)      macros on leaf nets
clock-pin slew at TT                 146.8 ps, 41 pins over 60 ps    macros on leaf nets
DRC (judged rules)                   224 markers of M6.W.2           M8 straps 1.2 um wide
gate-level simulation                12 of 24 runs fail              bench checked power-on
crossings                            876 unlisted                    no entries yet
IR drop (static, own pins)           1.12%
===================================  ==============================  ==========================

What it decided:

- Macros hung on leaf nets loaded three leaves with up to 56 um of wire
  each: 393 ps of insertion and 147 ps of clock slew at a flop on one of
  them. Each macro now gets a buffer of its own, fed from the parent of the
  nearest leaf (``flow/post_cts.tcl``).
- Hold at ``u_loader.wr_data[86]`` into ``u_ref_w0_b1`` missed by 7 ps at SS
  and 15 ps at FF, where the flow's own estimate had met its 5 ps margin.
  The margin from the tree on is now 15 ps.
- Where an M5 strap meets a 1.2 um M8 strap, the via stack leaves an M6 pad
  1.2 um tall, over M6.W.2's 0.64 um. M8 straps are now 0.576 um wide at
  half the pitch.
- The twelve bench runs failed from random seed 3 only, at clk edge 2: the
  bench checked results and ring messages that the power-on state put out
  before the reset reached the registers. The specification defines the
  outputs from edge 5 of a reset; the bench now checks from there.
- The crossings between ``clk`` and ``ring_clk`` are now listed in the
  sign-off configuration.
