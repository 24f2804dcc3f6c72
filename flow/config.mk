# DESIGN
export DESIGN_NAME = ifs
export DESIGN_NICKNAME = ifs
export PLATFORM = asap7

# The top Makefile passes IFS_ROOT (the repository) and IFS_BUILD (this flow's outputs).
export IFS_FLOW = $(IFS_ROOT)/flow
export IFS_FLOORPLAN = $(IFS_BUILD)/floorplan
export SDC_FILE = $(IFS_ROOT)/constraints/flow.sdc
# The stock flow unsets SDC_FILE after the floorplan, so the hooks read it under a name of their own.
export IFS_SDC = $(SDC_FILE)

# LIBRARIES
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export IFS_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export IFS_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export ADDITIONAL_LEFS = $(IFS_MACRO_LEFS)
export ADDITIONAL_LIBS = $(IFS_MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(IFS_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(IFS_MACRO_LIBS)

# FLOORPLAN
# Outline, row halos, macro places and pin regions come from flow/floorplan.py.
include $(IFS_FLOORPLAN)/outline.mk
export MACRO_PLACEMENT_TCL = $(IFS_FLOORPLAN)/macros.tcl
export IO_CONSTRAINTS = $(IFS_FLOORPLAN)/pins.tcl
export IFS_PINS_TCL = $(IFS_FLOORPLAN)/pins.tcl
export PDN_TCL = $(IFS_FLOW)/pdn.tcl
export MAX_ROUTING_LAYER = M7
export POST_FLOORPLAN_TCL = $(IFS_FLOW)/scan_swap.tcl

# PLACEMENT
export PLACE_DENSITY = 0.58
export PRE_IO_PLACEMENT_TCL = $(IFS_PINS_TCL)
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(IFS_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(IFS_FLOW)/place_repair.tcl
# The stock flow drops the margins at placement, so the repair hook reads its own.
# Placement repairs hold to 5 ps on ideal clocks. From the tree on, hold is repaired to 15 ps: the first
# routed run's estimates were up to 15 ps better than extraction at the macro inputs.
export HOLD_SLACK_MARGIN = 15
export IFS_HOLD_MARGIN = 5
# Port buffers are plain buffers; the smallest usable one would be a hold delay cell.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_L

# WIRE VALUES
# Clock wires at M5's resistance, and values for M8 and M9, which the platform leaves out.
export LAYER_PARASITICS_FILE = $(IFS_FLOW)/set_rc.tcl

# CLOCK TREE
# The macro clock pins come off the clock net before the tree and join the register tree after it.
export PRE_CTS_TCL = $(IFS_FLOW)/cts_pre.tcl
# Taps of the designed tree: the trunk ends in one, and each H level doubles them.
export IFS_CLOCK_TAPS ?= 2
# Port budgets follow the tree, so the SDC is read again once it is built.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(IFS_FLOW)/post_cts.tcl

# ROUTING
# Signals on M2 to M7 in global routing (pins on M1 are reached by the detailed router); the tree's
# upper levels on M5 to M7.
export PRE_GLOBAL_ROUTE_TCL = $(IFS_FLOW)/grt_pre.tcl
export SKIP_REPORT_METRICS = 1
