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
cells routed                           42,735 at 1.62:1 (route-2), 42,241 at
                                       1.5:1 (route-3)
die                                    219.348 x 147.150 um, 32,277 um2
core                                   (1.080, 1.080) to (218.322, 146.070) um,
                                       217.188 x 144.990 um
starting utilization                   53.9% (cells 5,383 um2 and macros
                                       11,597 um2 over the core), aimed at 54%
aspect                                 1.498:1
=====================================  ===========================================

The outline is frozen with the RTL. ``flow/floorplan.py`` holds the core as
numbers: 54% of 16,980 um2 is a core of 31,445 um2, which at 1.5:1 is
217.18 x 144.79 um, rounded up to 4,022 sites and 537 rows. A later
netlist does not move it; the floorplan check holds the aspect to 1.46 to
1.54 and the utilization to 52% to 56%.

Route-2 was made on the earlier outline, which the script then computed from
the netlist: the row of four macro pairs, their channels and the curve table
needed 225.5 um, so the row set the width, and the core was 225.504 x
139.590 um at 1.62:1. Route-3 fits the row into 217.188 um by giving the
table a 6.71 um channel (specification, Floorplan).

From the freeze on, a change to ``rtl/`` needs a reason from a report, a
review or a failing test, named in its commit message, and CI runs
sign-off's coverage check with the function checks.
