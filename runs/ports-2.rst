Result latency when a block's last pair is abandoned
====================================================

The result latency added to the interface description (section Results) by
the port cases of ``ports-1.rst`` counted 30 cycles (31 at the top's ports)
from the block's last issue cycle. That count holds only when the block's
last pair runs to its last subblock. The design is right and only the
interface description changed; no RTL, constraint, flow, layout, test or
figure changed.

Cases
-----

Release 2.0's block (LANES = 8), CTRL 1 (abandonment on), blocks back to
back with their descriptors and frames offered ahead, ``res_ready`` high.
Cycles are counted as under the specification's Stream-bound blocks.

====  =====================  ==================================  ======  ========
case  block                  last pair                           stated  measured
====  =====================  ==================================  ======  ========
1     64x16                  slot 4 abandoned after an early     30      2
                             subblock
2     8x64 (P = 71, 383      slot 4 abandoned at its seventh     30      22
      issue cycles)          subblock
====  =====================  ==================================  ======  ========

"Stated" and "measured" count from the block's last issue cycle to the
cycle in which ``res_valid`` rose. In case 1 the abort stops issue
(specification, Issue), so the cycle of the abort is the block's last issue
cycle, and ``res_push`` comes in it (last issue cycle 18345, result offered
at 18347). In case 2 the abort comes after slot 4 has issued in full, 20
cycles after the block's last issue cycle.

Results from 2 to 22 cycles after the block's last issue cycle were seen at
both LANES settings, and one cycle more at the top. Each was 30 cycles (31
at the top) after the last issue cycle of the subblock that decided the
block's last pair.

Cause
-----

The specification (Pipeline and the h* wait) puts the abort 28 cycles after
the last issue cycle of the subblock whose running cost exceeded the best,
and ``res_push`` with the abort when the block's last slot is abandoned. The
result's latency therefore runs from that subblock, not from the block's
last issue cycle.

Document change
---------------

Interface description, Results: ``res_valid`` rises 30 cycles (31 at the
top's ports) after the last issue cycle of the subblock that decides the
block's last pair, which is its last subblock or the subblock after which
that pair is abandoned. No other document states the result latency from
the block's last issue cycle. ``ports-1.rst`` keeps its list and says where
its count holds.

Not run
-------

The cases above were not driven again for this change. Their benches are
not in the repository, so neither CI nor ``make signoff`` repeats them, and
no test was added for them.
