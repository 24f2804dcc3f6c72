Release 2.0.1: the block in a top of its own
============================================

Release 2.0.1 is release 2.0's block, unchanged (final DEF MD5 ``ac1027c6``),
handed over with mended views and used at a top level for the first time. The
top, ``ifs_slice``, stands for the encoder core's slice around the unit: the
block as ``u_ifs`` and the register stage of each neighbour that drives or
takes one of its interfaces. The top is laid out with the block as a macro of
its abstract, Liberty and GDS, signed off beside the block, and timed flat
through both levels' netlists and parasitics. The targets are those of the
requirements, now across the boundary: 1,000 ps at SS with 5% OCV and 30 ps of
setup uncertainty, hold at FF with 8 ps, modes ``func`` and ``shift``, flat
insertion at most 350 ps and skew at most 80 ps at SS from the top's ``clk``
port over every sink of both levels, SLVT at most 32%, IR drop at most 1% in
the top's grid and 1% inside the block, signals on M1 to M7 and supplies on
M8 and M9.

Plan
----

The plan was written from the top's first synthesis, release 2.0's views and
figures, and trial floorplans, placements and trees of the top (trials t1 to
t5 below), before run r1.

**Top.** The stages are full register slices of two entries (valid, data and
ready registered). The first synthesis (``make slice-synth``) gives 725 flops
and 376.1 um2 of cells besides the block.

==================  ==========  =====  =====
stage               clock       width  flops
==================  ==========  =====  =====
u_desc_stage        clk         64     131
u_stream_stage      clk         129    261
u_res_stage         clk         64     131
u_ring_in_stage     ring_clk    48     99
u_ring_out_stage    ring_clk    48     99
reset synchronizers both        1      2 + 2
==================  ==========  =====  =====

**Outline and placement.** ``flow/slice_floorplan.py`` reads the block's
abstract and places the block at (15.552, 11.520) um in its own orientation.
That origin is a multiple of 0.576 um across and 0.192 um up, where the tracks
of every routing layer repeat, so the block's pins lie on the top's tracks.
The channels are sized for the stages at about a third of their rows:

=========  ==========  ============================================
channel    width       holds
=========  ==========  ============================================
west       14.47 um    stream and descriptor stages
east       9.50 um     result stage
south      10.44 um    ring stages, reset synchronizers, clock root
north      2.25 um     the core's edge only
=========  ==========  ============================================

The die is 264.654 x 174.690 um (46,232.4 um2), 1.08 um from die to core.
Each port faces the block pin of its name, so a stage sits on a straight run:
descriptors and stream on the west edge on M4 at y = 35.3 to 81.0 um, results
on the east edge on M4 at y = 30.2 to 54.3 um, the ring on the south edge on
M5 at x = 228.6 to 246.3 um. ``clk`` is at x = 2.988 um on the south edge, the
south-west corner, 33 um from the block's clock pin at (24.588, 11.520) um.
The top's scan bits 16 and 17 sit on the south edge west and east of the
block. Rows stop 1.2 um from the block, and no cell stands there, so the
router reaches every pin. In trials t1 and t2 the placer packed all five
stages into the west channel, which left the result stage 250 um from its
pins (setup -0.79 ns at placement), so each stage's flops are held to a region
beside their pins: west (1.08 to 14.35 by 29.3 to 87.0 um), east (255.27 to
263.57 by 24.2 to 60.3 um), ring (214.8 to 262.3 by 1.1 to 10.3 um), and the
core reset synchronizer beside ``rst_n`` (139.5 to 163.5 by 1.1 to 10.3 um).
Trial t3 met setup at placement by 106 ps with ideal clocks.

**Clock.** Inside the block the latest sink arrives at 313.8 ps at SS routed
(325.7 ps right after the tree), counted from its ``clk`` pin with the limits'
port driver (BUFx4, about 25 ps). The same driver stands at the top's port, so
it is counted once: at the top it drives the port net, which runs by wire to
the block's pin. The block's sinks then arrive at the block's own figures plus
the top's wire from the port to the pin, about 4 ps on 33 um.

The top's registers sit on a branch of their own, delayed to the block's
register arrival. The bases for that delay at SS are the Liberty's clock tree
path arcs (221.7 to 281.3 ps, without the driver), sign-off's mean of 260.0 ps
at the registers, the view SDC's 256.873 ps, and the block's routed clock
report (registers 264.2 to 298.8 ps, macros up to 313.8 ps). A stage earlier
than the block's earliest register widens the skew and, at FF, misses hold at
the block's inputs, whose hold arcs reach 117.0 ps (the port budgets' minimum
is 0 ps); a stage later than the latest widens the skew too. The branch is
therefore aimed at 290 ps on the tree's estimated wires, which landed 10 ps
lower once routed in trial t5, inside the block's span.

``flow/slice_cts_pre.tcl`` takes the block's pin off the tree builder's nets,
puts a root buffer beside each port, runs a trunk of SLVT BUFx12f buffers 60 um
apart along the south channel, and gives each stage region a root buffer and a
net of its own, which the tree builder builds. ``flow/slice_post_cts.tcl`` then
adds buffers ahead of each region's root until its mean arrival lies within
half a buffer of the target. Trial t4 had one tree over all 525 ``clk``
stage flops: it spread them over 257 to 344 ps, the result stage 250 um from
the root last, so each region now has its own tree. If the tree builder were
left to balance to the block's pin, it would take that pin for a sink at no
insertion and clock the stages about 100 ps from the port, 170 to 200 ps ahead
of the block's registers: skew over 200 ps, and hold misses at every block
input at FF. The ring stages need no delay (the block's ``ring_clk`` registers
arrive at 43.7 to 49.5 ps by the Liberty, and the ring runs at 10 ns).

Expected at SS: stages at about 280 ps, the block's sinks at 268 to 318 ps,
flat insertion about 318 ps and skew about 52 ps. At FF the stages' delay is in
cells, which speed up more than the block's wire-heavy tree: stages at about
150 to 165 ps against the block's 168 to 195 ps, skew about 45 ps. Hold at
the block's inputs at FF then rests on the Liberty's hold arcs with the
stages' clock-to-output, about 30 ps of margin before repair.

Before routing, ``make slice-cts-check`` times the top's registers after the
tree and takes the block's sinks from its routed clock report at the same
corner, moved by the top's wire. After routing ``make slice-clock-check`` does
the same on extracted wires, and ``make slice-flat`` times both netlists.

**Supplies.** The top's grid is the block's: rails on M1 and M2, straps on M5
and M6, M8 across and M9 upright, M8 and M9 at the block's widths and pitches.
Release 2.0's abstract repeats the block's 66 M9 supply straps as obstructions
(DR-51); release 2.0.1's abstract is written without them
(``x8-views-2.0.1``). The top's M9 offset (3.152 um from the core's edge) puts
each top strap over the block's strap of the same net, VSS first at
x = 18.032 um. The grid generator still stops M9 at the block's halo, so
``flow/slice_pdn_block.tcl`` carries each strap across the block, over the
block's 33 VDD and 33 VSS strap shapes, and fails if any block strap has no top
strap over it. M5, M6 and M8 stop at the block, whose abstract obstructs them.
The block is thus fed at every M9 shape as in its own run (0.40%), and the
top's own cells draw a few mW from short straps: a top drop of a few tenths of
a percent is expected, within its 1%.

**Targets.** None is out of reach on these figures. Flat insertion has about
30 ps of margin and skew about 28 ps.

Trials
------

=====  =====================================  ===================================================
trial  change                                 result
=====  =====================================  ===================================================
t1     first floorplan, grid as generated     M9 cut at the block: block pins cut off (PSM-9098)
t2     M9 carried over the block              stages packed west, setup -0.79 ns at placement
t3     stage regions                          setup met at placement (+106 ps, ideal clocks)
t4     one stage tree, target 270 ps          stages 257 to 344 ps, east stage last
t5     region trees and trunk, target 270 ps  stages 266 to 283 ps routed; flat estimate 318 ps
=====  =====================================  ===================================================
