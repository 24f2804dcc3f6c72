# RELEASE 1.5: POWER RECOVERY OF THE 1.2 GHZ GRADE
# Read by the Makefile when a sub-make is given GRADE_SETTINGS. Release 1.5 is laid out anew from its patched
# RTL with the grade's settings (its period, the repairs' price of speed and effort, and release 1.1's pins),
# and sets apart what follows. Each setting's reason is in runs/power-1.rst.
include flow/grade_1g2.mk

# HOOKS OF ITS OWN
# Every stage times as sign-off does (flow/lp_rc.tcl, flow/lp_eco.tcl), and the tree puts each macro's clock
# gate where releases 1.0 to 1.4 put the macro's own buffer (flow/lp_cts_pre.tcl, flow/lp_post_cts.tcl).
LAYOUT_HOOK_FILES := flow/lp_rc.tcl flow/lp_eco.tcl flow/lp_cts_pre.tcl flow/lp_post_cts.tcl
LAYOUT_ECO_SCRIPT := flow/lp_eco.tcl
GRADE_FLOW_ARGS := LAYER_PARASITICS_FILE=$(CURDIR)/flow/lp_rc.tcl PRE_CTS_TCL=$(CURDIR)/flow/lp_cts_pre.tcl \
  POST_CTS_TCL=$(CURDIR)/flow/lp_post_cts.tcl $(LP_RECOVERY_ARGS)

# THRESHOLD RECOVERY
# Off in the release. The tree hook's SLVT-to-LVT pass runs when LP_RECOVERY_ARGS gives its margin and
# cells, for example IFS_RECOVERY_MARGIN=20 IFS_RECOVERY_CELLS=logic; runs r3 to r5 of runs/power-1.rst
# saved at most 0.6 mW and cost up to 20 um2 of area in the repairs that followed.

# ROUTED ECO
# Sign-off's extraction read 322 ps of slew on a hold buffer that the flow's extraction put under the cells'
# 320 ps limit (run p1), so the routed ECO holds slews to 300 ps.
export IFS_ECO_MAX_SLEW := 300
