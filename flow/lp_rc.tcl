# WIRE VALUES AND TIMER OF RELEASE 1.5
# The wire values of flow/set_rc.tcl, with the router's timer set as sign-off's (the settings file that the
# hand-off views read, named by IFS_TIMER_SETTINGS). Every stage that loads the design sources this file,
# so placement, tree, global-route and routed repairs aim at the slack that sign-off measures.
source $::env(IFS_FLOW)/set_rc.tcl
source $::env(IFS_TIMER_SETTINGS)
