Clock tree: number of H-tree taps (clock-tree)
==============================================

The designed tree (``flow/cts_pre.tcl``) has a trunk from the southwest pin
to the band's centre and ``IFS_CLOCK_TAPS`` taps from its H levels; the tree
builder builds below the taps. Each variant was built from the same placed
database and measured right after the tree by ``flow/report_clock.tcl`` at
SS on estimated wires (``make cts IFS_CLOCK_TAPS=N``, then the check).

=========================================  =========  ==========  ===========  ======
variant                                    insertion  skew        registers    result
=========================================  =========  ==========  ===========  ======
stock tree from the pin, macros on leaves  393.2 ps   136.8 ps    256 to 337   FAIL
4 taps, gated nets and taps in one call    396.5 ps   187.3 ps    209 to 397   FAIL
4 taps, gated nets first                   342.9 ps   133.8 ps    209 to 333   FAIL
8 taps (12 built), gated nets first        383.5 ps   161.5 ps    222 to 368   FAIL
1 tap (trunk only), gated nets first       329.6 ps    45.1 ps    285 to 310   PASS
2 taps (one H level), gated nets first     337.8 ps    52.4 ps    285 to 322   PASS
=========================================  =========  ==========  ===========  ======

The registers' column gives the earliest and latest register (gated or not).

- Built in one call, the gated trees are not balanced against the taps'
  trees: the gated registers came 120 ps after the free ones. Building the
  40 gated nets first lets the taps' trees allow for the time behind each
  gate.
- With more taps, the taps carry very different loads (3 to 897 sinks, for
  the sinks on the root net are clock gates and ungated registers, which
  cluster in the east column) and the builder balances each tap's tree on
  its own: the small taps' registers come 100 ps early.
- Two taps keep the H level the plan asks for, with its arms 7 ps apart at
  this stage (1.4 ps routed), and meet both limits. ``IFS_CLOCK_TAPS = 2``
  is the flow's setting.
