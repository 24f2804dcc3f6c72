RTL freeze
==========

The RTL is frozen as it stands at commit ``de71ece``, the last commit that
changed ``rtl/``. The runs after it (route-2 and its sign-off run
signoff-1) called for no RTL change: every function check, gate-level
simulation, equivalence and timing check passed on it.

=====================================  ===========================================
item                                   value at the freeze
=====================================  ===========================================
RTL                                    ``rtl/`` at commit ``de71ece``
LANES                                  4 (``rtl/ifs_pkg.sv``)
cells at synthesis                     36,806, of them 6,454 flops (route-2)
cells at placement, before the tree    38,592 (trial-lanes4)
cells routed                           42,735 (signoff-1's placed count)
die                                    227.664 x 141.750 um
core                                   (1.080, 1.080) to (226.584, 140.670) um,
                                       225.504 x 139.590 um
starting utilization                   53.9% (cells 5,383 um2 and macros
                                       11,597 um2 over the core), aimed at 54%
aspect                                 1.62:1
=====================================  ===========================================

``flow/floorplan.py`` computes the outline from the synthesized netlist: the
core's area from 54% utilization and its width from a 1.5:1 aspect, unless
the macro row is wider. Here the row of four macro pairs, their channels
and the curve table needs 225.5 um, so the row sets the width and the
height follows from the area, at 1.62:1.

From the freeze on, a change to ``rtl/`` needs a reason from a report, a
review or a failing test, named in its commit message, and CI runs
sign-off's coverage check with the function checks.
