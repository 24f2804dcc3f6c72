Spares 1: release 1.2 with spare cells
======================================

Release 1.3 is release 1.2 (release 1.1's RTL and function, core clock
833.3 ps, release 1.1's die, pins and pin order) with groups of spare cells
in its base layers, so that a late fix can be made on the metal masks
alone. Every target of release 1.2 stands. Releases 1.0, 1.1 and 1.2 stay
as released and rebuild to their final DEFs (MD5 ``d563b62a...``,
``1fe0c1c6...``, ``58cebabf...``).

Plan
----

**Mix.** Release 1.1's ECO is the one record of a late fix of this block.
Its record (``eco1.txt``) lists 121 added and 101 removed cells. The counts
of 86 AO221, 85 OAI21, 25 OR2 and 9 AO32 add both lists; a metal-only fix
needs spares only for what it adds, since a removed gate is disconnected and
left in place. The added cells were 43 AO221x1, 43 OAI21x1, 20 OR2x2, 5
AO32x1 and 10 others (2 AO21x2, 2 AND4, AND3, AND2, NAND2, INV, OAI22,
OA22). One group holds:

==============  =====  ======  ==========  ===============================
cell            count  inputs  area um2    serves
==============  =====  ======  ==========  ===============================
AO221x1         3      15      0.437       AO221, AO21 (one input pair low)
OAI21x1         3      9       0.350       OAI21
OR2x2           2      4       0.175       OR2, the OR halves of OA/OAI22
AO32x1          1      5       0.117       AO32
NAND2x1         1      2       0.087       NAND2, AND3/AND4 cones
NOR2x1          1      2       0.087       NOR2, AND3/AND4 cones
AND2x2          1      2       0.087       AND2, OA22
XNOR2x1         1      2       0.175       XNOR2, XOR2 with the inverter
INVx1           1      1       0.044       INV, polarity
BUFx2           1      1       0.073       a buffer on a long reroute
SDFHx1          1      4       0.365       a register (the design's scan flop)
TIEHIx1         1      0       0.044       a logic one
TIELOx1         3      -       0.131       holds the 47 inputs, 16 a tie
==============  =====  ======  ==========  ===============================

The weights of AO221, OAI21 and OR2 (3, 3, 2) follow the added cells. Sizes
are the smallest that layout may use (the xp sizes are barred), and every
spare is LVT, the flavour of the registers and of 92% of the logic: a Vt is
a base-layer choice, so a metal-only fix cannot pick one, and LVT keeps the
spares' leakage low. The table is ``flow/spares.txt``, from which the spare
stage takes its mix and grid.

**How release 1.1's cone would map.** ``make spares-map``
(``scripts/spare_map.py``) takes each cell that release 1.1's ECO added, at
its offset from the nearest of the 47 rewired registers, to that register's
place in release 1.3, and gives it the nearest free spare of its function
(or a small cone: OAI22 as two OR2 and a NAND2, AND4 as two NAND2 and a
NOR2). On the spare layout (run s1)::

    added as cells spares within  mean um  max um
    OAI21       43     43     17     28.9    60.2
    AO221       43     43     16     30.7    52.8
    OR2         20     20      4     31.3    44.3
    AO32         5      5      5     16.2    23.0
    ...
    all        121    131     61     27.0    60.2
    reach 25.0 um; spares short: none

Every function is there, and no kind runs short over the die, but the 47
result-word registers of ``u_cost`` sit within the reach of a few groups,
so only 61 of the 131 spares lie within 25 um and the farthest is 60 um
away. A fix of that size (about 2.6 new cells a register over 47 registers)
is beyond a metal-only ECO on these spares unless its paths can carry 60 um
wires. The spares serve fixes of a few cells a register in any one place:
every register has at least one group within the reach and half of them
four or more (``make spares-check``), that is 12 AO221 and 12 OAI21.

**Amount and spread.** A grid of 18.1 x 13.5 um with its first point at
(10.13, 8.0) um. A point makes a group where it lies on a logic row outside
every placement blockage: 12 columns by 4 rows in the logic band below the
macro row, and 5 points in the column east of the macro row, below the
curve table. That is 53 groups, 848 spare gates and flip-flops, 53 tie-high
and 159 tie-low cells: 1,060 cells, 2.3% of the placed cells and 115 um2
(1.7% of the cell area), against the floor of 1%. The pitch is set by the
reach, not by the count: in the band, the farthest point from the grid is
9.05 + 6.75 = 15.8 um away (Manhattan), and the top rows of the band (up to
59.9 um) are 11.4 um above the last grid row, so a register is at most
about 20.5 um from a grid point. A group's cells must lie within 6 um of
their point, and the reach is set at 25 um.

**Reach.** At SS an AO221x1 output takes 39 ps into a neighbouring input
(1 fF) and 60 to 65 ps into a load 25 um away: 4.3 fF of M2/M3 wire (0.17
fF/um, 32 ohm/um, the platform's signal wire values) and one input, 5.5 fF,
with a transition of 70 ps (Liberty, LVT SS tables at a 40 ps input). The
reach therefore costs one gate delay (20 to 25 ps) on the spare's output, and
less on the input side, where an existing cell of larger drive feeds the
spare. Release 1.2's slack leaves that on all but its worst paths (the
``res_ready`` port paths at +34 ps and the horizontal filter products at
+44.5 ps at SS), so the check holds every register of the logic rows within
25 um (Manhattan) of the centre of a group.

**Where spares may not go.**

- Not within 5 um (either axis) of the designed clock trunk and H-tree
  buffers (``clk_trunk_*``, ``clk_h*``), whose pins and double-width M5 to
  M7 arms need free access. A grid point closer than that moves east or
  west until it is clear (two did).
- Not in a macro channel or halo, nor in the curve table's channel: the
  floorplan puts no rows there, and a point must lie on a row. Not in the
  channel mouths below each macro pair, which are soft placement blockages.
- Out of the repairs: every spare and tie cell is ``dont_touch`` and fixed,
  and every tie net ``dont_touch``, so the ECO stage after them and any
  later repair leave them alone. No tree is built after the spares, so a
  ``dont_touch`` flip-flop cannot stop the tree builder; a rebuilt tree
  would need the spare flip-flops left free.
- Spare flip-flops: clock, data, scan input and scan enable are all on the
  group's tie-low net, and QN is open. They are in no scan chain, so the 16
  chains of release 1.2 stand. To use one, a metal-only ECO moves its clock
  pin from the tie net to a leaf net of the clock tree (the nearest leaf
  buffer is 3.1 um away for half of them and at most 12.6 um), reroutes D
  and QN, checks hold at FF on the new leaf load, and either leaves the
  register out of the chains (listing the coverage lost) or splices it into
  the nearest chain and renews the chain report.

**Method.** The spares go into release 1.2's routed database, in free
sites, with every released cell kept in its place and only the tie nets
routed anew. Release 1.2's timing, tree and routing are signed off, and
this keeps them: sign-off's frozen check can then hold placement and the
clock tree as well as the pins and outline. Placing spares after global
placement and closing the layout anew would put each group exactly on its
grid point, but would rebuild the tree, the repairs and the routing at
833.3 ps, where release 1.2 closed with 34 ps to spare. At 57.7%
utilization the free sites near every grid point take a whole group (the
largest move in legalisation was 3.2 um), so that spread is not needed.

Runs
----

The spare layout runs in ``build/spares/flow`` with the grade's settings and
the spare table (``flow/spares_1g2.mk``): ``flow/spares.tcl`` starts from
release 1.2's ``6_final.odb``, takes out the fill, adds the groups at their
grid points, legalises them with every released cell locked, sets
``dont_touch``, routes the tie nets incrementally, and writes
``5_2_route.odb``; the release's ECO, fill and final stages follow.

**s1, the spare layout.** The stage found 53 groups (two points moved clear
of the clock buffers, to (6.07, 35.0) and (48.90, 35.0) um), added 1,060
cells and 159 tie nets in 5 s, and routed them with no violation. The
largest move in legalisation was 3.2 um (``spare_19_15``), within the 6 um
allowed. The ECO stage after it found nothing to repair (flow timer, SS):

=====================  ============  =============
ECO stage, flow timer  release 1.2   s1
=====================  ============  =============
setup WNS, slow        +31.3 ps      +31.0 ps
hold WNS, fast         +10.6 ps      +10.6 ps
hold WNS, slow         +24.2 ps      +24.2 ps
slew violations        4 (mended)    0
cells (taps, no fill)  45,936        46,998
=====================  ============  =============

The whole layout, from release 1.2's database to the GDS, took 57 s.

Spare check
-----------

``make spares-check`` (``scripts/check_spares.py``, with the ``dont_touch``
states that ``flow/report_spares.tcl`` reads from the final database) on
s1::

    group        x        y  width height cells ties
        0    10.28     8.17   1.89   1.08    17    3
        1    28.16     8.29   2.65   1.89    17    3
    ...
       52   209.52   116.48   2.54   2.43    17    3

    groups 53, spare cells 901, tie-low cells 159, 1060 in all, 2.34% of 45217 placed cells, 115.1 um2
    reach: register u_ref_align.bank_word[1][78]$_DFF_P_ at 17.7 um from group 38, limit 25.0 um
    groups within the reach of a register: at least 1, median 4, over 6454 registers
    spare flip-flops to their nearest clock leaf buffer: median 3.1 um, largest 12.6 um, over 53 flip-flops and 456 leaf buffers
    PASS spares: 0 failures

The spare cells are the 848 gates and flip-flops and the 53 tie-high
cells; ``x`` and ``y`` are each group's centre. ``make spares-check-fail``
shows the check failing on five bad inputs, each with its own line: a DEF
without ``spare_0_0`` (``group 0 lacks spare_0_0``), one with
``spare_1_0/A1`` moved onto a logic net (``is on net _00001_, driven by
u_result.res_data[0]$_DFF_P_/QN, not by a tie cell of group 1``), one with
``spare_2_0/Y`` on that net (``drives net _00001_``), a state list with
``spare_3_0`` not ``dont_touch`` (``has lost dont_touch``), and a table
with a reach of 10 um (``lies 17.7 um from its nearest group 38``).

The scan shift script now takes a name pattern of flip-flops that may stay
off the chains (``spare_*``), and only with clock, scan enable and scan
input from a tie-low cell; ``make spares-scan-shift`` shifts the 16 chains
of the final netlist (all pass, 53 spare flip-flops off the chains) and
shows the trace failing without the pattern and on a copy whose
``spare_0_15`` takes its scan enable from ``scan_en``.

Sign-off
--------

``signoff run signoff/ifs_spares.toml`` holds the layout to release 1.2's
final DEF with ports, pins, pin order, outline, placement and clock tree
kept. Its frozen check counted each group's spare flip-flop as an added
clock-tree sink, although its clock pin is on a tie net, so
``spare_*_15`` (the flip-flop's place in the mix) is excepted with that
reason. The first full run (``--record``, run ``signoff-s1``) passed every
check but ``rebuilt``, whose committed views did not exist yet::

    PASS  frozen       7 of 7 items passed, 446 s
    PASS  slack        36 of 36 items passed, 416 s
    PASS  equiv        6 of 6 items passed, 384 s
    PASS  routing      6 of 6 items passed, 673 s
    PASS  drc          3 of 3 items passed, 1099 s
    PASS  ir           2 of 2 items passed, 1143 s
    FAIL  rebuilt      rebuilt.committed: there is no file handoff/*.lef.gz
    SIGNOFF FAIL ifs_spares (not signed off): 29 passed; failed: rebuilt; not applicable: antenna, levels, faults, record

Its frozen figures are 1,007 cells added, none removed, resized or moved,
and 203 nets rerouted: the 159 tie nets and 44 released nets that the
router touched beside them. The 53 cells that the count leaves out are the
tie-high cells, which have no connection and so stand in no netlist, not
the excepted flip-flops, as this record said at first: release 1.4's ECO
(``runs/eco-2.rst``, run e1) saw one added cell when it connected a
tie-high cell that release 1.3 has.

Two timers
----------

Release 1.2's record found the flow's timer 10 to 20% slower than
sign-off's on the falling arcs of multi-input cells, with the same
extracted wires. ``make timers-arcs`` (``flow/report_arcs.tcl``) times the
worst horizontal filter product of release 1.1 at 833.3 ps, on the wires of
release 1.1's sign-off run, and prints every arc of nine cells on it, with
its slews, load, conditions, the library file each cell came from and the
delay calculation::

    timer settings none
    wns -101.72 tns -18082.41
    path -101.72 from u_ref_align.win_taps[3]$_DFF_P_/QN to u_hfilt.product_q[3][0][18]$_DFF_P_/D
    timer settings timer.tcl
    wns -73.24 tns -15275.77
    path -58.29 from u_ref_align.win_taps[3]$_DFF_P_/QN to u_hfilt.product_q[3][0][18]$_DFF_P_/D
    timer settings none
    wns -73.26 tns -15223.26
    path -58.20 from u_ref_align.win_taps[3]$_DFF_P_/QN to u_hfilt.product_q[3][0][18]$_DFF_P_/D

The three runs are the flow's timer as the layout uses it, the flow's timer
with ``tools/timer.tcl``, and sign-off's timer. Both timers read the same
Liberty file for every cell, the same 288 arc sets (default and conditional
arcs alike, the worst taken), the same loads, slews within 1.5 ps, the same
derates (1.05 late, 0.95 early) and the same delay calculator, and their
table lookups agree to 0.01 ps (AO21x1 B fall 27.77 against 27.76 ps). The
difference is a penalty that the flow's timer adds after the table where it
takes several inputs of a gate to switch together (joint inputs, on by
default):

=============  ===========  ===========  =========  ================  ================
cell           arc          slew r/f ps  load fF    flow r/f ps       sign-off r/f ps
=============  ===========  ===========  =========  ================  ================
AO21x1_SL      B to Y       37.7 / 38.0  1.64       22.9 / 32.2       21.1 / 27.8
AO21x1_SL      A1 to Y      21.1 / 18.9  1.58       25.8 / 29.6       20.8 / 24.5
XNOR2x2_SL     B to Y       22.1 / 17.8  4.65       40.3 / 45.6       35.8 / 40.6
OA332x1_SL     A1 to Y      34.4 / 32.1  1.73       45.6 / 52.9       34.3 / 45.5
FAx1_L         A to CON     67.6 / 52.6  1.83       49.8 / 41.4       43.0 / 33.7
FAx1_L         A to SN      30.9 / 28.1  2.09       71.1 / 78.0       71.1 / 77.9
OR2x2_SL       B to Y       31.1 / 27.3  9.05       39.0 / 40.4       38.9 / 40.2
=============  ===========  ===========  =========  ================  ================

The Liberty tables are characterised with one input switching and the
others held as each arc's condition says, and hold nothing for inputs that
switch together, so sign-off's timer follows the Liberty as written and the
flow's adds a pessimism of its own. Release 1.2's record blamed the full
adders' ``CON`` to ``SN`` arcs; that was wrong, since the sum arc is one
of the few that the two timers give alike.

The flow sets nothing that causes this: the penalty is the router's
default. The layout stages keep it, because releases 1.0 to 1.2 must
rebuild to the same layouts, and it leaves the flow's repairs 30 to 45 ps
of margin on the datapaths at sign-off. The hand-off views now follow
sign-off's timer: the scripts that write the Liberty models and the view
SDCs, and both sides of the view SDC check, source ``tools/timer.tcl``,
which turns the penalty off. Before this, the Liberty models of releases
1.0 to 1.2 followed the flow's timer.

For release 1.2's SS functional model, rewritten with the setting (``make
grade-views``), 1,444 of its 26,493 lines change, by -11.4 to +6.6 ps, in
the setup, hold and minimum period figures; the view SDCs and their mean
clock arrivals are unchanged (264.4 ps at SS), since the clock tree has no
multi-input cell on its way to the registers but the gates. The view check
of release 1.2 now reads +30.5 ps of register setup at SS with the block's
own SDC (+19.1 ps before), nearer sign-off's +34.0 ps. Releases 1.0 and
1.1 get the same kind of change in their views; their layouts, like 1.2's,
are untouched (release 1.2 rebuilt to ``58cebabf...`` with the new
scripts).

Hand-off package
----------------

``make package`` copies the views that are small enough into
``build/spares/package`` (``scripts/package.py``): the LEF abstract and the
Liberty model of each mode and corner compressed, the SDC of each mode and
corner as they are, each headed with the line that says what wrote it. ``make
package-manifest`` copies them into ``handoff/`` and writes
``handoff/manifest.tsv`` with every file of the package, its size, MD5 and
the target that writes it: 18 files, of which the GDS (56.6 MB), the netlist
(5.4 MB) and the three SPEF files (48.2 MB each, one rule set for all
corners) stay under ``build/spares/views``. The committed files take 1.3
MB. Sign-off's ``rebuilt`` check compares the committed copies with the
rebuilt ones (13 items), and ``make package-check`` compares the rest with
the manifest. The GDS writer stamps the time of writing into the stream, so
for a GDS the manifest's content MD5 leaves the time stamps out (two builds
of release 1.2's GDS differed only there). ``make package-check-fail`` shows
the comparison failing on a netlist with one character changed::

    FAIL build/spares/package/bad/ifs.v: content md5 82f72ef7... against 432f0f94...

Figures
-------

==================================  ========================  ========================
figure (sign-off unless named)      release 1.2               release 1.3 (s1)
==================================  ========================  ========================
setup func, SS / TT / FF            +34.0 / +94.6 / +124.5    +34.0 / +94.6 / +123.9
hold func, SS / TT / FF             +26.8 / +19.1 / +10.4     +26.8 / +19.1 / +10.4
setup shift, SS / TT / FF           +511.8 / +655.7 / +735.0  +511.8 / +655.7 / +735.0
hold shift, SS / TT / FF            +26.9 / +16.3 / +10.4     +26.9 / +16.3 / +10.4
loops setup SS, statistics / cost   +111.6 / +158.5           +111.6 / +158.5
loops setup FF, statistics / cost   +434.7 / +449.7           +434.7 / +449.7
loops hold FF, statistics / cost    +20.5 / +17.1             +20.5 / +17.1
insertion / skew SS (own, routed)   315.4 / 49.5 ps           315.4 / 49.5 ps
insertion / skew FF (own, routed)   191.4 / 29.1 ps           191.4 / 29.1 ps
clock latency / skew / port skew    266.6 / 40.3 / 15.4 ps    266.6 / 40.3 / 15.4 ps
SLVT share (own)                    7.7% (3,415)              7.6% (3,415)
placed cells                        44,157                    45,217 (44,157 without spares)
spare cells                         -                         1,060 (2.3%), 115 um2
cell area, utilization (own)        6,588 um2, 57.7%          6,704 um2, 58.1%
wire                                332,912 um                333,705 um
power on the workload, TT           83.7 mW                   83.7 mW
of it macros / leakage              64.7 / 1.27 mW            64.7 / 1.27 mW
static IR drop per rail             0.97%                     0.97%
64x64 results per second            210,200                   210,200
==================================  ========================  ========================

Slacks are in ps. Release 1.3's column is ``signoff-s1`` with ``make
spares-own-checks``; the SLVT share counts the spares among the cells.
Power and IR did not move: the spares switch nothing, and their leakage at
TT is below the figure's last digit. The spare check, scan shift of all 16
chains, the equivalence of the final netlist with release 1.1's RTL
(``make spares-equivalence``: EQUIVALENT) and its failing case on a faulted
copy (``make spares-equivalence-fail``: NOT-EQUIVALENT at ``s_axis_tready``,
frame 16) pass on s1.

Failed on the way
-----------------

- The stage first set the spares' placement status with DEF's word FIXED,
  which the database calls FIRM.
- The fill stage of the stock flow looked for the floorplan's outline in
  the spare build's own folder; the flow now takes it from the floorplan
  folder that the build names.
- The scan shift trace failed on the 53 spare flip-flops off the chains
  until it was given their name pattern.
- A sub-make of the spare build, asked for the scan shift without the final
  database, rebuilt the grade's synthesis and a placement in the spare
  folder; the synthesis came out the same, and the spare targets now name
  every database they read.
- Sign-off's frozen check counted the spare flip-flops as clock-tree sinks
  (excepted, above).

Open
----

- A fix the size of release 1.1's ECO does not fit the spares within their
  reach (61 of 131 cells within 25 um); the spares serve fixes of a few
  cells a register in one place.
- A spare flip-flop put to use is on no scan chain until an ECO splices it
  into one.
- The layout's repairs keep the router timer's joint-input penalty, so the
  flow's own slack figures stay 30 to 45 ps under sign-off's on the
  datapaths.
- DRC ran on sign-off's draw of the layout, not on the whole die, and the
  views of releases 1.2 and 1.3 have not been timed at a top level.

Release runs
------------

``make signoff`` from a clean checkout of commit ``446c669``, made beside
the specification's lock so that sign-off compared it, rebuilt release 1.0
(final DEF MD5 ``d563b62a...``), release 1.1 (``1fe0c1c6...``), release 1.2
(``58cebabf...``) and release 1.3 (``1d43334a...``, the same as s1) from
the RTL, ran every own check, scan shift, equivalence run, failing case,
view check, the spare check and the package comparison (18 files, 0
differ), and gave **SIGNOFF PASS** on ``signoff/ifs.toml`` (29 checks),
``signoff/ifs_eco1.toml`` (30), ``signoff/ifs_1g2.toml`` (30) and
``signoff/ifs_spares.toml`` (31, the record within 2% of ``signoff-s1``),
in 80 min 45 s. The lock, which release 1.2's release run could not
compare, now passed in all four::

    PASS  lock         2 of 2 items passed, 0 s
    (0 of 34 locked files are missing or changed; 0 pending rows are not on the locked list)

Release 1.3's check lines::

    PASS  rebuilt      13 of 13 items passed, 0 s
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 46 s
    PASS  grid         7 of 7 items passed, 61 s
    PASS  size         2 of 2 items passed, 68 s
    PASS  structure    6 of 6 items passed, 87 s
    PASS  macros       11 of 11 items passed, 95 s
    PASS  bench        16 of 16 items passed, 112 s
    PASS  design       14 of 14 items passed, 127 s
    PASS  crossings    7 of 7 items passed, 170 s
    PASS  parasitics   3 of 3 items passed, 220 s
    PASS  electrical   13 of 13 items passed, 222 s
    PASS  slack        36 of 36 items passed, 239 s
    PASS  coverage     3 of 3 items passed, 245 s
    PASS  corners      11 of 11 items passed, 247 s
    PASS  equiv        6 of 6 items passed, 256 s
    PASS  frozen       7 of 7 items passed, 267 s
    PASS  mutants      2 of 2 items passed, 320 s
    PASS  routing      6 of 6 items passed, 403 s
    PASS  lvs          7 of 7 items passed, 405 s
    PASS  gatesim      24 of 24 items passed, 653 s
    PASS  power        4 of 4 items passed, 735 s
    PASS  clocks       16 of 16 items passed, 738 s
    PASS  constrained  19 of 19 items passed, 738 s
    PASS  exceptions   3 of 3 items passed, 738 s
    PASS  sdc          21 of 21 items passed, 739 s
    PASS  drc          3 of 3 items passed, 809 s
    PASS  rtl          7 of 7 items passed, 826 s
    PASS  ir           2 of 2 items passed, 863 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ifs_spares: 31 passed; not applicable: antenna, levels, faults

Its figures equal ``signoff-s1``'s above. ``signoff run
signoff/ifs_spares.toml --release`` in the same checkout gave **SIGNOFF
PASS** under the release bars, with nothing open (11 min 39 s). A
clean-clone CI run with an
empty HOME passed on the same commit in 24 min 32 s, run beside that
``make signoff``; CI builds all four releases' layouts, since the spare
layout starts from release 1.2's.
