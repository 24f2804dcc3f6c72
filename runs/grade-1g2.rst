Grade 1g2: release 1.1 at 1.2 GHz
==================================

Release 1.2 is a speed grade of release 1.1: the same RTL, die, pins and pin
order, with the core clock at 833.3 ps. Every other target stands as the
specification gives it, the port budgets included (stream 450 ps,
descriptors 500 ps, results 550 ps, ring 4 ns), so the grade's own paths
must absorb the whole cut of 166.7 ps. The constraint files take the core
period from ``IFS_CLK_PERIOD`` and default to 1,000 ps, which still rebuilds
releases 1.0 and 1.1 bit for bit (final DEF MD5 ``d563b62a...`` and
``1fe0c1c6...``, unchanged).

Paths of release 1.1 at 833.3 ps
--------------------------------

``make grade-paths`` times release 1.1's routed layout at 833.3 ps in mode
``func`` at SS (``flow/report_paths.tcl``, tabled by
``scripts/path_classes.py``). Read with sign-off's timer and the wires that
release 1.1's sign-off run extracted, it gives::

    period 833.3 ps: WNS -73.3 ps, TNS -15.22 ns, 530 endpoints below 0.0 ps
    endpoints below -60 ps: 25, -40 ps: 172, -20 ps: 315, 0 ps: 530

    class        endpoints  worst ps  < -40   registers (endpoints)
    u_vfilt            229     -70.3     83   product_q (176), half_q (41), pred (12)
    u_hfilt            140     -71.1     61   product_q (104), half_q (24), inter (12)
    u_cost             119     -70.0     21   res_word (58), dist_part (21), rate_part (17), best_cost (12), ...
    u_curve             20     -51.1      4   dist_step (5), rate_step (5), square_high (4), ...
    u_resid             16     -53.8      1   square (10), part_energy (3), part_sum (3)
    u_result             4     -73.3      2   claimed (2), res_free (1), u_data_gate.u_icg (1)
    u_stats              2      -8.3      0   sb_energy (2)

The worst path of each class, stage by stage (full tables in
``build/paths/eco1_signoff_833.3.txt``):

=========  =======  ======  =====  =====  ============  ======  ===================
class      slack    stages  cells  wires  Vt SLVT/LVT   fanout  place
=========  =======  ======  =====  =====  ============  ======  ===================
u_result   -73.3    7       249.4  11.3   5/2           3       east edge, 62 um
u_hfilt    -71.1    21      758.7  3.6    6/15          16      west, 13 x 4 um
u_vfilt    -70.3    24      764.1  5.6    12/12         24      centre, 4 x 13 um
u_cost     -70.0    22      728.2  6.6    17/5          14      east, 15 x 4 um
u_resid    -53.8    19      723.3  2.5    4/15          3       east, 3 x 10 um
u_curve    -51.1    23      701.3  5.3    10/13         13      east, 6 x 14 um
u_stats    -8.3     25      684.8  3.1    14/11         4       east, 4 x 9 um
=========  =======  ======  =====  =====  ============  ======  ===================

Times in ps; cells and wires are the data path's shares. Every path lies in
the logic rows below the macro band.

- The datapath classes (filters, cost, curve, residual, statistics) are
  cell delay from end to end: wires are under 1% of each path, the cells sit
  within a few micrometres of each other, and none is near a macro or a
  channel. Each runs 19 to 25 stages of full adders, majority gates and
  AO/OA cells. The filter products begin with 130 ps of buffers and
  inverters that fan a pixel or tap (fanout 14 to 24) out to its partial
  products. Half or more of the cells are LVT in every class but the cost
  unit, whose worst path is already 17 of 22 SLVT and still 70 ps short.
- The result handshake is a port path. ``res_ready`` arrives 550 ps after
  the mean clock arrival, leaving about 235 ps inside the block, of which
  the path spends 60 ps in the input buffer and a hold buffer and 103 ps in
  two full adders that compute the 2-bit occupancy ``claimed + reserve -
  pop``, with ``res_ready`` entering the adders first.
- Clock: launch and capture arrivals differ by 26 to 55 ps on these paths
  (late launch against early capture, 5% derate on the branches below the
  common point). Skew is 42 ps of the 80 ps cap.

The same layout in the flow's own timer, with its own extraction, reads
WNS -107.0 ps over 638 endpoints (``build/paths/eco1_flow_833.3.txt``). With
sign-off's wires loaded in both, the worst filter product reads -101.7 ps in
the flow's timer and -58.2 ps in sign-off's: the flow's timer gives
multi-input cells (AO21, OA332, XNOR2, full adders) 10 to 20% longer falling
delays. On the port path the two agree within 2 ps. The flow therefore
closes the datapaths with some 30 to 45 ps to spare at sign-off, and the
handshake with none.

Plan
----

- Synthesis at the grade's period, at high effort, so that the adders,
  multipliers and the fanout trees are built for 833 ps rather than 1,000
  ps. This is the main lever for every datapath class, the cost unit above
  all, since its path has no LVT cells left to swap.
- SLVT by slack in placement and repair, within the cap of 32% of cells
  (release 1.1 has 9.7%). Sizing by the stock repair.
- No floorplan, macro or channel change: no path has a wire share worth
  moving cells for.
- The clock tree as released (one H level, skew 42 ps). Useful skew is held
  back: the failing paths run between the same units in both directions
  (filters into filters, cost into cost), so borrowing at one register
  gives it away at the next.
- The handshake needs ``res_ready`` to enter the occupancy logic last. The
  grade's synthesis is expected to restructure it once it is timed at the
  grade's period; if it does not, an RTL patch that computes the next
  occupancy for both values of ``pop`` and selects by ``res_ready`` keeps
  the function and the cycle count.
- No class needs a pipeline change, so cycles per pair, the result order
  and the 16-cycle abort budget stay as they are.

Runs
----

Every run takes release 1.1's RTL through the full flow in
``build/g1g2/flow`` with the grade's settings (``flow/grade_1g2.mk``).
Placement figures are ``report_place``'s (mode ``func``, ideal clocks, the
flow's timer); the others are the flow logs' repair tables, which time the
flow SDC (``flow.sdc``, scan enable free).

Synthesis at 833.3 ps gave 39,079 cells (release 1.1: 36,845), 5,626 um2,
and by its own estimate missed the clock by 24 ps on a result output. A
build at high effort came out the same (the tool kept its medium build),
so the grade keeps the default effort.

**g1, synthesis at the grade's period.** With the stock layout settings,
placement ended at WNS -35.7 ps, TNS -0.40 ns, SLVT 10.8%, 42,937 cells.
The repair stopped early and said why: at that slack, 1% of the period was
worth only 2.8% of area to it, with 6,886 um2 of the core still free.

**g2, a higher price for speed.** Area is cheap in this core (58% full,
SLVT at a third of its cap), so the repairs were given 20% of area for 1% of
period and high effort (``tools/grade.tcl``). A trial on g1's placement
reached 0 ps with these two and -19.4 ps with the price alone. In the flow,
placement ended at -28.5 ps, TNS -0.14 ns, SLVT 14.2%. The tree stage then
showed what was holding the repairs: after the tree, 5,448 endpoints failed
by up to -178 ps, every one a scan enable pin of a flop or clock gate, and
the repair spent 14,143 resizings and 508 buffers on them. Two things in the
flow SDC caused this. The scan enable and scan ports kept an input delay of
500 ps, which left them 303 ps inside the block at 833 ps instead of 470 ps
at 1,000 ps, and the crossing bounds had been tied to the core period, which
cut the scan enable's path to the ring-domain flops (a clk to ring_clk
crossing in this SDC) to 833 ps. Neither path is timed at sign-off, where
the scan enable is a constant in both modes.

**g3, scan ports at the shift clock.** The scan ports change only between
cycles of the 100 MHz shift clock, so the flow SDC now gives them 500 ps
inside the block at every period (input and output delay = period - 500
ps, which is 500 ps at 1,000 ps), and the crossing and reset bounds stay at
1 ns in every mode. With the repairs free for the datapaths:

=====================  ========  ========  ========  ===========
flow timer, SS         g1        g2        g3        1.1 at 1 ns
=====================  ========  ========  ========  ===========
placement WNS (ps)     -35.7     -28.5     +28.3     -
placement TNS (ns)     -0.40     -0.14     0         0
after the tree (ps)    -         -178      +29.0     -
global route (ps)      -         -156      +18.2     -
routed, extracted      -         -         +25.9     +50.9
hold at FF, routed     -         -         +11.1     +6.8
SLVT at placement      10.8%     14.2%     10.3%     -
cells at placement     42,937    42,539    41,426    -
=====================  ========  ========  ========  ===========

Global routing of g3 left no overflow after its repair, and detailed
routing no violation; the ECO stage mended one slew violation and changed
nothing for timing.

**g4, release 1.1's pins.** Sign-off of g3 gave SIGNOFF FAIL on ``frozen``
alone with every timing check passing (setup +28.7 ps at SS): the stock pin
placement puts each pin inside its region by the new cell placement, which
moved 395 pin shapes and changed the order of 375. The floorplan generator
now takes ``--pins-from`` a DEF and writes a ``place_pin`` for every port
with release 1.1's layer, centre and size, so the pins are fixed from the
floorplan on. With every pin fixed, the stock step skips its placement
without pins, so the scan stitch, which orders the chains by place, runs
that placement itself when it finds no placed cell. g4 is the released
layout: 0 routing violations, flow timer +31.3 ps setup and +10.6 ps hold
after extraction, and the ECO stage mended 4 slew violations with 2
resized cells. The layout rebuilds bit for bit (final DEF MD5
``58cebabf...`` from two build folders).

Sign-off
--------

``signoff run signoff/ifs_1g2.toml --record`` on g4 passed every check but
``exceptions``: the functional SDC was edited while that run read it (the
period line became one line, for the view writer), so the check read the
new file at the old line numbers. The crossing comment was also made one
line, and ``--only exceptions`` then passed (``build/signoff/ifs_1g2-exceptions``).
Its check lines (``signoff-4``)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 50 s
    PASS  grid         7 of 7 items passed, 63 s
    PASS  size         2 of 2 items passed, 78 s
    PASS  structure    6 of 6 items passed, 101 s
    PASS  macros       11 of 11 items passed, 111 s
    PASS  bench        16 of 16 items passed, 131 s
    PASS  design       14 of 14 items passed, 154 s
    PASS  crossings    7 of 7 items passed, 211 s
    PASS  parasitics   3 of 3 items passed, 247 s
    PASS  electrical   13 of 13 items passed, 248 s
    PASS  coverage     3 of 3 items passed, 258 s
    PASS  slack        36 of 36 items passed, 261 s
    PASS  corners      11 of 11 items passed, 272 s
    PASS  frozen       4 of 4 items passed, 281 s
    PASS  equiv        6 of 6 items passed, 297 s
    PASS  mutants      2 of 2 items passed, 341 s
    PASS  routing      6 of 6 items passed, 430 s
    PASS  lvs          7 of 7 items passed, 440 s
    PASS  gatesim      24 of 24 items passed, 736 s
    PASS  power        4 of 4 items passed, 786 s
    PASS  clocks       16 of 16 items passed, 795 s
    FAIL  exceptions   2 of 3 items passed, 795 s
    PASS  constrained  19 of 19 items passed, 795 s
    PASS  sdc          21 of 21 items passed, 796 s
    PASS  rtl          7 of 7 items passed, 880 s
    PASS  ir           2 of 2 items passed, 913 s
    PASS  drc          3 of 3 items passed, 920 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL ifs_1g2 (not signed off): 28 passed; failed: exceptions; not applicable: antenna, r

The full run from a clean checkout of the release commit is recorded under
Release runs.

==================================  ========================  ========================
figure (sign-off unless named)      release 1.1 (1,000 ps)    release 1.2 (833.3 ps)
==================================  ========================  ========================
setup func, SS / TT / FF            +93.4 / +181.2 / +228.6   +34.0 / +94.6 / +124.5
hold func, SS / TT / FF             +25.9 / +17.4 / +7.8      +26.8 / +19.1 / +10.4
setup shift, SS / TT / FF           +503.7 / +652.7 / +735.7  +511.8 / +655.7 / +735.0
hold shift, SS / TT / FF            +30.1 / +19.6 / +7.8      +26.9 / +16.3 / +10.4
loops setup SS, statistics / cost   +184.8 / +128.8           +111.6 / +158.5
loops setup FF, statistics / cost   +536.6 / +521.7           +434.7 / +449.7
loops hold FF, statistics / cost    +15.4 / +22.1             +20.5 / +17.1
insertion / skew SS (own, routed)   313.0 / 41.9 ps           315.4 / 49.5 ps
insertion / skew FF (own, routed)   184.6 / 23.9 ps           191.4 / 29.1 ps
clock latency / skew / port skew    262.1 / 25.2 / 9.3 ps     266.6 / 40.3 / 15.4 ps
SLVT share (own)                    9.7% (4,100)              7.7% (3,415)
synthesized / placed cells          36,845 / 42,264           39,087 / 44,157
cell area, utilization (own)        6,367 um2, 57.0%          6,588 um2, 57.7%
wire                                326,167 um                332,912 um
power on the workload, TT           76.1 mW                   83.7 mW
of it macros / leakage              59.8 / 1.27 mW            64.7 / 1.27 mW
static IR drop per rail             0.87%                     0.97%
cycles per pair, 64x64, four lanes  1,141.6                   1,141.6
64x64 results per second            175,200                   210,200
==================================  ========================  ========================

Slacks are in ps. Release 1.1's column is its sign-off run of ``make
signoff`` and its own checks in ``build/eco/checks``; release 1.2's is the
``--record`` run on g4 and ``make grade-own-checks``. A 64x64 result takes
five pairs of 1,141.6 cycles (specification, Throughput), 5,708 cycles,
which is 5.708 us at 1.0 GHz and 4.757 us at 833.3 ps. The worst setup paths
of the grade at sign-off are the ``res_ready`` port paths (+34.0 ps) and
then the horizontal filter's products (+44.5 ps), the two classes the plan
named. No class needed an RTL change, and SLVT fell: the repairs bought
speed by sizing and rebuilt logic at the price they were given.

Other checks on g4: scan shift of all 16 chains passes on the final
netlist, the equivalence checker proves it equal to release 1.1's RTL
(``make grade-equivalence``, 42 s), and the view SDC checks pass
(``make grade-views``).

Equivalence's failing case
--------------------------

``make eco-equivalence-fail`` and ``make grade-equivalence-fail`` copy the
final netlist with one gate in front of ``u_desc_queue.desc_ready`` swapped
for a cell of another function (``scripts/plant_fault.py``) and pass only if
the proof refutes it with a witness. Release 1.1: ``_72840_`` NAND2x1 to
NOR2x1, refuted at ``desc_ready`` in frame 18 (103 s). Release 1.2:
``_77021_`` AND2x2 to OR2x2, refuted at ``s_axis_tready`` in frame 16 (107
s). The same swap in front of ``u_cost.res_word[40]`` or
``u_result.res_valid`` ended undecided after the 600 s budget, so the proof
decides a fault near the ports and not one deep in the datapath; that is
listed as open. The witness gives one value for each input, not the whole
trace, and the checker's named suspect was not the swapped gate.

Failed on the way
-----------------

- Synthesis at high effort: the tool kept its default build.
- The price of speed as an environment variable: no effect on the stock
  stages; it is now set in the database.
- Crossing bounds tied to the core period (first form of the period
  variable), and scan ports at an input delay of 500 ps: the repairs chased
  scan enable paths (g2).
- The stock pin placement, which moved release 1.1's pins (g3).
- The view SDC writer stopped on the multi-line period block; it now writes
  a computed figure as its value.
- The release ECO stage's report had gone to release 1.1's report folder
  (a variable defined twice in the Makefile); g3's ECO record overwrote
  release 1.1's there until the fix.

Release runs
------------

``make signoff`` from a clean checkout of commit ``4d3b6a2`` rebuilt
release 1.0 (final DEF MD5 ``d563b62a...``), release 1.1 (``1fe0c1c6...``)
and release 1.2 (``58cebabf...``) from the RTL, ran every own check, scan
shift, equivalence run, failing case and view check of all three, and gave
**SIGNOFF PASS** on ``signoff/ifs.toml`` (28 checks),
``signoff/ifs_eco1.toml`` (29) and ``signoff/ifs_1g2.toml`` (29, the record
within 2% of ``signoff-4``), in 73 min 46 s. The grade's figures equal
``signoff-4``'s above. Its check lines::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 62 s
    PASS  grid         7 of 7 items passed, 74 s
    PASS  size         2 of 2 items passed, 84 s
    PASS  structure    6 of 6 items passed, 107 s
    PASS  macros       11 of 11 items passed, 114 s
    PASS  bench        16 of 16 items passed, 131 s
    PASS  design       14 of 14 items passed, 139 s
    PASS  crossings    7 of 7 items passed, 219 s
    PASS  coverage     3 of 3 items passed, 269 s
    PASS  parasitics   3 of 3 items passed, 284 s
    PASS  electrical   13 of 13 items passed, 287 s
    PASS  slack        36 of 36 items passed, 296 s
    PASS  corners      11 of 11 items passed, 301 s
    PASS  frozen       4 of 4 items passed, 303 s
    PASS  equiv        6 of 6 items passed, 307 s
    PASS  mutants      2 of 2 items passed, 362 s
    PASS  lvs          7 of 7 items passed, 452 s
    PASS  routing      6 of 6 items passed, 454 s
    PASS  gatesim      24 of 24 items passed, 664 s
    PASS  power        4 of 4 items passed, 752 s
    PASS  clocks       16 of 16 items passed, 805 s
    PASS  constrained  19 of 19 items passed, 806 s
    PASS  exceptions   3 of 3 items passed, 806 s
    PASS  sdc          21 of 21 items passed, 806 s
    PASS  rtl          7 of 7 items passed, 837 s
    PASS  ir           2 of 2 items passed, 880 s
    PASS  drc          3 of 3 items passed, 888 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ifs_1g2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

``signoff run signoff/ifs_1g2.toml --release`` in the same checkout gave
**SIGNOFF PASS** under the release bars, with nothing open (14 min 53 s).
A clean-clone CI run with an empty HOME passed on the same commit in 30 min
25 s, run beside that ``make signoff``.
