Release 1.0
===========

Release 1.0 of ENTRESOL-IFS is commit ``d898475``: the RTL frozen at
``de71ece`` (LANES = 4), the 1.5:1 outline, the flow with its ECO stage, and
the views. Every figure below was made from a clean checkout of that commit,
in a folder of its own, on the machine's eight-thread setting. The layout
is the one of route-3 (``runs/route-3.rst``): the clean build gave the same
figures to the last digit.

Runs
----

===================================================  ============  ==========================
command (clean checkout of ``d898475``)              run time      result
===================================================  ============  ==========================
``bash .ci/run`` with an empty HOME                  14 min 14 s   passed
``make signoff``                                     21 min 26 s   **SIGNOFF PASS**, 29 checks,
                                                                   the record among them
``signoff run signoff/ifs.toml --release``           24 min 6 s    **SIGNOFF PASS** under the
                                                                   release bars, 29 checks
``signoff run signoff/ifs.toml --only drc --seed N`` see below     see below
for N = 2, 3, 4, 5
===================================================  ============  ==========================

The CI run and ``make signoff`` ran side by side, and the release run beside
the four DRC draws, so the times are those of a shared machine. Nothing is
open: ``signoff/pending`` has no row, and the release run found nothing to
list there. Excerpt of the release run::

    PASS  slack        36 of 36 items passed, 291 s
        note: paths that touch fakeram7_128x64, fakeram_256x128 are estimates: the timing views are typical only
    PASS  clocks       16 of 16 items passed, 861 s
    PASS  gatesim      24 of 24 items passed, 1015 s
    PASS  ir           2 of 2 items passed, 1238 s
        note: static, with ideal supplies: VDD over its 30 pin shapes on M9; VSS over its 30 pin shapes on M9
    PASS  drc          3 of 3 items passed, 1319 s
        note: the deck ran on 66 of the die's 330 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1434 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ifs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Acceptance figures
------------------

=========================================  ============================  =========================================
figure                                     value                         run
=========================================  ============================  =========================================
setup WNS / TNS, func, SS                  +93.8 ps / 0                  release run
hold, func, SS / TT / FF                   +25.8 / +17.3 / +7.8 ps       release run
setup / hold, shift, SS / FF               +503.7 ps / +7.8 ps           release run
statistics loop, setup SS / FF             +184.8 / +536.6 ps            ``make signoff`` (own loop check)
statistics loop, hold FF                   +15.4 ps                      ``make signoff``
running cost loop, setup SS / FF           +128.9 / +521.8 ps            ``make signoff``
running cost loop, hold FF                 +21.8 ps                      ``make signoff``
cycles per pair, sustained 64x64           1,141.6, 0.14% over 1,140     release run (bench workload)
                                           (limit 2%)
clock insertion / skew, SS, routed         313.0 / 41.9 ps               ``make signoff`` (own clock check)
clock insertion / skew, FF, routed         184.6 / 23.9 ps               ``make signoff``
port skew, SS                              6.1 ps (limit 50)             release run
static IR drop, VDD / VSS                  0.82% / 0.87% (limit 2%)      release run
power at TT, workload                      76.1 mW                       release run
die area                                   32,277 um2 (goal 32,300)      release run
coverage, lines / branches                 99.5% / 98.6%                 release run
mutants caught, all / control              93.3% / 85.0%                 release run
=========================================  ============================  =========================================

``make signoff`` also ran the bad-input runs of every own check, the scan
shift of all 16 chains of the routed netlist (memories unchanged after it),
the views, and the view SDC check with its bad inputs; all passed.

DRC draws
---------

Sign-off's deck runs on a sample of the die's windows (22 columns by 15
rows of about 10 um). The release run used the default draw, and four
more draws were run with the command's seed option. Windows are named
column.row on a 10 um grid from the die's origin; ``scripts/drc_windows.py``
placed them from each run's clipped GDS files and wrote the lists below.

=============================  ==========  =================  ==============  ================  ==========
run                            run time    judged violations  stock markers   windows (cells)   new cells
=============================  ==========  =================  ==============  ================  ==========
release run (default draw)     in 24 min   0                  30,602          66 (65)           65
``--seed 2``                   36 min 21 s 0                  29,695          66 (63)           30
``--seed 3``                   37 min 13 s 0                  29,864          66 (64)           15
``--seed 4``                   36 min 16 s 0                  28,970          66 (64)           8
``--seed 5``                   37 min 42 s 0                  30,429          66 (65)           6
=============================  ==========  =================  ==============  ================  ==========

Each draw ran 258 rules and found no violation of a judged rule. The stock
markers lie in the 12 or 13 rules that the kit's own blocks break too,
which sign-off does not judge. Together the five draws covered at least
124 of the 330 windows (38%). The draws favour the logic band (rows 0 to
5) and the east end, where the layout is densest; the macro row above was
sampled mostly at its edges. The DRC draws ran four at a time on two
threads each, beside the release run, hence their times. Windows by draw
(column.row)::

    build/signoff/release/drc: 66 windows in 65 cells, 65 cells not in an earlier folder
      0.3 0.5 1.1 1.3 2.1 2.2 2.3 2.4 2.5 3.0 3.4 3.5 4.2 4.3 5.4 5.5 6.3 6.5 7.0 7.2 7.3 8.0 8.1 8.2 9.0 9.2 9.3 10.0 10.1 10.2 10.3 11.2 11.3 12.0 12.1 12.2 12.3 12.4 12.5 13.0 13.1 13.2 13.3 13.4 13.5 14.2 14.4 15.0 15.4 16.3 16.4 16.5 18.5 19.1 19.5 20.3 20.4 20.5 20.6 20.9 21.3 21.5 21.8 21.10 21.11
    build/signoff/drc-seed2/drc: 66 windows in 63 cells, 30 cells not in an earlier folder
      1.0 1.2 1.3 1.4 2.1 2.2 2.3 2.4 3.1 3.2 3.3 3.4 3.5 4.2 4.3 4.4 5.1 5.2 5.5 6.2 7.0 7.1 7.2 7.3 8.1 8.3 8.5 9.0 9.1 9.2 10.3 10.4 10.5 11.1 11.3 11.4 12.1 12.2 12.5 13.3 13.4 13.5 14.1 15.3 15.4 15.5 16.4 16.5 17.3 18.3 19.1 19.2 19.3 19.4 19.5 20.3 20.8 20.9 20.11 20.12 21.3 21.8 21.9
    build/signoff/drc-seed3/drc: 66 windows in 64 cells, 15 cells not in an earlier folder
      1.1 1.3 1.5 2.0 2.2 2.3 2.4 3.1 3.2 3.5 4.1 4.3 4.4 5.2 5.3 5.4 6.1 6.3 6.4 7.1 7.2 7.5 8.2 8.3 9.1 9.3 10.0 10.2 10.5 11.2 11.3 11.5 12.1 12.2 12.3 13.1 13.2 13.4 14.2 14.5 15.3 15.5 16.0 16.3 16.4 17.2 17.3 18.3 19.1 19.2 19.3 19.5 20.0 20.1 20.2 20.5 20.8 20.9 20.11 20.12 21.3 21.4 21.9 21.10
    build/signoff/drc-seed4/drc: 66 windows in 64 cells, 8 cells not in an earlier folder
      0.3 0.4 1.1 1.2 1.3 1.4 2.0 2.1 2.3 2.5 3.0 3.1 4.2 4.3 4.4 5.3 5.5 6.2 6.3 6.4 7.1 7.2 7.5 8.1 8.2 8.3 9.1 9.3 9.5 10.1 10.4 10.5 11.2 11.3 11.5 12.2 12.3 12.4 12.5 13.1 13.3 14.4 15.0 15.2 15.5 16.0 16.1 16.5 17.3 17.4 18.3 19.0 19.4 20.2 20.3 20.5 20.6 20.8 20.10 20.11 21.0 21.5 21.8 21.9
    build/signoff/drc-seed5/drc: 66 windows in 65 cells, 6 cells not in an earlier folder
      0.3 0.5 1.1 1.2 1.3 1.4 2.0 2.1 3.0 3.1 3.2 3.3 3.4 3.5 4.2 4.3 4.4 4.5 5.1 5.2 5.3 5.5 6.2 6.3 7.5 8.1 8.2 8.3 8.4 9.0 9.1 9.3 9.5 10.0 10.2 10.3 10.4 11.3 11.5 12.2 12.3 13.1 14.2 14.4 15.0 15.3 15.4 15.5 16.0 16.5 17.0 17.4 18.0 18.2 18.3 18.4 19.2 19.3 19.4 20.1 20.3 20.6 20.10 21.3 21.8
    all: at least 124 of 330 cells (38%)

A window beside a macro's edge can be placed in the neighbouring cell by the script,
which counts such a pair once, so the union is a lower bound.

What was not run
----------------

- No DRC run covered the whole die; the five draws together covered the
  share given above.
- The kit has no LVS deck and no antenna rules. Sign-off traced the GDS's
  metal and vias to the cells' pins, and extracted no device.
- The macros are the kit's black boxes, with typical timing views and the
  plan's power. Their paths at SS and FF and the IR drop are estimates.
- The supplies were fed over every M9 shape, since no bump map exists.
- No top-level run was made with the views; the view SDCs were checked in
  a session of their own against the block's constraints.
