Runs
====

One row per flow run that decided something. Timing at placement is with
ideal clocks, in mode ``func``: setup at SS with 5% derates and 30 ps of
uncertainty, hold at FF with 8 ps. Cells count every placed instance except
taps, fill and macros. Each run has its record beside this file.

============================  =======  =========  ========  ========  ========  =========  =====  =======  ===========
run                           commit   stage      WNS (ps)  TNS (ps)  hold WNS  overflow   DRC    cells    area (um2)
============================  =======  =========  ========  ========  ========  =========  =====  =======  ===========
trial-lanes4 (LANES = 4)      9dcfbe2  placement  +26.4     0         +5.0      not run    -      38,592   6,054
trial-lanes8 (LANES = 8)      9dcfbe2  placement  +33.4     0         +5.0      not run    -      61,082   9,440
route-1 (stock tree)          62c8256  sign-off   +86.1     0         -14.7     not read   224    41,999   6,312
route-2, signoff-1            4fb1f51  sign-off   +83.6     0         +11.7     0          0      42,735   6,404
route-3, signoff-2            1a2bd42  sign-off   +93.8     0         +7.8      4, free    0      42,241   6,365
release-1.0                   d898475  sign-off   +93.8     0         +7.8      4, free    0      42,241   6,365
eco-1a (source nets)          226d7f2  sign-off   +45.4     0         +7.8      not read   0      42,265   6,367
eco-1, signoff-3              ff6a1e8  sign-off   +93.4     0         +7.8      not read   0      42,264   6,367
release-1.1                   aa0bf6d  sign-off   +93.4     0         +7.8      not read   0      42,264   6,367
g1 (1.2 GHz, synthesis)       9eef265  placement  -35.7     -399      +5.0      not run    -      42,937   6,705
g2 (price of speed)           9eef265  placement  -28.5     -140      +5.0      not run    -      42,539   6,677
g3 (scan ports), pins moved   9eef265  sign-off   +28.7     0         +12.3     not read   0      44,237   6,539
g4, signoff-4                 9eef265  sign-off   +34.0     0         +10.4     1, free    0      44,157   6,588
release-1.2                   4d3b6a2  sign-off   +34.0     0         +10.4     1, free    0      44,157   6,588
s1 (spares), signoff-s1       bc5f381  sign-off   +34.0     0         +10.4     not read   0      45,217   6,704
release-1.3                   446c669  sign-off   +34.0     0         +10.4     not read   0      45,217   6,704
release-1.4                   229ea5f  sign-off   +34.0     0         +10.4     not read   0      45,217   6,704
p1 (1.5, gates, timer)        8ad62f0  sign-off   +23.0     0         +14.1     not read   0      45,424   6,689
p2, signoff-lp1               8ad62f0  sign-off   +22.0     0         +14.1     not read   0      45,467   6,692
r2 (Vt pass, own slack)       8ad62f0  sign-off   +30.1     0         +9.2      not read   -      45,688   6,751
r3 (Vt pass, logic)           8ad62f0  sign-off   +21.4     0         +6.2      not read   -      45,499   6,695
r4 (Vt pass, logic and tree)  8ad62f0  sign-off   +14.8     0         +9.9      not read   -      45,656   6,704
r5 (Vt pass, tree)            8ad62f0  sign-off   +10.0     0         +13.1     not read   -      45,795   6,712
x8 r1 (2.0, first spin)       13aaf61  sign-off   +67.7     0         +13.8     6, free    0      66,844   10,008
x8 r2, signoff-x8-2           13aaf61  sign-off   +35.2     0         +13.8     6, free    0      66,844   10,008
x8 r2, signoff-x8-3           13aaf61  sign-off   +35.2     0         +13.8     6, free    0      66,844   10,008
release-2.0                   0cefb67  sign-off   +35.2     0         +13.8     6, free    0      66,844   10,008
signoff-x8-4 (2.0, new lock)  bc6f450  sign-off   +35.2     0         +13.8     not run    0      66,844   10,008
2.0.1 block, signoff-201-1    d7aafe4  sign-off   +35.2     0         +13.8     not run    0      66,844   10,008
2.0.1 block, signoff-201-2    549aa9b  sign-off   +35.2     0         +13.8     not run    0      66,844   10,008
2.1 block, signoff-x8-21      591ba40  sign-off   +35.1     0         +13.8     not read   0      67,109   10,039
slice t1 (grid as generated)  e61f24e  floorplan  -         -         -         not run    -      -        -
slice t2 (M9 over the block)  e61f24e  placement  -790      -         -         not run    -      -        -
slice t3 (stage regions)      e61f24e  placement  +106      0         -         not run    -      -        -
slice t4 (one stage tree)     e61f24e  tree       -         -         -         not run    -      -        -
slice t5 (BUFx4f trunk)       e61f24e  tree       -         -         -         not run    -      -        -
slice t6 (BUFx12f trunk)      e61f24e  routed     -         -         -         not read   -      -        -
slice t7 (target 290 ps)      e61f24e  sign-off   -6.8      -         -         not read   -      -        -
signoff-slice-1 (last trial)  22c96be  sign-off   +68.1     0         +14.1     not read   0      4,957    660
slice r1, signoff-slice-2     549aa9b  sign-off   +96.5     0         +14.2     not read   0      4,627    655
slice r2, signoff-slice-3     591ba40  sign-off   +48.6     0         +13.7     not read   0      4,580    637
release-2.1 (make signoff)    8b07076  sign-off   +35.1     0         +13.8     not read   0      67,109   10,039
============================  =======  =========  ========  ========  ========  =========  =====  =======  ===========

From route-1 on, WNS and hold are sign-off's (extracted, propagated
clocks), overflow is global routing's after its repair rounds, DRC counts the
judged rules of sign-off's deck, and cells are sign-off's placed count.
Area is the standard-cell area; the nine macros add 11,597 um2. The LANES
= 8 run is a sizing trial made on a copy of the tree with only the package
changed, and it is not the design. Records: ``trial-placement.rst``,
``route-1.rst`` (made on the working tree of that commit), ``clock-tree.rst``
(tap count of the designed tree, measured after the tree), ``route-2.rst``
(with the sign-off run), ``rtl-freeze.rst``, ``route-3.rst`` (the 1.5:1
outline and the ECO stage, with its sign-off run), ``release-1.0.rst``
(the release runs from a clean checkout, with the DRC draws), ``eco-1.rst``
(release 1.1, an ECO on release 1.0's layout, with its first try eco-1a),
``grade-1g2.rst`` (release 1.2, the 1.2 GHz grade: its path plan and runs g1
to g4; g1 to g3 were made on the working tree with the settings each names,
which commit ``9eef265`` holds in their final form, and their timing is at
833.3 ps), ``spares-1.rst`` (release 1.3, spare cells in release 1.2's
routed database, with the two timers and the hand-off package),
``eco-2.rst`` (release 1.4, the metal-only ECO) and ``power-1.rst``
(release 1.5, gated macro clocks and repairs on sign-off's timer; p1 ran on
the working tree before its routed slew limit, and r2 to r5 on the working
tree with the threshold pass that commit ``8ad62f0`` holds, off by default
(r2 with an earlier form of it that judged each cell by its own slack),
their sign-off runs limited to power, slack, electrical, size and
placement, and r2's area from the own check), and ``x8-1.rst`` (release
2.0, the eight-lane derivative in its own outline: its plan, the tree
measured on release 1.5's placement, and runs r1 and r2; r1 ran on the
working tree before the threshold recovery, which the commit holds and r2
runs), and ``slice-1.rst`` (release 2.0.1, the block in the top
``ifs_slice``: its plan, trials t1 to t7 and run r1). The top's trials ran
on the working tree while its flow was written, which commit ``e61f24e``
holds with the plan. Each trial's row gives only the figure it was judged
on: t1 stopped at the grid, t2 and t3 are at placement, t4 to t6 were
judged on the tree's arrivals alone and t7 at sign-off. ``signoff-slice-1`` ran on the working tree after ``22c96be``
and failed the size, routing, ir and record checks, which r1 mends. The top's
rows count its own cells and area, the block left out. ``signoff-201-1`` and ``signoff-201-2``
are the block's own sign-off runs of release 2.0.1, before and after the
abstract's last mend. It reads release 2.0's
layout, since no layout step ran again, so its row has no overflow.
``slice-2.rst`` records release 2.1, a buffer at each input pin put into
release 2.0's routed layout, its sign-off run ``signoff-x8-21`` and the
top laid out again around it, run r2 with ``signoff-slice-3``; the buffer
stage routes its nets incrementally, so the block's row reads no overflow.
Its ``make signoff`` row is the block's figures in the run from a clean
clone, which started at ``591ba40`` and was fast-forwarded to ``8b07076``
while it ran. In
route-3, overflow counts the edges over the derated capacity, each with free
tracks; the ECO runs route their touched nets incrementally and report no
overflow figure.

``ports-1.rst`` records the port cases driven against the documents on
releases 1.5 and 2.0 and the top, and ``ports-2.rst`` the correction of the
result latency given there; both changed the documents only and so have no
row here.
