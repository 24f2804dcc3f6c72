Trial placement and the choice of LANES
=======================================

The full design was synthesized and placed at LANES = 4, the planned value,
and again at LANES = 8 on a copy of the tree with only ``LANES`` changed in
the package, to set LANES from measured counts rather than the plan's
estimate. Both runs used the committed flow (``make place``): scan flops
swapped after the floorplan, sixteen chains stitched after global placement,
then detailed placement with setup and hold repair at the slow and fast
corners and the HB delay cells freed.

==========================  ===========  ===========
figure                      LANES = 4    LANES = 8
==========================  ===========  ===========
synthesized cells           36,806       58,341
flops                       6,454        8,764
placed cells                38,592       61,082
growth at placement         4.9%         4.7%
cell area (um2)             6,054        9,440
utilization of the core     56.1%        56.4%
setup WNS at SS             +26.4 ps     +33.4 ps
hold WNS at FF              +5.0 ps      +5.0 ps
SLVT share                  7.2%         4.1%
cycles per pair (bench)     1141.6       573.6
==========================  ===========  ===========

Placement runs with ideal clocks, so its hold repair sees none of the clock
skew to the macros. The plan expects 5,000 to 7,000 more hold buffers on the
1,177 macro inputs and the scan paths once the tree is built. Added to the
placed counts, that gives about 44,000 to 46,000 cells at LANES = 4 and
about 66,000 to 68,000 at LANES = 8, so LANES = 4 comes nearest the 50,000
placed cells of the plan, and it is kept. The bench's throughput figure at
LANES = 8 scales to 1147.2 cycles a pair at four lanes, which the
specification would also accept.

Worst setup paths at LANES = 4 end in the vertical filter's product
registers, fed from the tap registers of the horizontal filter (26.4 ps of
slack at SS); the two one-cycle loops have 117.3 ps (statistics
accumulators) and 147.6 ps (running cost) of setup slack at SS, and 15.4 ps
and 22.3 ps of hold slack at FF::

  statistics       45 registers  SS    117.3 ps  FF    511.2 ps  hold FF     15.4 ps
  running_cost     45 registers  SS    147.6 ps  FF    527.6 ps  hold FF     22.3 ps
  placed cells 38592 (buffers 1172), synthesis 36806, growth 4.9%
  SLVT cells 2775, 7.2% (at most 32%)
  utilization 56.1% of 31478 um2 (cells 6054, macros 11597)

Not run here: the clock tree, routing and the sign-off checks, so the hold
growth above is the plan's estimate, not a measurement.
