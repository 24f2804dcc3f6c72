Power 1: gated macro clocks and repairs on sign-off's timer
===========================================================

Release 1.5 is a new spin of release 1.4 that draws less power. It has
release 1.4's function, synthesised from its RTL (the single-filter search
in logic, not in spares), the 1.2 GHz grade's period and release 1.1's die,
pins and pin order, so that it drops in for releases 1.1 to 1.4. Two
changes recover the power: each SRAM macro is clocked through a clock gate
of its own, enabled by its chip enable, and every layout stage times paths
as sign-off does. Every target of release 1.4 stands: 833.3 ps at SS with
5% OCV and 30 ps of uncertainty, hold at FF in both modes, the shift mode
at 100 MHz, the port budgets, insertion at most 350 ps and skew at most
80 ps with the macros' clock pins among the sinks, SLVT at most 32%, IR
drop at most 2%, signals on M1 to M7 and supplies on M8 and M9, the spare
groups of ``flow/spares.txt`` within 25 um of every register, and every
result and cycle count of release 1.4 in both searches.

Plan
----

We worked the plan from release 1.4's sign-off power report (``signoff
run signoff/ifs_eco2.toml --only power``, 83.7 mW at TT on the workload)
and the bench. The first layout run, ``p1``, was started while the plan was
being written, so its results were known before the plan was complete;
the figures below are release 1.4's and the bench's, and none of them was
changed by ``p1``.

**Release 1.4's power by component** (mW, TT, workload):

=============  =======  =========================================
component      mW       part
=============  =======  =========================================
all            83.67    internal 41.17, switching 7.23, leakage 1.27
macro          64.70    30.70 from the models, 34.00 from the
                        configuration
sequential     8.55
combinational  5.65
clock          4.78
=============  =======  =========================================

In ``power/instances.tsv`` the largest instances are the nine macros, each
3.36 to 3.46 mW on top of the configuration's 4 mW (2 mW for the table), of
which 3.23 mW is clock: the model's clock pin draws 1.345 pJ on each edge,
rise and fall, on every cycle, whether or not ``ce_in`` is high, which is
2.69 pJ a cycle and 3.23 mW at 833.3 ps. Their leakage is 0.129 mW each and
their data and address pins at most 0.11 mW. The largest standard cells
are the tree's SLVT BUFx16f leaf drivers (0.020 to 0.026 mW each); the
nets with the most switching power are the nets these buffers and the nine
macro buffers drive (up to 0.018 mW each). By kind the standard cells draw
8.55 mW in 6,507 flip-flops, 5.09 mW in 33,602 logic cells, 4.71 mW in 588
tree buffers, 0.34 mW in 1,235 other buffers, 0.21 mW in 3,001 hold
buffers and 0.06 mW in the 40 clock gates. Leakage is 1.16 mW in the
macros and 0.11 mW in the standard cells.

**Clock duty.** ``make lp-macro-clocks`` runs the workload with the macro
clock monitor and counts each macro's clock-pin edges against its enable
over 85,168 core edges out of reset:

==================================  ===========  ======
macros                              edges each   duty
==================================  ===========  ======
``u_ref_w*_b*`` (four)              18,318       21.51%
``u_src_w*_m*`` (four)              9,216        10.82%
``u_curve_table``                   3,968        4.66%
==================================  ===========  ======

These are below the bench's expected access counts per pair (26.7%, 13.5%
and 5.6%), because the workload also holds idle and loading cycles.

**Saving from the gates.** Each macro's clock power falls from 3.23 mW to
3.23 mW times its duty: 2.53 mW saved on each reference bank, 2.88 mW on
each source macro and 3.08 mW on the table, 24.7 mW in all. The macros
should then draw about 64.7 - 24.7 = 40.0 mW (34 mW from the
configuration, 1.16 mW leakage, 4.3 mW of clock at the measured duty and
the pins). One gate left open adds back 2.5 to 3.1 mW, so the goal of
42.5 mW fails on it (DR-37).

**Standard cells.** The grade's repairs timed paths with the router's
joint-input penalty, which reads 30 to 45 ps worse than sign-off on the
datapaths (``runs/spares-1.rst``), so release 1.2's layout bought slack that
sign-off did not need: 7.6% SLVT and +34 ps at sign-off. With the penalty
off in every stage we expected fewer SLVT cells and repair buffers, and
about 0.5 to 1 mW less in the standard cells, most of it in the
combinational and buffer power. The single-filter logic is now
synthesised: release 1.4's cone comparison counted 436 cells in the cones
that it changes, which release 1.4 made in 33 spares, the nine ICGx4 gates
replace nine BUFx6f to BUFx12f buffers, and the spares stay at 115 um2; the area goal (6,704 um2, release 1.4's 6,703.5 with
spares) leaves under 1 um2 for all of it, so the repairs on sign-off's
timer must pay for the new logic. Recovery on positive slack (downsizing
and SLVT to LVT) is the second measure, to be judged at the tree and
global-route stages.

**Macro gate.** An ICGx1 was estimated at about 270 ps of transition into
a macro pin at SS, over the macro's 227 ps limit, and clock gates are not
sized by the repairs (DR-34). The wrapper takes the ICGx4, whose input
pin is on the net where release 1.4 has each macro's buffer. Expected: 60
to 70 ps of delay at SS (20 ps over the buffer), a transition of 60 to 70
ps at the pin, the macros' clock arrival moving from 292 to 316 ps to
about 310 to 335 ps at SS, within the 350 ps insertion limit, and skew
from 50 to about 60 ps. The gate's enable is the wrapper's ``ce_in``,
which already meets setup to the macro pin with 285 ps or more at SS; the
gate samples it about one gate delay earlier, so no enable needs a
register. Hold at the macro inputs at FF was 11.9 ps or more in release
1.4; a later macro clock takes from it, and the tree stage's hold repair
(15 ps) restores it.

**Goals.** On these figures about 59 to 60 mW in all (62.5 mW goal),
about 40 mW in the macros (42.5 mW), leakage 1.25 to 1.27 mW (1.27 mW),
area within the goal only if the timer change saves at least the new
logic's area. Area was the goal at risk.

Function
--------

``lp/rtl.patch``, on top of release 1.1's and 1.4's patches
(``build/lp/src``):

- ``ifs_macro_clock_gate`` (new): the kit's ICGx4 with ``CLK``, ``ENA``
  from the wrapper's enable and ``SE`` tied low.
- ``ifs_sram_256x128`` and ``ifs_sram_128x64``: the macro's ``clk`` comes
  from the gate, enabled by the same ``ce_in`` that the macro receives
  (``ce & !scan_en``).

The bench, model and vectors are release 1.4's, unchanged (the lock holds
``tb/``, ``eco/`` and ``eco2/``). ``make lp-function`` (lock, design,
bench, mutants, coverage) passes: ``bench_cycles_per_pair`` 1141.6,
``bench_cycles_per_pair_single`` 1136, lines 99.2%, branches 97.6%,
mutants 93.3% and 80.0% in control logic.

Checks of the change
--------------------

- ``make lp-macro-clocks``: ``lp/macro_clock_check.sv`` is bound beside
  the locked bench on the patched RTL and counts each macro's clock-pin
  edges against ``ce_in`` sampled before each core edge, failing on any
  difference; it reports the duties above. ``make lp-macro-clocks-fail``
  runs two copies of the table's wrapper: the gate enable tied high, which
  the bench passes (``BENCH PASS``, ``MACRO CLOCKS FAIL``, "clocked without
  its enable"), and the enable a cycle late ("enabled at the core edge but
  not clocked", and the bench fails too).
- ``make lp-macro-cases``: the monitor on every sign-off run of the bench
  and on the core_reset run with ``scan_en`` forced high in each core reset
  of six edges or more. Every run passes the bench and the monitor, and
  every case of DR-38 to DR-43 is seen (counts over 13 runs):

  ===========================  ========  ========================================
  case                         count     where
  ===========================  ========  ========================================
  first access after idle      521,200   every run (25,417 after 8 idle edges)
  write and read adjacent      8         the table, in reload
  ping-pong swap               25,290    every run
  buffer hand-over             281       every run
  table write, band idle       65        reload and ring_reset
  core reset in traffic        2         core_reset and its scan run
  ring reset in traffic        16        ring_reset
  first access after reset     92        five runs
  edges under ``scan_en``      483       three windows, no macro edge
  ===========================  ========  ========================================

  The buffer macros are never written and read in adjacent cycles: the
  closest are 2 cycles (reference, write then read, an early tlast) and 16
  (source). ``make lp-macro-cases-fail`` (the workload alone) fails,
  naming the six cases it never meets, and ``make lp-macro-scan-fail`` (the
  table's gate opened by ``scan_en``) fails on "clocked while scan_en is
  high".
- ``make lp-macro-netlist-final``: in the final netlist each macro's clock
  pin is on the output of its own gate, an ICGx4 with ``SE`` tied low, and
  nothing else (DR-33). ``make lp-macro-netlist-fail`` fails on release
  1.4's final netlist (nine macros on buffers) and on a copy with one
  macro's clock moved to its gate's input.
- ``make lp-macro-power``: each macro's power in the sign-off report
  against its configuration power, leakage, clock at its measured duty
  with 10% margin and 0.11 mW for its pins (the largest pin power in
  release 1.4's report). It passes on ``signoff-lp1`` (2.276 mW for the
  table against 2.404 allowed, 4.845 mW against 5.003 for a reference bank,
  4.479 mW against 4.623 for a source macro) and fails on release 1.4's
  report with the same duties (nine of nine over).

Layout
------

The spin runs in two sub-makes with ``flow/lp_1g2.mk``, which includes the
grade's settings: ``build/lp/base`` from synthesis to a routed, filled
layout, and ``build/lp/flow``, which puts release 1.3's 53 spare groups
into the free sites of that layout with release 1.3's stage
(``flow/spares.tcl``) and runs the routed ECO, fill and final stages again.
We kept release 1.3's way of inserting the spares because it is the proven
stage with the same table and checks, leaves the logic's placement and
tree alone, and met the reach (18.0 um against 25 um); placing them before
global placement would have needed a new stage for the same result.

- ``flow/lp_rc.tcl`` is the stages' wire-value file: release 1.2's values
  and the router's timer set as sign-off's (``tools/timer.tcl``), read in
  every stage that loads the design. ``flow/lp_eco.tcl`` does the same for
  the routed ECO.
- ``flow/lp_cts_pre.tcl`` and ``flow/lp_post_cts.tcl``: the designed trunk
  and H-tree of release 1.0, with each macro gate's clock input taken off
  the net before the tree and put on the parent net of the nearest
  register leaf after it, in the row below the macro (DR-33). The gates'
  output nets are left out of the tree builder's list.
- The routed ECO holds slews to 300 ps (``IFS_ECO_MAX_SLEW``): in ``p1``
  sign-off read 322 ps on one hold buffer's output, which the flow's
  extraction put under the 320 ps limit.

Runs
----

Every run is the full spin to GDS (about 2.5 minutes on 8 threads);
recovery runs use their own build folders (``make lp-final LP=build/lp-rN
LP_RECOVERY_ARGS=...``) and a copy of the configuration for ``signoff run
--only power,slack,electrical,size,placement``.

=====  ===========================================  =======  =======  ========  ========  =======  =======
run    change                                       power    leakage  area      setup SS  hold FF  SLVT
=====  ===========================================  =======  =======  ========  ========  =======  =======
p1     gates, sign-off timer                        58.35    1.255    6,688.7   +23.0     +14.1    5.2%
p2     p1, routed slews held to 300 ps              58.36    1.255    6,692.3   +22.0     +14.1    5.2%
r1     p2, repair_timing -recover_power 100         -        -        -         -         -        -
r2     p2, SLVT to LVT by each cell's own slack     57.90    1.224    6,751     +30.1     +9.2     1.4%
r3     p2, SLVT to LVT, logic, worst path >= 20 ps  58.30    1.242    6,694.7   +21.4     +6.2     1.7%
r4     r3 with the tree's buffers too               57.80    1.221    6,704.1   +14.8     +9.9     0.6%
r5     the tree's buffers only                      57.84    1.230    6,712.2   +10.0     +13.1    4.0%
=====  ===========================================  =======  =======  ========  ========  =======  =======

Power and leakage in mW at TT on the workload, area in um2 (sign-off's
``cell_area_um2``, spares included; r2 from the own check), slacks in ps at
sign-off.

- ``p1``: the first spin met every goal at once: 58.35 mW, 39.56 mW in the
  macros, leakage 1.255 mW and 6,688.7 um2. The timer change alone took
  SLVT from 7.6% to 5.2%. Sign-off failed only electrical (the slew above)
  and the views and record that did not exist yet.
- ``r1``: the stock flow's recovery at global route stops with STA-0103
  (report_power with two corners); run in a session of our own on the
  tree's database, ``repair_timing -recover_power 100`` removed one buffer
  and resized seven cells, so it gives nothing here.
- ``r2``: an SLVT-to-LVT pass in the tree hook, each cell kept as LVT when
  its own pins kept 20 ps, swapped 2,083 of 2,329 cells and left the worst
  path at 6.4 ps, so the global-route repair bought back the slack with 60
  um2 of area; the goal fails.
- ``r3``: the same pass on logic cells, undoing any swap that takes the
  worst path under 20 ps: 1,599 of 1,808 cells, 0.06 mW and 0.013 mW of
  leakage saved, 2.4 um2 more area, and hold at FF 8 ps lower.
- ``r4``: the tree's SLVT buffers too: clock power fell by 0.5 mW (4.93
  to 4.44 mW), but the repairs that followed took the area to 6,704.1 um2,
  0.1 um2 over the goal.
- ``r5``: the tree's buffers alone saved the same 0.5 mW and cost 20 um2,
  as the routed repairs answered the moved clock arrivals.

We release ``p2``: it meets every goal with the most margin in area and
hold, and the recovery runs saved at most 0.56 mW (1% of the total) at a
cost in area that the goal does not allow. The pass stays in the tree hook,
off unless ``LP_RECOVERY_ARGS`` sets it, so that r3 to r5 can be repeated.

Sign-off
--------

``signoff/ifs_lp.toml``: both modes at 833.3 ps, the patched RTL, frozen on
release 1.4's final DEF with ports, pins, pin order and outline kept, the
goals of the plan and ``[[rebuilt]]`` for ``handoff/1.5/``. Run
``signoff-lp1`` (``--record``, 9 min 50 s) passed every check but gatesim,
whose run found the patched RTL copy missing: a concurrent make had
rebuilt ``build/lp/src`` under it, with the same content. ``signoff run
signoff/ifs_lp.toml --only gatesim`` then passed on the same files::

    PASS  goals        10 of 10 items passed
    PASS  power        4 of 4 items passed
            pass total: 58.35 mW on the run test=workload,cases=cases, mode func, corner TT
    PASS  frozen       4 of 4 items passed
    PASS  rebuilt      13 of 13 items passed

Release run: from a clean checkout of the release commit ``af2e857``
beside the specification's lock, ``make signoff`` rebuilt releases 1.0 to
1.5 and passed in 76 min 0 s: SIGNOFF PASS on ``ifs`` (29 checks),
``ifs_eco1`` (30), ``ifs_1g2`` (30), ``ifs_spares`` (31), ``ifs_eco2`` (31)
and ``ifs_lp`` (31), each with "0 of 39 locked files are missing or
changed" and "0 pending rows are not on the locked list", and every own
check, failing case, view check, package comparison and macro check
passing. The final DEFs are ``d563b62a``, ``1fe0c1c6``, ``58cebabf``,
``1d43334a`` and ``a50c5cc9`` (releases 1.0 to 1.4, unchanged) and
``ae28d140`` (release 1.5, the layout of ``signoff-lp1``, so its figures
stand). ``signoff run signoff/ifs_lp.toml --release``: SIGNOFF PASS, 31
checks, nothing open (8 min 4 s).

Own checks on the same layout (``make lp-own-checks``, ``lp-macro-timing``,
``lp-spares-check``, ``lp-scan-shift``, ``lp-equivalence`` and their
failing cases): all pass; the final netlist is EQUIVALENT to the patched
RTL (19 s) and the faulted copy NOT-EQUIVALENT; the 16 chains shift and the
nine memories are unchanged.

Figures
-------

=====================================  =================  =================
figure                                 release 1.4        release 1.5
=====================================  =================  =================
setup func SS / TT / FF                +34.0 / +94.6 /    +22.0 / +89.3 /
                                       +123.9 ps          +123.5 ps
hold func FF / TT / SS                 +10.4 / +19.1 /    +14.1 / +21.2 /
                                       +26.8 ps           +28.5 ps
setup shift SS / TT / FF               +502.0 / +648.3 /  +514.0 / +658.3 /
                                       +729.5 ps          +738.4 ps
hold shift FF / TT / SS                +10.4 / +16.4 /    +14.1 / +21.3 /
                                       +26.9 ps           +33.3 ps
one-cycle loops SS (setup)             +111.6 ps          +90.8 ps
one-cycle loops FF (hold)              +20.5 / +17.1 ps   +16.2 / +18.3 ps
insertion / skew SS (own)              315.5 / 49.6 ps    334.1 / 58.1 ps
insertion / skew FF (own)              191.4 / 29.1 ps    195.4 / 30.2 ps
macro clock pins SS                    291.6 to 315.5 ps  310.7 to 334.1 ps
macro clock transition SS / FF         28 to 45 / 17 to   64 to 68 / 31 to
                                       23 ps              34 ps
hold at the macro inputs FF            +11.9 ps           +15.2 ps
SLVT share                             7.6%               5.2%
placed cells                           45,217             45,467
cell area (spares included)            6,703.5 um2        6,692.3 um2
wire                                   334,665 um         331,142 um
power on the workload, TT              83.7 mW            58.4 mW
internal / switching / leakage         41.2 / 7.2 /       16.4 / 6.7 /
                                       1.27 mW            1.25 mW
sequential / combinational / clock     8.55 / 5.65 /      8.41 / 5.45 /
                                       4.78 mW            4.93 mW
macros                                 64.7 mW            39.6 mW
static IR drop per rail                0.97%              0.41%
cycles per pair, two / single filter   1141.6 / 1136      1141.6 / 1136
64x64 results per second               210,200 /          210,200 /
                                       352,100            352,100
=====================================  =================  =================

Macro figures (transition, arrival, hold) come from ``make lp-macro-timing``
on the flow's extraction (``flow/report_macro_clocks.tcl``, with release
1.4's layout read by the same script); the rest from ``signoff-lp1`` and
``signoff-e2`` and the own checks.

Each macro in ``signoff-lp1`` (mW, the configuration's 4 or 2 mW included):

==================  ======  =======
macro               duty    power
==================  ======  =======
reference bank      21.51%  4.844
source macro        10.82%  4.475
curve table         4.66%   2.276
==================  ======  =======

Setup at SS fell from +34.0 to +22.0 ps, as intended: the flow now stops
where sign-off's slack is positive, rather than buying the penalty's 30 to
45 ps. The one-cycle loops lost 21 ps of their margin for the same reason.
The macros' clocks are about 19 ps later; insertion is 334 ps against 350.

CI
--

CI is back to the requirements' scope (DR-36): sign-off's lock, design,
bench, mutants and coverage on release 1.5's RTL, the model, reset and
activity checks, the spin through global placement with its checks, the
early sign-off run on the placed DEF and the equivalence of the placed
netlist, the scan shift of the placed netlist, the macro clock monitor on
the workload and every bench run with its failing copies, the macro check
of the synthesised netlist, and the benches of releases 1.0 to 1.4 with
their failing benches. ``.ci/run`` on a clean clone of commit ``8ad62f0``
with an empty HOME, alone on the machine, passed in 7 min 34 s (release
1.4's CI took 28 min 21 s beside a make signoff). It builds releases 1.0
and 1.1 to GDS without their checks, because the spin's pins come from
release 1.1's DEF.

Failed on the way
-----------------

- ``p1`` failed sign-off's slew check by 2.2 ps on one hold buffer, which
  the flow's extraction read under the limit; the routed ECO now holds
  slews to 300 ps.
- The stock flow's power recovery stops with two corners (``r1``).
- ``r2`` to ``r5`` did not meet the area goal together with a saving worth
  having.
- ``signoff-lp1``'s gatesim ran while a second make rebuilt the patched
  source copy, the same fault as release 1.4's first sign-off run; it
  passed when run again alone.
