# TIMER AS SIGN-OFF
# The router's timer adds a delay and slew penalty of its own where it takes several inputs of a gate to
# switch together (sta_joint_inputs, on by default): 10 to 20% on the falling arcs of AO, OA, XNOR and full
# adder cells. The Liberty tables hold no such data and sign-off's timer adds nothing, so the hand-off views
# and their checks turn it off, and so does every layout stage of release 1.5 (flow/lp_rc.tcl, flow/lp_eco.tcl).
# Releases 1.0 to 1.4 keep the default in their layout, so that they rebuild unchanged.
set ::sta_joint_inputs 0
