ENTRESOL-IFS design review
==========================

The design review of the plan gave nineteen findings, and two more came up
while the vectors and the interface were written. The floorplan of the
frozen 1.5:1 outline (specification, Floorplan) had a review of its own,
which worked the row width, the channels' pins against their tracks, the
clock's reach and the supply of the moved table, and gave six more
(DR-22 to DR-27). The single-filter search of release 1.4 added five
cases of its own (DR-28 to DR-32). The power recovery of release 1.5 had
a review of its plan, which gave five findings (DR-33 to DR-37), and the
gated macro clocks bring six cases of their own (DR-38 to DR-43). The
eight-lane derivative, release 2.0, adds three findings on its plan (DR-44
to DR-46) and three cases of its own (DR-47 to DR-49). Release 2.0.1, the
block's first use in a top level, adds five findings on its plan (DR-50 to
DR-54), four cases of the top (DR-55 to DR-58), and three faults of the
block's views that the top brought out (DR-59 to DR-61); release 2.1's
layout mends the last. Each has a fix in
the specification, the interface description, the views or the flow, and a
testbench run or a flow run that shows it.

High findings can corrupt, lose or misprice results in ordinary traffic, or
miss a sign-off limit by far. Medium findings need a rarer event, or a later
check would catch them. The testbench runs are sizes, workload,
abandon, reload, ring, core_reset, ring_reset, backpressure, tlast, stream,
extremes and random. Flow runs are named by what they check.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 25 17 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR-01
     - Slot 1 is abandoned at its last subblock, and its abort reaches the
       sequencer while slot 2 is issuing. Without tags the sequencer stops
       slot 2, which may be the cheapest pair.
     - high
     - Beats, costs and aborts carry a tag of block and slot. The sequencer
       acts on an abort only for the pair it is issuing.
     - abandon (block 0 and block 1)
     - passes (sign-off bench, commit 367a1c1)
   * - DR-02
     - The throughput was stated for 64x64 blocks only. Every block waits
       about 47 cycles for h*, which weighs far more on small blocks.
     - medium
     - The figure is defined on 64x64 blocks back to back, and the cycles of
       every size are given as ``5*P + Lh``.
     - workload (figure ``cycles_per_pair``), sizes against the formula
     - passes (sign-off bench, commit 367a1c1); the sizes run checks every
       block's cycles against ``5*P + Lh`` (commit c6f9eda)
   * - DR-03
     - A table reload during traffic prices one block with words of two
       tables.
     - medium
     - A write to band b waits while a block on band b is in flight.
     - reload
     - passes (sign-off bench, commit 367a1c1)
   * - DR-04
     - The next node consumes a response meant for the host.
     - medium
     - A response is forwarded unchanged, op included.
     - ring (nonzero hop and pass-through responses)
     - passes (sign-off bench, commit 367a1c1)
   * - DR-05
     - A short core reset makes the core see the last ring request again and
       execute it twice.
     - high
     - Reset handshake in the crossing. Toggles are cleared only after the
       other half has acknowledged.
     - ring (two-cycle core reset right after a write, a read in the first
       cycle after it returns the default and no extra response comes)
     - passes (sign-off bench, commit 367a1c1)
   * - DR-06
     - A synchronous reset never reaches registers behind a closed clock
       gate, which keep stale state.
     - high
     - Control and readies run on the free clock. Every gate enable includes
       the reset.
     - core_reset (reset while idle, then a block), gate-level simulation
       from random starts, four-state reset simulation
     - core_reset passes (sign-off bench, commit 367a1c1); the four-state
       reset check passes; gate-level simulation of the routed netlist
       passes, all twelve runs from random seeds and from all ones
       (sign-off run signoff-1)
   * - DR-07
     - The ready windows at the ports around a reset are undefined, so a
       transfer near a reset edge may or may not count.
     - medium
     - Readies are reset by the same stage as the logic, and the edges are
       stated.
     - core_reset, ring_reset, ring (edges and an access in the first cycle
       after each reset)
     - passes (sign-off bench, commit 367a1c1)
   * - DR-08
     - A core reset between the two halves of a table word leaves a half
       staged, and the next high half writes a wrong word.
     - medium
     - A staging bit, cleared by a core reset. A high half without it is
       answered with status 3.
     - ring (low half, core reset, high half gives status 3 and the table is
       unchanged)
     - passes (sign-off bench, commit 367a1c1)
   * - DR-09
     - Results have no back-pressure path, and a result is lost when
       ``res_ready`` stays low.
     - high
     - The sequencer reserves a result entry before it starts a block.
     - backpressure (``res_ready`` low across ten 8x8 blocks, every result
       once and in order)
     - passes (sign-off bench, commit 367a1c1)
   * - DR-10
     - A late ``tlast`` shifts the framing of every later block.
     - medium
     - Frames are delimited by ``tlast``, and an early or late one sets the
       error flag of its own block only.
     - tlast
     - passes (sign-off bench, commit 367a1c1)
   * - DR-11
     - A buffer is released before its last source read, and a fast stream
       overwrites it while it is still read.
     - medium
     - Release two cycles after the last source read.
     - stream (never throttled)
     - passes (sign-off bench, commit 367a1c1)
   * - DR-12
     - A scan shift toggles the memories' enables, which writes and wipes
       the macros, the curve table included.
     - medium
     - The wrappers gate ``ce_in`` and ``we_in`` with ``scan_en``.
     - shift simulation with the table unchanged afterwards
     - passes: ``make scan-shift`` shifts a pattern through all 16 chains
       of the placed netlist, and the curve table and the eight buffers
       read back unchanged (commit da18cff); ``make scan-shift-final``
       does the same on the routed netlist (run route-2)
   * - DR-13
     - The kit's 256x128 model ORs a write into the old word, so a test can
       pass on a model that real memory would fail.
     - medium
     - Own memory models that overwrite.
     - stream (blocks n, n+2 and n+4 through one buffer with complemented
       pixels)
     - passes (sign-off bench, commit 367a1c1)
   * - DR-14
     - Zero variance has no logarithm, and a large variance overflows the
       knot index into the other band.
     - medium
     - Zero variance goes to knot 0 with fraction 0. The index is clamped
       before the band is added.
     - extremes (exact prediction, extreme variance)
     - passes (sign-off bench, commit 367a1c1)
   * - DR-15
     - A clock trunk from the corner along the band breaks the skew limit
       and the port window.
     - high
     - Trunk to the band centre, a delay-matched H-tree, flipped macros.
     - skew and insertion script after the tree, port-window check at
       sign-off
     - passes: skew 56.7 ps after the tree and 54.7 ps routed at SS (run
       route-2); registers on port paths within 13 ps of the mean at
       sign-off (signoff-1)
   * - DR-16
     - Clock gates unbalance a hand-built tree. A gate driving 16 flops adds
       about 90 ps to its branch.
     - high
     - The tree builder balances each leaf net, with the gated nets listed.
     - skew script right after the tree
     - passes: gated registers 285 to 321 ps, free ones 293 to 318 ps at
       SS after the tree, once the gated nets are built first (runs
       clock-tree, route-2)
   * - DR-17
     - Insertion to the far macro clock pins is too long, 330 um of wire
       unflipped and up to 480 ps with the stock wire estimate.
     - medium
     - Flipped macros, trunk on M5 and M7 with a non-default rule, clock
       wires estimated with the M5 resistance.
     - insertion script at SS
     - passes: 342 ps estimated after the tree, 241 ps on extracted wires
       (route-2); sign-off reads a mean arrival of 270 ps at SS
       (signoff-1)
   * - DR-18
     - Hold buffers use up the cell allowance. About five a macro input over
       1,177 inputs and 0.28 a scan flop make 5,000 to 7,500 cells.
     - medium
     - LANES is set from the synthesis count plus the measured growth, and
       the kit's HB delay cells are allowed.
     - cell count of a trial placement
     - done: 38,592 cells placed with hold repair at LANES = 4, 42,735
       routed (runs trial-lanes4, route-2); LANES stays 4
   * - DR-19
     - Hold in shift behind the clock gates is never repaired when the flow
       holds ``scan_en`` at 1.
     - medium
     - The flow's constraints leave ``scan_en`` free.
     - hold in shift at the fast corner at sign-off
     - passes: +11.7 ps in mode shift at FF (signoff-1)
   * - DR-20
     - After a core reset in mid-frame, the tail of the cut frame is paired
       with the next descriptor, and a later block is searched on another
       block's pixels with no flag.
     - high
     - The descriptor and stream sources are reset with ``rst_n``, a rule of
       the interface.
     - core_reset (reset in mid-frame, both sources restarted at the
       barriers, every later result checked)
     - passes (sign-off bench, commit 367a1c1)
   * - DR-21
     - The curve index had no origin or knot spacing, and clamping kept a
       wrong fraction. A variance just below the squared step was priced
       near knot 1.
     - high
     - Knot 0 lies at a ratio of 2^-16, knots are half an octave apart, and
       the fraction is zero whenever the index is clamped.
     - extremes and sizes against the model
     - passes (sign-off bench, commit 367a1c1)
   * - DR-22
     - The rows east of the last pair, below the curve table, are the only
       rows at the height of the source buffers' read pins. The placer puts
       read multiplexers there (174 read nets), and their wires cross the
       last macro on M6, the one horizontal layer over it. Global routing
       left one M6 edge over its derated capacity there.
     - medium
     - A partial blockage (30%) over those rows was tried and made it worse
       (186 read nets, 7 edges over, 2% more wire), so the rows stay open
       and the crossing is stated in the specification.
     - route-3: detailed routing with 0 violations, sign-off routing and DRC
     - passes (route-3, signoff-2)
   * - DR-23
     - The track count of the channels left out the supply straps and their
       via pads, and compared the 13.1 um option with a spot over a macro.
     - low
     - The count now takes 16 M5 and 13 M7 tracks off each pair's channel:
       76% of 700 tracks, 88% for the 13.1 um option, 43% for the table's.
     - specification, Floorplan
     - corrected
   * - DR-24
     - The clock text still gave the 1.62:1 trunk and route-2's figures, and
       a tap of its own for the curve table, which it does not have.
     - low
     - The trunk (132.2 um), the macro pins' height (61.4 um) and the
       table's feed from a leaf buffer's net are stated, with route-3's
       figures after the tree and routed.
     - make clock-check on route-3
     - corrected; insertion 328 ps after the tree, 313 ps routed (limit 350)
   * - DR-25
     - The budgets gave the macros 35% of the core, a share of the plan's
       larger core.
     - low
     - 37% of the frozen core.
     - specification, Budgets
     - corrected
   * - DR-26
     - The outline was one site wider than rounding up gives (4,023 sites
       for 217.18 um).
     - low
     - 4,022 sites, 217.188 um; die 32,277 um2.
     - make check-floorplan, sign-off goal die_area_um2
     - passes (route-3, signoff-2)
   * - DR-27
     - The channel mouths' soft blockages were said to be 6 um deep, but
       rows stop 2.16 um under the macros, so they cover 3.84 um of rows.
     - low
     - The specification states the rows they cover.
     - specification, Macros
     - corrected
   * - DR-28
     - A CTRL write that changes bit 1 while blocks are in flight mixes the
       two searches within a block, or leaves the sequencer waiting for an
       h* that no pair will give.
     - high
     - The sequencer takes the bit when it starts a block, and the block
       carries it as its tag's slot code (5 to 7), which the curve and cost
       units read; a write never waits (specification, Single-filter
       search; interface, Registers).
     - ctrl_switch (writes toggling the bit with blocks in flight; every
       result is one search's, the searches change only at block
       boundaries and in write order, and every result arrives)
     - passes (sign-off bench, release 1.4)
   * - DR-29
     - The second or third single-filter pair (index 4 or 8) is abandoned,
       and its abort reaches the sequencer after the next slot has begun,
       or the last slot's abort leaves its buffer held.
     - medium
     - Slot 5 is never abandoned; slots 6 and 7 are abandoned by the usual
       rule, and an abort of slot 7 releases the buffer as one of slot 4
       does.
     - single_abandon (against the model's results and the cycle counts
       that abandonment gives)
     - passes (sign-off bench, release 1.4)
   * - DR-30
     - Equal costs of pairs 4 and 8 (or 0 and 4) choose the later pair.
     - medium
     - The best is replaced only by a strictly lower cost, so ties go to
       the lower index.
     - single_ties
     - passes (sign-off bench, release 1.4)
   * - DR-31
     - An errored block searched with the bit set reports a pair from the
       buffers.
     - medium
     - The release 1.1 rule holds in both searches: pair 0 and cost
       2^43 - 1.
     - single_errors
     - passes (sign-off bench, release 1.4)
   * - DR-32
     - CTRL bit 1 is not cleared by a core reset, so a reset unit starts in
       the single-filter search.
     - medium
     - The bit resets to 0 with the core reset, and reads back as 0.
     - single_sizes and ctrl_switch (read-back of both CTRL bits, at reset
       and after writes)
     - passes (sign-off bench, release 1.4)
   * - DR-33
     - The grade's tree hooks take each macro's clock pin off its net and
       give it a buffer of its own on the register tree, so the nine macro
       gates would drive empty nets and the macros would run ungated.
     - high
     - Release 1.5 has hooks of its own (``flow/lp_cts_pre.tcl``,
       ``flow/lp_post_cts.tcl``): each macro's gate takes the place of that
       buffer, in the row below the macro and fed from the same net, and
       drives the macro pin alone.
     - make lp-macro-netlist-final (each macro pin on its own gate's
       output in the final netlist), make lp-macro-power (each macro's power
       in the sign-off report against its duty); both seen failing on
       release 1.4's netlist and report
     - passes (release 1.5)
   * - DR-34
     - An ICGx1 gate cannot drive a macro clock pin within the macro's
       227 ps transition limit, the resizer does not size clock gates, and
       a one-sink net gets no tree buffer.
     - high
     - The macro gate is a wrapper of its own, ``ifs_macro_clock_gate``,
       with the kit's ICGx4.
     - make lp-macro-timing (transition, arrival and hold at each macro),
       make lp-own-checks (insertion and skew with the macro pins), sign-off
       electrical, clocks and slack checks
     - passes (release 1.5): 64 to 68 ps of transition at SS, hold at the macro
       inputs 15.2 ps or more at FF
   * - DR-35
     - The bench's activity checks count the macros' enables inside the
       locked bench, so a gate enable tied high leaves them unchanged.
     - medium
     - ``lp/macro_clock_check.sv``, bound beside the locked bench, counts
       each macro's clock-pin edges against its enable sampled before each
       edge and reports each macro's duty; sign-off's power run reads the
       final netlist's activity.
     - make lp-macro-clocks, and lp-macro-clocks-fail (enable tied high,
       which the bench passes; enable a cycle late)
     - passes (release 1.5)
   * - DR-36
     - CI was measured against 28 minutes, not the 20 minutes that the
       requirements give it, and release 1.5 to GDS would not fit.
     - medium
     - CI runs release 1.5's RTL checks, its flow to global placement with
       the equivalence of the placed netlist and the early sign-off run,
       the macro clock checks and the older releases' benches; the rest is
       left to make signoff.
     - .ci/run, timed alone
     - passes (release 1.5)
   * - DR-37
     - Power goals of 45 mW for the macros and 67 mW in all would still
       pass with one macro gate stuck open (2.4 to 3.0 mW more).
     - medium
     - The goals are 42.5 mW and 62.5 mW, and each macro's power is held to
       its measured duty.
     - sign-off goals, make lp-macro-power
     - passes (release 1.5)
   * - DR-38
     - The first access after an idle stretch finds the gate's latch
       closed and loses its edge.
     - high
     - The gate's latch takes the enable while the clock is low, so the
       edge that samples a new enable is passed.
     - make lp-macro-cases (case ``first_after_idle``, every bench run)
     - passes (release 1.5)
   * - DR-39
     - A write and a read of one macro in adjacent cycles share or lose a
       gated pulse.
     - medium
     - Each pulse belongs to the edge that samples the enable, so adjacent
       accesses get one edge each.
     - make lp-macro-cases (case ``write_read_adjacent``: the curve table,
       in reload; the buffer macros are never written and read closer than
       two cycles)
     - passes (release 1.5)
   * - DR-40
     - At the ping-pong swap the loader's writes to one buffer and the
       sequencer's reads of the other clock the wrong macros.
     - medium
     - Each macro has its own gate on its own enable.
     - make lp-macro-cases (cases ``ping_pong_swap`` and
       ``buffer_handover``)
     - passes (release 1.5)
   * - DR-41
     - A curve-table write while its band is idle and the other band is in
       use is not clocked into the table.
     - medium
     - The table's gate takes the table's enable, which the write raises.
     - make lp-macro-cases (case ``table_write_band_idle``, reload and
       ring_reset)
     - passes (release 1.5)
   * - DR-42
     - A core or ring reset in traffic leaves a gate's latch with an
       unknown or stale enable, and the first access after reset is lost.
     - medium
     - The gate keeps no state past one cycle: its latch follows the
       enable whenever the clock is low, so the first edge after a reset
       passes exactly when the enable is high.
     - make lp-macro-cases (cases ``reset_in_traffic``,
       ``ring_reset_in_traffic``, ``first_after_reset``)
     - passes (release 1.5)
   * - DR-43
     - Scan shift clocks the macros and corrupts their contents, or the
       return to functional mode loses the first access.
     - medium
     - The gate's test enable is tied low and the wrappers hold the
       enables low while ``scan_en`` is high, so the macros get no edge in
       shift.
     - make lp-macro-cases (case ``scan_hold``, ``scan_en`` held high in
       every core reset of the core_reset run, then the run's checks),
       lp-macro-scan-fail, make lp-scan-shift (every chain, memories
       unchanged)
     - passes (release 1.5)
   * - DR-44
     - At eight lanes the stream sets the rate of short single-filter
       blocks. A frame can only enter the buffer that the block two ahead
       releases, so a block follows at once only when the block ahead
       issues for the frame's beats plus 4 cycles, and the single-filter
       tests time an interval only with 13. An 8x8 block issues for 45
       cycles and gives no frame that margin. On release 1.4's four-lane
       order, single_sizes, single_errors and single_abandon time 12
       intervals of 7 sizes, 7 of 10 and 7 of 9 at eight lanes, and fail on
       their counts with every result right.
     - high
     - The specification gives the stream-bound rule with every size in
       both searches (specification, Stream-bound blocks). The generator
       takes the lane count, orders the three tests' blocks for eight lanes
       so that each block's issue cycles exceed the next frame's beats by
       more than 20, and stops on the first block that misses them. The
       eight-lane vectors replace the four-lane ones in the derivative's
       copy, and the four-lane vectors at eight lanes are kept as a limit.
     - make x8-bench (24 intervals of 16 sizes, 10 of 3, 9 of 7 with 7 cut
       short), make x8-cases-check, make x8-cases-fail (12 of 23, 4 of 10
       and 2 of 9 frames late on the four-lane vectors), make
       x8-bench-4lane (12 timed and 11 untimed, 7 and 3, 7 and 2, every
       result right) with x8-bench-4lane-fail
     - passes (sign-off bench, release 2.0)
   * - DR-45
     - A power goal of 76 mW for the derivative would still pass with
       several macro gates left open, each of which adds 1.7 to 2.5 mW at
       eight lanes.
     - medium
     - The goals are derived again for eight lanes and 1,000 ps:
       ``power_mw`` at most 72.0, ``macro_power_mw`` at most 42.5 and
       ``leakage_power_mw`` at most 1.35. Each macro's sign-off power is
       held to its own duty at eight lanes and 1,000 ps, and a copy of the
       power table with the curve table clocked on every cycle fails on
       that macro alone.
     - sign-off goals, make x8-macro-power and make x8-macro-power-fail
     - passes (release 2.0, run signoff-x8-3): 62.9 mW, 41.4 mW in the
       macros, 1.28 mW of leakage; the table's macro clocked on every
       cycle reads 5.031 mW against 2.469 mW allowed
   * - DR-46
     - The clock estimate started from release 1.5's routed insertion
       (334.1 ps) alone. Its figure right after the tree had never been
       measured, and it stands at 346.8 ps, 3.2 ps under the limit, with
       the macros as the latest sinks. On the same tree the derivative's
       longer trunk and arms and larger trees were expected to pass the
       limit.
     - medium
     - Release 1.5's tree is measured after the tree with the tree check
       (346.8 ps, skew 57.0 ps). Before the first run the tree is changed
       in three steps, each measured on release 1.5's placement: macro
       gates fed one tree buffer higher (335.4 ps), trunk and arms on SLVT
       BUFx12f (295.4 ps) and a trunk buffer every 50 um (284.8 ps)
       (specification, Clock tree).
     - make x8-cts-checks (after the tree), make x8-own-checks (routed),
       each at SS and FF
     - passes (release 2.0): 325.7 ps after the tree and 313.8 ps routed
       at SS, skew 47.0 and 49.5 ps
   * - DR-47
     - At eight lanes an 8x8 pair issues for 15 cycles, and an abort comes
       28 cycles after its subblock's last issue, after the pair has ended
       and, in slot 7 or slot 4, after the next block has started. A late
       abort could stop the next pair issuing or release its buffer, and a
       late slot 2 abort could start slot 3 early.
     - medium
     - The sequencer acts on an abort only when its tag is the pair it is
       issuing, and the next block carries the other block bit, so a late
       abort stops nothing and releases no buffer. The cost unit still
       marks the slot abandoned, which changes no result, and slot 3 waits
       for ``hsel_valid``. The block takes its full ``3*P`` or
       ``5*P + Lh`` cycles.
     - make x8-bench: single_abandon block 9 (8x8, slot 7 abandoned at
       subblock 0, 73 cycles after the one before, 45 issue cycles), and
       abandon block 18 and random blocks 0 and 22 (8x8, two-filter slots 1
       to 4 abandoned) passing; make x8-bench-4lane: single_abandon block 8
       (the same case in the four-lane vectors, 73 cycles, 45 issue cycles)
     - passes (sign-off bench, release 2.0)
   * - DR-48
     - At eight lanes a block's frame can still be arriving when the block
       ahead issues its last cycle (specification, Stream-bound blocks). A
       block started then would be searched on a partial frame, and the
       wait must not lose, reorder or change a result.
     - medium
     - The sequencer starts a block only on a complete frame. A block whose
       frame is late issues first 2 cycles after the frame's last beat,
       ``max(I(k-1), N(k) + 4)`` cycles after the block ahead, and is
       searched as any other.
     - make x8-bench-4lane: release 1.4's single-filter vectors at eight
       lanes, every result right and every interval either timed right or
       left untimed because its frame came late (11, 3 and 2 untimed);
       x8-bench-4lane-fail (a sequencer that never starts a block in the
       cycle that ends the one ahead, and one expected result changed)
     - passes (release 2.0 RTL)
   * - DR-49
     - At eight lanes results come twice as fast (an 8x8 block in 103
       cycles, 45 in the single-filter search), so both result entries are
       reserved sooner while ``res_ready`` is low. A block started without
       an entry would drop or overwrite a result, and one started late
       would break the cycle counts.
     - medium
     - Release 1.0's rule stands at any LANES. The sequencer starts a block
       only with a result entry reserved, so it stops with two results
       waiting and starts the next block when one is taken.
     - make x8-bench, backpressure run (``res_ready`` low for 3,000 cycles
       after the first result and random after that, 16 results checked,
       each once and in order, BENCH PASS), and make x8-macro-cases
       (backpressure, BENCH PASS and MACRO CLOCKS PASS)
     - passes (sign-off bench, release 2.0)
   * - DR-50
     - The plan compared the block's Liberty model with the flat run by
       the worst slack of each interface group. Most boundary pins then go
       unchecked, and a model that is optimistic at one pin passes as long
       as another pin of its group is worse.
     - high
     - Every pin is compared in every mode and corner: setup and hold at
       each input and clock to output at each output, with the Liberty at
       most 5 ps above and 25 ps below the flat run. The comparison has
       three failing cases: a setup arc cut by 20 ps at SS, a hold arc cut
       by 20 ps at FF, and the block's SPEF left out.
     - make slice-flat (381 pins in ``func``, 151 in ``shift``), make
       slice-flat-fail (on run r2, 19.5 and 20.2 ps above flat at the cut
       arcs, and without the block's SPEF the flat run stops on 76,459
       loaded drivers without parasitics and the comparison gives 594
       failures), make slice-flat-2.0 (release 2.0's models against
       release 2.0's block in the top: 34 failures on run r1, 12 on run r2,
       the reset hold checks that they lack)
     - passes (release 2.1, run r2, 0 failures; release 2.0.1's run r1
       left 5 pins open as DR-61)
   * - DR-51
     - Release 2.0's LEF repeats the block's 66 M9 supply straps as M9
       obstructions. A top strap that joins them is a short at sign-off,
       and a top that keeps off them feeds the block from its edges alone,
       so the drop along the block's straps is counted at neither level.
     - high
     - Release 2.0.1's LEF leaves the supply pins out of its obstructions.
       The top's M9 has the block's width and pitch, lies on the block's
       straps of the same net, and is carried over the block into the top's
       supply pins.
     - make x8-201-lef-check, make x8-201-lef-check-fail (release 2.0's
       LEF: 66 supply and 55 signal pin overlaps), sign-off's ir check of
       the top (0.26% on VDD and 0.29% on VSS, against 7.9% and 10.6% with
       the block fed from the channels alone)
     - passes (release 2.0.1, run r1)
   * - DR-52
     - The top was to be judged on the two-filter throughput figure, which
       the block bounds. A stage whose ready falls for a cycle after every
       beat loses half its beats and still passes it.
     - high
     - The top is held to the single-filter goal as well, and its
       single-filter tests time their stream-bound intervals and count them
       as the block's bench does. A check of its own runs every stage width
       at full rate and under random stalls, and a copy of the stage with
       that bubble must fail it.
     - make slice-bench (``cycles_per_pair_single`` 568.00, intervals 24 of
       16 sizes, 10 of 3 and 9 of 7), make slice-stage-rate (256 beats in
       257 cycles, 2,000 beats in order under stalls), make
       slice-stage-rate-fail (256 beats in 512 cycles). Inside the top the
       bubble stage passes the two-filter workload and fails the
       single-filter group (block period 1876.0 cycles).
     - passes (release 2.0.1)
   * - DR-53
     - Mending a view in release 2.0's flow rewrites release 2.0's views,
       so they no longer match its package, its manifest or the
       configuration it was signed off with.
     - medium
     - Release 2.0.1 has a view target, package, manifest and sign-off
       configuration of its own on the same GDS. Release 2.0's are rebuilt
       unchanged, and the abstract written with release 2.0's settings is
       compared byte for byte with its LEF.
     - make package-check-2.0.1 (18 files, 0 differ) and
       package-check-fail-2.0.1, make x8-201-lef-check, the block's sign-off
       run signoff-201-1 (29 checks passed)
     - passes (release 2.0.1)
   * - DR-54
     - The flat insertion limit of 350 ps leaves about 36 ps above the
       block's own 313.8 ps for the path from the top's port to the block's
       clock pin. A tree buffer or two on that path spends it, and nothing
       before the flat run would show it.
     - medium
     - The block's clock pins are fed by wire from the top's ports, and the
       stages are delayed on a branch of their own. Before routing, the
       tree check times the top's sinks after the tree against the block's
       sinks at their routed figures plus the top's wire.
     - make slice-cts-check (324.5 and 49.6 ps at SS after the tree), make
       slice-clock-check (319.0 and 49.6 ps routed at SS, 195.5 and 42.8 ps
       at FF), make slice-flat (327.6 and 57.1 ps at SS)
     - passes (release 2.0.1, run r1)
   * - DR-55
     - A neighbour's stage clocked ahead of the block's registers launches
       into the block's inputs early. At FF, where cells speed up more than
       the block's wire-heavy tree, the inputs miss hold.
     - high
     - Each stage region has a root and tree of its own, delayed by
       buffers ahead of its root to the block's register arrival (290 ps
       at SS on estimated wires), and a BUFx16f drives every block input.
     - make slice-cts-check and slice-clock-check at FF, make slice-flat
       (hold in ``func`` +14.1 ps at FF, at a ring input port, with the stages
       3 to 19 ps ahead of the block's earliest register)
     - passes (release 2.0.1, run r1)
   * - DR-56
     - A tree builder left to balance the top's clock takes the block's
       clock pin for a sink at no insertion and clocks the stages near the
       port, far ahead of the block's registers: skew over the limit and
       hold misses at the block's inputs.
     - high
     - The block's pin is taken off the tree builder's nets before the tree
       and fed by wire, and each stage region is built on a net of its own
       and then delayed to the block's register arrival.
     - make slice-clock-check-fail (the placed top, stages at the port,
       fails on skew), make slice-clock-check, make slice-flat (skew
       57.1 ps at SS, limit 80 ps)
     - passes (release 2.0.1, run r1)
   * - DR-57
     - The top's M9 off the block's pitch or offset crosses the block's
       straps of the other net or misses them. A strap carried over the
       block then shorts VDD to VSS, or the block is fed from its edges.
     - high
     - The top's M9 keeps the block's 1.2 um width and 7.2 um pitch, and
       its offset is the centre of the block's first VSS strap from the
       core's west edge, modulo the pitch (3.152 um). The grid script fails
       when any of the block's M9 strap shapes has no top strap of its net
       over it.
     - make slice-grid-fail (M9 moved by 3.6 um: "has no top strap over
       it"), sign-off's grid and ir checks of the top
     - passes (release 2.0.1)
   * - DR-58
     - Back-pressure crosses two registered readies on each interface, the
       stage's and the block's. A ready that falls a cycle late leaves a
       beat in flight, which a stage of one entry would drop or take twice.
     - high
     - Every stage is a full register slice of two entries. While its
       output is stalled it takes the beat in flight into its skid entry
       and then drops its ready (specification, Top level).
     - make slice-bench (the backpressure run through ``ifs_slice``, every
       result once and in order), make slice-stage-rate (2,000 beats in
       order under random stalls at each width)
     - passes (release 2.0.1)
   * - DR-59
     - Release 2.0's abstract writer grows and merges shapes, so its
       obstructions on M4 and M5 covered or touched the block's signal
       pins: one rectangle exactly a pin, merged strips over whole rows of
       pins (M4 238.434 24.192 238.518 42.84 over the result pins), and the
       block's own wire leaving each pin. The top's wires on those pins gave
       32 end-of-line markers against ``u_ifs`` at sign-off (8 on M4, 24 on
       M5).
     - high
     - Release 2.0.1's LEF puts each pin's whole wire on its layer into
       its port, keeps the block's exact shapes around it to the layer's
       largest end-of-line keep-out or spacing (0.072 um), and obstructs the
       layers without pins, M9 aside, over the whole block, since the top's
       router also jogged into a pocket of the grown M6 obstructions at the
       block's west edge.
     - make x8-201-lef-check (no obstruction on or touching a pin, each
       port the pin's own wire, layers covered whole), make
       x8-201-lef-check-fail (release 2.0's LEF, one with the pins cut out
       alone, one mended without clearance, and the LEF before its layers
       are covered), sign-off's routing check of the top (signoff-slice-1
       with release 2.0's abstract: 32 markers; signoff-slice-2: none)
     - passes (release 2.0.1)
   * - DR-60
     - The models had no hold check at ``rst_n`` and ``ring_rst_n``,
       because the block's own constraints treat its resets as
       asynchronous. The top drives them from its synchronizers, so they
       are clocked paths, and a hold miss there would pass the models.
     - medium
     - Release 2.0.1's view constraints time ``rst_n`` as an input of
       ``clk`` (500 ps) and ``ring_rst_n`` as one of ``ring_clk``
       (4,000 ps), counted from the mean arrival with a minimum of 0, so
       every model has setup and hold at both.
     - make x8-201-model-arcs (release 2.0's models have setup only), make
       x8-201-views-check, make slice-flat (flat hold at ``rst_n`` 98.1,
       59.2 and 32.9 ps at SS, TT and FF, where release 2.0's models
       missed 12 reset hold checks), make slice-flat-2.0 (run r2: the same
       12 checks missing from release 2.0's models, the target passing as
       they fail)
     - passes (release 2.0.1)
   * - DR-61
     - At 5 ``desc_data`` inputs the model's hold in ``func`` at SS reads
       5.1 to 6.9 ps better than the flat run, over the 5 ps bound. These
       inputs run about 100 um of wire inside the block before their first
       cell (about 2 kohm and 23 fF, which the model lumps into the pin's
       capacitance), and in the top of run r1 each is driven by a BUFx3 or
       BUFx4f that the top's repair put after the top's BUFx16f. The flat
       hold there is 302 to 348 ps.
     - medium
     - Release 2.1 puts a BUFx4f beside each input pin but the clocks
       inside the block (265, the farthest 6.92 um from its pin), with
       every released cell in place and the touched nets routed anew; its
       models give 1.07 to 2.12 fF at those pins, and the top laid out
       against them (run r2) has no buffer of its repair between the
       BUFx16f and any ``desc_data`` pin. Other drivers put at the pins
       while r1 was made (BUFx6f, BUFx16f, BUFx24) left the difference
       between 6.6 and 10.3 ps.
     - make slice-flat (release 2.0.1, run r1: 5 failures, all ``func`` SS
       hold at ``desc_data``; release 2.1, run r2: 0 failures, every pin
       within +0.65 and -1.15 ps, the five pins +0.3 ps), make
       slice-flat-2.0.1 (release 2.0's block in r2's top against release
       2.0.1's models: 0 failures, within +1.52 ps), make
       x8-21-buffer-check and its failing case on release 2.0's layout
     - passes (release 2.1)
