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
t7 below), before run r1.

**Top.** The stages are full register slices of two entries (valid, data and
ready registered). The first synthesis (``make slice-synth``) gives 725 flops
and 376.1 um2 of cells besides the block.

====================  ==========  =====  =====
stage                 clock       width  flops
====================  ==========  =====  =====
u_desc_stage          clk         64     131
u_stream_stage        clk         129    261
u_res_stage           clk         64     131
u_ring_in_stage       ring_clk    48     99
u_ring_out_stage      ring_clk    48     99
reset synchronizers   both        1      2 + 2
====================  ==========  =====  =====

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
therefore aimed at 290 ps on the tree's estimated wires, which landed about
10 ps lower once routed (trial t6), inside the block's span.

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

=====  =======================================  ==================================================
trial  change                                   result
=====  =======================================  ==================================================
t1     first floorplan, grid as generated       M9 cut at the block's halo: the block's supply
                                                pins cut off from the grid (PSM-9098)
t2     M9 carried over the block                stages packed into the west channel, setup
                                                -0.79 ns at placement
t3     stage regions                            setup met at placement (+106 ps, ideal clocks)
t4     one tree for the stages, target 270 ps   stages at 257 to 344 ps, the result stage last
t5     a tree for each region, BUFx4f trunk     result stage at 371 ps
t6     SLVT BUFx12f trunk, target 270 ps        stages at 252 to 271 ps routed, below the block's
                                                span
t7     target 290 ps                            tree check 318.1 / 49.6 ps routed; sign-off: setup
                                                -6.8 ps at ``res_ready``, four trunk nets without
                                                parasitics, eight exceptions matching no path
=====  =======================================  ==================================================

Runs
----

**r1** is the plan's layout with what the trials and sign-off's first runs
on the top asked for:

- Repairs keep 30 ps of setup (``SETUP_SLACK_MARGIN``): trial t7 met setup
  by 72 ps after the tree and missed by 6.8 ps at sign-off on the result
  stage's ``res_ready`` select, which fans out to its 128 data muxes. Setup
  at SS is +68.1 ps through the Liberty in the first full sign-off run
  (``signoff-slice-1``) and +96.5 ps in r1's (``signoff-slice-2``).
- The trunk's nets are named apart from its buffers: sign-off's extraction
  read four nets that shared a buffer's name as unrouted.
- The crossing exceptions between ``clk`` and ``ring_clk``, and the
  memories' derate, apply only where the block's netlist is linked, since
  only the block's handshake crosses and only the block holds memories; with
  the Liberty model they matched nothing.
- The M9 straps carried over the block join the top's supply pins. Fed from
  the channels alone, the block's 90 mA a rail ran 80 um along thin M9 and
  sign-off read 7.9% (VDD) and 10.6% (VSS) at the block's centre; fed along
  every strap as in the block's own run, the top reads 0.19% and 0.27%
  (0.26% and 0.29% in r1's final layout).
- A BUFx16f drives every block input but the clocks, at its pin (265
  buffers). Some inputs run about 100 um inside the block before their first
  cell (``desc_data[8]`` reaches its first buffer at x = 98 um), and behind
  the stages' own drivers the model's hold at those pins read up to 10.3 ps
  better than the flat run at SS. Behind BUFx6f it was 9.4 ps, behind
  BUFx16f 6.6 ps and behind BUFx24 7.5 ps, so the difference is the model's
  lumped wire and not the driver, and BUFx16f stays.
- The views of release 2.0.1 were mended twice more (below), and the top was
  laid out again from each package.

The flow takes under a minute from synthesis to GDS, so each change was
judged on the routed top and its sign-off checks.

Views
-----

Three faults of release 2.0's views showed at the top, and release 2.0.1's
views mend them (``make x8-views-2.0.1``). Release 2.0's views, package and
configuration are rebuilt unchanged beside them (DR-53).

- The LEF repeated the 66 M9 supply straps as M9 obstructions (DR-51).
- The abstract writer grows and merges shapes, so its obstructions on M4
  and M5 covered or touched the signal pins: one rectangle equal to a pin,
  merged strips over whole rows of pins, and the block's own wire leaving
  each pin. Sign-off's routing check at the top gave 32 end-of-line markers
  between the top's wires on those pins and the block (DR-59). Release
  2.0.1's LEF keeps the default abstract away from the pin edges and the
  block's exact shapes near them, with every pin cut out of the
  obstructions and the block's own wire at each pin in that pin's port.
- The models had no hold check at ``rst_n`` and ``ring_rst_n``, since the
  block's own constraints treat its resets as asynchronous. The top drives
  them from its synchronizers, so they are clocked paths (flat hold 98.1,
  59.2 and 32.9 ps at SS, TT and FF at ``rst_n`` in run r1). Release 2.0.1's view
  constraints time them as clocked inputs, and every model now has setup and
  hold at both (DR-60).

Figures
-------

Run r1 (final DEF MD5 ``a1fc7ebb...``), its sign-off run
``signoff-slice-2`` (**SIGNOFF PASS**, 29 checks, recorded) and its own
checks. The block's run of release 2.0.1 on the same GDS and RTL,
``signoff-201-2``, gave **SIGNOFF PASS** with 29 checks.

Worst slack in ps, through the block's Liberty (sign-off) and flat through
both netlists and SPEFs (``make slice-flat``):

==========  =============  ==========  ============  =========
mode        setup Liberty  setup flat  hold Liberty  hold flat
==========  =============  ==========  ============  =========
func SS     +96.5          +28.8       +34.3         +22.9
func TT     +196.5         +186.9      +21.0         +18.2
func FF     +250.8         +231.1      +14.2         +14.1
shift SS    +883.9         +433.4      +33.1         +24.8
shift TT    +918.8         +600.5      +20.9         +18.2
shift FF    +937.1         +694.2      +14.3         +13.9
==========  =============  ==========  ============  =========

The flat run's worst setup lies inside the block (``u_hfilt``, 28.8 ps at
SS, as in the block's own run with its port budgets); the top's own worst is
the result stage's ``res_ready`` select. Its worst hold at FF is a ring
input port into the ring stage (14.1 ps).

Pins with the largest differences, Liberty less flat, in mode ``func``
(381 pins, 279 on ``clk`` and 102 on ``ring_clk``; 151 in ``shift``, within
1.2 ps):

==================  =======  ======  =========  =========  ==========
pin                 check    corner  Liberty    flat       difference
==================  =======  ======  =========  =========  ==========
``desc_data[38]``   hold     SS      311.8      304.9      +6.9
``desc_data[44]``   hold     SS      308.8      302.4      +6.4
``desc_data[11]``   hold     SS      326.2      320.9      +5.3
``desc_data[60]``   hold     SS      352.8      347.6      +5.2
``desc_data[14]``   hold     SS      310.7      305.6      +5.1
``desc_data[38]``   hold     TT                            +4.4
``desc_data[11]``   hold     FF                            +2.8
==================  =======  ======  =========  =========  ==========

The five pins at SS are over the bound of 5 ps (DR-61, open). Setup at the
same pins reads up to 7.9 ps lower through the model, within its bound of
25 ps. Three different drivers at the pins were tried (record Release
2.0.1, Runs); what remains is the model's lumped 100 um of wire inside the
block, which needs a buffer at each input pin in the block's own layout.

Clock of ``clk`` from the top's port, late derate:

==========================  ====================  ====================
sinks                       SS                    FF
==========================  ====================  ====================
block registers (8,653)     278.0 to 312.6 ps     172.4 to 198.8 ps
block macro clock pins      289.7 to 327.6 ps     175.4 to 198.6 ps
``u_desc_stage``            293.7 to 296.7 ps     159.6 to 162.1 ps
``u_stream_stage``          291.1 to 296.5 ps     158.4 to 162.1 ps
``u_res_stage``             286.3 to 287.8 ps     168.6 to 169.8 ps
``u_core_reset_sync``       270.4 ps              151.9 ps
flat insertion / skew       327.6 / 57.1 ps       198.8 / 46.9 ps
tree check, after the tree  324.5 / 49.6 ps       200.6 / 42.3 ps
tree check, routed          319.0 / 49.6 ps       195.5 / 42.8 ps
==========================  ====================  ====================

The ring stages arrive at 156.1 to 160.0 ps at SS against the block's ring
registers at 73.2 to 75.1 ps (no limit applies to ``ring_clk``).

=====================================  ===================================
figure                                 run r1
=====================================  ===================================
die                                    264.654 x 174.690 um, 46,232.4 um2
placed cells of the top                4,627 (725 flops)
cell area of the top                   654.6 um2
utilization of the core, block in      85.8%
wire                                   75,922 um
power on the workload, TT              64.21 mW (block 62.94, top 1.28)
IR drop, top's grid                    0.26% VDD, 0.29% VSS (limit 1%)
IR drop, block's own run               0.40% (limit 1%)
cycles a pair, two-filter search       573.6 (1,147.2 at four lanes)
cycles a pair, single-filter search    568.0 (1,136 at four lanes)
=====================================  ===================================

Own checks on r1: ``make slice-cts-check`` and ``slice-clock-check`` pass,
``slice-clock-check-fail`` fails on the placed database (skew), ``make
slice-grid-fail`` fails with the M9 offset half a pitch off, ``make
slice-scan-shift`` shifts all 18 chains with every memory unchanged and
``slice-scan-shift-fail`` fails on a cut link of chain 17, ``make
slice-equivalence`` proves the top's final netlist EQUIVALENT to its RTL
with the block a box and ``slice-equivalence-fail`` finds two swapped
result bits NOT-EQUIVALENT, ``make slice-stage-rate`` passes and fails on
the bubble copy, and ``make slice-flat-fail`` fails on its three cases.
``make slice-flat`` fails on the five pins above.

``signoff run signoff/ifs_slice.toml --release`` on the same layout gave
**SIGNOFF PASS** under the release bars, 30 checks with the record compared
(11 min 41 s).

Release 2.0's own configuration still passes under the lock's new limits
(the outline's 38,200 um2 and 1% of IR drop): ``signoff-x8-4``, **SIGNOFF
PASS**, 30 checks.

CI with the top's function checks, stage rate check and its flow through
global placement with an early sign-off run (``make ci``) passed on a clean
clone of commit ``efd6042`` with an empty HOME, alone on the machine, in 16
min 41 s.

Not done in this record: ``make signoff`` from a clean checkout of the
release commit, beside the lock.
