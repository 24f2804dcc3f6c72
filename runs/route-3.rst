Routed run in the 1.5:1 outline (route-3) and its sign-off run (signoff-2)
==========================================================================

``make final`` from commit ``a3c24d9`` with the ECO stage of commit
``1a2bd42``: the same frozen RTL as route-2, the outline fixed at 217.188 x
144.990 um, the four macro pairs with 15 um channels and the curve table
6.71 um east of the last pair (specification, Floorplan). The whole flow,
synthesis to GDS, takes about four minutes on eight threads. A rebuild from
synthesis on (after a change to the make include) gave the same ECO
figures and cell count to the last digit.

How it got there
----------------

- The first run on the new outline (one site wider, no ECO stage) passed
  every sign-off check but one: six hold buffers of the HB1xp67 kind, each
  driving a write-data bit of two macros in different channels, reached
  0.373 ns of slew at SS against the 0.32 ns limit. The global-route
  estimate had them inside it. Hold at FF was +1.0 ps.
- Cause and fix: only extracted wires show such misses, so an ECO stage now
  runs on the detail-routed database (``flow/eco.tcl``, between detailed
  routing and fill). On that layout it added 94 cells and rerouted 194 nets
  in one round, which cleared the slew misses and took hold at FF from
  +0.3 to +12.5 ps on its own extraction.
- A partial placement blockage over the rows beside the last pair was tried
  at global placement (DR-22) and dropped, because it made routing worse.
- The outline was then cut to the 4,022 sites that rounding up gives
  (DR-26). On that layout the ECO stage found nothing to change.

Flow
----

- Global routing: 3,185 tracks of overflow in the first routes; after the
  repair rounds 6 gcell edges, and after the last incremental route 4,
  exceed the derated capacity by one track each, every one with free
  tracks. The tightest area, at (19.4, 11.4) um, reaches 83% of what
  detailed routing can fill. Total global-route wire length 405,178 um.
- Detailed routing: 0 violations.
- ECO stage (``reports/.../5_2_eco.txt``)::

    figure                             before
    setup WNS, slow (ps)                 50.9
    hold WNS, fast (ps)                   6.8
    hold WNS, slow (ps)                  25.7
    max slew violations                     0
    max capacitance violations              0
    max fanout violations                   0
    cells                               44022
    Nothing to change: 5_2_route.odb is left as detailed routing wrote it.

Own checks (``make own-checks``)
--------------------------------

The routed clock and loop checks of route-2 extracted the wires but timed
without them, since the router's extraction reaches the timer only through
a SPEF. Both now read the SPEF back (commit ``b2bf75b``), so route-2's
routed figures below are without wires and route-3's are with them.

=================================  ====================  ====================  ======
check                              route-2               route-3               limit
=================================  ====================  ====================  ======
clock insertion, SS, after tree    342.1 ps              328.3 ps              350 ps
clock skew, SS, after tree         56.7 ps               41.8 ps               80 ps
clock insertion, SS, routed        240.9 ps (no wires)   313.0 ps              350 ps
clock skew, SS, routed             54.7 ps (no wires)    41.9 ps               80 ps
H-tree tap spread, routed          1.4 ps (no wires)     4.9 ps                20 ps
statistics loop, setup SS / FF     +143.5 / +528.2 ps    +184.8 / +536.6 ps    0
statistics loop, hold FF           +16.7 ps              +15.4 ps              0
running cost loop, setup SS / FF   +179.2 / +546.6 ps    +128.9 / +521.8 ps    0
running cost loop, hold FF         +20.1 ps              +21.8 ps              0
SLVT share                         15.8%                 9.7% (4,100/42,241)   32%
utilization, cells and macros      57.2%                 57.0% of 31,490 um2   70%
=================================  ====================  ====================  ======

The floorplan check passes on the placed DEF (core 217.188 x 144.990 um,
1.498:1, 53.9% at the floorplan, 56.1% placed), and ``make
own-checks-fail`` shows it failing on the same floorplan stretched to
1.62:1, beside the other checks' bad inputs.

Sign-off (signoff-2)
--------------------

``signoff run signoff/ifs.toml --record``, every group, both modes, with the
die-area goal, on this layout: **SIGNOFF PASS**, 28 checks passed; not
applicable: frozen, antenna (the kit has none), rebuilt, levels, faults,
record (written by this run). A run without ``--record`` on the same layout
before it passed 29, the record among them.
Excerpt::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
        note: paths that touch fakeram7_128x64, fakeram_256x128 are estimates: the timing views are typical only
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        3 of 3 items passed
        goals die_area_um2: 32277 (at most 32300)
    SIGNOFF PASS ifs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================  ======================  ======================
figure (sign-off)                 route-2 (signoff-1)     route-3 (signoff-2)
================================  ======================  ======================
die                               227.664 x 141.750 um    219.348 x 147.150 um
core aspect                       1.62:1                  1.498:1
die area                          32,271 um2              32,277 um2
setup WNS, func, SS               +83.6 ps                +93.8 ps
setup TNS, func, SS               0                       0
hold, func, SS / FF               +24.3 / +11.7 ps        +25.8 / +7.8 ps
setup, shift, SS                  +332.4 ps               +503.7 ps
hold, shift, FF                   +11.7 ps                +7.8 ps
clock arrival (mean), SS          270.0 ps                262.0 ps
port skew, SS                     13.2 ps                 6.1 ps
clock-pin slew at TT              21.9 ps                 22.5 ps
worst data slew, SS               under 0.32 ns           0.31 ns (limit 0.32)
global-route overflow             0 edges                 4 edges, free tracks
detailed-route violations         0                       0
wire length (sign-off)            323,040 um              324,480 um
placed cells / logic cells        42,735 / 36,645         42,241 / 36,645
cell area                         6,403.5 um2             6,364.6 um2
power at TT, workload             76.1 mW                 76.1 mW
static IR drop, VDD / VSS         0.84%                   0.82% / 0.87%
DRC (judged rules), router        0, 0                    0, 0
coverage, lines / branches        99.5% / 98.6%           99.5% / 98.6%
mutants killed, all / control     93.3% / 85.0%           93.3% / 85.0%
================================  ======================  ======================

The worst setup path is still an input (``res_ready`` to
``u_result.res_free``), and the worst hold path at FF is the loader's write
data into a reference macro (``u_loader.wr_data[121]`` to
``u_ref_w0_b1``), in both modes. The worst IR drop sits on the curve table
(VSS 6.1 mV at (209.9, 135.6) um), fed by four of the six M8 straps that
cross it.

What was not judged is as in route-2: the macros are black boxes with
typical timing views only and the plan's power, the kit has no LVS deck or
antenna rules, the DRC deck ran on a sample of the windows, and the
supplies are fed over all M9 pins, since no bump positions are given.
