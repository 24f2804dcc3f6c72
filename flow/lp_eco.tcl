# ROUTED ECO OF RELEASE 1.5
# flow/eco.tcl with the router's timer set as sign-off's, as in every other stage of release 1.5
# (flow/lp_rc.tcl).
source $::env(IFS_TIMER_SETTINGS)
source $::env(IFS_ROOT)/flow/eco.tcl
