ECO 1: release 1.1 on the release 1.0 layout
============================================

Release 1.1 gives a result with ``err`` set pair 0 and every cost bit set
(specification, Pair cost, search and selection). We made the change as an
ECO on release 1.0's routed database, which ``make final`` rebuilds from the
locked RTL: the RTL, model, vector and testbench changes are patches in
``eco/``, applied to a copy under ``build/eco/src``, and the layout change is
the scripted stage ``flow/eco1.tcl``. Runs were made on the working tree
between commits ``ff6a1e8`` and ``34c2228`` (the ECO's scripts as committed
in ``ff6a1e8``); the sign-off run is ``signoff-3``.

The change
----------

The RTL patch adds two multiplexers in front of the result word in
``ifs_cost``. Synthesized with the project's script, the patched copy has
36,836 cells (release 1.0: 36,806). ``scripts/eco_cones.py`` compares that
netlist with the netlist of the released database by function: every net
gets a signature from 4,096 random patterns, evaluated from the cells'
Liberty functions, with ports and the outputs of registers, clock gates and
macros as sources known by name in both. Its report
(``build/eco/cones/report.txt``)::

    endpoints compared: 7788; changed: 47
    cells copied from the new cones: 121
    database nets the cones read: 160
    nets on the cones' pins and the rewired data pins: 328
    database cells that only the changed endpoints read: 113

The 47 endpoints are the data pins of ``u_cost.res_word[16..19]`` (pair) and
``u_cost.res_word[21..63]`` (cost), exactly the flops whose logic the patch
changes. The 121 cells are the part of their new cones whose function the
layout lacks (43 AO221, 43 OAI21, 20 OR2 and 15 others); the cones are cut
at the 160 layout nets that already carry the function they need.

``flow/eco1.tcl`` removes the fill, inserts the 121 cells by query, moves the
47 data pins onto them, and sweeps the gates that nothing reads any more
(101, all in the 113 that only those pins read). The new cells start at the
mean place of the released cells they connect to and are legalized with
every released cell locked. The 288 nets on new cells or with a lost load
lose their wires and are routed again (global route incremental, detailed
route: 0 violations). The release's ECO stage (``flow/eco.tcl``, unchanged)
then found 3 fanout violations (limit 24) on the extracted wires and mended
them with 3 buffers and 3 resized cells; the stock fill, final and GDS
stages finish the layout in ``build/eco/flow``.

The equivalence check (``make eco-equivalence``) proves the ECO's final
netlist equal to the patched RTL, and sign-off's ``equiv`` and ``rtl``
checks compare it with the patched synthesis and RTL.

Results
-------

From ``signoff-3`` (``signoff run signoff/ifs_eco1.toml --record``) against
release 1.0's ``signoff-2``, both SIGNOFF PASS; the table is the output of
``scripts/compare_signoff.py`` on their reports, shortened.

==============================  ==============  ==============
figure                          1.0 signoff-2   1.1 signoff-3
==============================  ==============  ==============
setup, func, SS                 +93.8 ps        +93.4 ps
setup, func, FF                 +228.8 ps       +228.6 ps
hold, func, SS                  +25.8 ps        +25.9 ps
hold, func, FF                  +7.8 ps         +7.8 ps
setup, shift, SS                +503.7 ps       +503.7 ps
setup, shift, FF                +735.7 ps       +735.7 ps
hold, shift, SS                 +30.3 ps        +30.1 ps
hold, shift, FF                 +7.8 ps         +7.8 ps
port skew, func, SS (clk)       6.1 ps          6.2 ps
IR drop, VDD / VSS              0.82% / 0.87%   0.82% / 0.87%
power (TT, workload)            76.1 mW         76.1 mW
wire                            324,484 um      326,167 um
standard-cell area              6,364.6 um2     6,366.6 um2
cells added / removed           -               124 / 101
cells resized / moved           -               3 / 0
nets rerouted                   -               403
==============================  ==============  ==============

The frozen table held: ports, pins, pin order, outline, clock tree and
placement are unchanged against release 1.0's DEF, but for the 101 removed
gates that the configuration lists with their reason. The goals, each a
ceiling from the cones, were met: 124 cells added (at most 168, the 121 cone
cells and one repair buffer for each rewired flop), 101 removed (at most
113), 0 moved (at most 0), 403 nets rerouted (at most 656, twice the cones'
328 nets, since the router also rips up and reroutes neighbours).
``make eco-checks`` holds those ceilings and the list of exceptions to the
cone report and the ECO's record, and ``make eco-checks-fail`` shows it
failing on a copy of the configuration without one removed gate.

The own checks ran on both layouts (``make own-checks``, ``make
eco-own-checks``), each on the extracted wires:

==============================  ==============  ==============
own check                       release 1.0     release 1.1
==============================  ==============  ==============
clock insertion / skew, SS      313.0 / 41.9    313.0 / 41.9
clock insertion / skew, FF      184.6 / 23.9    184.6 / 23.8
loops setup, SS (statistics,    +184.8 /        +184.8 /
running cost)                   +128.9 ps       +128.8 ps
loops setup, FF                 +536.6 /        +536.6 /
                                +521.8 ps       +521.7 ps
loops hold, FF                  +15.4 /         +15.4 /
                                +21.8 ps        +22.1 ps
SLVT share                      9.7% of 42,241  9.7% of 42,264
utilization                     57.0%           57.0%
==============================  ==============  ==============

Clock figures are in ps. The clock tree is the released one; its arrivals
moved by at most 0.2 ps (the mean over plain registers at SS, 279.7 to 279.9
ps), from the changed wires beside its leaves.

The scan shift through the 16 chains of the ECO's netlist passed with the
memories unchanged (``make eco-scan-shift``), the views of 1.1 were written
and their six SDCs checked (``make eco-views``), and the equivalence check
proved the ECO's netlist equal to the patched RTL (EQUIVALENT, the checker's
certificate accepted). Run on release 1.0's routed netlist against the
patched RTL, the same check fails (``make eco-equivalence-fail``): it ends
INCONCLUSIVE after its 600 s budget, finding no relation between the
registers, rather than with a counterexample.

Release run
-----------

Release 1.1 is commit ``aa0bf6d``. From a clean checkout of it, ``make
signoff`` rebuilt release 1.0 from the RTL to its GDS (the same DEF as
before, by checksum), then the ECO on it, and ran every own check on both
layouts, both scan shifts, both equivalence runs, the views of both and
both sign-off configurations, in 52 min 36 s, with no target failing. The
ECO's DEF had the same checksum as the one ``signoff-3`` judged, and the
figures of both runs equal those in the tables above. The sign-off
verdicts::

    SIGNOFF PASS ifs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  frozen       7 of 7 items passed, 317 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ifs_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff run signoff/ifs_eco1.toml --release`` on the same layout, under the
release bars, gave SIGNOFF PASS with nothing open (30 passed, 12 min 55 s).

A clean clone of the same commit passed CI (``bash .ci/run`` with an empty
HOME) in 19 min 3 s, run beside that ``make signoff``.

What failed on the way
----------------------

- Structural matching. The first version of the cone script matched nets by
  structure (buffers transparent, like pins sorted). Synthesis of the
  patched RTL restructured logic far from the change: 3,512 of 7,788
  endpoints differed in structure from release 1.0's synthesis, and 1,007
  differed between release 1.0's own synthesis and its routed database
  (repair, pin swaps, cloning). Matching by function found the 47.
- Fanout on the multiplexer select (``eco-1a``). With the source net
  always preferred where a function has several nets, the select of the
  cost multiplexers took 36 new loads (21 in release 1.0). The ECO stage's
  fanout repair then put a hold buffer (HB1xp67, 111 ps) on it, and setup
  at SS fell to +45.4 ps in sign-off (SIGNOFF PASS, worst path
  ``u_cost.run_cost[1]`` to ``u_cost.res_word[12]``, a flop the ECO did not
  touch). The cone script now gives the new loads to the net that the
  removed gates read most, which left that select at 24 loads and setup at
  +93.4 ps.
- A recursive make that overrode the RTL list for the ECO's equivalence
  check rewrote the content digest of release 1.0's synthesis, so the next
  build redid release 1.0's flow; it gave the same DEF (same checksum), and
  the macro now takes the RTL files as an argument.

DRC ran on sign-off's own draw of 66 windows of the ECO's layout and on a
second draw (``signoff run signoff/ifs_eco1.toml --only drc --seed 2``, 8 min
49 s), 258 rules each, with no judged violation in either. By
``scripts/drc_windows.py`` the first draw's windows include the two 10 um
grid cells that hold 113 of the 121 new cells, and the second draw's include
all four that hold them; together the draws covered at least 95 of the
die's 330 windows.

Not run: the top-level timing with the new views.
