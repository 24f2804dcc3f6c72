Release 2.1: a buffer at each input pin of the block
====================================================

Release 2.1 is release 2.0.1 with a buffer beside each input pin of the
block but the two clocks, put into release 2.0's routed database by a
scripted stage, and the top ``ifs_slice`` laid out again around it. It
closes DR-61: in release 2.0.1 five ``desc_data`` inputs read 5.1 to 6.9 ps
better in hold at SS through the block's Liberty model than through the flat
netlists, against a bound of 5 ps, so that ``make slice-flat`` failed and
``make signoff`` with it.

Cause
-----

``make slice-flat`` on a clean clone of commit ``baa3225`` (release 2.0.1,
run in this record beside release 2.1's work, 15 min 46 s from the clean
clone to the comparison) gave the same five failures as release 2.0.1's
record and as the failing ``make signoff``: ``BOUNDARY FAIL: 5 failures in 6
runs``, the largest ``desc_data[38]`` at +6.871 ps, ``desc_data[11]`` at
+5.292 ps (Liberty 326.219 ps, flat 320.927 ps).

In release 2.0's layout the port buffers that the flow puts at the inputs
were placed with the logic, not at the pins, and repair took some of them
over: 54 of the 265 inputs first meet a cell more than 50 um inside the
block, and 66 more than 20 um (the farthest ``desc_data[6]`` at 118.6 um,
``desc_data[8]`` 109.0 um, ``desc_data[11]`` 103.0 um, ``desc_data[44]``
113.9 um; record of the input buffer stage, "before" column).
``desc_data[11]``'s first cell is an inverter of repair's,
``rebuffer5562``. A Liberty model has one capacitance at a pin, so it lumps
such a wire (about 2 kohm and 23 fF in 100 um) at the pin: release 2.0.1's
models give 16.5 to 23.9 fF at such pins, and 0.7 to 1.5 fF at pins whose
first cell is near. The top's driver then sees the whole capacitance, and
its delay in the model exceeds the flat run's, where the wire's resistance
shields the far part. The later arrival reads as more hold slack, the more
so the weaker the driver.

The five pins did not have the driver that the top's flow puts there. The
hold path at ``desc_data[38]``, traced in r1 (the top of commit ``baa3225``,
rebuilt on a clean clone for this record) at SS with both timers' full
reports:

=============================  ==================================  ==================================
stage                          flat (delay, ps)                    Liberty (delay, ps)
=============================  ==================================  ==================================
stage flop, INVx1              64.6, 11.2                          64.6, 11.2
``rebuffer466`` HB1xp67        47.1                                47.1
``drive690`` BUFx16f           34.7                                34.7
``load_slew1626`` BUFx3        39.2 (loads 26.0 fF)                46.6 (loads 26.0 fF)
wire to the first cell or pin  28.4 to ``u_ifs/rebuffer498``       9.9 to the pin
slack                          304.934                             311.805 (+6.871)
=============================  ==================================  ==================================

The top's repair had put a BUFx3 (``load_slew1626``) between the
BUFx16f and the pin, on the net that carries the model's 22.4 fF. In r1, 16
of the 64 ``desc_data`` pins were driven so, by BUFx3 to BUFx6f buffers of
the top's repair (``load_slew*`` and ``rebuffer*``), and all 16 have a model
capacitance of 16.5 to 23.9 fF; the five failing pins are among them, four
behind a BUFx3 and ``desc_data[14]`` behind a BUFx4f. The drivers tried in
release 2.0.1's record (6.6 to 10.3 ps) were put at the pins with the top
laid out again each time; whether its repair then buffered after them was
not recorded, so they do not show what a strong driver at the pin itself
gives. The extra HB1xp67 and BUFx3 in the path also explain most of the
higher hold at these pins in r1 (304.9 ps flat, against 259.8 ps in r2 with
the same block, below).

So the failure needed both: the block's wire lumped at the pin, and a weak
driver of the top's repair in front of it. Release 2.1 takes away the
first: its models give 1.07 to 2.12 fF at the 265 pins, and the top laid out
against them (r2) has the BUFx16f at every ``desc_data`` pin, with no
buffer of its repair after it.

Change
------

``flow/input_buffers.tcl`` starts from release 2.0's routed database
(``build/x8/flow``, final DEF MD5 ``ac1027c6``):

- takes out the fill, and for each input pin but ``clk`` and ``ring_clk``
  creates a BUFx4f (LVT, 0.98 fF at its input at SS) named after the pin
  (``inbuf_desc_data_11``), moves every load of the pin's net onto the
  buffer's output net (``inbuf_desc_data_11_y``) and connects the buffer's
  input to the pin's net;
- starts each buffer at its pin, pulled inside the core, and legalizes the
  buffers alone with every released cell locked;
- removes the wires of the pins' nets and the buffers' nets and routes them
  anew in an incremental global and detailed route, with the release's
  layers;
- writes a record of each pin: loads taken over, the distance from the pin
  to its nearest load before and to the buffer's input after.

Release 2.0's routed ECO, fill and final stages follow in the sub-make
``build/x8/release-2.1/flow`` with release 2.0's settings (``make
x8-21-final``). The logic, the registers, the tree and the spares are
release 2.0's. The views are made as release 2.0.1's from this layout: its
own default abstract mended and covered as release 2.0.1's LEF, and the
view SDCs and models from release 2.0.1's mode SDCs, with both resets timed
as clocked inputs. The package is ``handoff/2.1``.

The top's flow, floorplan script, hooks and constraints are those of
release 2.0.1's run r1. It takes the block from ``handoff/2.1`` and
release 2.1's GDS, and the flat timing takes release 2.1's netlist and
SPEF.

Runs
----

**Input buffer stage** (``make x8-21-final``, 47 s from release 2.0's
database to release 2.1's GDS, 8 threads; the stage itself 8 s):

=====================================  ===================================
figure                                 value
=====================================  ===================================
buffers added                          265 (every input but the clocks)
nets routed anew                       530
routing violations, wiring faults      0, 0
pins meeting a cell over 20 um in,     66 (54 over 50 um)
before
farthest buffer input from its pin     6.92 um (``s_axis_tdata[1]``); 12
                                       pins beyond 5 um
routed ECO after it (flow extraction)  setup +11.5 ps at SS, hold +15.0 ps
                                       at FF and +23.0 ps at SS, no slew,
                                       capacitance or fanout miss: nothing
                                       to change
cells, taps included, no fill          69,307
=====================================  ===================================

**Own checks of release 2.1** (``make x8-21-*``): the input buffer check
passes (265 pins, farthest 6.92 um, bound 10 um) and fails on release 2.0's
final DEF (``desc_data[11]`` drives ``rebuffer5562``, an INVx1); the tree at
SS 313.8 ps of insertion and 49.4 ps of skew (release 2.0: 313.8 and 49.5),
190.5 and 26.5 ps at FF; the one-cycle loops pass at SS and FF; SLVT 1.9%
(1,273 of 67,109 logic cells), utilization 58.1%; the spare check passes;
the scan shift passes on all 16 chains with every memory unchanged, and its
two spare cases fail as they must; the final netlist is EQUIVALENT to
release 2.0's RTL, and the copy with one planted fault NOT-EQUIVALENT (at
``s_axis_tready``); the six view SDC checks pass; the LEF check and the
cover check pass, and the LEF check fails on the default abstract (66 supply
pin obstructions, 1,124 failures); every model has setup and hold at both
resets.

**r2**: the top laid out again from ``handoff/2.1`` (2 min 45 s from
synthesis to GDS, 8 threads), with its checks: ``make slice-cts-check`` and
``slice-clock-check`` pass, ``slice-clock-check-fail`` fails on the placed
database, ``slice-grid-fail`` fails with M9 half a pitch off, ``make
slice-scan-shift`` shifts all 18 chains and ``slice-scan-shift-fail`` fails
on the cut link of chain 17, ``make slice-equivalence`` proves the top's
final netlist EQUIVALENT and ``slice-equivalence-fail`` finds the swapped
result bits NOT-EQUIVALENT, the bench passes its twelve runs, and ``make
slice-stage-rate`` passes and fails on the bubble copy.

Flat timing
-----------

``make slice-flat`` on r2: **BOUNDARY PASS**, 0 failures in 6 runs
(1 min 3 s). Worst slack in ps and the largest differences, Liberty less
flat, over 381 pins in ``func`` and 151 in ``shift``:

=============  ==========  =========  =============  ============  ==========  ===========
mode, corner   flat setup  flat hold  Liberty setup  Liberty hold  most above  most below
=============  ==========  =========  =============  ============  ==========  ===========
func SS        +27.1       +23.0      +47.2          +35.5         +0.56 (a)   -1.15 (d)
func TT        +149.2      +18.4      +162.4         +22.4         +0.44 (b)   -1.13 (e)
func FF        +200.0      +13.2      +223.4         +14.8         +0.25 (c)   -0.90 (f)
shift SS       +433.4      +25.0      +860.0         +39.8         +0.61 (g)   -1.15 (d)
shift TT       +600.5      +18.4      +903.1         +23.9         +0.65 (g)   -1.13 (e)
shift FF       +694.2      +15.0      +927.2         +15.0         +0.55 (g)   -0.90 (f)
=============  ==========  =========  =============  ============  ==========  ===========

Pins: (a) ``ring_out_data[11]`` hold, (b) ``ring_out_data[44]`` hold, (c)
``ring_out_data[4]`` hold, (d) ``scan_out[14]`` setup, (e) ``scan_out[13]``
setup, (f) ``scan_out[12]`` setup, (g) ``scan_out[3]`` hold. The bound is 5
ps above and 25 ps below the flat figure. In release 2.0.1's run r1 the
largest was +6.87 ps (``desc_data[38]``, hold at SS).

The five pins of DR-61, hold at SS in ``func``:

=================  ===========================  ===========================
pin                release 2.0.1, run r1        release 2.1, run r2
                   (Liberty / flat, diff)       (Liberty / flat, diff)
=================  ===========================  ===========================
``desc_data[38]``  311.8 / 304.9, +6.9          271.3 / 271.0, +0.3
``desc_data[44]``  308.8 / 302.4, +6.4          241.4 / 241.1, +0.3
``desc_data[11]``  326.2 / 320.9, +5.3          287.5 / 287.2, +0.3
``desc_data[60]``  352.8 / 347.6, +5.2          285.3 / 285.0, +0.3
``desc_data[14]``  310.7 / 305.6, +5.1          250.4 / 250.1, +0.3
=================  ===========================  ===========================

Hold at these pins is 34 to 63 ps lower than in r1, through the model and
flat alike, and stays above 240 ps: r2's paths lack the HB1xp67 and the
repair's buffer at the pin that r1's had (Cause), and pass the block's new
BUFx4f instead.

**Release 2.0's block in r2's top** (``make slice-flat-2.0`` and ``make
slice-flat-2.0.1``, 27 s once release 2.0.1's views were built): the same
top netlist and SPEF with release 2.0's netlist and SPEF in ``u_ifs``,
flat, against the models of ``handoff/2.0`` and ``handoff/2.0.1``. Release
2.0's models fail 12 checks, as they must: ``rst_n`` and ``ring_rst_n``
have no hold check in them (DR-60), in both modes at the three corners,
where the flat hold at ``rst_n`` is 74.2, 42.9 and 20.9 ps at SS, TT and
FF. Release 2.0.1's models pass with 0 failures, every pin within +1.52
(``desc_data[30]`` hold at SS) and -1.97 ps; ``desc_data[38]`` reads
259.724 ps through the model and 259.768 ps flat. In r1 release 2.0's
models also failed 22 ``desc_data`` hold checks, and none here. With the
BUFx16f at the pin, release 2.0's wire lumped at the pin stays within the
bound in this top; the faults of DR-61 came with the repair's weaker
buffers of r1. ``slice-flat-2.0`` passes only when its comparison fails on
those reset checks: pointed at release 2.0.1's models, which have them, its
recipe failed (seen once while the target was written, on the same runs).
The flat clock check (``clock_slow.txt``) gives 328.2 ps of insertion and
56.9 ps of skew at SS from the top's ``clk`` port (r1: 327.6 and 57.1).
The three failing cases of ``make slice-flat-fail`` fail: a setup arc at
``desc_data[63]`` cut by 20 ps at SS reads 19.5 ps above flat, a hold arc at
``desc_data[37]`` cut by 20 ps at FF 20.2 ps, and without the block's SPEF
the flat run stops on 76,459 loaded drivers without parasitics.

The top's worst setup through the model is the ``res_ready`` port into the
result stage (+47.2 ps at SS, against +97.6 ps in r1). In r2 that path holds
four hold buffers of the top's repair; it is the top's own path and does not
pass the block.

Sign-off
--------

Both runs on commit ``591ba40``, 8 threads, with release 2.1's database and
the top of run r2 rebuilt from that commit (``make x8-21-final
package-check-2.1``, then ``make slice-final``):

- ``signoff run signoff/ifs_x8_21.toml`` (``signoff-x8-21``, 22 min 9 s):
  **SIGNOFF PASS**, 30 checks passed with the record compared; not
  applicable: frozen, antenna, levels, faults. Setup +35.135 ps at SS
  (``u_vfilt``), hold +13.768 ps at FF, 67,109 placed cells, 10,038.9 um2
  of cells, 494,428 um of wire, 0 DRC violations on the 77 windows drawn,
  62.95 mW on the workload at TT (macros 41.45 mW, leakage 1.29 mW), IR
  drop 0.40% on each rail. Its figures equal those in ``runs/signoff.csv``
  under ``ifs_x8_21``, written by an earlier ``--record`` run of the same
  configuration and database.
- ``signoff run signoff/ifs_slice.toml --record`` (``signoff-slice-3``, 13
  min 9 s): **SIGNOFF PASS**, 29 checks passed; not applicable: frozen,
  antenna, rebuilt, faults, record. Setup +48.587 ps at SS (``res_ready``
  to ``u_res_stage``), hold +13.694 ps at FF, 4,580 placed cells of the
  top's own (401 SLVT, 8.8%), 637.0 um2 of cells, 74,643 um of wire, 0 DRC
  violations, LVS clean (0 of 4,984 nets open, 0 shorts), port skew 7.3 ps
  at FF, 64.21 mW on the workload at TT with the block's 62.95 mW, IR drop
  0.30% (VSS) in the top's grid; its levels check reads the block's run
  above. Synthesis gave 2,647 cells (r1: 2,644); the three more were not
  traced.

make signoff from a clean checkout
----------------------------------

``make signoff`` on a clean clone of commit ``591ba40`` beside the
specification's lock, with an empty HOME and a new build folder, fast-forwarded
to commit ``95dc062`` at about 50 minutes, while release 1.3's targets ran,
and to ``8b07076`` at about 80 minutes, while release 1.5's ran; the
commits between change only documents, records and the two targets of the
next paragraph, and ``make`` reads the make files anew for each target.
It exited 0 after 2 h 26 min 53 s (08:04:35 to 10:31:28, beside other runs
of this record): **SIGNOFF PASS** on all ten configurations (``ifs`` 29
checks, ``ifs_eco1`` 30, ``ifs_1g2`` 30, ``ifs_spares`` 31, ``ifs_eco2``
31, ``ifs_lp`` 31, ``ifs_x8`` 30, ``ifs_x8_201`` 30, ``ifs_x8_21`` 30,
``ifs_slice`` 30), "0 of 67 locked files are missing or changed", every
record compared, no target failed. ``make slice-flat`` gave BOUNDARY PASS
with 0 failures, ``slice-flat-fail`` caught its three cases, and
``package-check-2.1`` found 18 files, 0 differing from ``handoff/2.1``.
Release 2.1's final DEF (MD5 ``e7e75498...``) and the top's (MD5
``8c742ef1...``) equal those of the runs above. The loop of that run was
read before ``slice-flat-2.0`` and ``slice-flat-2.0.1`` joined it, so they
ran after it on its build: the first caught its 12 failures and the second
gave BOUNDARY PASS (25 s).

Not run or not done
-------------------

- Release 2.1's models were not timed behind a weak driver at the pin
  (such as r1's BUFx3): r2's repair put none there, and no top with one
  was built. Their pin capacitance of at most 2.12 fF and wire of at most
  6.92 um before the first cell leave little to lump, but the bound was
  not measured in that case.
- No top on release 2.0.1's block was laid out with its repair kept off
  the nets from the BUFx16f to the block's pins; r1 is the only layout of
  such a top.
- The macro clock timing, cases, netlist and power checks of release 2.0
  were not run on release 2.1: the stage touches only the input pins' nets
  and adds no cell on a clock or macro net, and sign-off's power and timing
  checks of release 2.1 ran (below).
