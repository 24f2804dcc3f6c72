# RELEASE 2.0: THE EIGHT-LANE DERIVATIVE
# Read by the Makefile when a sub-make is given GRADE_SETTINGS. Release 2.0 is laid out anew from its patched
# RTL at release 1.0's period, in an outline of its own, with release 1.5's hooks. Each setting's reason is
# in runs/x8-1.rst.
export IFS_CLK_PERIOD := 1000

# FLOORPLAN
# The derivative's own outline, frozen in flow/floorplan.py from its first synthesis.
export FLOORPLAN_OUTLINE := 2.0

# HOOKS OF RELEASE 1.5
# Every stage times as sign-off does, and the tree puts each macro's clock gate where releases 1.0 to 1.4
# put the macro's own buffer.
LAYOUT_HOOK_FILES := flow/lp_rc.tcl flow/lp_eco.tcl flow/lp_cts_pre.tcl flow/lp_post_cts.tcl
LAYOUT_ECO_SCRIPT := flow/lp_eco.tcl
GRADE_FLOW_ARGS := LAYER_PARASITICS_FILE=$(CURDIR)/flow/lp_rc.tcl PRE_CTS_TCL=$(CURDIR)/flow/lp_cts_pre.tcl \
  POST_CTS_TCL=$(CURDIR)/flow/lp_post_cts.tcl

# ROUTED ECO
# Release 1.5's slew bound on the routed repairs, below the cells' 320 ps, for sign-off's extraction.
export IFS_ECO_MAX_SLEW := 300

# CLOCK TREE
# Release 1.5's tree measured 346.8 ps after the tree, and the derivative's trunk, arms and trees are
# longer: the macro gates are fed one tree buffer higher, and the trunk and arms are SLVT buffers 50 um
# apart (runs/x8-1.rst).
export IFS_MACRO_GATE_UP := 1
export IFS_TREE_CELL := BUFx12f_ASAP7_75t_SL
export IFS_TRUNK_STEP := 50

# THRESHOLD RECOVERY
# Run r1 left 7,924 SLVT logic cells and 1.357 mW of leakage against the goal of 1.35 mW, with 68 ps of
# setup slack at sign-off: after the routed ECO of the spare stage, SLVT logic cells go back to LVT while
# setup keeps 30 ps on the flow's extraction, which read 8 ps under sign-off in run r1.
LAYOUT_VT_SCRIPT := flow/vt_recovery.tcl
LAYOUT_HOOK_FILES += $(LAYOUT_VT_SCRIPT)
export IFS_VT_MARGIN := 30
