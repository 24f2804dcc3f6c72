Routed run with the designed tree (route-2) and its sign-off run (signoff-1)
============================================================================

``make final`` from commit ``4fb1f51``: the designed clock tree with two
taps, macro clock pins on buffers of their own, hold repaired to 15 ps from
the tree on, M8 straps of 0.576 um, signals on M2 to M7 in global routing
and the tree's upper nets on M5 to M7. The same run, repeated from a clean
build tree, gave the same figures to the last digit.

Flow
----

- Global routing: overflow of the first routes 2,499 tracks, none after
  the repair rounds; the tightest area at (183.5, 115.1) um reaches 82% of
  what detailed routing can fill.
- Detailed routing: 0 violations. Fill cells, the final report and the
  merged GDS follow.

Own checks (``make own-checks``)
--------------------------------

=================================  ==============================  ======
check                              result                          limit
=================================  ==============================  ======
clock insertion, SS, after tree    342.1 ps (estimated)            350 ps
clock skew, SS, after tree         56.7 ps                         80 ps
clock insertion, SS, routed        240.9 ps (extracted)            350 ps
clock skew, SS, routed             54.7 ps                         80 ps
H-tree tap spread, routed          1.4 ps                          20 ps
statistics loop, setup SS / FF     +143.5 ps / +528.2 ps           0
statistics loop, hold FF           +16.7 ps                        0
running cost loop, setup SS / FF   +179.2 ps / +546.6 ps           0
running cost loop, hold FF         +20.1 ps                        0
SLVT share                         15.8% (6,771 of 42,735)         32%
utilization, cells and macros      57.2% of 31,478 um2             70%
=================================  ==============================  ======

The routed clock and loop figures above were timed without wires: the
script extracted them but did not read the SPEF back (found and fixed in
route-3, where the routed insertion is 313 ps with wires).

The scan shift simulation of the final netlist (``make scan-shift-final``)
passes on all 16 chains, and the nine memories are unchanged after it.

Sign-off (signoff-1)
--------------------

``signoff run signoff/ifs.toml --record``, every group, on this layout:
**SIGNOFF PASS**, 28 checks passed; not applicable: frozen, antenna (the kit
has none), rebuilt, levels, faults, record (written by this run). Excerpt
of the report::

    PASS  lock         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
        note: paths that touch fakeram7_128x64, fakeram_256x128 are estimates: the timing views are typical only
    PASS  lvs          7 of 7 items passed
        note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
        note: static, with ideal supplies: VDD over its 31 pin shapes on M9; VSS over its 32 pin shapes on M9
    PASS  drc          3 of 3 items passed
        note: the deck ran on 69 of the die's 345 windows; --seed draws others
        note: 28969 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
        note: not a full proof: 1808 of 20665 compare points rest on 20000 random cycles
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS ifs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================  =============================
figure (sign-off)                 signoff-1
================================  =============================
setup slack, func, SS             +83.6 ps
hold slack, func, SS / FF         +24.3 ps / +11.7 ps
setup slack, shift, SS            +332.4 ps
hold slack, shift, FF             +11.7 ps
clock arrival (mean), SS          270.0 ps
clock skew / port skew            31.1 ps / 13.2 ps
clock-pin slew at TT              21.9 ps
placed cells / logic cells        42,735 / 36,645
cell area                         6,403.5 um2
utilization (sign-off's)          69.3% of 26,059 um2 of rows
static IR drop                    0.84%
power at TT, workload             76.1 mW (macros 59.8 mW)
DRC (judged rules), router        0, 0
coverage, lines / branches        99.5% / 98.6%
mutants killed, all / control     93.3% / 85.0%
wire length                       323,040 um
================================  =============================

``make signoff`` from a clean checkout of commit ``a45962a`` rebuilt every
stage to the GDS in the same figures, and its own checks, their bad-input
runs, the scan shift of the routed netlist, the views and the sign-off run
all passed: **SIGNOFF PASS**, 29 checks, the record within 2% of
``runs/signoff.csv`` (22 minutes on eight threads, beside a CI run).

The figures went to ``runs/signoff.csv``. What sign-off did not judge is
in its notes above: the macros are black boxes with typical timing views
only, the kit has no LVS deck or antenna rules, the DRC deck ran on 69 of
345 windows, and the supplies are fed over all M9 pins, since the plan
names no bump positions.
