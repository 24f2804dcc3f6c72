Release 2.0: the eight-lane derivative
======================================

Release 2.0 is release 1.5 with eight interpolation lanes in place of four,
at 1.0 GHz, in an outline of its own. It keeps release 1.5's function
(release 1.1's result fields, release 1.4's single-filter search and
release 1.5's gated macro clocks), its nine memories, its ports, register
map and ID, and every result bit for bit, and takes half the cycles a pair.
The die and the pin positions change, so it is not a drop-in for releases
1.0 to 1.5. Every target of the requirements holds: 1,000 ps at SS with 5%
OCV and 30 ps of uncertainty, hold at FF in both modes, the shift mode at
100 MHz, the port budgets, insertion at most 350 ps and skew at most 80 ps
at SS with the macros' clock pins among the sinks, SLVT at most 32%, IR
drop at most 2%, signals on M1 to M7 and supplies on M8 and M9, full scan,
clock gating and synchronous resets. The locked limits of the derivative
add a cell ceiling of 134,000, exactly eight lanes on the bench and a die
of at most 40,000 um2.

Plan
----

The plan was written from the derivative's first synthesis, the bench at
eight lanes and measurements on release 1.5's own databases, before the
first layout run of the derivative.

**Function.** ``x8/rtl.patch`` sets ``LANES = 8`` in the package and
changes nothing else. The register map and the ID register stay release
1.5's (the locked ring test reads ID 49465331), so software cannot tell the
two sizes apart by register. The first bench run at eight lanes
(``signoff run signoff/ifs_x8.toml --only lock,design,bench``) gave 573.6
cycles a pair and 568.0 in the single-filter search, ``FIGURE lanes 8``,
and every result of the locked vectors equal to the model's. The
single-filter tests on the four-lane vectors fell short of their interval
counts, as DR-44 expects; the derivative's own vectors are described under
Function below.

Synthesis reports one warning that the four-lane RTL does not give: the
residual unit's source-lane select (``ifs_resid.sv``, line 139) can index
past the eight pixels of the source word when ``b2_group`` is 1. At eight
lanes ``GROUPS`` is 1, the sequencer's group count resets to 0 and stays
there, and the select only ever reads group 0, so no change is made.

**First synthesis** (``make x8-synth``, the committed script at 1,000 ps):

=======================  ===============  ===================  =============
figure                   release 1.5      trial, 8 lanes       release 2.0
                         (synthesis)      (release 1.0 RTL)
=======================  ===============  ===================  =============
cells                    39,038           58,341               57,944
flops                    6,455            8,764                8,765
cell area (um2)          5,615.4          not recorded         8,511.3
estimated slack          not recorded     not recorded         +19 ps
=======================  ===============  ===================  =============

The synthesis estimate's latest path runs from the horizontal filter's tap
registers to the vertical filter's product registers, the same datapath
that limited the trial.

**Outline.** As for release 1.0 (``runs/rtl-freeze.rst``): cells and
macros, 8,511.3 + 11,597.0 = 20,108.3 um2, at 54% give a core of 37,237.6
um2, which at 1.5:1 is 236.34 x 157.56 um, rounded up to 4,377 sites and
584 rows: a core of 236.358 x 157.680 um, 1.08 um from the die, and a die
of 238.518 x 159.840 um, 38,124.7 um2 (the lock's bound is 40,000 um2). The
starting utilization is 53.95%. ``flow/floorplan.py`` holds the outline as
numbers from now on (``--outline 2.0``), and the floorplan check holds it
to 1.46:1 to 1.54:1 and 52% to 56%. The sign-off goal ``die_area_um2`` is
38,200 um2.

**Macro row.** The row keeps release 1.0's order and faces: four pairs,
reference banks west and source macros east, each pair's pins facing its
channel, and the curve table at the east end. The derivative's extra 19.2
um of width goes to the pairs' channels, 19.0 um in place of 15.0, with
the row halo at half a channel (9.5 um), so that no rows stand in a
channel. The curve table's channel is then 9.878 um (release 1.0: 6.708)
and the rows below the table 17.1 um wide (15.9), above the 15 um that a
row piece needs for its own taps. The macros' bottom edge is at 74.76 um
(62.04), so the logic band below them is 73.7 um tall (61.0) and 236.4 um
wide: 17,400 um2 of rows, plus 1,040 um2 in the column below the table.
The wider channels carry each pair's 534 pins with a third more tracks.

**Datapath.** The reference banks (pairs 1 and 2, west half) feed the
reference aligner, the horizontal filter and the vertical filter; the
source macros (pairs 3 and 4, east half) feed the residual unit; the cost
and curve logic reads the table at the east end. At eight lanes the two
filters and the residual unit double, and they are two thirds of the added
area. We expect the placer to put the filters under the west half and the
residual unit under the east half, with the filters' products in the
middle of the band, where the vertical filter meets the residual unit.
This is checked on the placement picture.

**Cells after hold repair.** Release 1.5 grew from 39,038 cells at
synthesis to 44,407 routed without spares (+13.8%) and from 5,615 to 6,577
um2 (+17.1%), at 1.2 GHz. The same growth gives about 65,900 cells and
9,970 um2 for the derivative, and the spares add about 1,360 cells and 150
um2 (below), so about 67,300 cells (ceiling 134,000) and 10,100 um2. The
final utilization would be about 58%, against 59% for release 1.5.

**Clock tree.** Release 1.5's figure right after the tree had not been
measured (DR-46). The existing tree check on its database
(``flow/report_clock.tcl`` on ``build/lp/base``'s ``4_cts.odb``, SS,
estimated wires) reads:

===========  ======  ========  =========  ========
kind         pins    min ps    mean ps    max ps
===========  ======  ========  =========  ========
register     1,263   290.1     303.1      314.3
gated        5,080   289.8     301.6      309.8
macro        9       326.6     337.7      346.8
===========  ======  ========  =========  ========

So release 1.5 stands at 346.8 ps after the tree, 3.2 ps under the limit,
and 334.1 ps routed. The macros are the latest sinks: each macro's ICGx4
drives a 26 fF clock pin in 60 ps, about two tree buffers, from the net
that feeds the nearest leaf buffer. The derivative's trunk grows from
132.2 to 148.2 um (the band's centre moves to (119.3, 37.9) um), its H
arms from 54.3 to 59.1 um, the curve table's pin moves 23 um further from
the band's centre, and there are 36% more flops. On the same tree we
expected about +15 ps from the trunk and arms and +5 to +25 ps from the
larger and deeper trees below the taps: about 365 to 385 ps after the tree,
15 to 35 ps over the limit, and about 350 to 370 ps routed.

The tree is therefore changed before the first run. More taps were
measured worse (``runs/clock-tree.rst``). We measured three changes on
release 1.5's placed database, each a new tree stage in a scratch build
with the hooks' new settings, read by the same check:

===========================================  ==========  ========  ========
tree of release 1.5's placement              insertion   skew      macros
===========================================  ==========  ========  ========
release 1.5 as built                          346.8 ps    57.0 ps   326.6 to 346.8
macro gates one tree buffer higher            335.4 ps    45.5 ps   294.1 to 335.4
and trunk and arms on SLVT BUFx12f            295.4 ps    40.0 ps   262.8 to 283.9
and a trunk buffer every 50 um (3 in place    284.8 ps    39.8 ps   251.2 to 274.6
of 4)
===========================================  ==========  ========  ========

The derivative takes all three (``flow/x8.mk``: ``IFS_MACRO_GATE_UP = 1``,
``IFS_TREE_CELL = BUFx12f_ASAP7_75t_SL``, ``IFS_TRUNK_STEP = 50``). Its
trunk is then three SLVT buffers 49.4 um apart. The seven SLVT tree cells
add nothing measurable to leakage. With the same additions as above
(+5 ps from the longer trunk and arms at the new spacing, +5 to +25 ps
below the taps) we expect 295 to 315 ps after the tree and 285 to 305 ps
routed at SS, skew 40 to 55 ps, and 175 to 200 ps at FF. The macros then
come in with the registers rather than after them, which also takes
about 30 ps of hold off the macro inputs.

**Scan.** The same 16 chains on the same ports, stitched by place after
global placement: 8,765 flops, about 548 a chain (release 1.5: 403). The
shift takes about 550 cycles at 100 MHz, and no port changes.

**Spares.** ``flow/spares.txt``'s group and grid (18.1 x 13.5 um from
(10.13, 8.0) um) laid over the new core: five grid rows in the logic band
(13 points each) and five in the column below the table, less the points
in keep-outs, about 68 groups and 1,360 cells (release 1.5: 53 and 1,060).
The grid pitch is unchanged, so every register should stay within 18 um
of a group against the 25 um reach; the spare check measures it.

**Power.** At TT on the workload. The bench at eight lanes runs the
workload in 51,088 core edges (85,168 at four lanes), with the same 114,104
macro clock edges, so the measured duties (``make x8-macro-clocks``) are:

==================================  ===========  =======  =======================
macros                              edges each   duty     each macro, mW
==================================  ===========  =======  =======================
``u_ref_w*_b*`` (four)              18,318       35.86%   4.0 + 0.13 + 0.97 = 5.10
``u_src_w*_m*`` (four)              9,216        18.04%   4.0 + 0.13 + 0.49 = 4.61
``u_curve_table``                   3,968        7.77%    2.0 + 0.13 + 0.21 = 2.34
==================================  ===========  =======  =======================

Each macro's figure is the configuration's fixed power, the model's
leakage and its clock (2.69 pJ a cycle) at its duty and 1.0 GHz; the pins
add about 0.1 mW in all. The macros draw about 41.3 mW (release 1.5: 39.6;
goal 42.5). One gate left open adds 1.7 to 2.5 mW and fails the goal.

The standard cells drew 18.8 mW in release 1.5 at 1.2 GHz (sequential
8.41, combinational 5.45, clock 4.93). Sequential and clock power follow
the clocked sinks (+36%) and the clock rate (x 0.83), and at eight lanes
the datapath's gates are open for a smaller share of the run, since the
table load takes 31% of it against 18%: about 8.5 and 5.0 mW. The
combinational energy follows the work, which is the same, over a run 28%
shorter: about 7.6 mW. The standard cells' leakage grows with their area,
from 0.10 to about 0.15 mW. So about 62 mW in all, and up to 68 mW if the
standard cells' power grows with their count alone (goal 72.0), with
leakage about 1.31 mW (goal 1.35; the macros' 1.16 mW is most of it, and
a higher SLVT share is the risk).

On 64x64 blocks back to back, after the table load, each reference bank
is read in about 53% of cycles, each source macro in 27% and the table in
11%, so the macros draw about 44.2 mW and the block about 67 mW. A 64x64
result comes every 2,868 cycles (5 pairs of 573.6 cycles), 348,700
results a second at 1.0 GHz (release 1.5: 210,200 at 1.2 GHz), so the
energy is about 180 nJ a result on the workload's power and 192 nJ back to
back (release 1.5: 278 nJ on the workload's power).

**IR drop.** Release 1.5 dropped 0.41% at 58.4 mW with the bumps 50 um
apart. The grid and the bump pitch are the same, and the power density is
about the same (1.6 against 1.8 mW per 1,000 um2 of die), so we expect 0.4%
to 0.5%, against 2%.

**At risk.** Insertion was over by 15 to 35 ps on release 1.5's tree and
is answered by the changes above, which leave 35 to 55 ps after the tree.
Leakage has 0.04 mW of margin. Every other target and goal is met on these
figures with margin.

Function
--------

``x8/rtl.patch``, on top of release 1.1's, 1.4's and 1.5's patches
(``build/x8/src``), sets ``LANES = 8``. A failing run asked for one more
change: the equivalence of ``r2``'s final netlist with the patched RTL
(``make x8-equivalence``) stayed undecided within its 600 s, and again
within 1,500 s with and without the resets named, and so did the
synthesised netlist's, with no relation found between the registers. The
golden's source-lane select in ``ifs_resid`` read past the source word's
end when ``b2_group`` was 1, an unknown that the proof must show
unreachable, and synthesis had dropped the group registers behind it (the
warning of the plan). The select now takes the group term only when
``GROUPS`` is above 1; the synthesised netlist is byte for byte the same,
and the proof of the synthesised netlist took about 20 s (EQUIVALENT). The
bench, model and locked vectors are release 1.5's. Three of release 1.4's
single-filter tests (``single_sizes``, ``single_errors``,
``single_abandon``) run unchanged on vectors of the derivative's own in
``tests/cases/x8``, which replace the locked folders in the copy (DR-44).
``x8/model.patch`` gives the generator the lane count (``--lanes 8``); it
orders each case's blocks so that every block follows one whose issue
cycles exceed its frame's beats by more than 20, and stops on the first
block that misses this. Sign-off's bench on them (``make x8-bench``) passes
with every result the model's:

===========================  =================  ==================================
figure                       release 2.0        needed
===========================  =================  ==================================
``bench_lanes``              8                  exactly 8 (locked goal)
cycles a pair                573.6              558.6 to 581.4
single-filter cycles a pair  568.0              1,117.2 to 1,162.8 at four lanes
                                                (1,136)
single_sizes                 24 intervals of    16 of 16 sizes
                             16 sizes
single_errors                10 of 3 sizes      every interval
single_abandon               9 of 7 sizes, 7    every interval
                             cut short
===========================  =================  ==================================

The four-lane vectors at eight lanes (``make x8-bench-4lane``) give every
result right and leave intervals untimed only where the frame came late,
which is a limit of those vectors and not of the RTL:

==============  =====  =======  =====
case            timed  untimed  sizes
==============  =====  =======  =====
single_sizes    12     11       7
single_errors   7      3        4
single_abandon  7      2        7
==============  =====  =======  =====

``make x8-cases-check`` holds the committed vectors to the generator and
shows the four-lane ones unchanged by the patch; ``make x8-cases-fail``
applies the frame rule to the four-lane vectors at eight lanes, where it
fails (12 of 23, 4 of 10 and 2 of 9 frames late). ``make
x8-bench-4lane-fail`` fails on a sequencer copy that never starts a block
in the cycle that ends the one ahead and on vectors with one expected
result changed.

Release 1.5's checks run on the patched RTL: ``make x8-macro-clocks`` (the
duties above, MACRO CLOCKS PASS) and its failing copies (table gate open:
47,193 errors; enable a cycle late: 645), ``make x8-macro-cases`` (all 13
runs, every case seen) and ``x8-macro-cases-fail``, ``make
x8-macro-scan-fail``, ``make x8-reset-x`` and ``make x8-activity`` (40
clock gates and 9 macros at eight lanes) with its failing copies. ``make
x8-function`` (lock, design, bench, mutants, coverage) passes: mutants 28
of 30 and 16 of 20 in control logic, lines 99.3%, branches 98.4%. One
survivor of sign-off's draw, mutant 98 (the chip enable of
``u_src_w1_m1`` held high), changes no output, since the reads that it
adds are never used; the activity check kills it (``make
x8-activity-fail``, fault ``src_ce``: "u_src_w1_m1 read 49542 times,
expected 7680"). Survivors 100 and 111 are the two that the specification
already lists with no test at the ports. The bench's time limit stays 40
s: sign-off's twelve runs took 3.5 s together at eight lanes (the
single-filter run 0.5 to 0.7 s, the workload 0.4 to 0.5 s).

Layout
------

The spin runs in ``build/x8`` with ``flow/x8.mk`` through the committed
flow: the floorplan from ``flow/floorplan.py --outline 2.0``, pins in
release 1.0's regions of the new outline, the power grid, the scan swap
and chains, release 1.5's tree hooks with the three settings of the plan,
every stage timed as sign-off times (``flow/lp_rc.tcl``), routing and the
routed ECO in ``build/x8/base``, then the spare groups of
``flow/spares.txt``, the routed ECO, the threshold recovery (run ``r2``),
fill and GDS in ``build/x8/flow``. The older releases keep their folders,
hooks and settings: after these changes ``make eco2-final`` and ``make
lp-final`` rebuilt releases 1.0 to 1.5 to the same final DEFs
(``d563b62a``, ``1fe0c1c6``, ``58cebabf``, ``1d43334a``, ``a50c5cc9``,
``ae28d140``).

**Placement** (``make x8-place``): setup +23.4 ps at SS on ideal clocks,
hold +5.1 ps at FF, 60,677 cells (4.7% over synthesis), SLVT 4.3%,
utilization 56.4%; the floorplan check passes (outline 1.499:1, 53.9% and
56.4%, macro row, keep-outs, pin sides, 16 chains of 576 or 577 flops and
the ring chain of 112, layers). The placement picture shows the datapath
where the plan put it: the horizontal filter under the reference pairs,
the vertical filter in the middle of the band, the residual unit under the
source pairs, and cost, curve and result logic in the column below the
table.

**Tree and global route**: after the tree 325.7 ps and 47.0 ps of skew at
SS and 200.3 and 28.1 ps at FF (``make x8-cts-checks``), inside the plan's
295 to 315 ps for the registers (310.8 ps) but with the two western
reference banks' pins later than estimated (316.9 to 325.7 ps), taps
122.7 and 127.0 ps. The tree stage's repair added 2,848 hold buffers.
Global route ended with 6 gcell edges over their adjusted capacity by one
track each, all with free tracks, and +38.5 ps of setup and +15.0 ps of
hold on the flow's estimates, so the spin was routed.

**Spares.** The spare stage first stopped: a grid point at (64.43, 35.0)
um moved past the H buffer at 60.6 um onto the trunk buffer at 70.4 um,
which the derivative's 50 um trunk step puts 9.7 um apart.
``flow/spares.tcl`` now moves a point on past each clock buffer in the
same direction (releases 1.3 and 1.5 met only single buffers and rebuild
unchanged). 70 groups, 1,400 cells, 152.1 um2; the farthest register is
19.2 um from a group (``make x8-spares-check``).

Runs
----

Each run is the full spin to GDS, about 5 minutes on 8 threads, and its
sign-off run (``signoff run signoff/ifs_x8.toml --record``) about 15
minutes.

===  ==============================================  =====  =======  ========  =======  =====  ======
run  change                                          power  leakage  setup SS  hold FF  SLVT   result
===  ==============================================  =====  =======  ========  =======  =====  ======
r1   the plan's spin                                 63.10  1.357    +67.7     +13.8    11.9%  FAIL
r2   r1 and threshold recovery after the routed ECO  62.94  1.285    +35.2     +13.8    1.9%   PASS
===  ==============================================  =====  =======  ========  =======  =====  ======

Power and leakage in mW at TT on the workload, slacks in ps at sign-off,
SLVT as the own check counts logic cells.

- ``r1`` (sign-off run ``signoff-x8-1``) passed every check but one goal:
  leakage 1.357 mW against 1.35. By kind, the macros leak 1.160 mW, 58,920
  LVT logic cells 0.069 mW and 7,924 SLVT logic cells 0.128 mW, 571 of
  them clock buffers (0.032 mW). The tree stage's repair sizes all cells
  together before routing, and turned 7,427 cells to another threshold,
  most on paths that met; setup at sign-off was +67.7 ps.
- ``r2``: ``flow/vt_recovery.tcl`` runs after the spare stage's routed ECO
  and turns SLVT logic cells back to LVT, those with the most slack first,
  200 at a time, while setup at SS on the flow's extraction keeps 30 ps
  (``IFS_VT_MARGIN``) and no slew or capacitance limit is newly missed; a
  batch that fails is tried cell by cell. Flip-flops, clock cells and
  ``dont_touch`` cells keep their threshold, so the tree and hold stay as
  built. LVT and SLVT cells share footprint and pins, so nothing moves and
  no wire changes. It turned 6,651 of 7,042 candidates in 39 s, and setup
  on the flow's extraction went from +59.3 to +30.0 ps (``5_2_vt.txt``).
  Leakage fell to 1.285 mW and power to 62.94 mW; the clock figures are
  r1's. ``r2`` is the release.

Sign-off
--------

``signoff/ifs_x8.toml`` includes the locked ``signoff/ifs_x8.limits.toml``
and runs both modes at 1.0 ns on the patched RTL, with goals
``die_area_um2`` at most 38,200 um2 (the outline of the plan),
``power_mw`` at most 72.0, ``macro_power_mw`` at most 42.5,
``leakage_power_mw`` at most 1.35 (DR-45), the single-filter cycles at four
lanes within 1,117.2 to 1,162.8, and ``[[rebuilt]]`` for
``handoff/2.0/``. It freezes nothing, since release 2.0 has an outline of
its own. Run ``signoff-x8-2`` on ``r2`` (``--record``, 15 min 8 s) gave
**SIGNOFF PASS** with 29 checks, but on the RTL before the change of
Function above, and its ``rebuilt`` item compared ``r1``'s views, which
were then rebuilt for ``r2`` (``make package-manifest-2.0``). With the
final RTL the spin was run again and gave the same final DEF (MD5
``ac1027c6``) and netlist. Run ``signoff-x8-3`` on it (``--record``, 14 min
13 s) gave **SIGNOFF PASS** with 29 checks and the same figures: every
goal met, the locked limits compared ("lock 3 of 3"), 24 of 24 gate-level
runs, DRC with 0 judged violations on 77 of 384 windows, LVS, sign-off's
own equivalence, IR and power, mutants 93.3% and 80.0% in control logic,
lines 99.3%, branches 98.4%. ``make x8-equivalence`` proves the final
netlist EQUIVALENT to the patched RTL (26 s), and ``make
x8-equivalence-fail`` finds the faulted copy NOT-EQUIVALENT at
``s_axis_tready``, frame 16. ``make package-check-2.0``: 18 files, 0
differ.

Own checks on ``r2``: ``make x8-own-checks`` (insertion and skew routed at
SS and FF, loops at both corners, SLVT share, utilization), ``make
x8-cts-checks`` (the same after the tree), ``make x8-macro-netlist-final``
(each of the nine macro clock pins on its own ICGx4 with SE tied low),
``make x8-macro-power`` and its failing case ``make x8-macro-power-fail``
(the table's macro with its clock on every cycle: 5.031 mW against 2.469
allowed, the only macro over), ``make x8-scan-shift`` (all 16 chains, 1,170
cycles each at 10 ns, every memory unchanged) with the spare flops' failing
trace, and ``make x8-spares-check`` pass.

Figures
-------

=====================================  =================  =================  =================
figure                                 release 1.0        release 1.5        release 2.0
=====================================  =================  =================  =================
lanes, core clock                      4, 1.0 GHz         4, 833.3 ps        8, 1.0 GHz
setup func SS / TT / FF                +93.8 / - / - ps   +22.0 / +89.3 /    +35.2 / +210.7 /
                                                          +123.5 ps          +254.7 ps
hold func FF / TT / SS                 +7.8 / +17.3 /     +14.1 / +21.2 /    +13.8 / +18.8 /
                                       +25.8 ps           +28.5 ps           +25.3 ps
setup shift SS / TT / FF               +503.7 / - / - ps  +514.0 / +658.3 /  +440.0 / +605.2 /
                                                          +738.4 ps          +697.3 ps
hold shift FF / TT / SS                +7.8 / - / - ps    +14.1 / +21.3 /    +13.8 / +18.8 /
                                                          +33.3 ps           +25.3 ps
one-cycle loops SS (setup)             +184.8 / +128.9    +90.8 ps           +133.4 / +117.5
                                       ps                                    ps
one-cycle loops FF (hold)              +15.4 / +21.8 ps   +16.2 / +18.3 ps   +19.1 / +19.6 ps
insertion / skew SS, after the tree    328.3 / 42 ps      346.8 / 57.0 ps    325.7 / 47.0 ps
insertion / skew SS, routed            313.0 / 41.9 ps    334.1 / 58.1 ps    313.8 / 49.5 ps
insertion / skew FF, routed            184.6 / 23.9 ps    195.4 / 30.2 ps    190.4 / 26.4 ps
macro clock pins SS, routed            299 ps mean        310.7 to 334.1 ps  275.9 to 313.8 ps
macro clock transition SS / FF         -                  64 to 68 / 31 to   64 to 67 / 31 to
                                                          34 ps              34 ps
hold at the macro inputs FF            -                  +15.2 ps           +15.5 ps
SLVT share                             9.7%               5.2%               1.9%
placed cells                           42,241             45,467             66,844
cell area (spares included)            6,365 um2          6,692.3 um2        10,008.0 um2
utilization (own check)                -                  -                  58.0%
die                                    32,277 um2         32,277 um2         38,124.7 um2
wire                                   -                  331,142 um         494,137 um
power on the workload, TT              76.1 mW            58.4 mW            62.9 mW
internal / switching / leakage         -                  16.4 / 6.7 /       19.4 / 8.3 /
                                                          1.25 mW            1.28 mW
sequential / combinational / clock     -                  8.41 / 5.45 /      9.57 / 6.83 /
                                                          4.93 mW            5.09 mW
macros                                 -                  39.6 mW            41.4 mW
energy per 64x64 result                434 nJ             278 nJ             180 nJ
static IR drop per rail                0.87%              0.41%              0.40%
cycles per pair, two / single filter   1141.6 / -         1141.6 / 1136      573.6 / 568.0
64x64 results per second               175,200 / -        210,200 /          348,700 /
                                                          352,100            586,900
=====================================  =================  =================  =================

Release 2.0's figures come from ``signoff-x8-3`` and the own checks on
``r2``; macro transition, arrival and hold at the macro inputs from ``make
x8-macro-timing`` on the flow's extraction. Energy per result is the
workload's power times the time between 64x64 results. Release 1.0's
loops are the statistics and running-cost loops; its TT and FF slacks were
not recorded.

Each macro in ``signoff-x8-3`` (mW, the configuration's 4 or 2 mW
included), against ``make x8-macro-power``'s allowance:

==================  ======  =======  =========
macro               duty    power    allowed
==================  ======  =======  =========
reference bank      35.86%  5.150    5.300
source macro        18.04%  4.626    4.773
curve table         7.77%   2.341    2.469
==================  ======  =======  =========

Against the plan: the macros drew 41.4 mW (41.3 estimated), the standard
cells 21.5 mW (about 21.1), the block 62.9 mW (about 62), leakage 1.28 mW
after the recovery (1.31 estimated; r1's 1.36 was over), IR 0.40% (0.4 to
0.5%), 66,844 placed cells with the spares (about 67,300), 10,008
um2 (about 10,100), insertion 325.7 ps after the tree (295 to 315
estimated; the two western reference banks came later than the plan's
estimate) and 313.8 ps routed.

CI
--

CI keeps release 1.5's checks and adds the derivative's: sign-off's lock,
design, bench, mutants and coverage on its RTL (``make x8-function``), the
eight-lane vectors held to their generator with the four-lane ones
unchanged (``make x8-cases-check``) and the frame rule's failing case
(``make x8-cases-fail``), the macro clock monitor with its failing copies,
the reset and activity checks with their faulty copies, the spin through
global placement with the log, grid, placement, floorplan and scan-chain
checks, the early sign-off run on the placed DEF and the equivalence of the
placed netlist (``make x8-ci-place``), and the scan shift of the placed
netlist (``make x8-ci-scan-shift``). ``.ci/run`` on a clean clone of commit
``0cefb67`` with an empty HOME, alone on the machine, passed in 19 min 33 s
(release 1.5's CI alone: 7 min 34 s), within the aim of about 20 minutes.

Release run
-----------

From a clean checkout of commit ``0cefb67``, beside the
specification's lock, ``make signoff`` passed in 130 min 37 s (beside one
other sign-off run): releases 1.0 to 2.0 rebuilt to final DEFs
``d563b62a``, ``1fe0c1c6``, ``58cebabf``, ``1d43334a``, ``a50c5cc9``,
``ae28d140`` and ``ac1027c6`` (release 2.0's is ``r2``'s), SIGNOFF PASS on
``ifs`` (29 checks), ``ifs_eco1`` (30), ``ifs_1g2`` (30), ``ifs_spares``
(31), ``ifs_eco2`` (31), ``ifs_lp`` (31) and ``ifs_x8`` (30, with the
record compared), the lock line "0 of 44 locked files are missing or
changed" and "0 pending rows are not on the locked list", and every target
of the list passing, release 2.0's included (the tree checks, own checks,
macro timing, spare check, scan shift of 16 chains, equivalence and its
failing case, the four-lane vectors and their failing cases, macro cases,
macro netlist, package comparison with 0 of 18 files differing, and the
macro power check with its failing case). ``signoff run
signoff/ifs_x8.toml --release`` on the same layout gave SIGNOFF PASS, 30
checks, nothing open (28 min 6 s, beside the release run).

Failed on the way
-----------------

- ``r1`` failed the leakage goal by 0.007 mW (above).
- The spare stage stopped on a grid point between two clock buffers 9.7
  um apart (above).
- The first form of ``VT_RECOVERY`` in the Makefile put a comma inside a
  conditional, which cut the command; the stage failed at once and was
  mended before ``r2``.
- The equivalence of ``r2``'s final netlist stayed undecided (Function
  above), which the RTL change answers. The synthesised and routed
  netlists did not change with it.
- ``signoff-x8-1`` and ``signoff-x8-2`` ran on the RTL before that change;
  ``signoff-x8-3`` is the release's layout on the final RTL.
- The floorplan check of ``make x8-ci-place`` first broke chain 13 after
  338 flops at global placement, where the placer had rebuffered a scan
  path with a CKINVDCx20; ``scripts/check_floorplan.py`` now traces
  through clock inverters as through other inverters, and the chains then
  read 576 to 577 flops at global placement as after it.

Left open
---------

- Sign-off's mutant 98 survives its bench runs and is caught by the own
  activity check only.
- The four-lane vectors leave intervals untimed at eight lanes (a limit of
  those vectors, recorded above).
- Power on 64x64 blocks back to back is the plan's estimate (about 67 mW),
  not a measurement.
- Release 2.0's views are not timed at a top level; DRC runs on sign-off's
  draw of windows only; the macros are black boxes whose power is their
  model's plus the configuration's; and the open items of releases 1.0 to
  1.5 stand.
