ENTRESOL-IFS integration notes
==============================

ENTRESOL-IFS is handed over as one hardened block, ``ifs``. These notes give
what the chip's top level needs to place, connect, time and verify it.
Figures come from the routed run ``route-3`` and its sign-off run
``signoff-2`` (``runs/route-3.rst``) unless another run is named; the
release record ``runs/release-1.0.rst`` repeats them for the released
commit.

Release 2.0
-----------

Release 2.0 is release 1.5 with eight interpolation lanes (LANES = 8), laid
out anew at 1.0 GHz in an outline of its own (record Release 2.0: the
eight-lane derivative, x8-1). Every result is release 1.5's, bit for bit,
in both searches, and a pair takes half the cycles. The sections from
Outline on describe releases 1.0 to 1.5, with each later release's
differences in its own section. For release 2.0 the figures of this
section take their place.

Release 2.0 is not a drop-in for releases 1.0 to 1.5, because the die and
the pin positions change.

- The die is (0, 0) to (238.518, 159.840) um, 38,124.7 um2 (releases 1.0
  to 1.5: 219.348 x 147.150 um), and the core (1.080, 1.080) to (237.438,
  158.760) um. The macros keep their row along the north edge with the
  curve table at the north-east corner, and the routing layers are the
  same.
- The ports and their names are release 1.5's, and so are the pin edges
  and the order of the groups along them. Every group is placed anew in
  the regions below, in um along the edge from the die's origin, and the
  LEF abstract gives each pin's place.

=========================================  ========  ===============
ports                                      edge      region
=========================================  ========  ===============
``s_axis_*`` (stream), ``desc_*``          west      4.08 to 69.6
(descriptors)
``res_*`` (results)                        east      4.08 to 64.152
``clk``, alone at the west end             south     2.08 to 9.08
``ring_*``, ``rst_n``, ``ring_rst_n``,     south     12.08 to 234.438
``scan_*``
=========================================  ========  ===============

The register map is release 1.5's, and ID reads 49465331 in both sizes.
Software cannot tell a four-lane block from an eight-lane one by any
register. The system must therefore know which of the two it instantiated,
for example to budget its throughput.

``clk`` runs at 1.0 GHz, as in releases 1.0 and 1.1 (releases 1.2 to 1.5
run at 833.3 ps). ``ring_clk``, the shift clock and the port budgets in ps
are unchanged. The throughput at 1.0 GHz is:

==================================  ==================  ====================
figure                              two-filter search   single-filter search
==================================  ==================  ====================
cycles a pair, 64x64 back to back   573.6               568.0
the same counted at four lanes      1,147.2             1,136
cycles between 64x64 results        2,868               1,704
64x64 results a second              348,700             586,900
release 1.5 at 1.2 GHz              210,200             352,100
==================================  ==================  ====================

Small blocks ahead of large frames can wait for the stream, which then sets
the rate (specification, Stream-bound blocks).

The clock tree is built as release 1.5's with three changes (specification,
Clock tree). The macros' clock pins are still the latest sinks, but now
within 15 ps of the latest register after the tree, where release 1.5's
trailed by 32.5 ps. Arrival of ``clk``, late derate:

==========================  ==================  ==================
figure                      after the tree      routed (extracted)
==========================  ==================  ==================
registers at SS             286.1 to 310.8 ps   270.8 to 298.8 ps
gated registers at SS       278.7 to 304.7 ps   264.2 to 292.8 ps
macro clock pins at SS      290.0 to 325.7 ps   275.9 to 313.8 ps
insertion / skew at SS      325.7 / 47.0 ps     313.8 / 49.5 ps
insertion / skew at FF      200.3 / 28.1 ps     190.4 / 26.4 ps
==========================  ==================  ==================

The figures come from ``make x8-cts-checks`` and ``make x8-own-checks``,
against limits of 350 ps of insertion and 80 ps of skew. Routed, release
1.5's macro pins arrived at 311 to 334 ps at SS.

The scan chains keep their 16 ports and their clocks. The 8,765 flops
make chains 0 to 14 on ``clk`` with 576 or 577 flops each, and chain 15 on
``ring_clk`` with 112 (``make check-floorplan`` on the placed database).

The spares are release 1.3's mix on the same grid over the new core, 70
groups and 1,400 cells, listed by ``make x8-spares-check``.

The views and package are release 2.0's own, in ``handoff/2.0/`` with the
same files as ``handoff/1.5/``. ``make package-2.0`` builds them, and
``make package-check-2.0`` holds them and the views kept under
``build/x8/views`` to the manifest.

Power, IR drop and port timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off run ``signoff-x8-3`` on the workload at TT, 1.0 GHz:

==================================  ==========================================
figure                              release 2.0
==================================  ==========================================
power                               62.9 mW (release 1.5: 58.4 at 833.3 ps)
internal / switching / leakage      19.4 / 8.3 / 1.28 mW
sequential / combinational / clock  9.57 / 6.83 / 5.09 mW
macros                              41.4 mW: each reference bank 5.15 mW
                                    (clocked in 35.9% of cycles), each source
                                    macro 4.63 (18.0%), the curve table 2.34
                                    (7.8%)
energy per 64x64 result             180 nJ (release 1.5: 278)
static IR drop per rail             0.40%
==================================  ==========================================

The macros' figures hold the models' own power and the configuration's 4
mW (2 mW for the table), as for every release. On 64x64 blocks back to
back, with no table load, the plan estimates about 67 mW; this was not
measured.

Timing at the ports, from the same run: the mean clock arrival at the
registers that the view SDCs' port budgets count from is 260.0 ps at SS,
199.3 ps at TT and 166.8 ps at FF, and the port skew is 14.6 ps at SS
(limit 50 ps). Setup in mode ``func`` is +35.2 ps at SS and hold +13.8 ps at
FF; in mode ``shift`` +440.0 ps and +13.8 ps. The macros' clock pins
arrive at 275.9 to 313.8 ps at SS and 167.0 to 190.2 ps at FF on the
flow's extraction (``make x8-macro-timing``), hold at their inputs is at
least +15.5 ps at FF, and their clock transition is 64 to 67 ps at SS.

Release 2.0.1 and the top level
-------------------------------

Release 2.0.1 is release 2.0's block with the same RTL, layout and GDS,
handed over with a mended LEF abstract and mended timing models. The
package is in ``handoff/2.0.1`` with its manifest, and ``make
package-check-2.0.1`` holds its 18 files to it (0 differ). Release 2.0's
views and package in ``handoff/2.0`` are unchanged, but a top should take
release 2.0.1's. The block's own sign-off run of release 2.0.1,
``signoff-201-1``, passes all 29 checks with release 2.0's slack (+35.2 ps
of setup at SS, +13.8 ps of hold at FF).

=========================  ==============================  ===================================
view                       release 2.0                     release 2.0.1
=========================  ==============================  ===================================
LEF abstract               the 66 M9 supply straps         supply pins kept out of the
                           repeated as obstructions, and   obstructions, and near each pin the
                           obstructions on M4 and M5 that  block's exact shapes with the pin
                           cover or touch signal pins      cut out and the block's own wire at
                           (1,206,111 bytes)               the pin in its port (about 1.21 MB)
Liberty models, view SDCs  ``rst_n`` and ``ring_rst_n``    both timed as inputs of their
                           asynchronous, setup only        clock, with setup and hold
GDS, netlist, SPEF         release 2.0's                   release 2.0's
=========================  ==============================  ===================================

``rst_n`` is now an input of ``clk`` with a 500 ps budget and ``ring_rst_n``
one of ``ring_clk`` with 4,000 ps, counted from the mean clock arrival as
the other inputs are, with a minimum of 0 ps. The block still synchronizes
both resets inside, and the Resets section below holds as it stands.

The first top to use the block is ``ifs_slice`` (specification, Top level).
It puts a full register stage on each of the block's five interfaces and
synchronizes both resets for them. It was laid out around the block as a
macro of its abstract, Liberty model and GDS, signed off beside the block,
and timed flat through both levels' netlists and parasitics (record Release
2.0.1). The rest of this section gives what that top needed, which any top
around the block will need as well. Figures are from run r1 on release
2.0.1's block and its flat timing (``make slice-flat``) or from the top's
sign-off run ``signoff-slice-2``, as named. The top now holds release 2.1's
block; the section Release 2.1 below gives what changed with it.

=====================================  ========================================
item (signoff-slice-2)                 value
=====================================  ========================================
die                                    264.654 x 174.690 um, 46,232.4 um2, core
                                       1.08 um in from the die
block ``u_ifs``                        at (15.552, 11.520) um, R0
channels around the block              west 14.47, east 9.50, south 10.44,
                                       north 2.25 um
placed cells                           4,627: 725 flops, 1,956 repair and
                                       boundary buffers (mostly hold at the
                                       ports), 69 clock buffers, 1,867 logic
                                       cells and inverters
cell area, utilisation                 654.6 um2, 85.8% of the core with the
                                       block
wire                                   75,922 um
power on the workload, TT              64.21 mW: the block 62.94 mW (its own
                                       run), the top's cells 1.28 mW (clock
                                       0.42 mW)
=====================================  ========================================

The top's sign-off reads the block's own run for its levels check. DRC on
the merged GDS gave 0 violations and LVS passed in ``signoff-slice-2``.

Pin access and keep-outs
~~~~~~~~~~~~~~~~~~~~~~~~

- The block's origin is a multiple of 0.576 um across and 0.192 um up,
  where the tracks of every routing layer repeat, so each block pin lies on
  a track of the top.
- Rows stop 1.2 um from the block and no cell is placed in that halo, so
  the router can reach every pin.
- Each port of the top faces the block pin of its name, so each stage sits
  on a straight run (table below). Each stage's flops are held to a region
  beside its pins. Without the regions the placer packed all five stages
  into the west channel, 250 um from the result pins (setup -0.79 ns at
  placement, trial t2).
- The top must use release 2.0.1's abstract. Release 2.0's obstructions
  covered or touched the signal pins on M4 and M5, and sign-off's routing
  check of the top gave 32 end-of-line markers against ``u_ifs`` (8 on M4,
  24 on M5).
- A BUFx16f drives every block input except the clocks, at its pin (265
  buffers, ``dont_touch``). In release 2.0.1 some inputs run about 100 um
  of wire inside the block before their first cell, which the model lumps
  at the pin. In run r1 the top's repair still put a smaller buffer after
  the BUFx16f at 16 of them, and behind those the model's hold read up to
  6.9 ps better than the flat run (see Boundary timing). Release 2.1
  buffers each input at its pin inside the block, and in run r2 no repair
  buffer stands between a BUFx16f and a ``desc_data`` pin.

=================================  ==========  ===========================  =====
ports                              edge        along edge (um)              layer
=================================  ==========  ===========================  =====
``desc_*``, ``s_axis_*``           west        y = 35.3 to 81.0             M4
``res_*``                          east        y = 30.2 to 54.3             M4
``ring_*``                         south       x = 228.6 to 246.3           M5
``clk``                            south       x = 2.988, 33 um from the    M5
                                               block's pin at (24.588,
                                               11.520)
=================================  ==========  ===========================  =====

===================  ======================================  ===============================
region               stages                                  box (um)
===================  ======================================  ===============================
west                 ``u_desc_stage``, ``u_stream_stage``    1.08 to 14.35 by 29.3 to 87.0
east                 ``u_res_stage``                         255.27 to 263.57 by 24.2 to 60.3
ring                 ``u_ring_in_stage``,                    214.8 to 262.3 by 1.1 to 10.3
                     ``u_ring_out_stage``
core reset           ``u_core_reset_sync``                   139.5 to 163.5 by 1.1 to 10.3
===================  ======================================  ===============================

Clock tree of the top
~~~~~~~~~~~~~~~~~~~~~

The block's ``clk`` and ``ring_clk`` pins are fed by wire from the top's
ports and kept off the tree builder's nets. The block's own clock figures
count the port driver that its limits name (BUFx4). At the top the same
driver stands at the top's port and drives the top's wire and the block's
pin, so it is counted once, and the block's sinks arrive at their own
routed figures plus the top's wire (5.2 ps routed, 10.7 ps on the tree's
estimate).

The top's registers sit on a branch of their own. A root buffer stands
beside each port, a trunk of SLVT BUFx12f buffers runs along the south
channel in 60 um steps, and each stage region has a root and a tree of its
own. After the tree, buffers ahead of each region's root bring it to the
block's register arrival, 290 ps at SS on estimated wires (4 in the west
region, 5 at the core reset synchronizer, 1 in the east). A tree builder
left to balance the top would take the block's pin for a sink at no
insertion and clock the stages near the port, far ahead of the block's
registers. One tree over all stages spread them from 257 to 344 ps, with
the east stage last (trial t4).

Arrival of ``clk`` from the top's port, flat, with the late derate (run
r1):

==========================  =====================  ==================
sinks                       SS                     FF
==========================  =====================  ==================
block registers             278.0 to 312.6 ps      172.4 to 198.8 ps
                            (mean 291.1 ps)
block macro clock pins      289.7 to 327.6 ps      175.4 to 198.6 ps
``u_desc_stage``            293.7 to 296.7 ps      159.6 to 162.1 ps
``u_stream_stage``          291.1 to 296.5 ps      158.4 to 162.1 ps
``u_res_stage``             286.3 to 287.8 ps      168.6 to 169.8 ps
``u_core_reset_sync``       270.4 ps               151.9 ps
insertion / skew            327.6 / 57.1 ps        198.8 / 46.9 ps
==========================  =====================  ==================

The limits are 350 ps of insertion and 80 ps of skew at SS. ``ring_clk``
has no limit. Its stages need no delay, and they arrive at 156.1 to 160.0
ps at SS (85.0 to 88.1 ps at FF) against the block's ring registers at 73.2
to 75.1 ps (41.9 to 43.5 ps).

Before routing, ``make slice-cts-check`` times the top's sinks after the
tree against the block's sinks from its routed clock report at the same
corner, moved by the top's wire. ``make slice-clock-check`` does the same
on extracted wires and reads 319.0 / 49.6 ps at SS and 195.5 / 42.8 ps at
FF (run r1; 324.5 and 200.6 ps right after the tree). It reads 8.6 ps under
the flat run at SS, because it leaves out the larger load that the port
driver sees at the top.

At FF
~~~~~

The stages' clock delay is mostly in cells, while the block's tree is heavy
with wire. Cells speed up more than wire from SS to FF, so stages that lie
inside the block's span at SS run ahead of the block's earliest register
at FF: the result stage by 3 to 4 ps, the stream and descriptor stages by 10
to 14 ps and the core reset synchronizer by 21 ps (table above). Hold at the block's inputs at FF then rests
on the stages' clock-to-output and the boundary buffers, and the flat run
gives +14.1 ps of hold in mode ``func`` at FF, worst at a ring input port. A
tree balanced at SS alone must therefore be checked for hold at FF with the
block's FF arrivals, which both tree checks take.

Supply grid
~~~~~~~~~~~

The top's grid is the block's: rails on M1 and M2, straps on M5 and M6, M8
across and M9 upright, M9 1.2 um wide at a pitch of 7.2 um for each net
with VSS and VDD 3.6 um apart. The top's M9 must lie on the block's M9
straps of the same net. Its offset is therefore the distance from the
core's west edge to the centre of the block's first VSS strap, modulo the
pitch. That strap starts at x = 18.032 um, so the offset is (18.032 + 0.6 -
1.08) mod 7.2 = 3.152 um. Moved by 3.6 um, every top strap lies on a block
strap of the other net (``make slice-grid-fail``).

The grid generator stops M9 at the block's halo, since the block's M9
supply pins lie where the straps would run. ``flow/slice_pdn_block.tcl``
carries each strap across the block over the block's 33 VDD and 33 VSS
strap shapes, adds the carried pieces to the top's supply pins, and fails
if a block strap has no top strap over it. M5, M6 and M8 stop at the
block, whose abstract obstructs them, so M8 runs only outside the block.

Static drop on the workload at TT (limit 1% in the top's grid and 1% inside
the block):

=========================================  ======  ======
case                                       VDD     VSS
=========================================  ======  ======
fed from the channels (signoff-slice-1)    7.9%    10.6%
carried straps as pins (signoff-slice-2)   0.26%   0.29%
the block's own run (signoff-x8-3)         0.40%   0.40%
=========================================  ======  ======

Fed from the channels alone, the block's worst drop lies at its centre.

Resets and scan
~~~~~~~~~~~~~~~

- ``rst_n`` enters the top's ``u_core_reset_sync`` and ``ring_rst_n`` its
  ``u_ring_reset_sync``. Each synchronized reset resets its domain's stages
  and, inverted, drives the block's reset pin of that domain. The block
  synchronizes it again, so it leaves reset four edges after the stages.
  The top's edges are given in the specification (Top level).
- The block's reset pins are driven from flops of the top and so are
  clocked paths. Release 2.0.1's models time them, and the flat hold at
  ``rst_n`` is 98.1, 59.2 and 32.9 ps at SS, TT and FF (run r1).
- Each reset port of the top must be held low for at least four edges of
  its clock. A shorter pulse releases a stage before the block has been
  reset, and a beat is lost or leaks through.
- ``scan_in[15:0]`` and ``scan_out[15:0]`` connect straight to the block's
  16 chains. Chain 16 holds the top's 525 ``clk`` flops and chain 17 its
  200 ``ring_clk`` flops, on scan bits 16 and 17. ``make slice-scan-shift``
  shifts all 18 chains at the top's ports on the top's and the block's
  final netlists, with every memory unchanged.

Boundary timing
~~~~~~~~~~~~~~~

Sign-off times the top with the block as its Liberty model. The flat run
(``make slice-flat``, run r1) times both levels' final netlists and SPEFs
with the top's constraints in each mode and corner. Worst slack in ps:

===========  ==========  ==========  ==========  ==========
mode         setup flat  setup       hold flat   hold
                         Liberty                 Liberty
===========  ==========  ==========  ==========  ==========
func SS      +28.8       +96.5       +22.9       +34.3
func TT      +186.9      +196.5      +18.2       +21.0
func FF      +231.1      +250.8      +14.1       +14.2
shift SS     +433.4      +883.9      +24.8       +33.1
shift TT     +600.5      +918.8      +18.2       +20.9
shift FF     +694.2      +937.1      +13.9       +14.3
===========  ==========  ==========  ==========  ==========

The Liberty columns are from ``signoff-slice-2``. The flat run's worst setup is inside
the block (``u_hfilt``), which the model does not show. Its worst hold is
the block's memory write data at SS and a ring input port of the top at
FF. Sign-off
takes one Liberty model a corner for a hardened block, not one a mode, so
in mode ``shift`` it times the block through its functional model with no
scan arcs. The flat run times the block's chains at the top in shift.

``make slice-flat`` also compares the model with the flat run pin by pin:
setup and hold at each input and clock to output at each output, the
Liberty at most 5 ps above and 25 ps below the flat run. That covers 381
pins in mode ``func`` (279 on ``clk``, 102 on ``ring_clk``) and 151 in
``shift``.

=============================  ========  ===============================================
models                         failures  where
=============================  ========  ===============================================
release 2.0                    34        12 reset hold checks missing (``rst_n``,
                                         ``ring_rst_n``, both modes, three corners), 22
                                         ``desc_data`` hold checks up to 10.3 ps
                                         optimistic at SS and TT
release 2.0.1                  5         ``func`` hold at SS on ``desc_data`` bits, the
                                         Liberty 5.1 to 6.9 ps above flat (BUFx16f at
                                         the block's inputs)
release 2.1 (run r2)           0         every pin within +0.65 and -1.15 ps of flat
release 2.0 (run r2, release   12        the 12 reset hold checks missing
2.0's block in ``u_ifs``)
release 2.0.1 (the same)       0         every pin within +1.52 and -1.97 ps of flat
=============================  ========  ===============================================

The last two rows are ``make slice-flat-2.0`` and ``make slice-flat-2.0.1``:
r2's top with release 2.0's netlist and SPEF in ``u_ifs``, timed flat
against the models of ``handoff/2.0`` and ``handoff/2.0.1``.

With release 2.0.1's models the largest differences elsewhere are +4.4 ps
at TT and +2.8 ps at FF in ``func``, and within 1.2 ps in ``shift``. In
``shift`` 246 functional pins have no check in the model, since the block's
shift constraints hold them constant. They are timed flat (worst hold 85.4
ps) and listed, not failed.

With release 2.0.1's models the 5 ``desc_data`` pins fail in run r1
(DR-61, closed in release 2.1). In release 2.0.1 these inputs run about 100
um of wire inside the block before their first cell (``desc_data[8]``
reaches ``rebuffer531`` at x = 98 um), about 2 kohm and 23 fF that the
model lumps into the pin's capacitance (16.5 to 23.9 fF in the model at
such pins). In r1 the top's repair put a BUFx3 to BUFx6f after the BUFx16f
at 16 of those pins, and the five that fail are among them (four behind a
BUFx3): behind a weak driver the lumped capacitance costs the model the
most delay, which reads as hold. The drivers tried at the pins while r1
was made, each with the top laid out again, changed the difference only a
little; whether the repair put buffers after them in those trials was not
recorded:

=====================  ============================
driver put at the pin  model above flat, hold at SS
=====================  ============================
the stages' own        10.3 ps
BUFx6f                 9.4 ps
BUFx16f (kept)         6.6 ps
BUFx24                 7.5 ps
=====================  ============================

In r2 the BUFx16f drives every ``desc_data`` pin with no buffer after it,
and with release 2.0's block in ``u_ifs`` release 2.0.1's models pass
(table above). The flat hold at the five pins is 302 to 348 ps in run r1.
A top on release 2.0.1's block should keep its repair off the nets from its
drivers to the block's pins, or time the block flat at ``desc_data``.
Release 2.1 puts a buffer at each input pin inside the block (section
Release 2.1).

Release 2.1
-----------

Release 2.1 is release 2.0.1 with a BUFx4f beside each input pin of the
block but ``clk`` and ``ring_clk`` (265 buffers), put into release 2.0's
routed layout (``runs/slice-2.rst``). Function, registers, clock tree,
spares, outline, pin names and pin positions are release 2.0's, so it is a
drop-in for release 2.0.1 at the top. For the top level it differs in these
points.

- Each input but the clocks now meets its buffer within 6.92 um of its pin
  (``make x8-21-buffer-check`` holds it to 10 um). The models' input
  capacitance at SS is 1.07 to 2.12 fF at those 265 pins, against 0.42 to
  23.9 fF in release 2.0.1, where some pins carried up to 118.6 um of the
  block's wire. The clocks' pins are unchanged (8.18 and 2.78 fF).
- Each input pin's port in the LEF is the block's new wire at the pin, as
  release 2.0.1's abstract gives it; the obstructions follow the new
  wiring. The abstract is mended and covered as release 2.0.1's.
- The models follow the flat timing at every pin within the bounds (table
  Boundary timing above, run r2, where a BUFx16f drives each input pin).
  Behind a weak driver at the pin, such as the BUFx3 of run r1, they were
  not measured; with at most 2.12 fF at a pin there is little to lump.
- GDS, netlist and SPEF are new. The package is ``handoff/2.1`` with its
  manifest (``make package-check-2.1``), and the block's own sign-off run
  ``signoff-x8-21`` passes all 29 checks: setup +35.1 ps at SS, hold +13.8
  ps at FF, 67,109 placed cells, 10,038.9 um2 of cells, 0.40% of IR drop.

The top ``ifs_slice`` was laid out again around release 2.1's block (run
r2) with release 2.0.1's top flow, floorplan, hooks and constraints, and
the BUFx16f at each block input kept. Its sign-off run ``signoff-slice-3``
passes all 29 of its checks (0 DRC violations on the merged GDS, LVS
clean). Worst slack in ps, sign-off's through the model and the flat run's
(``make slice-flat``):

===========  ==========  ==========  ==========  ==========
mode         setup flat  setup       hold flat   hold
                         Liberty                 Liberty
===========  ==========  ==========  ==========  ==========
func SS      +27.1       +48.6       +23.0       +35.3
func TT      +149.2      +163.4      +18.4       +20.7
func FF      +200.0      +223.5      +13.2       +13.7
shift SS     +433.4      +863.6      +25.0       +38.7
shift TT     +600.5      +905.7      +18.4       +22.5
shift FF     +694.2      +928.9      +15.0       +14.8
===========  ==========  ==========  ==========  ==========

The flat run's worst setup is again inside the block. The model's worst
setup is the ``res_ready`` port into the top's result stage, whose path
holds four of the top's hold buffers (+97.6 ps in run r1). The flat clock
at SS from the top's ``clk`` port has 328.2 ps of insertion and 56.9 ps of
skew (r1: 327.6 and 57.1). The top's own cells are 4,580 (r1: 4,627), 637.0
um2 of cells and 74,643 um of wire, and the workload draws 64.21 mW at TT,
62.95 mW of it in the block. Die, block position, channels, stage
regions, the tree's plan, the grid and the reset and scan arrangement of
section Release 2.0.1 and the top level are set by the top's flow and are
the same in run r2; the figures given there are run r1's.

Release 1.5
-----------

Release 1.5 is a new layout of release 1.4's function at the same 833.3 ps
(``runs/power-1.rst``). For the top level it differs in these points.

- Function, registers, ports, pin shapes, pin order and outline are
  release 1.4's: every result and cycle count is the same in both searches,
  and sign-off's frozen check found ports, pins, pin order and outline
  unchanged against release 1.4's DEF. Cells, tree and routing are new, so
  the masks are all new.
- Each SRAM macro is clocked through a clock gate of its own, enabled by
  its chip enable, so an idle macro draws no clock power. Nothing of this
  is seen at the ports.
- Power on the workload at TT falls from 83.7 to 58.4 mW (sign-off run
  ``signoff-lp1``): 39.6 mW in the macros (release 1.4: 64.7 mW), 8.4 mW
  sequential, 5.4 mW combinational and 4.9 mW in the clock tree; 16.4 mW
  internal, 6.7 mW switching and 1.25 mW leakage. The static drop falls
  from 0.97% to 0.41% per rail, computed at that power.
- The macros' clock pins arrive later, behind the gates: 311 to 334 ps at
  SS and 182 to 195 ps at FF (release 1.4: 292 to 316 ps and 173 to 191 ps).
  Insertion and skew at SS are 334.1 and 58.1 ps (own check).
- Port timing: the mean clock arrival at the registers at SS is 267.3 ps
  (release 1.4: 266.6 ps) and the port skew 8.4 ps (15.4 ps), so the view
  SDCs move by under 1 ps. Inside the block the worst input path
  (``res_ready``) meets setup at SS with 22.0 ps, against 34.0 ps for the
  worst path of release 1.4, because the repairs now stop at sign-off's
  slack; hold at FF is 14.1 ps.
- The views and package are release 1.5's own (``handoff/1.5/``).

Release 1.4
-----------

Release 1.4 is release 1.3 with the single-filter search (CTRL bit 1),
made in release 1.3's spare cells and metal (``runs/eco-2.rst``). It
replaces release 1.3 on the same masks below M1's vias: the wells,
implants, active, gates, contacts, cells and fill are release 1.3's, and
so are the supply layers. For the top level it differs in these points.

- CTRL bit 1, ``single_filter``, resets to 0 and reads back beside bit 0.
  With it set, a block is searched over pairs 0, 4 and 8 only, in three
  pairs' cycles (1,136 cycles a pair of 64x64 blocks back to back). With
  it clear, every result and cycle count is release 1.3's. The sequencer
  takes the bit when it starts a block, so a CTRL write never waits and
  never changes a block already started; a descriptor queued but not yet
  started when the write is accepted is searched the new way (interface
  description, section Registers).
- The masks that change are M2 to M7 and V1 to V6; M1, every base layer,
  M8, M9, V7 and V8 are release 1.3's (``make eco2-layers``).
- 33 spares are used, in ten groups (``flow/eco2_map.txt``): 9 AO221, 8
  AO32, 5 OR2, 3 AND2, 2 OAI21, 2 INV, NAND2, NOR2, XNOR2 and one scan
  flip-flop, ``spare_21_15``, which holds CTRL bit 1 on chain 14 (424
  flip-flops now). 868 spare cells are left, with 52 flip-flops, and every
  register still has a free flip-flop and a free gate within 17.7 um
  (``make eco2-spares-check``).
- Nothing at the boundary moved: sign-off's frozen check found ports, pin
  shapes, pin order, outline, base layers and the supply layers unchanged,
  and the clock tree changed only by the one new sink.
  Setup and hold at sign-off are release 1.3's to 0.1 ps in the
  functional mode; the mean clock arrivals (266.6 ps at SS) and port skew
  (15.4 ps) are unchanged, and so are power on the workload (83.7 mW at
  TT) and IR drop (0.97% per rail). Shift-mode setup fell by 10 ps at SS,
  with 502 ps left at 100 MHz.
- The views and package are release 1.4's own (``handoff/1.4/``); release
  1.3's stay in ``handoff/1.3/``.

Release 1.3
-----------

Release 1.3 is release 1.2 with 53 groups of spare cells in its free
sites (``runs/spares-1.rst``), for fixes made on the metal masks alone. It
replaces release 1.2 as the 1.2 GHz part and differs from it in these
points.

- Nothing at the boundary moved, and neither did any of release 1.2's
  cells or its clock tree. Sign-off's frozen check, run against release
  1.2's DEF, found ports, pin shapes, pin order, outline, cell places and
  the clock tree unchanged, so the pin table and outline below hold. Setup
  and hold at sign-off are within 0.6 ps of release 1.2's, and the mean
  clock arrivals of the view SDCs are release 1.2's.
- The spares: 53 groups on a grid of 18.1 x 13.5 um over the logic rows (12
  columns by 4 rows in the band below the macros, 5 in the column below the
  curve table), each of 3 AO221x1, 3 OAI21x1, 2 OR2x2, AO32x1, NAND2x1,
  NOR2x1, AND2x2, XNOR2x1, INVx1, BUFx2, SDFHx1 and TIEHIx1, with every
  input on one of the group's three TIELOx1 cells and every output open.
  That is 1,060 cells (2.3% of the placed cells) and 115 um2. Cells are
  named ``spare_G_N`` (``G`` the group, ``N`` the place in that list) and
  ``spare_G_tie_N``, tie nets ``spare_G_low_N``; every spare is
  ``dont_touch`` and fixed. The spare flip-flops are on no scan chain.
  ``make spares-check`` lists each group with its place.
- The views are written from the spare layout with the router's timer set
  as sign-off's (``tools/timer.tcl``), so the Liberty models follow
  sign-off's timing of multi-input cells. Release 1.2's functional SS model,
  rewritten with that setting, differs from the one written before it in
  1,444 of its 26,493 lines, by -11.4 to +6.6 ps in setup, hold and minimum
  period figures.
- Power on the workload and IR drop are release 1.2's (83.7 mW at TT,
  0.97% per rail); the spares hold their inputs low and draw only leakage.

Package
~~~~~~~

Release 1.3 is handed over as a package described by ``handoff/1.3/manifest.tsv``
(each file with its size, MD5 and the make target that writes it). The LEF
abstract and the SDC and Liberty model of each mode and corner are
committed in ``handoff/1.3/`` (LEF and Liberty compressed), each equal to the
copy rebuilt from the layout (``[[rebuilt]]`` in
``signoff/ifs_spares.toml``). The GDS, the routed netlist and the SPEF
files stay under ``build/spares/views`` (``make spares-views``), and ``make
package-check-1.3`` holds them to the manifest; for the GDS the MD5 compared
leaves out the time stamps that the stream writer records.

Release 1.2
-----------

Release 1.2 is a 1.2 GHz speed grade of release 1.1 (``runs/grade-1g2.rst``):
the same RTL and function, laid out anew at a core clock of 833.3 ps. For
the top level it differs in these points.

- The core clock ``clk`` runs at 833.3 ps. ``ring_clk``, the scan shift
  clock and every port budget stay as they are, in ps (stream 450 ps,
  descriptors 500 ps, results 550 ps, ring 4 ns), so the neighbours see the
  same budgets counted from a faster edge.
- Nothing at the boundary moved. Sign-off's frozen check, run against
  release 1.1's DEF, found the ports, pin shapes, pin order and outline
  unchanged, so the pin table and outline below hold. The cells inside,
  the clock tree and the routing are new.
- The views are written from the grade's database by ``make grade-views``
  into ``build/g1g2/views``, with the same files and checks as below, and
  replace 1.1's for a 1.2 GHz part. Their SDCs carry the 833.3 ps clock, and
  the models are written under it. The clock arrivals differ from
  1.1's (table below), so a top that balances its tree to the block must
  take the grade's figures.
- Power on the workload rises with the clock, and the IR figures with it
  (table below).

=====================================  =================  =================
item                                   release 1.1        release 1.2
=====================================  =================  =================
core clock                             1,000 ps           833.3 ps
setup at SS, func (sign-off)           +93.4 ps           +34.0 ps
hold at FF, func (sign-off)            +7.8 ps            +10.4 ps
mean clock arrival at SS (view SDC)    259.9 ps           264.4 ps
clock insertion / skew at SS (own)     313.0 / 41.9 ps    315.4 / 49.5 ps
power on the workload, TT              76.1 mW            83.7 mW
static IR drop per rail                0.87%              0.97%
placed cells                           42,264             44,157
=====================================  =================  =================

Both power figures come from sign-off's workload run at the release's own
period. Of the grade's 83.7 mW, the nine macros take 64.7 mW (1.1:
59.8 mW): each macro's model draws its clock pin's energy on every cycle,
and the cycles are shorter.

Release 1.1
-----------

Release 1.1 is an ECO on release 1.0's routed layout (``runs/eco-1.rst``),
and for the top level it changes three things.

- Nothing at the boundary moved. Sign-off's frozen check, run against
  release 1.0's DEF, found the ports, pin shapes, pin order, outline, clock
  tree and the place of every kept cell unchanged, so the LEF abstract, the
  pins and the floorplan figures below hold for both releases.
- A result with ``err`` set now carries pair 0 and every cost bit set
  (interface, Result). Release 1.0 left both fields unspecified for such a
  result.
- The timing models, SDCs, SPEF, netlist and GDS of 1.1 are written from
  the ECO's database by ``make eco-views`` into ``build/eco/views``, with the
  same files and checks as below, and replace 1.0's. The ECO changed cells
  inside the block only, on the paths into the result word's flops, and no
  port path. Sign-off (``signoff-3``) gave +93.4 ps of setup at SS (release
  1.0: +93.8 ps) and +7.8 ps of hold at FF (unchanged). The clock arrivals
  below moved by at most 0.2 ps and sign-off's port skew by at most 0.9 ps;
  the view SDC's mean arrival at SS is 259.909 ps (1.0: 259.871 ps), so the
  port budgets stand as given.

Outline
-------

==================  ===========================================================
item                value
==================  ===========================================================
die                 (0, 0) to (219.348, 147.150) um, 32,277 um2
core                (1.080, 1.080) to (218.322, 146.070) um, 1.498:1
macros              eight fakeram_256x128 in a row along the north edge, the
                    fakeram7_128x64 curve table at the north-east corner
routing             signals on M1 to M7; M8 and M9 carry VDD and VSS only
==================  ===========================================================

The block's abstract obstructs M8 and every layer below it over the block,
apart from its pins. M9 is the only layer a top may run over it, and only
as supply straps laid on the block's own M9 straps of the same net (see
Release 2.0.1 and the top level).

Views
-----

``make views`` writes them into ``build/views`` from the routed database.
Each corner is written in a session with only its own libraries loaded, so
that no view carries another corner's delays, and each Liberty model reads
the extracted wires back from its SPEF.

===============================  ==============================================
file                             contents
===============================  ==============================================
``ifs.gds``                      merged layout, macros as the kit's abstracts
``ifs.lef``                      abstract: pins, obstructions, supply pins on M9
``ifs.v``                        routed netlist without fill and tap cells
``ifs_MODE_CORNER.sdc``          constraints of mode ``func`` or ``shift`` at
                                 SS, TT or FF, self-contained
``ifs_func.sdc``,                the SS files, the corner at which the block
``ifs_shift.sdc``                is closed
``ifs_MODE_CORNER.lib``          timing model of the mode at the corner
``ifs_CORNER.spef``              extracted parasitics (one rule set serves all
                                 three corners, so the files are the same)
===============================  ==============================================

The view SDCs need no file, procedure or variable of ours. Port delays are
plain numbers, counted from the mean clock arrival at the block's registers
at that corner, and every exception keeps its written reason. A model is
written per mode, because the case analysis decides which port checks it
holds (the functional inputs in ``func``, ``scan_in`` in ``shift``). The
models are written without the SDC's driving cells, so that the top does
not count its own drivers twice. ``make views`` reads each view SDC in a
session with no environment, with only the Liberty files, the netlist and
the SPEF, and sets its slack against the block's own constraints: register
paths agree exactly, and port paths read up to 21 ps better at SS, because
the block's own constraints count inputs from the reference register's
latest arrival rather than the mean.

Two parts of the views rest on estimates. The macros' timing views are
typical only, so every path into or out of a macro is derated by 10% either
way at SS and FF but not characterized there. The macro power in every
release's figures is the models' own power (the clock pin's 1.345 pJ an
edge, their leakage and their data and address pins) plus the plan's 4 mW
for each 256x128 macro and 2 mW for the table, which sign-off adds to each
instance; the IR drop is computed at that power. In releases 1.0 to 1.4
every macro is clocked on every cycle, which is 2.7 mW a macro at 1.0 GHz
and 3.2 mW at 833.3 ps; in release 1.5 only in the cycles it is accessed.

Pins
----

All pins are on M4 (west and east edges) and M5 (south edge); positions are
the centres along the edge, in um from the die's origin.

=================================  ========  ============  ===================================
ports                              edge      along edge    clock and budget (of the period)
=================================  ========  ============  ===================================
``s_axis_*`` (131, stream)         west      34.4 to 56.8  ``clk``, 450 ps in and out
``desc_*`` (66, descriptors)       west      40.9 to 51.1  ``clk``, 500 ps in and out
``res_*`` (66, results)            east      21.9 to 33.9  ``clk``, 550 ps in and out
``clk``                            south     9.0           root of the block's tree
``ring_*``, ``rst_n``,             south     109.8 to      ``ring_clk``, 4 ns in and out; the
``ring_rst_n`` (103)                         206.3         resets asynchronous
``scan_*`` (33)                    south     12.1 to       shift mode only, 4 ns
                                             212.8
=================================  ========  ============  ===================================

Every port is registered inside the block, and every ready comes from a
register. The budget is the share of the period that the block takes,
counted from the block's mean clock arrival: an input arriving later than
its budget after that arrival, or an output needed earlier than the rest of
the period, misses. At SS the view SDC gives, for example, the stream
inputs ``-max 709.9 / -min 259.9`` ps and ``s_axis_tready`` ``-max 190.1 /
-min -259.9`` ps on ``clk``. The port registers lie within 6.1 ps of the
mean at SS (sign-off's port skew, limit 50 ps).

Clocks
------

``clk`` (1.0 GHz) and ``ring_clk`` (100 MHz) are asynchronous. Only the ring
node's handshake crosses between them, inside the block.

Arrival of ``clk`` at the block's registers and macro clock pins, with
extracted wires and the late derate (``make clock-check``, route-3):

======  ==========  ==========  ==========  =========================
corner  earliest    mean        latest      mean used by the view SDC
======  ==========  ==========  ==========  =========================
SS      271.1 ps    281.2 ps    313.0 ps    259.9 ps
FF      160.7 ps    171.7 ps    184.6 ps    159.5 ps
======  ==========  ==========  ==========  =========================

The view SDC's mean is taken as the constraints take it, from the middle of
the early and late arrival at every ``clk`` register, macros left out; the
table's columns are the late arrival, macros included. The latest pins are
the curve table's and the reference macros'. ``ring_clk`` arrives at 56.5
ps at SS and 33.9 ps at FF (mean). The top balances its registers on the
port paths against these arrivals.

Resets
------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and synchronized
inside the block, each in its own domain, and either domain can be reset
alone while the other keeps running (specification, Reset of each domain).
Counting edges of the domain's own clock from the first that samples the
port at its new level, every ready and valid of that domain is low after
edge 5 of the assertion, and the readies are high again after edge 5 of the
release, so the first transfer can be accepted at edge 6 (specification,
Resets). While the core is held in reset, and for a few ring cycles after
it, the ring node answers every request for the unit with status 2
(interface, Resets at the ports).

The descriptor source and the stream source must be reset together with
``rst_n``, so that after a core reset both restart at the first beat of a
new block (interface, Resets at the ports).

Power
-----

VDD and VSS reach the block on its M9 straps (1.2 um wide at a pitch of 7.2
um, 30 shapes for each rail). The static drop inside the block, with every
M9 shape fed, is 0.82% on VDD and 0.87% on VSS at TT on the sustained
workload (signoff-2), worst at the curve table. That uses less than half of
the 2% budget per rail, and the top's own drop adds to it. Power on the
workload is 76.1 mW at TT, of which 59.8 mW is the nine macros: 34 mW of
the plan's figure and the rest their models' own clock, leakage and pin
power. Release 1.5's power and drop are given in its section above.

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]`` while ``scan_en``
is high: chains 0 to 14 on ``clk`` with 422 or 423 flops each, and chain 15
on ``ring_clk`` with 112 flops. The scan flops have only an inverted output,
so some chains invert from input to output. No chain mixes clocks, and none
ends on a synchronizer's first stage.

In mode ``shift`` the top holds ``scan_en`` at 1 and runs both clocks at 10
ns. The functional inputs (stream, descriptors, ``res_ready``, ring inputs)
are held at 0, the functional outputs are bounded by 10 ns, and the scan
ports have 4 ns budgets from the mean arrival of their chain's clock. The
memories are not written during shift (``make scan-shift-final`` checks
them unchanged after the shift of all 16 chains of the routed netlist).
