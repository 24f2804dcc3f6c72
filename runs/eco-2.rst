ECO 2: the single-filter search in release 1.3's spares
=======================================================

Release 1.4 adds a search for sequences whose header clears
``enable_dual_filter`` (CTRL bit 1, ``single_filter``; specification,
section Single-filter search) and makes it as a metal-only ECO on release
1.3. Release 1.3's base layers are taken as on masks, so the change uses
only release 1.3's spare cells and new metal. Every target of release 1.3
stands: 833.3 ps at SS with 5% OCV and 30 ps of uncertainty, hold at FF in
both modes, the shift mode at 100 MHz, the port budgets, insertion at most
350 ps and skew at most 80 ps, SLVT at most 32%, IR drop at most 2%,
signals on M1 to M7 and supplies on M8 and M9, and release 1.1's die, pins
and pin order.

Function
--------

A block searched with the bit set visits (0,0), (1,1) and (2,2) in slots
5, 6 and 7 of the pair tag. The slot field has three bits and the
two-filter search uses 0 to 4, so the three free codes carry the search
with the block: the sequencer takes the bit when it starts a block
(slot 5 instead of 0), and the cost unit reads the search from the tag.
No register is needed beyond the CTRL bit, and a CTRL write never waits.
Waiting for the blocks in flight, as a table write waits for its band,
would have needed a drain condition in the register unit and could hold
the register port for two 64x64 blocks. The RTL change is
``eco2/rtl.patch`` on top of release 1.1's patches:

- ``ifs_regs``: the register ``ctrl_single`` (reset 0), written and read as
  CTRL bit 1.
- ``ifs_seq``: a start takes slot 5 when the bit is set; slot 7 ends a
  block as slot 4 does (block end, next pair, the buffer release on an
  abort, and the last source read); slots 5, 6 and 7 issue the filters
  (0,0), (1,1) and (2,2), and slot 6 follows 5 and 7 follows 6 with no
  h* wait.
- ``ifs_cost``: slot 5 is never abandoned and always loads the best cost,
  as slot 0 does; slots 5, 6 and 7 give pairs 0, 4 and 8; slot 7 pushes the
  result, as slot 4 does.

The model, vectors and bench change as patches in ``eco2/`` too, applied
with the RTL patch to ``build/eco2/src`` (``make eco2-src``).

**Bench.** The model computes the single-filter search over pairs 0, 4
and 8 in full, and the vector generator writes six new cases
(``tests/cases``, generated; the patch carries them): ``single_sizes``
(the 16 block sizes), ``single_workload`` (eight 64x64 blocks back to
back), ``single_abandon`` (slots 6 and 7 abandoned early and late, alone
and together), ``single_ties`` (equal costs of pairs 4 and 8, and of 0 and
4), ``single_errors`` (errored blocks with the bit set) and ``ctrl_switch``
(CTRL writes that toggle the bit with blocks in flight, with the results
of both searches, read-back of both bits and their reset values). In
``ctrl_switch`` every result must be one search's result, the search may
change only at block boundaries and in the order of the writes, a block
whose descriptor came after a write's response must use that write's
value, one whose result came before it the old one, and every result must
arrive. The single-filter runs print ``FIGURE cycles_per_pair_single``
from the sustained 64x64 blocks (cycles per block over three). Release
1.1's tests stand, with ``tlast`` and ``stream`` in one run and the six new
tests in one more, since sign-off takes at most twelve runs a bench. Release
1.1's ring test wrote CTRL as ``ffffffff`` and read back 1; with bit 1
defined it reads 3, so its writes now leave bit 1 clear, and the read-back
of bit 1 is in ``ctrl_switch``. Release 1.1's vectors are unchanged. A
mutant drawn in one run (a register address bit stuck, which would let an
alias address act as CTRL) survived at first; the bench now checks that
each register's aliases in the high address bits answer status 1.

``make eco2-bench`` (``signoff run signoff/ifs_eco2.toml --only
lock,design,bench``) passes on the patched RTL (16 items)::

    PASS  bench        16 of 16 items passed
    figures: bench_cycles_per_pair=1141.6 bench_lanes=4 bench_cycles_per_pair_single=1136

``make eco2-bench-fail`` runs the patched bench, model and vectors with
release 1.1's RTL one test a run: each of the six new tests fails on its
own check and on no errored result (release 1.1 already reports those as
release 1.4 does), and each of release 1.1's twelve tests passes.
The errors counted on release 1.1's RTL, each run beginning with the
read-back of CTRL bit 1::

    single_sizes     20 errors, first result: pair 3, expected the single-filter result
    single_workload  11 errors, blocks 5,708 cycles apart against 3 * P
    single_abandon   13 errors
    single_ties       6 errors, first result: pair 7
    single_errors    19 errors
    ctrl_switch       7 errors, block 3 used the two-filter search, which none of CTRL writes 1 to 1 set

Sign-off's coverage and mutant checks run on the patched RTL with this
bench and pass (run ``signoff-e2``). The mutants are drawn anew in each
run; their survivors lie in logic that release 1.4 does not change (for
example ``u_resid.delay_valid``, ``u_seq.src_rd`` stuck at 1,
``u_seq.hsel_hit`` as the condition of ``h_star``, ``u_regs.band_busy``),
and none in the new decodes.

Plan
----

**Cone.** The patched RTL was synthesised with release 1.2's script and
settings (``make eco2-synth``, 38,873 cells) and compared with release
1.3's routed netlist by function (``scripts/eco2_cones.py``, 4,096 random
patterns through the Liberty functions, with ports and registers named
alike; ``build/eco2/cones/report.txt``). Of 7,789 endpoints, 183 change and
one is new (``u_regs.ctrl_single``). They are ``u_cost``'s result word
(64), best cost (45), best pair (4), abort tag and dead tag (4 each),
abort, dead-tag, push and push-band flags; ``u_seq``'s walk counters and
beat registers (``src_addr`` 9, ``ref_addr0`` and ``ref_addr1`` 8 each,
``row`` 5, ``beat_offset`` 4, ``strip`` and ``word_k`` 3 each and 12
single bits), the slot bits (3), the filters (4), ``busy`` and
``release_d1``. The synthesis rebuilds each of these inputs, so a copy of
its cones would take 436 cells, far beyond the spares within reach. The
changes funnel through a few decodes, though, and the ECO rewrites those
instead. Random patterns miss rare conditions: the CTRL read-back
(``rsp_data[1]``, an accepted read of address 1) does not show in the cone
report, and the equivalence proof, not the cone report, is what the ECO is
held to.

**Rectification.** The nets that carry each decode were found by their
function over the same patterns (a slot decode as a function of the slot
flip-flops, the better-cost strobe as one of the running and best costs,
and so on), and the change is written as 32 gates and one flip-flop on
those nets (``eco2/gates.txt``):

- ``u_regs``: the flip-flop with a load-or-hold AO32 on the existing CTRL
  write strobe (``_44520_``, which the reset also raises), two inverters,
  and an AND of the accepted read, the address decode and the read op that
  ORs the bit into ``rsp_data[1]``.
- ``u_seq``: two AO221 that set slot bits 0 and 2 on a start with the bit
  set; an XNOR and an AND for "slot 4 or 7", which take the four loads of
  the old slot-4 decode (``_08399_``); an AO32 and an OR2 that add a next
  slot of 7 to the last-read decode; and nine gates for the filters of
  slots 5 to 7 on the four filter flip-flops.
- ``u_cost``: "slot 0 or 5" (AO32 and OR2) for the old slot-0 decode's two
  loads, which are the abort term and the better-cost strobe; "slot 4 or 7"
  (AO32 and OR2) for the push enable; and nine gates that force the chosen
  pair to 0, 4 or 8 when the strobe fires in slots 5 to 7, on the four
  chosen-pair nets (bit 1 has two forms in the netlist, one for the best
  pair and one for the result word).

One gate is left dead, ``_45812_`` (the old slot-4 decode of ``u_seq``),
with its output open.

**Mapping.** ``scripts/eco2_map.py`` aims each gate at the mean place of
the released cells it touches and gives it the nearest free spare of its
function, AO221 standing for AND2 where a group's AND2 is taken (A1 and A2
only), the flip-flop first and then the gates that have the fewest choices.
It writes the committed table ``flow/eco2_map.txt``, which the layout
reads, and ``make eco2-map-check`` holds the table to its generator. Ten
groups give 33 spares: 11 of group 42 and 4 of group 30 beside ``u_seq``
(about (120, 46) um), 8 of group 34 and 3 of group 35 beside ``u_cost``
(about (197, 38) um), and 6 near ``u_regs`` (about (190, 18) um). The
distances from each spare to the cells it touches are 0.9 to 17.7 um
(mean 9.0), inside the 25 um reach:

::

    ================  ============  ========  =====
    gate              spare         cell      um
    ================  ============  ========  =====
    ctrl_single       spare_21_15   SDFHx1     10.3
    single            spare_32_13   INVx1      12.4
    ctrl_hold         spare_22_13   INVx1       8.7
    ctrl_single_d     spare_23_8    AO32x1     17.7
    ctrl_read         spare_22_8    AO32x1      9.9
    rsp_bit1_d        spare_10_8    AO32x1     14.4
    start_slot0       spare_42_1    AO221x1     6.1
    start_slot2       spare_42_2    AO221x1     5.8
    seq_low_equal     spare_42_12   XNOR2x1     9.0
    seq_last          spare_42_11   AND2x2      3.4
    next_slot7        spare_42_8    AO32x1      3.7
    final_slot        spare_30_7    OR2x2      15.0
    pair_high         spare_30_11   AND2x2     14.2
    pair_slot7        spare_30_8    AO32x1     14.5
    pair_not6         spare_42_9    NAND2x1     4.0
    pair_slot6        spare_42_10   NOR2x1      3.7
    pair_keep_h       spare_42_5    OAI21x1     5.1
    vfilter1_d        spare_42_7    OR2x2       4.1
    vfilter0_d        spare_42_6    OR2x2       5.1
    hfilter1_d        spare_30_1    AO221x1    10.9
    hfilter0_d        spare_42_0    AO221x1     5.8
    cost_slot5        spare_46_8    AO32x1     14.7
    cost_first        spare_34_6    OR2x2      11.0
    cost_slot7        spare_34_8    AO32x1     12.1
    cost_last         spare_34_7    OR2x2      11.6
    cost_slot6        spare_35_8    AO32x1     17.3
    cost_better_high  spare_34_11   AND2x2     10.2
    cost_keep_pair    spare_34_4    OAI21x1     6.8
    chosen0           spare_34_0    AO221x1     4.4
    index1            spare_34_1    AO221x1     7.9
    chosen1           spare_34_2    AO221x1     6.3
    chosen2           spare_35_2    AO221x1     9.8
    chosen3           spare_35_0    AO221x1     9.8
    ================  ============  ========  =====

The wire from the CTRL flip-flop to the sequencer is the one long net (the
inverter of ``single`` at (155, 35) um, loads 50 to 60 um away), on a path
with a whole cycle.

**Flip-flop.** ``spare_21_15`` stands for ``u_regs.ctrl_single``. Its clock
is ``clknet_leaf_44_clk_h0_1_net6418``, the ungated leaf of
``u_regs.ctrl_abandon``, the register that it sits beside in the RTL. Its
scan input comes from ``u_regs.table_index[1]`` and its output goes on to
``u_regs.table_index[2]``, the link of chain 14 on that leaf that adds the
least wire (49.7 um); its scan enable is that link's own buffered
``scan_en`` net. Chain 14 grows from 423 to 424 flip-flops, and the chain
report is renewed from release 1.3's traced chain order
(``scripts/eco2_chains.py``).

**Timing.** Every new gate is one level on a control path that had a
margin: the slowest path through the new nets has +115.6 ps at SS (slot
bit 1 to ``beat_hfilter[1]``, flow timer), and the least hold through them
is +36.3 ps at FF (the scan link into ``table_index[2]``).

**Layers.** The spares' pins are on M1 and the new routes take M2 to M7
with their vias; no base layer and no supply layer may change.

Runs
----

The layout runs in ``build/eco2/flow`` with release 1.3's settings and the
table (``flow/eco2_1g2.mk``). ``flow/eco2.tcl`` reads release 1.3's routed
database, moves the pins that the table lists (lifting ``dont_touch`` on a
spare and its tie net for the edit), fails if any cell was added, removed,
resized or moved, takes the wires off the nets whose pins changed, routes
them incrementally, and writes its record and the paths through the new
nets. The flow's repair and fill stages do not run; the stock final stages
write DEF, GDS and netlist.

**e1.** 34 spares, with a tie-high cell for one input of the read-back
AO32: 93 nets routed in about 3 s, no routing violation, setup +27.4 ps at
SS and hold +11.7 ps at FF on the flow's timer (release 1.3: the same
worst paths). A run of sign-off without the function groups passed every
check but its goals: the frozen figures counted one cell added. That was
the tie-high cell, which had no connection in release 1.3 and so stood in
no netlist there (release 1.3's count of 1,007 added cells left out its 53
tie-high cells the same way).

**e2.** The read-back AO32 takes the old ``rsp_data[1]`` input on both pins
of its second term instead of a logic one, so no tie-high cell is used: 33
spares and 92 nets. Sign-off's frozen figures then read 0 cells added,
removed, resized or moved. This is release 1.4's layout (DEF MD5
``a50c5cc9...``).

Checks on e2
------------

- ``make eco2-spares-check``: the 33 used spares are wired as the table
  says and keep ``dont_touch``, and every other spare is still tied, open
  and ``dont_touch``. 868 of 901 spare gates and flip-flops are left, with
  52 of 53 flip-flops; every register still has a free flip-flop and a
  free gate within 17.7 um (``u_ref_align.bank_word[1][78]`` to group 38),
  none beyond the 25 um reach. Group 42 has 6 cells left (2 OAI21, INV,
  BUF, SDFH, TIEHI), group 34 has 9, and the other eight groups used 1 to
  4 each. ``make eco2-spares-check-fail`` fails on the table without its
  first use line (``spare_21_15 is wired to logic ... but the ECO table has
  no use line for it``).
- ``make eco2-layers`` (``scripts/compare_layers.py``, flattened and merged
  shapes of each layer, named by the kit's stream map and the layout's
  LEF/DEF map): 43 layers compared, 12 changed, M2 to M7 and V1 to V6.
  M1, every base layer (wells, fins, gates, gate cuts, active, implants,
  LIG, LISD, V0, the threshold layers and the cell boundary) and the supply
  layers M8, V8, M9 and V7 are release 1.3's. ``make eco2-layers-fail``
  fails on a copy with one inverter moved by one site (13 base layers).
  The SRAM macros are empty cells in both files, so nothing inside them is
  compared, and the placement blockages' layer (31/0), which neither map
  names, is named by the make target.
- ``make eco2-scan-shift``: the chain trace matches the renewed report (16
  chains, chain 14 with 424 flip-flops, 52 spare flip-flops off the chains
  with clock, scan enable and scan input tied low), and the shift of all 16
  chains passes; the trace's failing case passes.
- ``make eco2-equivalence``: the final netlist, with ``spare_21_15`` named
  ``u_regs.ctrl_single``, is EQUIVALENT to the patched RTL (the patched
  synthesis's stages as hints). Without the name the proof ended
  INCONCLUSIVE after its 600 s budget, with every register downstream of
  the unpaired flip-flop unknown. ``make eco2-equivalence-fail``: the copy
  with one planted fault is NOT-EQUIVALENT at ``s_axis_tready``, frame 16.
- ``make eco2-own-checks``: insertion and skew 315.5 / 49.6 ps at SS and
  191.4 / 29.1 ps at FF (6,352 clock pins, one more than release 1.3), the
  loops at +111.6 / +158.5 ps (setup, SS) and +20.5 / +17.1 ps (hold, FF),
  SLVT 7.6% (3,415 of 45,217) and utilization 58.1%, all as release 1.3.

Sign-off
--------

``signoff run signoff/ifs_eco2.toml`` holds the layout to release 1.3's
final DEF with ``ports``, ``pins``, ``pin_order``, ``outline``,
``base_layers`` and ``clock_tree`` kept (``spare_21_15`` excepted, the one
new sink) and ``layers`` on M8, M9, V7 and V8, with cells added, removed,
resized and moved at most 0, nets rerouted at most 184 (twice the 92 nets
whose pins the table changes), the period at most 0.8334 ns and the
single-filter cycles per pair within 2% of 1,140. The full run with
``--record`` (run ``signoff-e2``) passed every check but gatesim, whose
bench copy was rebuilt under it by another run on the machine (its runs
failed on a missing vector file); gatesim passed on its own afterwards
(``--only lock,design,bench,gatesim``, 24 of 24 items). The frozen figures are 0 cells added, removed, resized and
moved and 92 nets rerouted.

Figures
-------

==================================  ========================  ========================
figure (sign-off unless named)      release 1.3 (s1)          release 1.4 (e2)
==================================  ========================  ========================
setup func SS / TT / FF             +34.0 / +94.6 / +123.9    +34.0 / +94.6 / +123.9
hold func FF / TT / SS              +10.4 / +19.1 / +26.8     +10.4 / +19.1 / +26.8
setup shift SS / TT / FF            +511.8 / +655.7 / +735.0  +502.0 / +648.3 / +729.5
hold shift FF / TT / SS             +10.4 / +16.3 / +26.9     +10.4 / +16.4 / +26.9
loops setup SS (own)                +111.6 / +158.5           +111.6 / +158.5
loops hold FF (own)                 +20.5 / +17.1             +20.5 / +17.1
insertion / skew SS (own)           315.4 / 49.5 ps           315.5 / 49.6 ps
insertion / skew FF (own)           191.4 / 29.1 ps           191.4 / 29.1 ps
clock latency / skew / port skew    266.6 / 40.3 / 15.4 ps    266.6 / 40.2 / 15.4 ps
SLVT share (own)                    7.6%                      7.6%
placed cells                        45,217                    45,217
spares used / left                  0 / 901                   33 / 868
cell area                           6,704 um2                 6,704 um2
wire                                333,705 um                334,665 um
vias                                417,435                   417,932
nets rerouted (frozen)              203 (against 1.2)         92 (against 1.3)
power, workload at TT               83.7 mW                   83.7 mW
IR drop per rail                    0.97%                     0.97%
cycles per pair, 64x64              1,141.6                   1,141.6
cycles per pair, single filter      -                         1,136
64x64 results per second            210,200                   210,200
64x64 results/s, single filter      -                         352,100
==================================  ========================  ========================

Results per second are 833.3 ps times five pairs' cycles (two-filter) or
three pairs' cycles (single filter) per 64x64 block. The shift mode's setup
fell by 10 ps: the scan link through the new flip-flop adds 49.7 um of
wire, at a 10 ns period.

What failed on the way
----------------------

- Copying the patched synthesis's cones (``scripts/eco2_cones.py``, as
  release 1.1 did) would take 436 cells, since the new synthesis rebuilds
  every enable into each bit's own gate; the change was rewritten on the
  decodes instead.
- The chain tracer of the first ECO stage stopped at the scan-input
  buffers and forked on a flip-flop whose output drives logic and the next
  scan input; the chain report is now renewed from release 1.3's traced
  order and the table.
- The first proof ran INCONCLUSIVE, as above, until the spare flip-flop
  took its register's name.
- Run e1's tie-high cell counted as an added cell (see e1).

Release run
-----------

Release 1.4 is commit ``229ea5f``. ``make signoff`` from a clean checkout of
it beside ``../shared``, with build/ on an empty folder, took 123 min 26 s
and passed every target:

=================  ====================================  ================
configuration      verdict                               final DEF MD5
=================  ====================================  ================
ifs (1.0)          SIGNOFF PASS, 29 checks               ``d563b62a...``
ifs_eco1 (1.1)     SIGNOFF PASS, 30 checks               ``1fe0c1c6...``
ifs_1g2 (1.2)      SIGNOFF PASS, 30 checks               ``58cebabf...``
ifs_spares (1.3)   SIGNOFF PASS, 31 checks               ``1d43334a...``
ifs_eco2 (1.4)     SIGNOFF PASS, 31 checks               ``a50c5cc9...``
=================  ====================================  ================

Each configuration's lock check passed ("0 of 34 locked files are missing
or changed", "0 pending rows are not on the locked list"). Release 1.4's DEF
is run e2's. ``signoff run signoff/ifs_eco2.toml --release`` on the same
commit gave SIGNOFF PASS with 31 checks and nothing open. CI (``.ci/run``
on a clean clone with an empty HOME) passed in 28 min 21 s, run beside the
release run; it was not timed alone.

Left open
---------

- The proof and the cone report rest on the used flip-flop's name mapping;
  the mapping comes from the table and is not checked apart from the
  proof.
- The views of releases 1.2 to 1.4 are not timed at a top level, and DRC
  ran on sign-off's draw only.
- CI took 28 min 21 s beside the release run, over the 25 minutes aimed
  at; alone it was not measured.
- The layer comparison does not look inside the SRAM macros, which are
  empty cells in both GDS files.
- The open items of releases 1.0 to 1.3 stand (README), but for release
  1.3's spare flip-flop on no chain, which release 1.4's ECO splices.

