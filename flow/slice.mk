# DESIGN
export DESIGN_NAME = ifs_slice
export DESIGN_NICKNAME = ifs_slice
export PLATFORM = asap7

# The top Makefile passes IFS_ROOT (the repository), IFS_BUILD (this flow's outputs) and IFS_BLOCK_VIEWS
# (the block's hand-off views of release 2.1) and IFS_BLOCK_GDS (its GDS).
export IFS_FLOW = $(IFS_ROOT)/flow
export IFS_FLOORPLAN = $(IFS_BUILD)/floorplan
export SDC_FILE = $(IFS_ROOT)/constraints/slice_flow.sdc
export IFS_SDC = $(SDC_FILE)

# LIBRARIES
# The block is a macro of its abstract, its functional Liberty at each corner and its GDS.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(IFS_BLOCK_VIEWS)/ifs.lef
export ADDITIONAL_LIBS = $(IFS_BLOCK_VIEWS)/ifs_func_slow.lib
export ADDITIONAL_GDS = $(IFS_BLOCK_GDS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(IFS_BLOCK_VIEWS)/ifs_func_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(IFS_BLOCK_VIEWS)/ifs_func_fast.lib

# FLOORPLAN
# Outline, block place, halo and ports from flow/slice_floorplan.py, which reads the block's abstract. The
# ports are fixed with the block, facing its pins.
include $(IFS_FLOORPLAN)/outline.mk
export MACRO_PLACEMENT_TCL = $(IFS_FLOORPLAN)/macros.tcl
export PDN_TCL = $(IFS_FLOW)/slice_pdn.tcl
export POST_PDN_TCL = $(IFS_FLOW)/slice_pdn_block.tcl
export MAX_ROUTING_LAYER = M7
export POST_FLOORPLAN_TCL = $(IFS_FLOW)/slice_post_floorplan.tcl

# PLACEMENT
# The stages fill a small share of the channels; the placer's default spreads them along the block's pins.
export PLACE_DENSITY = 0.45
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(IFS_FLOW)/slice_scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(IFS_FLOW)/slice_place_repair.tcl
export IFS_BOUNDARY_CELL = BUFx16f_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 15
# Repairs keep 30 ps of setup: routing cost the first run 37 ps against the estimate at global route.
export SETUP_SLACK_MARGIN = 30
export IFS_HOLD_MARGIN = 5
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_L

# WIRE VALUES
export LAYER_PARASITICS_FILE = $(IFS_FLOW)/set_rc.tcl

# CLOCK TREE
# The block's clock pins hang on the port nets; the top's registers sit on stage nets behind a root
# buffer, delayed after the tree to the block's register arrival (runs/slice-1.rst).
export PRE_CTS_TCL = $(IFS_FLOW)/slice_cts_pre.tcl
export POST_CTS_TCL = $(IFS_FLOW)/slice_post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export IFS_STAGE_ROOT_CELL = BUFx4f_ASAP7_75t_L
export IFS_STAGE_TREE_CELLS = BUFx4f_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export IFS_STAGE_DELAY_CELL = BUFx4f_ASAP7_75t_L
export IFS_STAGE_TRUNK_CELL = BUFx12f_ASAP7_75t_SL
export IFS_STAGE_TRUNK_STEP = 60
export IFS_STAGE_TARGET_clk = 290
export IFS_STAGE_TARGET_ring_clk = 45

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(IFS_FLOW)/grt_pre.tcl
export SKIP_REPORT_METRICS = 1
export GDS_ALLOW_EMPTY = fakeram.*
