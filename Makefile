TOP := ifs
SHELL := /bin/bash
PYTHON_EXE ?= python3
THREADS := 8
FLOW_HOME ?= /opt/orfs/flow
.DEFAULT_GOAL := all

# A speed grade's settings: its period and what its synthesis and layout set apart (flow/grade_*.mk).
ifdef GRADE_SETTINGS
include $(GRADE_SETTINGS)
endif

include tools/tools.mk

# A grade may give the layout hooks and scripts of its own (LAYOUT_HOOK_FILES, which the stages' digests
# include) and its own routed ECO script.
LAYOUT_ECO_SCRIPT ?= flow/eco.tcl

# SOURCES
RTL_LIST ?= rtl/files.f
RTL_FILES = $(shell grep -v -e '^\s*$$' -e '^\s*\#' -e '^\s*//' $(RTL_LIST))
FLOW_SDC := constraints/flow.sdc

include flow/kit.mk

# CONTENT DIGESTS
# A stage is redone when the content of its committed inputs changes, not their dates. $(call digest,NAME,
# FILES) hashes the files when make starts and names build/digest/NAME.sha, which is rewritten, and so
# newer than the stage's outputs, only when the hash changes. A missing file changes the hash too.
# A speed grade's sub-make keeps its digests beside its own build folder.
DIGESTS := build/digest
digest = $(shell mkdir -p $(DIGESTS) && sha256sum $(2) >$(DIGESTS)/$(1).new 2>&1; \
  if cmp -s $(DIGESTS)/$(1).new $(DIGESTS)/$(1).sha; then rm -f $(DIGESTS)/$(1).new; \
  else mv $(DIGESTS)/$(1).new $(DIGESTS)/$(1).sha; fi; echo $(DIGESTS)/$(1).sha)

# FOLDERS
BUILD := build/flow
SYNTH_DIR := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
REPORT_DIR := $(BUILD)/reports
ORFS_WORK := $(CURDIR)/$(BUILD)
RESULTS := $(ORFS_WORK)/results/asap7/$(TOP)/base
LOGS := $(ORFS_WORK)/logs/asap7/$(TOP)/base

# STOCK FLOW
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS) OPENROAD_EXE=$(PNR_EXE) \
  YOSYS_EXE=$(shell command -v yosys) IFS_ROOT=$(CURDIR) IFS_BUILD=$(CURDIR)/$(patsubst %/floorplan,%,$(FLOORPLAN_DIR)) \
  DONT_USE_CELLS="$(PNR_DONT_USE)" $(GRADE_FLOW_ARGS) -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc
FLOW_INPUTS := flow/config.mk flow/kit.mk $(FLOW_SDC) tools/tools.mk $(GRADE_SETTINGS)

.PHONY: all synth floorplan place cts grt route final ci-place check-floorplan equivalence clean tool-versions
all: place

# SYNTHESIS
synth: $(SYNTH_DIR)/ifs.v

$(SYNTH_DIR)/ifs.v: $(call digest,synth,$(RTL_LIST) $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl tools/tools.mk flow/kit.mk \
  $(GRADE_SETTINGS))
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(RTL_LIST),$(FLOW_SDC),$(SYNTH_DIR))
	python3 scripts/cell_count.py $@ --lef $(SYNTH_LEFS) | tee $(SYNTH_DIR)/count.txt

# FLOORPLAN
floorplan: $(RESULTS)/2_floorplan.odb $(BUILD)/floorplan.def

# A drop-in layout fixes its pins where FLOORPLAN_PINS_FROM, the DEF of the layout it replaces, has them.
# A release with an outline of its own names it as FLOORPLAN_OUTLINE.
$(FLOORPLAN_DIR)/outline.mk: $(SYNTH_DIR)/ifs.v $(call digest,outline,flow/floorplan.py scripts/lefdef.py $(FLOORPLAN_PINS_FROM) \
  $(GRADE_SETTINGS))
	python3 flow/floorplan.py --netlist $< --lef $(PNR_LEFS) --out $(FLOORPLAN_DIR) \
	  $(if $(FLOORPLAN_PINS_FROM),--pins-from $(FLOORPLAN_PINS_FROM)) $(if $(FLOORPLAN_OUTLINE),--outline $(FLOORPLAN_OUTLINE))

$(RESULTS)/1_synth.odb: $(SYNTH_DIR)/ifs.v $(FLOORPLAN_DIR)/outline.mk $(call digest,flow,$(FLOW_INPUTS))
	mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/ifs.v $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(call digest,floorplan,flow/pdn.tcl flow/scan_swap.tcl tools/grade.tcl)
	$(ORFS) do-floorplan

# PLACEMENT
place: $(RESULTS)/3_place.odb $(BUILD)/placed.def $(REPORT_DIR)/place.txt

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(call digest,global_place,flow/scan_stitch.tcl)
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb $(call digest,place,flow/place_repair.tcl)
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(BUILD)/%.def: flow/write_def.tcl
	mkdir -p $(dir $@)
	IFS_IN=$(filter %.odb,$^) IFS_OUT=$@ $(PNR_RUN) flow/write_def.tcl >$@.log 2>&1 || (tail $@.log; exit 1)

$(BUILD)/floorplan.def: $(RESULTS)/2_floorplan.odb
$(BUILD)/gp.def: $(RESULTS)/3_3_place_gp.odb
$(BUILD)/placed.def: $(RESULTS)/3_place.odb

$(REPORT_DIR)/place.txt: $(RESULTS)/3_place.odb flow/report_place.tcl constraints/func.sdc $(SYNTH_DIR)/ifs.v
	mkdir -p $(REPORT_DIR)
	IFS_IN=$< IFS_OUT=$@ IFS_SYNTH_COUNT=$(SYNTH_DIR)/count.txt IFS_FUNC_SDC=constraints/func.sdc IFS_PLATFORM=$(ASAP7) \
	  IFS_SLOW_LIBS="$(PNR_LIBS) $(MACRO_LIBS)" IFS_FAST_LIBS="$(FAST_LIBS) $(MACRO_LIBS)" \
	  $(PNR_RUN) flow/report_place.tcl >$@.log 2>&1 || \
	  (tail -30 $@.log; exit 1)
	cat $@

# CLOCK TREE
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(call digest,cts,flow/cts_pre.tcl flow/post_cts.tcl flow/set_rc.tcl \
  $(LAYOUT_HOOK_FILES))
	$(ORFS) do-cts

# ROUTING
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(call digest,grt,flow/grt_pre.tcl $(LAYOUT_HOOK_FILES))
	$(ORFS) do-5_1_grt

# ECO on the detail-routed database: extracted timing and electrical checks, a repair and an incremental
# route only where something misses, then fill. Its record is reports/.../5_2_eco.txt.
FLOW_REPORTS := $(ORFS_WORK)/reports/asap7/$(TOP)/base

ROUTE_ECO = IFS_RESULTS=$(RESULTS) IFS_REPORTS=$(FLOW_REPORTS) IFS_SDC=$(FLOW_SDC) IFS_ROOT=$(CURDIR) IFS_PLATFORM=$(ASAP7) \
	  PLATFORM_DIR=$(ASAP7) IFS_SLOW_LIBS="$(PNR_LIBS) $(MACRO_LIBS)" IFS_FAST_LIBS="$(FAST_LIBS) $(MACRO_LIBS)" \
	  IFS_DONT_USE="$(PNR_DONT_USE)" $(PNR_RUN) $(LAYOUT_ECO_SCRIPT) >$(LOGS)/5_2_eco.log 2>&1 || \
	  (tail -30 $(LOGS)/5_2_eco.log; exit 1)

# A layout may give back the threshold of its SLVT logic cells after the routed ECO (LAYOUT_VT_SCRIPT, with
# the slack to keep in IFS_VT_MARGIN); its record is reports/.../5_2_vt.txt.
VT_RUN = IFS_RESULTS=$(RESULTS) IFS_REPORTS=$(FLOW_REPORTS) IFS_SDC=$(FLOW_SDC) IFS_ROOT=$(CURDIR) \
  IFS_PLATFORM=$(ASAP7) PLATFORM_DIR=$(ASAP7) IFS_SLOW_LIBS="$(PNR_LIBS) $(MACRO_LIBS)" \
  IFS_FAST_LIBS="$(FAST_LIBS) $(MACRO_LIBS)" $(PNR_RUN) $(LAYOUT_VT_SCRIPT) >$(LOGS)/5_2_vt.log 2>&1 || \
  (tail -30 $(LOGS)/5_2_vt.log; exit 1); sed -n '3,8p;10p' $(FLOW_REPORTS)/5_2_vt.txt
VT_RECOVERY = $(if $(LAYOUT_VT_SCRIPT),$(VT_RUN))

ifdef ECO2_START
# METAL-ONLY ECO
# A layout made in spare cells starts from the routed database in ECO2_START: flow/eco2.tcl rewires the
# spares and pins that ECO2_TABLE lists and routes the touched nets. The fill and
# every cell stay, so the flow's repair and fill stages do not run.
$(RESULTS)/5_route.odb: $(ECO2_START) $(call digest,eco2,$(ECO2_TABLE) flow/eco2.tcl flow/grt_pre.tcl flow/set_rc.tcl \
  $(FLOW_INPUTS))
	mkdir -p $(RESULTS) $(FLOW_REPORTS) $(LOGS)
	cp $(dir $(ECO2_START))5_1_grt.sdc $(RESULTS)/
	IFS_START=$(ECO2_START) IFS_ECO_TABLE=$(ECO2_TABLE) IFS_RESULTS=$(RESULTS) IFS_REPORTS=$(FLOW_REPORTS) \
	  IFS_SDC=$(FLOW_SDC) IFS_ROOT=$(CURDIR) IFS_PLATFORM=$(ASAP7) \
	  PLATFORM_DIR=$(ASAP7) IFS_SLOW_LIBS="$(PNR_LIBS) $(MACRO_LIBS)" IFS_FAST_LIBS="$(FAST_LIBS) $(MACRO_LIBS)" \
	  MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 $(PNR_RUN) flow/eco2.tcl \
	  >$(LOGS)/5_2_eco2.log 2>&1 || (tail -30 $(LOGS)/5_2_eco2.log; exit 1)
	sed -n '3,8p' $(FLOW_REPORTS)/eco2.txt
	$(ORFS) do-5_route do-5_route.sdc
else ifdef INPUT_BUFFER_START
# INPUT BUFFERS
# A layout with a buffer at each input pin starts from the routed database in INPUT_BUFFER_START:
# flow/input_buffers.tcl adds the buffers beside the pins and routes the touched nets, and the ECO, fill and
# final stages follow.
$(RESULTS)/5_route.odb: $(INPUT_BUFFER_START) $(call digest,input_buffers,flow/input_buffers.tcl flow/eco.tcl \
  flow/grt_pre.tcl flow/set_rc.tcl tools/wiring.tcl $(FLOW_INPUTS) $(LAYOUT_HOOK_FILES))
	mkdir -p $(RESULTS) $(FLOW_REPORTS) $(LOGS)
	cp $(dir $(INPUT_BUFFER_START))5_1_grt.sdc $(RESULTS)/
	IFS_START=$(INPUT_BUFFER_START) IFS_OUT=$(RESULTS)/5_2_route.odb IFS_REPORTS=$(FLOW_REPORTS) IFS_SDC=$(FLOW_SDC) \
	  IFS_INPUT_BUFFER=$(INPUT_BUFFER_CELL) IFS_INPUT_BUFFER_SKIP="$(INPUT_BUFFER_SKIP)" IFS_ROOT=$(CURDIR) \
	  IFS_PLATFORM=$(ASAP7) PLATFORM_DIR=$(ASAP7) IFS_SLOW_LIBS="$(PNR_LIBS) $(MACRO_LIBS)" \
	  IFS_FAST_LIBS="$(FAST_LIBS) $(MACRO_LIBS)" MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 \
	  $(PNR_RUN) flow/input_buffers.tcl >$(LOGS)/5_1_input_buffers.log 2>&1 || \
	  (tail -30 $(LOGS)/5_1_input_buffers.log; exit 1)
	sed -n '1,3p' $(FLOW_REPORTS)/input_buffers.txt
	$(ROUTE_ECO)
	sed -n '/^figure/,/^$$/p' $(FLOW_REPORTS)/5_2_eco.txt
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
else ifndef SPARE_START
$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb $(call digest,eco,flow/eco.tcl flow/set_rc.tcl $(LAYOUT_HOOK_FILES))
	$(ORFS) do-5_2_route
	$(ROUTE_ECO)
	sed -n '/^figure/,/^$$/p' $(FLOW_REPORTS)/5_2_eco.txt
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
else
# SPARE CELLS
# A layout with spares starts from the routed database in SPARE_START: flow/spares.tcl adds the groups of
# the table SPARE_TABLE in free sites and routes their tie nets, and the ECO, fill and final stages follow.
$(RESULTS)/5_route.odb: $(SPARE_START) $(call digest,spares,$(SPARE_TABLE) flow/spares.tcl flow/eco.tcl flow/grt_pre.tcl \
  flow/set_rc.tcl $(FLOW_INPUTS) $(LAYOUT_HOOK_FILES))
	mkdir -p $(RESULTS) $(FLOW_REPORTS) $(LOGS)
	cp $(dir $(SPARE_START))5_1_grt.sdc $(RESULTS)/
	IFS_START=$(SPARE_START) IFS_SPARE_TABLE=$(SPARE_TABLE) IFS_OUT=$(RESULTS)/5_2_route.odb IFS_REPORTS=$(FLOW_REPORTS) \
	  IFS_ROOT=$(CURDIR) IFS_PLATFORM=$(ASAP7) PLATFORM_DIR=$(ASAP7) IFS_SLOW_LIBS="$(PNR_LIBS) $(MACRO_LIBS)" \
	  MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 $(PNR_RUN) flow/spares.tcl \
	  >$(LOGS)/5_1_spares.log 2>&1 || (tail -30 $(LOGS)/5_1_spares.log; exit 1)
	sed -n '1,/^$$/d; /^$$/q; p' $(FLOW_REPORTS)/spares.txt
	$(ROUTE_ECO)
	sed -n '/^figure/,/^$$/p' $(FLOW_REPORTS)/5_2_eco.txt
	$(VT_RECOVERY)
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
endif

# FINAL: report, DEF, netlist and the merged GDS
final: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.def: $(RESULTS)/5_route.odb
	$(ORFS) do-finish

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	$(ORFS) do-gds

$(RESULTS)/6_final.odb: $(RESULTS)/6_final.def
	test -f $@

# OWN CHECKS ON THE TREE AND THE ROUTED DESIGN
# Clock insertion and skew right after the tree (estimated wires) and on the routed design (extracted),
# the one-cycle loops at SS and FF, and the Vt share and utilization of the routed DEF. Each check writes
# its report and fails the target when a limit is missed.
CHECK_DIR := $(BUILD)/checks
# The routed checks and the views read the layout in LAYOUT: release 1.0's unless a target names another.
LAYOUT := $(RESULTS)
CHECK_RUN = IFS_SDC=constraints/func.sdc IFS_ROOT=$(CURDIR) IFS_PLATFORM=$(ASAP7) PLATFORM_DIR=$(ASAP7) $(PNR_RUN)
CLOCK_LIMITS := IFS_INSERTION_MAX=350 IFS_SKEW_MAX=80 IFS_TAP_SPREAD_MAX=20

.PHONY: own-checks clock-check loops-check final-check
own-checks: clock-check loops-check final-check

clock-check: $(CHECK_DIR)/clock_cts.txt $(CHECK_DIR)/clock_final.txt $(CHECK_DIR)/clock_final_fast.txt

$(CHECK_DIR)/clock_cts.txt: $(RESULTS)/4_cts.odb flow/report_clock.tcl flow/set_rc.tcl constraints/func.sdc
	mkdir -p $(CHECK_DIR)
	IFS_IN=$< IFS_OUT=$@.tmp IFS_ROUTED=0 IFS_LIBS="$(PNR_LIBS) $(MACRO_LIBS)" $(CLOCK_LIMITS) $(CHECK_RUN) \
	  flow/report_clock.tcl >$@.log 2>&1 || (cat $@.tmp; tail -5 $@.log; exit 1)
	mv $@.tmp $@ && cat $@

$(CHECK_DIR)/clock_final.txt: $(LAYOUT)/6_final.odb flow/report_clock.tcl constraints/func.sdc
	mkdir -p $(CHECK_DIR)
	IFS_IN=$< IFS_OUT=$@.tmp IFS_ROUTED=1 IFS_LIBS="$(PNR_LIBS) $(MACRO_LIBS)" $(CLOCK_LIMITS) $(CHECK_RUN) \
	  flow/report_clock.tcl >$@.log 2>&1 || (cat $@.tmp; tail -5 $@.log; exit 1)
	mv $@.tmp $@ && cat $@

# The tree right after it, at the fast corner.
$(CHECK_DIR)/clock_cts_fast.txt: $(RESULTS)/4_cts.odb flow/report_clock.tcl flow/set_rc.tcl constraints/func.sdc
	mkdir -p $(CHECK_DIR)
	IFS_IN=$< IFS_OUT=$@.tmp IFS_ROUTED=0 IFS_CORNER=fast IFS_LIBS="$(FAST_LIBS) $(MACRO_LIBS)" $(CLOCK_LIMITS) \
	  $(CHECK_RUN) flow/report_clock.tcl >$@.log 2>&1 || (cat $@.tmp; tail -5 $@.log; exit 1)
	mv $@.tmp $@ && cat $@

# The same at the fast corner, for the arrivals that the integration notes give.
$(CHECK_DIR)/clock_final_fast.txt: $(LAYOUT)/6_final.odb flow/report_clock.tcl constraints/func.sdc
	mkdir -p $(CHECK_DIR)
	IFS_IN=$< IFS_OUT=$@.tmp IFS_ROUTED=1 IFS_CORNER=fast IFS_LIBS="$(FAST_LIBS) $(MACRO_LIBS)" $(CLOCK_LIMITS) \
	  $(CHECK_RUN) flow/report_clock.tcl >$@.log 2>&1 || (cat $@.tmp; tail -5 $@.log; exit 1)
	mv $@.tmp $@ && cat $@

loops-check: $(CHECK_DIR)/loops_slow.txt $(CHECK_DIR)/loops_fast.txt

$(CHECK_DIR)/loops_slow.txt: IFS_LOOP_LIBS = $(PNR_LIBS) $(MACRO_LIBS)
$(CHECK_DIR)/loops_fast.txt: IFS_LOOP_LIBS = $(FAST_LIBS) $(MACRO_LIBS)
$(CHECK_DIR)/loops_%.txt: $(LAYOUT)/6_final.odb flow/report_loops.tcl flow/loop_slack.tcl constraints/func.sdc
	mkdir -p $(CHECK_DIR)
	IFS_IN=$< IFS_OUT=$@.tmp IFS_CORNER=$* IFS_LIBS="$(IFS_LOOP_LIBS)" $(CHECK_RUN) flow/report_loops.tcl >$@.log 2>&1 || \
	  (cat $@.tmp; tail -5 $@.log; exit 1)
	mv $@.tmp $@ && cat $@

final-check: $(LAYOUT)/6_final.def scripts/check_final.py
	python3 scripts/check_final.py --def $< --lef $(PNR_LEFS) --floorplan $(FLOORPLAN_DIR)/floorplan.json | \
	  tee $(CHECK_DIR)/final.txt; test $${PIPESTATUS[0]} -eq 0

# Each own check, seen to fail on a bad input: a copy of the routed DEF with every cell SLVT, a floorplan
# whose core is a quarter narrower, one stretched to the earlier 1.62:1 outline, the functional SDC at a
# 250 ps period for the loops, and the placed database, which has no clock tree, for the clock check. The target passes only if
# every one of them fails.
BAD := $(CHECK_DIR)/bad
.PHONY: own-checks-fail
own-checks-fail: $(RESULTS)/6_final.def $(RESULTS)/6_final.odb $(BUILD)/placed.def
	mkdir -p $(BAD)
	sed -E 's/^(\s*- \S+ \S+_ASAP7_75t_)L /\1SL /' $(RESULTS)/6_final.def >$(BAD)/all_slvt.def
	python3 -c "import json,sys; p=json.load(open(sys.argv[1])); x0,y0,x1,y1=p['core']; \
	  p['core']=[x0,y0,x0+0.75*(x1-x0),y1]; json.dump(p,open(sys.argv[2],'w'))" \
	  $(FLOORPLAN_DIR)/floorplan.json $(BAD)/narrow_core.json
	python3 -c "import json,sys; p=json.load(open(sys.argv[1])); x0,y0,x1,y1=p['core']; \
	  p['core']=[x0,y0,x0+1.62*(y1-y0),y1]; p['die'][2]=p['core'][2]+x0; json.dump(p,open(sys.argv[2],'w'))" \
	  $(FLOORPLAN_DIR)/floorplan.json $(BAD)/wide_core.json
	! python3 scripts/check_final.py --def $(BAD)/all_slvt.def --lef $(PNR_LEFS) \
	  --floorplan $(FLOORPLAN_DIR)/floorplan.json >$(BAD)/slvt.txt
	grep -q '^FAIL SLVT share' $(BAD)/slvt.txt
	! python3 scripts/check_final.py --def $(RESULTS)/6_final.def --lef $(PNR_LEFS) \
	  --floorplan $(BAD)/narrow_core.json >$(BAD)/utilization.txt
	grep -q '^FAIL utilization' $(BAD)/utilization.txt
	! python3 scripts/check_floorplan.py --def $(BUILD)/placed.def --lef $(PNR_LEFS) --config flow/config.mk \
	  --floorplan $(BAD)/wide_core.json >$(BAD)/outline.txt
	grep -q 'has an aspect of 1.620' $(BAD)/outline.txt
	! IFS_IN=$(RESULTS)/6_final.odb IFS_OUT=$(BAD)/loops.txt IFS_CORNER=slow IFS_LIBS="$(PNR_LIBS) $(MACRO_LIBS)" \
	  IFS_SDC=constraints/func.sdc IFS_CLK_PERIOD=250 IFS_PLATFORM=$(ASAP7) $(PNR_RUN) flow/report_loops.tcl >$(BAD)/loops.log 2>&1
	grep -q '^FAIL: .*setup slack' $(BAD)/loops.txt
	! IFS_IN=$(RESULTS)/3_place.odb IFS_OUT=$(BAD)/clock.txt IFS_ROUTED=0 IFS_LIBS="$(PNR_LIBS) $(MACRO_LIBS)" \
	  $(CLOCK_LIMITS) $(CHECK_RUN) flow/report_clock.tcl >$(BAD)/clock.log 2>&1
	grep -q '^FAIL: .*no tap of the designed tree' $(BAD)/clock.txt
	@grep -h -A3 FAIL $(BAD)/slvt.txt $(BAD)/utilization.txt $(BAD)/outline.txt $(BAD)/loops.txt $(BAD)/clock.txt

# HAND-OFF VIEWS
# GDS, LEF abstract and netlist, a SPEF for each corner, and for each mode and corner an SDC with plain
# port delays and a Liberty model, one corner a session. Every view SDC is checked as it is handed over.
# The scripts that write and check them set the router's timer as sign-off's (tools/timer.tcl).
export IFS_TIMER_SETTINGS := $(CURDIR)/tools/timer.tcl
VIEWS := build/views
VIEW_CHECK := build/view-check
# The mode SDCs that the view SDCs and their check start from: the block's own, unless a release names others.
VIEW_MODE_SDCS := constraints
VIEW_MODES := func shift
VIEW_CORNERS := slow typical fast
CORNER_LIBS_slow := $(PNR_LIBS) $(MACRO_LIBS)
CORNER_LIBS_fast := $(FAST_LIBS) $(MACRO_LIBS)
CORNER_LIBS_typical := $(TYPICAL_LIBS) $(MACRO_LIBS)
VIEW_PAIRS := $(foreach mode,$(VIEW_MODES),$(addprefix $(mode)_,$(VIEW_CORNERS)))
view_mode = $(firstword $(subst _, ,$(1)))
view_corner = $(lastword $(subst _, ,$(1)))

.PHONY: views views-check views-check-fail
views: $(VIEWS)/ifs.gds $(VIEWS)/ifs.lef $(VIEWS)/ifs.v $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/ifs_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/ifs_$(mode).sdc) \
  $(foreach pair,$(VIEW_PAIRS),$(VIEWS)/ifs_$(pair).sdc $(VIEWS)/ifs_$(pair).lib) views-check

$(VIEWS)/ifs.gds: $(LAYOUT)/6_final.gds
	mkdir -p $(VIEWS) && cp $< $@

$(VIEWS)/ifs.v: $(LAYOUT)/6_final.odb flow/write_verilog.tcl
	mkdir -p $(VIEWS)
	IFS_IN=$< IFS_OUT=$@ $(PNR_RUN) flow/write_verilog.tcl >$@.log 2>&1 || (tail $@.log; exit 1)

$(VIEWS)/ifs.lef: $(LAYOUT)/6_final.odb flow/write_views.tcl
	mkdir -p $(VIEWS)
	IFS_IN=$< IFS_LEF=$@ $(PNR_RUN) flow/write_views.tcl >$@.log 2>&1 || (tail $@.log; exit 1)

$(VIEWS)/ifs_%.spef: $(LAYOUT)/6_final.odb flow/write_views.tcl
	mkdir -p $(VIEWS)
	IFS_IN=$< IFS_SPEF=$@ IFS_PLATFORM=$(ASAP7) $(PNR_RUN) flow/write_views.tcl >$@.log 2>&1 || (tail $@.log; exit 1)

# The port delays count from the mean clock arrival at the registers, which differs by corner, so each
# corner has its own SDC. The names without a corner hold the slow corner's, at which the block is closed.
define view_sdc
$(VIEWS)/ifs_$(1)_%.sdc: $(LAYOUT)/6_final.odb $(VIEWS)/ifs_%.spef $(VIEW_MODE_SDCS)/$(1).sdc flow/write_view_sdc.tcl \
  $(IFS_TIMER_SETTINGS)
	IFS_IN=$$< IFS_MODE_SDC=$(VIEW_MODE_SDCS)/$(1).sdc IFS_PARASITICS=$(VIEWS)/ifs_$$*.spef IFS_CORNER=$$* \
	  IFS_LIBS="$$(CORNER_LIBS_$$*)" IFS_OUT=$$@ $$(PNR_RUN) flow/write_view_sdc.tcl >$$@.log 2>&1 || (tail $$@.log; exit 1)
	grep '^MEAN' $$@.log
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call view_sdc,$(mode))))

$(foreach mode,$(VIEW_MODES),$(VIEWS)/ifs_$(mode).sdc): $(VIEWS)/ifs_%.sdc: $(VIEWS)/ifs_%_slow.sdc
	cp $< $@

# The case analysis of each mode decides which port checks the model holds (functional inputs or scan
# inputs), so each mode has its own model.
$(foreach pair,$(VIEW_PAIRS),$(VIEWS)/ifs_$(pair).lib): $(VIEWS)/ifs_%.lib: $(LAYOUT)/6_final.odb $(VIEWS)/ifs_%.sdc \
  flow/write_views.tcl $(IFS_TIMER_SETTINGS)
	grep -v set_driving_cell $(VIEWS)/ifs_$*.sdc >$(VIEWS)/ifs_$*.model.sdc
	IFS_IN=$< IFS_LIB=$@ IFS_LIB_NAME=ifs_$* IFS_SDC=$(VIEWS)/ifs_$*.model.sdc \
	  IFS_PARASITICS=$(VIEWS)/ifs_$(call view_corner,$*).spef IFS_LIBS="$(CORNER_LIBS_$(call view_corner,$*))" \
	  $(PNR_RUN) flow/write_views.tcl >$@.log 2>&1 || (tail $@.log; exit 1)

# VIEW SDC CHECK
# Each view SDC is read with only the Liberty files, the view netlist and the SPEF, in a session without
# environment, and its worst slacks are set against the block's own SDC on the routed database.
views-check: $(foreach pair,$(VIEW_PAIRS),$(VIEW_CHECK)/$(pair).txt)
	@cat $^

# $(1) view SDC, $(2) corner, $(3) mode, $(4) stem of the session's script and report
define view_check_script
mkdir -p $(dir $(4))
printf '%s\n' "set view_liberty {$(CORNER_LIBS_$(2))}" "set view_netlist $(abspath $(VIEWS)/ifs.v)" \
  "set view_parasitics $(abspath $(VIEWS)/ifs_$(2).spef)" "set view_sdc $(abspath $(1))" "set view_mode $(3)" \
  "set view_corner $(2)" "set view_report $(abspath $(4)).view.txt" "set view_timer_settings {$(IFS_TIMER_SETTINGS)}" \
  "source $(CURDIR)/flow/check_view_sdc.tcl" \
  >$(4).tcl
endef

$(VIEW_CHECK)/%.txt: $(VIEWS)/ifs_%.sdc $(VIEWS)/ifs.v $(LAYOUT)/6_final.odb flow/check_view_sdc.tcl \
  flow/report_mode_slack.tcl scripts/compare_slack.py $(IFS_TIMER_SETTINGS) \
  $(addprefix $(VIEW_MODE_SDCS)/,$(addsuffix .sdc,$(VIEW_MODES)))
	mkdir -p $(VIEW_CHECK)
	IFS_IN=$(LAYOUT)/6_final.odb IFS_SDC=$(VIEW_MODE_SDCS)/$(call view_mode,$*).sdc IFS_MODE=$(call view_mode,$*) \
	  IFS_CORNER=$(call view_corner,$*) IFS_LIBS="$(CORNER_LIBS_$(call view_corner,$*))" \
	  IFS_PARASITICS=$(VIEWS)/ifs_$(call view_corner,$*).spef IFS_OUT=$(VIEW_CHECK)/$*.flow.txt \
	  $(PNR_RUN) flow/report_mode_slack.tcl >$(VIEW_CHECK)/$*.flow.log 2>&1 || (tail $(VIEW_CHECK)/$*.flow.log; exit 1)
	$(call view_check_script,$<,$(call view_corner,$*),$(call view_mode,$*),$(VIEW_CHECK)/$*)
	env -i $(PNR_RUN) $(VIEW_CHECK)/$*.tcl >$(VIEW_CHECK)/$*.view.log 2>&1 || \
	  (cat $(VIEW_CHECK)/$*.view.txt; tail -3 $(VIEW_CHECK)/$*.view.log; exit 1)
	python3 scripts/compare_slack.py $(VIEW_CHECK)/$*.flow.txt $(VIEW_CHECK)/$*.view.txt >$@.tmp || (cat $@.tmp; exit 1)
	mv $@.tmp $@

# The check is seen to fail on two bad inputs: the block's own functional SDC, which sources the arrival
# helper, and the fast corner's view SDC timed at the slow corner.
views-check-fail: $(VIEWS)/ifs.v $(VIEWS)/ifs_slow.spef $(VIEWS)/ifs_func_fast.sdc $(VIEW_CHECK)/func_slow.txt
	$(call view_check_script,constraints/func.sdc,slow,func,$(VIEW_CHECK)/bad/sources)
	! env -i $(PNR_RUN) $(VIEW_CHECK)/bad/sources.tcl >$(VIEW_CHECK)/bad/sources.view.log 2>&1
	grep '^FAIL: .*sources a file' $(VIEW_CHECK)/bad/sources.view.txt
	$(call view_check_script,$(VIEWS)/ifs_func_fast.sdc,slow,func,$(VIEW_CHECK)/bad/corner)
	env -i $(PNR_RUN) $(VIEW_CHECK)/bad/corner.tcl >$(VIEW_CHECK)/bad/corner.view.log 2>&1
	! python3 scripts/compare_slack.py $(VIEW_CHECK)/func_slow.flow.txt $(VIEW_CHECK)/bad/corner.view.txt \
	  >$(VIEW_CHECK)/bad/corner.txt
	grep '^FAIL: .*differs' $(VIEW_CHECK)/bad/corner.txt

# SIGN-OFF
# From a clean checkout: release 1.0 to its GDS with the own checks, the scan shift of the final netlist,
# the hand-off views and the full sign-off run; then the ECO of release 1.1 on that layout, with the same
# checks on its layout, its views, the equivalence of its netlist with the patched RTL and its own sign-off
# run; then release 1.2, the 1.2 GHz grade of release 1.1, laid out anew with the same checks, views and its own
# sign-off run; then release 1.3, release 1.2 with spare cells, with the spare check, the same checks, the
# hand-off package held to its manifest and its own sign-off run; then release 1.4, the metal-only ECO on
# release 1.3, and release 1.5, the new spin with gated macro clocks, each with its checks, package and
# sign-off run; then release 2.0, the eight-lane derivative, release 2.0.1, its mended views, and release
# 2.1, its layout with a buffer at each input pin, each with its checks, package and sign-off run; last the
# top around release 2.1's block. Checks that fail are reported and the rest still run; the target fails at
# the end if any did.
RELEASE_TARGETS := own-checks own-checks-fail scan-shift-final views views-check-fail signoff-run
ECO_TARGETS := eco-bench-fail eco-final eco-checks eco-checks-fail eco-own-checks eco-scan-shift eco-equivalence \
  eco-equivalence-fail eco-views eco-signoff-run

ECO2_TARGETS = eco2-bench eco2-bench-fail eco2-final eco2-map-check eco2-spares-check eco2-spares-check-fail \
  eco2-layers eco2-layers-fail eco2-own-checks eco2-scan-shift eco2-equivalence eco2-equivalence-fail \
  package-check-1.4 package-check-fail-1.4 eco2-signoff-run

.PHONY: signoff signoff-run scan-shift-final
LP_TARGETS = lp-final lp-own-checks lp-macro-timing lp-spares-check lp-scan-shift lp-equivalence lp-equivalence-fail \
  lp-macro-clocks lp-macro-clocks-fail lp-macro-cases lp-macro-cases-fail lp-macro-scan-fail lp-macro-netlist-final \
  lp-macro-netlist-fail package-check-1.5 package-check-fail-1.5 lp-signoff-run lp-macro-power lp-macro-power-fail

X8_TARGETS = x8-final x8-cts-checks x8-own-checks x8-macro-timing x8-spares-check x8-scan-shift x8-equivalence \
  x8-equivalence-fail x8-bench-4lane x8-bench-4lane-fail x8-macro-cases x8-macro-cases-fail x8-macro-netlist-final \
  package-check-2.0 package-check-fail-2.0 x8-signoff-run x8-macro-power x8-macro-power-fail

signoff: final
	@failed=""; \
	for target in $(RELEASE_TARGETS) $(ECO_TARGETS) $(GRADE_TARGETS) $(SPARES_TARGETS) $(ECO2_TARGETS) $(LP_TARGETS) \
	  $(X8_TARGETS) $(X8_201_TARGETS) $(X8_21_TARGETS) $(SLICE_TARGETS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

signoff-run: $(RESULTS)/6_final.def $(RESULTS)/6_final.gds
	signoff run signoff/ifs.toml --out build/signoff/ifs

scan-shift-final:
	$(MAKE) --no-print-directory scan-shift SCAN_DIR=$(BUILD)/scan_final SCAN_ODB=$(RESULTS)/6_final.odb

# PICTURE
# The routed GDS, metal layers M2 to M7, for the README; committed with the run that made it.
.PHONY: picture
PICTURE := doc/img/routed.png
picture: $(RESULTS)/6_final.gds scripts/draw_gds.py
	$(PYTHON_EXE) scripts/draw_gds.py --gds $< --layers $(ASAP7)/KLayout/asap7.lyp --out $(PICTURE) --width 900

check-floorplan: $(BUILD)/placed.def
	python3 scripts/check_floorplan.py --def $< --lef $(PNR_LEFS) --config flow/config.mk \
	  --floorplan $(FLOORPLAN_DIR)/floorplan.json

# CI
# The early sign-off run takes the configuration of the layout that the sub-make builds.
EARLY_CONFIG ?= signoff/ifs.toml
EARLY_OUT ?= build/signoff/early
ci-place: $(BUILD)/gp.def
	python3 scripts/check_logs.py $(wildcard $(LOGS)/1_*.log $(LOGS)/2_*.log $(LOGS)/3_[123]_*.log)
	IFS_IN=$(RESULTS)/2_floorplan.odb $(PNR_RUN) flow/check_grid.tcl >$(BUILD)/check_grid.log 2>&1 || \
	  (tail -30 $(BUILD)/check_grid.log; exit 1)
	IFS_IN=$(RESULTS)/3_3_place_gp.odb IFS_SDC=$(FLOW_SDC) IFS_LIBS="$(PNR_LIBS) $(MACRO_LIBS)" IFS_PLATFORM=$(ASAP7) \
	  $(PNR_RUN) flow/check_place.tcl >$(BUILD)/check_place.log 2>&1 || \
	  (tail -30 $(BUILD)/check_place.log; exit 1)
	python3 scripts/check_floorplan.py --global-placement --def $(BUILD)/gp.def --lef $(PNR_LEFS) --config flow/config.mk \
	  --floorplan $(FLOORPLAN_DIR)/floorplan.json
	signoff run $(EARLY_CONFIG) --early $(BUILD)/gp.def --out $(EARLY_OUT)
	$(MAKE) equivalence

# The netlist of the last placed step, against the RTL.
equivalence: $(BUILD)/gp.v
	$(call equivalence,$(realpath $(BUILD))/gp.v,$(realpath $(BUILD))/equivalence,$(RTL_FILES),$(SYNTH_DIR))

# The netlist of the final layout, against the RTL. A layout made from another layout's database takes the
# synthesis stages that guide the proof from that layout's build (STAGES_DIR).
STAGES_DIR ?= $(SYNTH_DIR)
.PHONY: final-equivalence
final-equivalence: $(BUILD)/final.v
	$(call equivalence,$(realpath $(BUILD))/final.v,$(realpath $(BUILD))/equivalence_final,$(RTL_FILES),$(STAGES_DIR))

# The same proof on a copy with one known fault must fail (EQUIVALENCE OF A FAULTED COPY, below).
.PHONY: final-equivalence-fail
final-equivalence-fail: $(BUILD)/final.v scripts/plant_fault.py
	$(call equivalence_fault,$(realpath $(BUILD))/final.v,$(realpath $(BUILD))/equivalence_fault,$(RTL_FILES),$(STAGES_DIR))

$(BUILD)/final.v: $(RESULTS)/6_final.odb flow/write_verilog.tcl
	IFS_IN=$< IFS_OUT=$@ $(PNR_RUN) flow/write_verilog.tcl >$@.log 2>&1 || (tail $@.log; exit 1)

$(BUILD)/gp.v: $(RESULTS)/3_3_place_gp.odb flow/write_verilog.tcl
	IFS_IN=$< IFS_OUT=$@ $(PNR_RUN) flow/write_verilog.tcl >$@.log 2>&1 || (tail $@.log; exit 1)

clean:
	rm -rf $(BUILD)

# SCAN SHIFT
# Every chain of the placed netlist is traced, checked against the stitching report and shifted in
# simulation, with the memories checked unchanged afterwards.
SCAN_DIR := $(BUILD)/scan
SCAN_REPORT := $(ORFS_WORK)/reports/asap7/$(TOP)/base/scan_chains.txt
SCAN_SEED ?= 1
# Spare scan flops that stay off the chains, with clock, scan enable and scan input tied low
SCAN_OFF_CHAIN ?=
SCAN_TRACE = python3 scripts/scan_shift.py --report $(SCAN_REPORT) --liberty $(PNR_LIBS) \
	  --macro-liberty $(MACRO_LIBS) --cells $(wildcard tb/cells/*.sv lp/cells/*.sv) --models $(wildcard tb/models/*.sv) \
	  --testbench tb/ifs_scan_tb.sv

.PHONY: scan-shift scan-shift-spares-fail
scan-shift: $(SCAN_DIR)/placed.v scripts/scan_shift.py tb/ifs_scan_tb.sv
	$(SCAN_TRACE) --netlist $< --out $(SCAN_DIR) --off-chain '$(SCAN_OFF_CHAIN)'
	$(call scan_shift_sim,$(SCAN_DIR),$(SCAN_SEED))

# The trace is seen to fail on the spare flops: without the pattern they are flops on no chain, and one whose
# scan enable comes from the port is not a spare.
scan-shift-spares-fail: $(SCAN_DIR)/placed.v scripts/scan_shift.py
	mkdir -p $(SCAN_DIR)/bad
	! $(SCAN_TRACE) --netlist $< --out $(SCAN_DIR)/bad/trace >$(SCAN_DIR)/bad/unlisted.txt
	grep '^ERROR .* scan flops on no chain, for example spare_' $(SCAN_DIR)/bad/unlisted.txt
	sed '/ spare_0_15 (/,/;/s/\.SE([^)]*)/.SE(scan_en)/' $< >$(SCAN_DIR)/bad/enable.v
	! $(SCAN_TRACE) --netlist $(SCAN_DIR)/bad/enable.v --out $(SCAN_DIR)/bad/trace --off-chain '$(SCAN_OFF_CHAIN)' \
	  >$(SCAN_DIR)/bad/enable.txt
	grep '^ERROR spare scan flop spare_0_15: SE from scan_en' $(SCAN_DIR)/bad/enable.txt

SCAN_ODB ?= $(RESULTS)/3_place.odb
$(SCAN_DIR)/placed.v: $(SCAN_ODB) flow/write_verilog.tcl
	mkdir -p $(dir $@)
	IFS_IN=$< IFS_OUT=$@ $(PNR_RUN) flow/write_verilog.tcl >$@.log 2>&1 || (tail $@.log; exit 1)

# FUNCTION
# Sign-off's function checks on the RTL, each group with its own output folder.
.PHONY: ci function model-test reset-x
function:
	signoff run signoff/ifs.toml --only lock,design,bench,mutants,coverage --out build/signoff/function

model-test:
	python3 -m model.selftest

reset-x:
	mkdir -p build/sim
	$(call reset_x_sim,build/sim/reset_x)

# ACTIVITY
# The workload run with the clock-gate and memory-read checks, on the RTL and on three copies of it with
# a known activity fault each (a residual delay stage always valid, a filter gate's reset term inverted,
# the source read always on); each copy must fail.
ACTIVITY := build/sim/activity
ACTIVITY_FILES = $(RTL_FILES) tb/cells/ICGx1_ASAP7_75t_L.sv tb/models/fakeram7_128x64.sv \
  tb/models/fakeram_256x128.sv tb/ifs_tb.sv
ACTIVITY_FAULTS := delay_valid hfilt_reset src_rd
fault_file_delay_valid := ifs_resid.sv
fault_edit_delay_valid := s/delay_valid\[d\] <= stage_en;/delay_valid[d] <= 1'b1;/
fault_file_hfilt_reset := ifs_hfilt.sv
fault_edit_hfilt_reset := 0,/(win_valid | rst)/s//(win_valid | !rst)/
fault_file_src_rd := ifs_seq.sv
fault_edit_src_rd := s/src_rd <= valid_next .*;/src_rd <= 1'b1;/

.PHONY: activity activity-fail
activity:
	rm -rf $(ACTIVITY)/rtl && mkdir -p $(ACTIVITY)/rtl
	printf '%s\n' $(ACTIVITY_FILES) >$(ACTIVITY)/rtl/files.f
	$(call activity_sim,$(ACTIVITY)/rtl,workload) || true
	grep -h '^workload: 40 clock gates' $(ACTIVITY)/rtl/sim.log | head -1
	tail -1 $(ACTIVITY)/rtl/sim.log | grep -q '^BENCH PASS' || (tail -20 $(ACTIVITY)/rtl/sim.log; exit 1)

activity-fail: $(addprefix activity-fail-,$(ACTIVITY_FAULTS))

activity-fail-%:
	rm -rf $(ACTIVITY)/$* && mkdir -p $(ACTIVITY)/$*
	sed "$(fault_edit_$*)" rtl/$(fault_file_$*) >$(ACTIVITY)/$*/$(fault_file_$*)
	! cmp -s rtl/$(fault_file_$*) $(ACTIVITY)/$*/$(fault_file_$*)
	printf '%s\n' $(ACTIVITY_FILES) | sed 's|^rtl/$(fault_file_$*)$$|$(ACTIVITY)/$*/$(fault_file_$*)|' \
	  >$(ACTIVITY)/$*/files.f
	$(call activity_sim,$(ACTIVITY)/$*,workload) || true
	! tail -1 $(ACTIVITY)/$*/sim.log | grep -q '^BENCH PASS'
	@echo "$*: $$(grep -m1 '^ERROR' $(ACTIVITY)/$*/sim.log)"

# The landing check: the lock, design, bench, mutants and coverage of release 1.5's RTL, the model, the reset
# states and the activity checks; release 1.5's flow through global placement with its checks, the
# equivalence of the placed netlist and the early sign-off run, and the scan shift of the placed netlist;
# the macro clock monitor with its cases and failing copies; the benches of releases 1.0 to 1.4 with their
# failing cases; and release 2.0's function checks, eight-lane vectors with their frame rule and its failing
# case, macro clock monitor, reset and activity checks, and its flow through global placement with the same
# checks as release 1.5's. Layouts past placement, their checks and every full sign-off run are left to make
# signoff.
ci: lp-function model-test reset-x activity activity-fail lp-ci-place lp-ci-scan-shift lp-macro-clocks \
  lp-macro-clocks-fail lp-macro-cases lp-macro-cases-fail lp-macro-scan-fail lp-macro-netlist older-benches \
  x8-function x8-cases-check x8-cases-fail x8-macro-clocks x8-macro-clocks-fail x8-macro-scan-fail x8-reset-x \
  x8-activity x8-activity-fail x8-ci-place x8-ci-scan-shift slice-function slice-stage-rate slice-stage-rate-fail \
  slice-ci-place

.PHONY: lp-function lp-ci-place lp-ci-scan-shift
lp-function: lp-src
	signoff run signoff/ifs_lp.toml --only lock,design,bench,mutants,coverage --out build/signoff/lp-function

lp-ci-place: lp-src eco-final
	$(LP_BASE_MAKE) ci-place EARLY_CONFIG=signoff/ifs_lp.toml EARLY_OUT=build/signoff/lp-early

lp-ci-scan-shift: lp-src eco-final
	$(LP_BASE_MAKE) scan-shift

# Release 1.4 on release 1.3's layout, with the checks that its configuration does not make.
.PHONY: eco2-route
eco2-route: eco2-src
	$(MAKE) --no-print-directory eco2-bench eco2-bench-fail eco2-final eco2-map-check eco2-spares-check \
	  eco2-spares-check-fail eco2-layers eco2-own-checks eco2-scan-shift eco2-equivalence package-check-1.4

.PHONY: route-checks eco-route grade-route spares-route
route-checks: final
	$(MAKE) --no-print-directory own-checks own-checks-fail views views-check-fail

# The 1.2 GHz grade, laid out anew, with its own checks, scan shift and equivalence.
grade-route: eco-src
	$(MAKE) --no-print-directory grade-final grade-own-checks grade-scan-shift grade-equivalence

# Release 1.3's spares in release 1.2's layout, with the spare check, the own checks, scan shift,
# equivalence and the package against its manifest.
spares-route: eco-src
	$(MAKE) --no-print-directory spares-final spares-check spares-check-fail spares-own-checks spares-scan-shift \
	  spares-equivalence package-check

# The ECO of release 1.1 on the routed layout, with its configuration's checks and its own routed checks.
eco-route: final
	$(MAKE) --no-print-directory eco-final eco-checks eco-checks-fail eco-own-checks

# RELEASE 1.1 SOURCES
# The ECO's RTL, model, vector and testbench changes are patches in eco/ against release 1.0, applied to a
# copy under build/ so that the released sources keep rebuilding release 1.0. The copy's design.json names
# the copy's files, and its bench runs read the copy's vectors.
ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
# Release 2.0's eight-lane vectors (tests/cases/x8) stay out of the older releases' copies.
ECO_BASE = design.json rtl/files.f $(RTL_FILES) $(wildcard tb/*.sv tb/cells/*.sv tb/models/*.sv model/*.py) \
  $(filter-out tests/cases/x8/%,$(wildcard tests/cases/*/*)) tests/cases/README.rst

.PHONY: eco-src eco-bench
eco-src: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: $(call digest,eco_src,$(ECO_BASE) $(ECO_PATCHES))
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/ && cp -r tests/cases $(ECO_SRC)/tests/ && rm -rf $(ECO_SRC)/tests/cases/x8
	for patch in $(ECO_PATCHES); do patch -p1 -s -N -d $(ECO_SRC) -i $(CURDIR)/$$patch || exit 1; done
	sed -i 's|^rtl/|$(ECO_SRC)/rtl/|' $(ECO_SRC)/rtl/files.f
	python3 -c "import json,sys; d=json.load(open('design.json')); s=sys.argv[1]; \
	  d['files']=[s+'/'+f for f in d['files']]; b=d['bench']; b['files']=[s+'/'+f for f in b['files']]; \
	  b['data']=[s+'/'+f for f in b['data']]; b['plusargs']=[p+' +cases='+s+'/tests/cases' for p in b['plusargs']]; \
	  d['model']=s+'/'+d['model']; json.dump(d,open(sys.argv[1]+'/design.json','w'),indent=2)" $(ECO_SRC)

eco-bench: $(ECO_SRC)/design.json
	signoff run signoff/ifs_eco1.toml --only lock,design,bench --out build/signoff/eco1-function

# RELEASE 1.1 BENCH ON RELEASE 1.0 RTL
# The patched testbench, model and vectors with the base RTL. The tlast and stream runs must fail on the
# errored results alone, each of which fails the field check once and the masked compare once.
ECO_UNPATCHED := build/eco/unpatched
ECO_FAIL_RUNS := tlast stream
ECO_UNPATCHED_FILES = $(addprefix $(ECO_UNPATCHED)/,$(RTL_FILES) tb/cells/ICGx1_ASAP7_75t_L.sv \
  tb/models/fakeram7_128x64.sv tb/models/fakeram_256x128.sv tb/ifs_tb.sv)

.PHONY: eco-bench-fail
eco-bench-fail: $(addprefix eco-bench-fail-,$(ECO_FAIL_RUNS))

$(ECO_UNPATCHED)/files.f: $(ECO_SRC)/design.json
	rm -rf $(ECO_UNPATCHED) && mkdir -p $(ECO_UNPATCHED)
	cp -r $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $(ECO_UNPATCHED)/ && cp -r rtl $(ECO_UNPATCHED)/
	printf '%s\n' $(ECO_UNPATCHED_FILES) >$@

eco-bench-fail-%: $(ECO_UNPATCHED)/files.f
	rm -rf $(ECO_UNPATCHED)/run/$* && mkdir -p $(ECO_UNPATCHED)/run/$*
	cp $(ECO_UNPATCHED)/files.f $(ECO_UNPATCHED)/run/$*/
	$(call bench_sim,$(ECO_UNPATCHED)/run/$*,$*,$(ECO_UNPATCHED)/tests/cases) || true
	grep -q '^BENCH FAIL' $(ECO_UNPATCHED)/run/$*/sim.log
	grep -m3 'expected pair 0 and cost all ones$$' $(ECO_UNPATCHED)/run/$*/sim.log
	log=$(ECO_UNPATCHED)/run/$*/sim.log; \
	  errored=$$(sed -n 's/^$*: \([0-9]*\) errored results checked$$/\1/p' $$log); \
	  fields=$$(grep -c 'expected pair 0 and cost all ones$$' $$log); \
	  errors=$$(grep -c '^ERROR' $$log); \
	  echo "$*: $$errored errored results, $$fields field mismatches, $$errors errors"; \
	  test -n "$$errored" && test "$$errored" -gt 0 && test "$$fields" -eq "$$errored" && test "$$errors" -eq $$((2 * fields))

# RELEASE 1.1 SYNTHESIS
# The patched copy through the same synthesis script and settings as release 1.0.
ECO_BUILD := build/eco
ECO_SYNTH := $(ECO_BUILD)/synth

$(ECO_SYNTH)/ifs.v: $(call digest,eco_synth,$(RTL_FILES) eco/rtl.patch $(FLOW_SDC) tools/synth.tcl tools/tools.mk flow/kit.mk) \
  | $(ECO_SRC)/design.json
	rm -rf $(ECO_SYNTH) && mkdir -p $(ECO_SYNTH)
	$(call synthesize,$(ECO_SRC)/rtl/files.f,$(FLOW_SDC),$(ECO_SYNTH))
	python3 scripts/cell_count.py $@ --lef $(SYNTH_LEFS) | tee $(ECO_SYNTH)/count.txt

# RELEASE 1.1 LAYOUT
# The ECO starts from the released routed database. The patched synthesis's cones that the database lacks
# are found by function (scripts/eco_cones.py) and inserted by flow/eco1.tcl; the release's ECO stage then
# repairs what the extracted wires show, and the stock fill and final stages finish the layout in a flow
# folder of its own.
ECO_FLOW := $(ECO_BUILD)/flow
ECO_RESULTS := $(CURDIR)/$(ECO_FLOW)/results/asap7/$(TOP)/base
ECO_REPORTS := $(CURDIR)/$(ECO_FLOW)/reports/asap7/$(TOP)/base
ECO_LOGS := $(CURDIR)/$(ECO_FLOW)/logs/asap7/$(TOP)/base
ORFS_ECO = $(subst WORK_HOME=$(ORFS_WORK),WORK_HOME=$(CURDIR)/$(ECO_FLOW),$(ORFS))
ECO_RUN = IFS_ROOT=$(CURDIR) IFS_PLATFORM=$(ASAP7) PLATFORM_DIR=$(ASAP7) IFS_SDC=$(FLOW_SDC) \
  IFS_SLOW_LIBS="$(PNR_LIBS) $(MACRO_LIBS)" IFS_FAST_LIBS="$(FAST_LIBS) $(MACRO_LIBS)" IFS_DONT_USE="$(PNR_DONT_USE)" \
  MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7

.PHONY: eco-final
eco-final: $(ECO_RESULTS)/6_final.gds

$(ECO_BUILD)/base/6_final.v: $(RESULTS)/6_final.odb flow/write_verilog.tcl
	mkdir -p $(dir $@)
	IFS_IN=$< IFS_OUT=$@ $(PNR_RUN) flow/write_verilog.tcl >$@.log 2>&1 || (tail $@.log; exit 1)

$(ECO_BUILD)/cones/edits.txt: $(ECO_SYNTH)/ifs.v $(ECO_BUILD)/base/6_final.v scripts/eco_cones.py
	mkdir -p $(dir $@)
	python3 scripts/eco_cones.py --new $(ECO_SYNTH)/ifs.v --base $(ECO_BUILD)/base/6_final.v --lef $(PNR_LEFS) \
	  --liberty $(PNR_LIBS) --ignore-ports scan_out --prefix eco1 --edits $@.tmp --report $(dir $@)report.txt
	mv $@.tmp $@

$(ECO_RESULTS)/5_route.odb: $(RESULTS)/6_final.odb $(ECO_BUILD)/cones/edits.txt \
  $(call digest,eco1,flow/eco1.tcl flow/eco.tcl flow/grt_pre.tcl flow/set_rc.tcl $(FLOW_INPUTS))
	rm -rf $(ECO_FLOW) && mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	cp $(RESULTS)/5_1_grt.sdc $(ECO_RESULTS)/
	IFS_START=$(RESULTS)/6_final.odb IFS_EDITS=$(ECO_BUILD)/cones/edits.txt IFS_OUT=$(ECO_RESULTS)/5_2_route.odb \
	  IFS_REPORTS=$(ECO_REPORTS) $(ECO_RUN) $(PNR_RUN) flow/eco1.tcl >$(ECO_LOGS)/5_1_eco1.log 2>&1 || \
	  (tail -30 $(ECO_LOGS)/5_1_eco1.log; exit 1)
	sed -n '/^figure/,/^Routing/p' $(ECO_REPORTS)/eco1.txt
	IFS_RESULTS=$(ECO_RESULTS) IFS_REPORTS=$(ECO_REPORTS) $(ECO_RUN) $(PNR_RUN) flow/eco.tcl \
	  >$(ECO_LOGS)/5_2_eco.log 2>&1 || (tail -30 $(ECO_LOGS)/5_2_eco.log; exit 1)
	sed -n '/^figure/,/^$$/p' $(ECO_REPORTS)/5_2_eco.txt
	$(ORFS_ECO) do-5_3_fillcell do-5_route do-5_route.sdc

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/5_route.odb
	$(ORFS_ECO) do-finish

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ORFS_ECO) do-gds

$(ECO_RESULTS)/6_final.v: $(ECO_RESULTS)/6_final.odb flow/write_verilog.tcl
	IFS_IN=$< IFS_OUT=$@ $(PNR_RUN) flow/write_verilog.tcl >$@.log 2>&1 || (tail $@.log; exit 1)

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_final.def
	test -f $@

# RELEASE 1.1 CHECKS
# The configuration's frozen exceptions and goals against the cones and the ECO's record, and the check seen
# to fail on a copy that leaves one removed cell out; the own routed checks, the scan shift, the equivalence
# of the ECO's netlist with the patched RTL and the hand-off views, all on the ECO's layout.
ECO_CHECK = python3 scripts/check_eco.py --cones $(ECO_BUILD)/cones/report.txt --record $(ECO_REPORTS)/eco1.txt

.PHONY: eco-checks eco-checks-fail eco-own-checks eco-scan-shift eco-equivalence eco-views \
  eco-signoff-run
eco-checks: $(ECO_RESULTS)/5_route.odb scripts/check_eco.py
	$(ECO_CHECK) --config signoff/ifs_eco1.toml

eco-checks-fail: $(ECO_RESULTS)/5_route.odb scripts/check_eco.py
	mkdir -p $(ECO_BUILD)/bad
	first=$$(awk '/^cells removed/{getline; print $$1; exit}' $(ECO_REPORTS)/eco1.txt); \
	  sed "s/\"$$first\", //; s/, \"$$first\"//" signoff/ifs_eco1.toml >$(ECO_BUILD)/bad/except.toml
	! $(ECO_CHECK) --config $(ECO_BUILD)/bad/except.toml >$(ECO_BUILD)/bad/except.txt
	grep '^FAIL: except differs' $(ECO_BUILD)/bad/except.txt

eco-own-checks: $(ECO_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory LAYOUT=$(ECO_RESULTS) CHECK_DIR=$(ECO_BUILD)/checks \
	  $(ECO_BUILD)/checks/clock_final.txt $(ECO_BUILD)/checks/clock_final_fast.txt loops-check final-check

eco-scan-shift: $(ECO_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory scan-shift SCAN_DIR=$(ECO_BUILD)/scan_final SCAN_ODB=$(ECO_RESULTS)/6_final.odb

ECO_RTL_FILES = $(shell grep -v -e '^\s*$$' -e '^\s*\#' -e '^\s*//' $(ECO_SRC)/rtl/files.f)

eco-equivalence: $(ECO_RESULTS)/6_final.v $(ECO_SYNTH)/ifs.v
	$(call equivalence,$(ECO_RESULTS)/6_final.v,$(realpath $(ECO_BUILD))/equivalence,$(ECO_RTL_FILES),$(ECO_SYNTH))

# EQUIVALENCE OF A FAULTED COPY
# The proof must tell a wrong netlist from a right one: a copy of the final netlist with one gate of a
# register's input cone swapped for a cell of another function (scripts/plant_fault.py) must end not
# equivalent, with a counterexample. The fault sits in front of desc_ready, where the proof's traces reach it
# from the ports; faults in front of u_cost.res_word[40] and u_result.res_valid ran out of the 600 s budget
# undecided.
FAULT_REGISTER := u_desc_queue.desc_ready

# $(1) netlist, $(2) work folder (no symbolic link on its path), $(3) RTL files, $(4) synthesis folder. The
# faulted copy and the proof's log sit beside the work folder, which the proof clears.
define equivalence_fault
rm -rf $(2) $(2).v $(2).log && mkdir -p $(dir $(2))
python3 scripts/plant_fault.py --cone '$(FAULT_REGISTER)' $(1) $(2).v
! $(MAKE) --no-print-directory equivalence-copy EQUIV_NETLIST=$(2).v EQUIV_DIR=$(2) EQUIV_RTL="$(3)" \
  EQUIV_SYNTH=$(4) >$(2).log 2>&1
$(call equivalence_refuted,$(2))
endef

.PHONY: equivalence-copy eco-equivalence-fail
equivalence-copy:
	$(call equivalence,$(EQUIV_NETLIST),$(EQUIV_DIR),$(EQUIV_RTL),$(EQUIV_SYNTH))

eco-equivalence-fail: $(ECO_RESULTS)/6_final.v $(ECO_SYNTH)/ifs.v scripts/plant_fault.py
	$(call equivalence_fault,$(ECO_RESULTS)/6_final.v,$(realpath $(ECO_BUILD))/equivalence_fault,$(ECO_RTL_FILES),$(ECO_SYNTH))

eco-views: $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory LAYOUT=$(ECO_RESULTS) VIEWS=$(ECO_BUILD)/views VIEW_CHECK=$(ECO_BUILD)/view-check views

eco-signoff-run: $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds
	signoff run signoff/ifs_eco1.toml --out build/signoff/ifs_eco1

# SPEED GRADE PATHS
# Release 1.1's routed layout timed at a grade's period (func, slow corner): every failing endpoint by class
# and the worst path of each class stage by stage. Two timers read it: OpenROAD's, which sign-off runs, with
# the wires that release 1.1's sign-off run extracted (build/signoff/ifs_eco1, from make eco-signoff-run), and
# the flow's own, with its own extraction. OpenROAD reads the layout as LEF and DEF.
PATHS_PERIOD ?= 833.3
PATHS_DIR := build/paths
PATHS_SPEF := build/signoff/ifs_eco1/parasitics/SS.spef
STA_RUN := openroad -no_splash -no_init -threads $(THREADS) -exit

.PHONY: grade-paths
grade-paths: $(PATHS_DIR)/eco1_signoff_$(PATHS_PERIOD).txt $(PATHS_DIR)/eco1_flow_$(PATHS_PERIOD).txt

$(PATHS_SPEF):
	@echo "$@ comes from release 1.1's sign-off run: make eco-signoff-run"; exit 1

$(PATHS_DIR)/eco1_signoff_%.txt: $(ECO_RESULTS)/6_final.def $(PATHS_SPEF) flow/report_paths.tcl scripts/path_classes.py \
  constraints/func.sdc
	mkdir -p $(PATHS_DIR)
	IFS_DEF=$< IFS_LEFS="$(PNR_LEFS)" IFS_PARASITICS=$(PATHS_SPEF) IFS_OUT=$(PATHS_DIR)/eco1_signoff_$*.paths \
	  IFS_CLK_PERIOD=$* IFS_SDC=constraints/func.sdc IFS_LIBS="$(PNR_LIBS) $(MACRO_LIBS)" \
	  $(STA_RUN) flow/report_paths.tcl >$(PATHS_DIR)/eco1_signoff_$*.log 2>&1 || (tail -20 $(PATHS_DIR)/eco1_signoff_$*.log; exit 1)
	python3 scripts/path_classes.py --paths $(PATHS_DIR)/eco1_signoff_$*.paths --floorplan $(FLOORPLAN_DIR)/floorplan.json \
	  >$@.tmp && mv $@.tmp $@
	head -14 $@

$(PATHS_DIR)/eco1_flow_%.txt: $(ECO_RESULTS)/6_final.odb flow/report_paths.tcl scripts/path_classes.py constraints/func.sdc
	mkdir -p $(PATHS_DIR)
	IFS_IN=$< IFS_OUT=$(PATHS_DIR)/eco1_flow_$*.paths IFS_CLK_PERIOD=$* IFS_LIBS="$(PNR_LIBS) $(MACRO_LIBS)" $(CHECK_RUN) \
	  flow/report_paths.tcl >$(PATHS_DIR)/eco1_flow_$*.log 2>&1 || (tail -20 $(PATHS_DIR)/eco1_flow_$*.log; exit 1)
	python3 scripts/path_classes.py --paths $(PATHS_DIR)/eco1_flow_$*.paths --floorplan $(FLOORPLAN_DIR)/floorplan.json \
	  >$@.tmp && mv $@.tmp $@
	head -14 $@

# TWO TIMERS
# The arcs of the worst horizontal filter product of release 1.1 at the grade's period, on the wires of
# release 1.1's sign-off run: in the flow's timer as the layout repairs with it, in the flow's timer with the
# settings of the views, and in sign-off's timer.
ARCS_INSTANCES := _65070_ _65105_ _65116_ _65117_ _65168_ _65146_ _65147_ _69497_ _69511_
ARCS_RUN = IFS_SDC=constraints/func.sdc IFS_CLK_PERIOD=$(PATHS_PERIOD) IFS_PARASITICS=$(PATHS_SPEF) \
  IFS_ENDPOINT='u_hfilt.product_q[3][0][18]$$_DFF_P_/D' IFS_INSTANCES='$(ARCS_INSTANCES)' IFS_LIBS="$(PNR_LIBS) $(MACRO_LIBS)"

.PHONY: timers-arcs
timers-arcs: $(PATHS_DIR)/arcs_flow.txt $(PATHS_DIR)/arcs_flow_views.txt $(PATHS_DIR)/arcs_signoff.txt
	grep -h -e '^timer' -e '^wns' -e '^path' $^

$(PATHS_DIR)/arcs_flow.txt $(PATHS_DIR)/arcs_flow_views.txt: $(PATHS_DIR)/arcs_%.txt: $(ECO_RESULTS)/6_final.odb \
  $(PATHS_SPEF) flow/report_arcs.tcl $(IFS_TIMER_SETTINGS)
	mkdir -p $(PATHS_DIR)
	IFS_IN=$< IFS_OUT=$@ $(ARCS_RUN) IFS_TIMER_SETTINGS=$(if $(findstring views,$*),$(IFS_TIMER_SETTINGS)) \
	  $(PNR_RUN) flow/report_arcs.tcl >$@.log 2>&1 || (tail $@.log; exit 1)

$(PATHS_DIR)/arcs_signoff.txt: $(ECO_RESULTS)/6_final.def $(PATHS_SPEF) flow/report_arcs.tcl
	mkdir -p $(PATHS_DIR)
	IFS_DEF=$< IFS_LEFS="$(PNR_LEFS)" IFS_OUT=$@ $(ARCS_RUN) IFS_TIMER_SETTINGS= \
	  $(STA_RUN) flow/report_arcs.tcl >$@.log 2>&1 || (tail $@.log; exit 1)

# RELEASE 1.2: THE 1.2 GHZ SPEED GRADE OF RELEASE 1.1
# Release 1.1's RTL (the patched copy) through the same flow, floorplan generator and scripts, with the grade's
# settings (flow/grade_1g2.mk: its period, which reaches every constraint file as IFS_CLK_PERIOD, and what its
# synthesis and layout set apart), in a build folder of its own. The sub-make keeps its own digests, so the
# release builds and the grade's never see each other's hashes.
GRADE_SETTINGS_1G2 := flow/grade_1g2.mk
GRADE := build/g1g2
GRADE_FLOW := $(GRADE)/flow
GRADE_RESULTS := $(CURDIR)/$(GRADE_FLOW)/results/asap7/$(TOP)/base
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_FLOW) DIGESTS=$(GRADE)/digest RTL_LIST=$(ECO_SRC)/rtl/files.f \
  GRADE_SETTINGS=$(GRADE_SETTINGS_1G2)

GRADE_PERIOD := $(shell sed -n 's/^export IFS_CLK_PERIOD := //p' $(GRADE_SETTINGS_1G2))
GRADE_SRC := $(GRADE)/src

.PHONY: grade-synth grade-place grade-cts grade-grt grade-final
grade-synth grade-place grade-cts grade-grt grade-final: grade-%: $(ECO_SRC)/design.json $(ECO_RESULTS)/6_final.def
	$(GRADE_MAKE) $*

# The grade's design for sign-off: release 1.1's patched copy, with the core clock at the grade's period.
$(GRADE_SRC)/design.json: $(ECO_SRC)/design.json $(GRADE_SETTINGS_1G2)
	mkdir -p $(GRADE_SRC)
	python3 -c "import json, sys; design = json.load(open(sys.argv[1])); \
	  clock = next(c for c in design['clocks'] if c['port'] == 'clk'); \
	  clock['period_ns'] = clock['target_ns'] = round(float(sys.argv[2]) / 1000, 4); \
	  json.dump(design, open(sys.argv[3], 'w'), indent=2)" $< $(GRADE_PERIOD) $@

# GRADE CHECKS
# The own checks of the tree and the routed layout, the scan shift, the equivalence of the final netlist with
# release 1.1's RTL and the hand-off views, all in the grade's sub-make and so at its period.
.PHONY: grade-own-checks grade-scan-shift grade-equivalence grade-equivalence-fail grade-picture grade-views \
  grade-signoff-run
grade-own-checks: $(ECO_SRC)/design.json
	$(GRADE_MAKE) own-checks

grade-scan-shift: $(ECO_SRC)/design.json
	$(GRADE_MAKE) scan-shift-final

grade-equivalence: $(ECO_SRC)/design.json
	$(GRADE_MAKE) final-equivalence

grade-equivalence-fail: $(ECO_SRC)/design.json
	$(GRADE_MAKE) final-equivalence-fail

grade-picture: $(ECO_SRC)/design.json
	$(GRADE_MAKE) PICTURE=doc/img/routed-1g2.png picture

grade-views: $(ECO_SRC)/design.json
	$(GRADE_MAKE) VIEWS=$(GRADE)/views VIEW_CHECK=$(GRADE)/view-check views

grade-signoff-run: $(GRADE_SRC)/design.json
	$(GRADE_MAKE) final
	signoff run signoff/ifs_1g2.toml --out build/signoff/ifs_1g2

GRADE_TARGETS := grade-final grade-own-checks grade-scan-shift grade-equivalence grade-equivalence-fail grade-views \
  grade-signoff-run

# RELEASE 1.3: SPARE CELLS IN RELEASE 1.2
# Release 1.2's routed database with groups of spare cells in its free sites, through the same ECO, fill and
# final stages in a build folder of its own, at the grade's period (flow/spares_1g2.mk). The layout keeps
# release 1.2's floorplan, synthesis and scan chains, which the checks read from the grade's folder.
SPARES_SETTINGS := flow/spares_1g2.mk
SPARES := build/spares
SPARES_FLOW := $(SPARES)/flow
SPARES_RESULTS := $(CURDIR)/$(SPARES_FLOW)/results/asap7/$(TOP)/base
SPARES_REPORTS := $(CURDIR)/$(SPARES_FLOW)/reports/asap7/$(TOP)/base
SPARES_MAKE = $(MAKE) --no-print-directory BUILD=$(SPARES_FLOW) DIGESTS=$(SPARES)/digest RTL_LIST=$(ECO_SRC)/rtl/files.f \
  GRADE_SETTINGS=$(SPARES_SETTINGS) FLOORPLAN_DIR=$(GRADE_FLOW)/floorplan STAGES_DIR=$(GRADE_FLOW)/synth \
  SCAN_REPORT=$(CURDIR)/$(GRADE_FLOW)/reports/asap7/$(TOP)/base/scan_chains.txt SCAN_OFF_CHAIN='spare_*'

.PHONY: spares-final spares-own-checks spares-scan-shift spares-equivalence spares-equivalence-fail spares-picture \
  spares-views spares-signoff-run
spares-final: grade-final
	$(SPARES_MAKE) final

spares-own-checks: $(ECO_SRC)/design.json
	$(SPARES_MAKE) CHECK_DIR=$(SPARES)/checks $(SPARES)/checks/clock_final.txt $(SPARES)/checks/clock_final_fast.txt \
	  loops-check final-check

spares-scan-shift: $(ECO_SRC)/design.json
	$(SPARES_MAKE) scan-shift-final
	$(SPARES_MAKE) SCAN_DIR=$(SPARES_FLOW)/scan_final SCAN_ODB=$(SPARES_RESULTS)/6_final.odb scan-shift-spares-fail

spares-equivalence: $(ECO_SRC)/design.json
	$(SPARES_MAKE) final-equivalence

spares-equivalence-fail: $(ECO_SRC)/design.json
	$(SPARES_MAKE) final-equivalence-fail

# The spare layout's cells by unit, each spare cell and tie on a white square.
spares-picture: $(SPARES_RESULTS)/6_final.def scripts/draw_layout.py
	python3 scripts/draw_layout.py --def $< --lef $(PNR_LEFS) --mark '^spare_' --scale 4 --out doc/img/spares.png

spares-views: $(ECO_SRC)/design.json
	$(SPARES_MAKE) VIEWS=$(SPARES)/views VIEW_CHECK=$(SPARES)/view-check views

spares-signoff-run: $(GRADE_SRC)/design.json package
	$(SPARES_MAKE) final
	signoff run signoff/ifs_spares.toml --out build/signoff/ifs_spares

SPARES_TARGETS := spares-final spares-check spares-check-fail spares-map spares-own-checks spares-scan-shift \
  spares-equivalence spares-equivalence-fail package-check package-check-fail spares-signoff-run

# SPARE CHECK
# Groups, ties, open outputs, dont_touch and reach of the spare layout against flow/spares.txt, and the
# check seen to fail on five bad inputs: a group without one of its cells, a spare input on a logic net, a
# spare output on a logic net, a spare that lost dont_touch, and a table whose reach no grid can give.
SPARE_TABLE_FILE := $(shell sed -n 's/^export SPARE_TABLE := //p' $(SPARES_SETTINGS))
SPARES_CHECK = python3 scripts/check_spares.py --lef $(PNR_LEFS)
SPARES_STATES := $(SPARES)/checks/spare_states.txt
SPARES_BAD := $(SPARES)/checks/bad

.PHONY: spares-check spares-check-fail
$(SPARES_STATES): $(SPARES_RESULTS)/6_final.odb flow/report_spares.tcl
	mkdir -p $(dir $@)
	IFS_IN=$< IFS_OUT=$@ $(PNR_RUN) flow/report_spares.tcl >$@.log 2>&1 || (tail $@.log; exit 1)

spares-check: $(SPARES_RESULTS)/6_final.def $(SPARES_STATES) scripts/check_spares.py
	$(SPARES_CHECK) --def $< --table $(SPARE_TABLE_FILE) --states $(SPARES_STATES) | tee $(SPARES)/checks/spares.txt; \
	  test $${PIPESTATUS[0]} -eq 0

spares-check-fail: $(SPARES_RESULTS)/6_final.def $(SPARES_STATES) scripts/check_spares.py scripts/plant_spare_fault.py
	mkdir -p $(SPARES_BAD)
	for fault in missing input output; do \
	  python3 scripts/plant_spare_fault.py --fault $$fault $< $(SPARES_BAD)/$$fault.def || exit 1; \
	  ! $(SPARES_CHECK) --def $(SPARES_BAD)/$$fault.def --table $(SPARE_TABLE_FILE) --states $(SPARES_STATES) \
	    >$(SPARES_BAD)/$$fault.txt || exit 1; \
	done
	sed 's/^cell spare_3_0 1 /cell spare_3_0 0 /' $(SPARES_STATES) >$(SPARES_BAD)/states.txt
	! $(SPARES_CHECK) --def $< --table $(SPARE_TABLE_FILE) --states $(SPARES_BAD)/states.txt >$(SPARES_BAD)/dont_touch.txt
	sed 's/^reach .*/reach 10.0/' $(SPARE_TABLE_FILE) >$(SPARES_BAD)/table.txt
	! $(SPARES_CHECK) --def $< --table $(SPARES_BAD)/table.txt --states $(SPARES_STATES) >$(SPARES_BAD)/reach.txt
	grep '^FAIL: group 0 lacks spare_0_0 ' $(SPARES_BAD)/missing.txt
	grep '^FAIL: spare_1_0/A1 is on net .*not by a tie cell' $(SPARES_BAD)/input.txt
	grep '^FAIL: spare_2_0/Y drives net ' $(SPARES_BAD)/output.txt
	grep '^FAIL: spare_3_0 has lost dont_touch' $(SPARES_BAD)/dont_touch.txt
	grep '^FAIL: register .* over the reach of 10.0 um' $(SPARES_BAD)/reach.txt

# Release 1.1's functional ECO, the one record of a late fix of this block, mapped onto the spares: each
# added cell at its offset from the nearest rewired register, taken to that register's place here.
.PHONY: spares-map
spares-map: $(SPARES_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def scripts/spare_map.py
	python3 scripts/spare_map.py --record $(ECO_REPORTS)/eco1.txt --record-def $(ECO_RESULTS)/6_final.def --def $< \
	  --lef $(PNR_LEFS) --table $(SPARE_TABLE_FILE) | tee $(SPARES)/checks/eco1_map.txt

# HAND-OFF PACKAGES
# Each release from 1.3 on has a package: GDS, netlist and SPEF stay under build/ and are held to the
# committed manifest; the LEF abstract, the SDC and the Liberty model of each mode and corner are small
# enough to commit in handoff/RELEASE/, compressed where that helps, and sign-off compares them with the
# copies rebuilt here ([[rebuilt]] in the release's configuration). make package-manifest-RELEASE renews
# the manifest and the committed copies. The comparison is seen to fail on a netlist with one character
# changed.
PACKAGE_COPIES := ifs.lef.gz $(foreach pair,$(VIEW_PAIRS),ifs_$(pair).sdc ifs_$(pair).lib.gz)
PACKAGE_VIEWS := ifs.gds ifs.v $(foreach corner,$(VIEW_CORNERS),ifs_$(corner).spef)

# $(1) release, $(2) its build folder (views in views/, copies in package/), $(3) the target that writes
# the views
define package_rules
.PHONY: package-$(1) package-manifest-$(1) package-check-$(1) package-check-fail-$(1)
package-$(1): $(3)
	$$(MAKE) --no-print-directory $$(addprefix $(2)/package/,$$(PACKAGE_COPIES))

$(2)/package/%.gz: $(2)/views/% scripts/package.py
	mkdir -p $$(dir $$@)
	python3 scripts/package.py copy $$< $$@

$(2)/package/%.sdc: $(2)/views/%.sdc scripts/package.py
	mkdir -p $$(dir $$@)
	python3 scripts/package.py copy $$< $$@

package-manifest-$(1): package-$(1)
	mkdir -p handoff/$(1)
	cp $$(addprefix $(2)/package/,$$(PACKAGE_COPIES)) handoff/$(1)/
	python3 scripts/package.py manifest --release $(1) --out handoff/$(1)/manifest.tsv \
	  $$(foreach file,$$(PACKAGE_VIEWS),$(3)=$(2)/views/$$(file)) \
	  $$(foreach file,$$(PACKAGE_COPIES),package-$(1)=$(2)/package/$$(file))

package-check-$(1): package-$(1)
	python3 scripts/package.py compare --manifest handoff/$(1)/manifest.tsv

package-check-fail-$(1): package-$(1)
	mkdir -p $(2)/package/bad
	sed '0,/^module ifs /s//module ifz /' $(2)/views/ifs.v >$(2)/package/bad/ifs.v
	sed 's|^$(2)/views/ifs.v\t|$(2)/package/bad/ifs.v\t|' handoff/$(1)/manifest.tsv >$(2)/package/bad/manifest.tsv
	! python3 scripts/package.py compare --manifest $(2)/package/bad/manifest.tsv >$(2)/package/bad/compare.txt
	grep '^FAIL $(2)/package/bad/ifs.v: content md5' $(2)/package/bad/compare.txt
endef

$(eval $(call package_rules,1.3,$(SPARES),spares-views))

# Release 1.3's names from before release 1.4
.PHONY: package package-check package-check-fail
package: package-1.3
package-check: package-check-1.3
package-check-fail: package-check-fail-1.3

# RELEASE 1.4: THE SINGLE-FILTER SEARCH AS A METAL-ONLY ECO ON RELEASE 1.3
# The RTL, model, vector and testbench changes are patches in eco2/ on top of release 1.1's (eco/), applied
# to a copy under build/eco2/src whose design.json names the copy's files and runs the core clock at the
# grade's period. The layout is release 1.3's routed database with spare cells rewired by flow/eco2.tcl,
# in a sub-make of its own with release 1.3's settings and the ECO's table (flow/eco2_1g2.mk).
ECO2_SETTINGS := flow/eco2_1g2.mk
ECO2 := build/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := $(sort $(wildcard eco2/*.patch))
ECO2_FLOW := $(ECO2)/flow
ECO2_RESULTS := $(CURDIR)/$(ECO2_FLOW)/results/asap7/$(TOP)/base
ECO2_REPORTS := $(CURDIR)/$(ECO2_FLOW)/reports/asap7/$(TOP)/base
ECO2_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO2_FLOW) DIGESTS=$(ECO2)/digest RTL_LIST=$(ECO2_SRC)/rtl/files.f \
  GRADE_SETTINGS=$(ECO2_SETTINGS) FLOORPLAN_DIR=$(GRADE_FLOW)/floorplan \
  SCAN_REPORT=$(CURDIR)/$(ECO2)/scan_chains.txt SCAN_OFF_CHAIN='spare_*'

# The bench's runs: release 1.1's, with tlast and stream in one run, and the single-filter tests in one more,
# since sign-off takes at most twelve runs a bench. A run of several tests resets the core between them.
ECO2_BENCH_RUNS := sizes workload abandon reload ring core_reset ring_reset backpressure tlast,stream extremes random \
  single_sizes,single_workload,single_abandon,single_ties,single_errors,ctrl_switch

.PHONY: eco2-src eco2-synth
eco2-src: $(ECO2_SRC)/design.json

$(ECO2_SRC)/design.json: $(ECO_SRC)/design.json $(call digest,eco2_src,$(ECO2_PATCHES) $(GRADE_SETTINGS_1G2))
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -p1 -s -N -d $(ECO2_SRC) -i $(CURDIR)/$$patch || exit 1; done
	sed -i 's|^$(ECO_SRC)/|$(ECO2_SRC)/|' $(ECO2_SRC)/rtl/files.f
	python3 -c "import json, sys; old, new = sys.argv[2], sys.argv[3]; \
	  text = open(sys.argv[1]).read().replace(old + '/', new + '/'); design = json.loads(text); \
	  clock = next(c for c in design['clocks'] if c['port'] == 'clk'); \
	  clock['period_ns'] = clock['target_ns'] = round(float(sys.argv[4]) / 1000, 4); \
	  design['bench']['plusargs'] = ['+test=%s +cases=%s/tests/cases' % (run, new) for run in sys.argv[5].split()]; \
	  json.dump(design, open(new + '/design.json', 'w'), indent=2)" \
	  $(ECO_SRC)/design.json $(ECO_SRC) $(ECO2_SRC) $(GRADE_PERIOD) "$(ECO2_BENCH_RUNS)"

# The patched copy through release 1.2's synthesis script and settings.
eco2-synth: $(ECO2_SRC)/design.json
	$(ECO2_MAKE) synth

# RELEASE 1.4 BENCH
.PHONY: eco2-bench eco2-bench-fail
eco2-bench: $(ECO2_SRC)/design.json
	signoff run signoff/ifs_eco2.toml --only lock,design,bench --out build/signoff/eco2-function

# RELEASE 1.4 BENCH ON RELEASE 1.1 RTL
# The patched testbench, model and vectors with release 1.1's RTL, one test a run. Each single-filter test
# and ctrl_switch must fail on its own check, with no errored result wrong, since release 1.1 already reports
# them as release 1.4 does; every earlier test must pass.
ECO2_UNPATCHED := $(ECO2)/unpatched
ECO2_FAIL_RUNS := single_sizes single_workload single_abandon single_ties single_errors ctrl_switch
ECO2_PASS_RUNS := sizes workload abandon reload ring core_reset ring_reset backpressure tlast stream extremes random
ECO2_UNPATCHED_FILES = $(addprefix $(ECO2_UNPATCHED)/,$(RTL_FILES) tb/cells/ICGx1_ASAP7_75t_L.sv \
  tb/models/fakeram7_128x64.sv tb/models/fakeram_256x128.sv tb/ifs_tb.sv)

eco2_fail_single_sizes := single_sizes result [0-9]*: got .*, expected the single-filter result
eco2_fail_single_workload := single_workload: result [0-9]* came [0-9]* cycles after the one before, expected 3 \* P
eco2_fail_single_abandon := single_abandon: block [0-9]* ([0-9x]*) came [0-9]* cycles after the one before
eco2_fail_single_ties := single_ties result [0-9]*: got .*, expected the single-filter result
eco2_fail_single_errors := single_errors: block [0-9]* ([0-9x]*) came [0-9]* cycles after the one before
eco2_fail_ctrl_switch := ctrl_switch: block [0-9]* used the two-filter search

eco2-bench-fail: $(addprefix eco2-bench-fail-,$(ECO2_FAIL_RUNS)) $(addprefix eco2-bench-pass-,$(ECO2_PASS_RUNS))

$(ECO2_UNPATCHED)/files.f: $(ECO2_SRC)/design.json
	rm -rf $(ECO2_UNPATCHED) && mkdir -p $(ECO2_UNPATCHED)
	cp -r $(ECO2_SRC)/tb $(ECO2_SRC)/model $(ECO2_SRC)/tests $(ECO_SRC)/rtl $(ECO2_UNPATCHED)/
	printf '%s\n' $(ECO2_UNPATCHED_FILES) >$@

eco2-bench-fail-%: $(ECO2_UNPATCHED)/files.f
	rm -rf $(ECO2_UNPATCHED)/run/$* && mkdir -p $(ECO2_UNPATCHED)/run/$*
	cp $(ECO2_UNPATCHED)/files.f $(ECO2_UNPATCHED)/run/$*/
	$(call bench_sim,$(ECO2_UNPATCHED)/run/$*,$*,$(ECO2_UNPATCHED)/tests/cases) || true
	grep -q '^BENCH FAIL' $(ECO2_UNPATCHED)/run/$*/sim.log
	! grep 'expected pair 0 and cost all ones$$' $(ECO2_UNPATCHED)/run/$*/sim.log
	grep -m3 '$(eco2_fail_$*)' $(ECO2_UNPATCHED)/run/$*/sim.log

eco2-bench-pass-%: $(ECO2_UNPATCHED)/files.f
	rm -rf $(ECO2_UNPATCHED)/run/$* && mkdir -p $(ECO2_UNPATCHED)/run/$*
	cp $(ECO2_UNPATCHED)/files.f $(ECO2_UNPATCHED)/run/$*/
	$(call bench_sim,$(ECO2_UNPATCHED)/run/$*,$*,$(ECO2_UNPATCHED)/tests/cases) || true
	tail -1 $(ECO2_UNPATCHED)/run/$*/sim.log | grep -q '^BENCH PASS' || (grep -m5 '^ERROR' $(ECO2_UNPATCHED)/run/$*/sim.log; exit 1)
	@grep -m1 '^$*: .* results checked' $(ECO2_UNPATCHED)/run/$*/sim.log

# THE CONE OF THE CHANGE
# The patched synthesis against release 1.3's routed netlist, by function: the endpoints that change, the
# register that the database lacks and the cells that a copy of the new cones would take.
.PHONY: eco2-cones
eco2-cones: eco2-synth spares-final
	$(SPARES_MAKE) $(SPARES_FLOW)/final.v
	mkdir -p $(ECO2)/cones
	python3 scripts/eco2_cones.py --new $(ECO2_FLOW)/synth/ifs.v --base $(SPARES_FLOW)/final.v --lef $(PNR_LEFS) \
	  --liberty $(PNR_LIBS) --ignore-ports scan_out --report $(ECO2)/cones/report.txt | sed -n '1,8p'

# THE ECO'S TABLE
# eco2/gates.txt is the change as gates on release 1.3's netlist; scripts/eco2_map.py puts each on the
# nearest free spare of its function and writes the committed table flow/eco2_map.txt, which the layout
# reads. make eco2-map renews it, and make eco2-map-check holds the committed table to its generator.
ECO2_TABLE_FILE := flow/eco2_map.txt
ECO2_MAP = python3 scripts/eco2_map.py --gates eco2/gates.txt --def $(SPARES_RESULTS)/6_final.def --lef $(PNR_LEFS) \
  --register 'u_regs.ctrl_single$$_DFFE_PP_'

.PHONY: eco2-map eco2-map-check eco2-final
eco2-map: $(SPARES_RESULTS)/6_final.def
	$(ECO2_MAP) --out $(ECO2_TABLE_FILE)

eco2-map-check: $(SPARES_RESULTS)/6_final.def
	mkdir -p $(ECO2)/checks
	$(ECO2_MAP) --out $(ECO2)/checks/eco2_map.txt >/dev/null
	diff $(ECO2_TABLE_FILE) $(ECO2)/checks/eco2_map.txt && echo "$(ECO2_TABLE_FILE) is as its generator writes it"

# RELEASE 1.4 LAYOUT
eco2-final: eco2-src spares-final
	$(ECO2_MAKE) final

# SCAN CHAINS
ECO2_SCAN_FROM := $(GRADE_FLOW)/reports/asap7/$(TOP)/base/scan_chains.txt

# The chain report of release 1.3 with each used spare flip-flop where the table splices it, at the place of
# the chain order that release 1.3's scan shift traced.
$(SPARES_FLOW)/scan_final/chains.txt:
	$(SPARES_MAKE) scan-shift-final

$(ECO2)/scan_chains.txt: $(ECO2_TABLE_FILE) $(SPARES_FLOW)/scan_final/chains.txt scripts/eco2_chains.py $(ECO2_SCAN_FROM)
	python3 scripts/eco2_chains.py --order $(SPARES_FLOW)/scan_final/chains.txt --report $(ECO2_SCAN_FROM) \
	  --table $(ECO2_TABLE_FILE) --out $@

# RELEASE 1.4 CHECKS
# The own checks of the routed layout, the scan shift through the renewed chains, the equivalence of the
# final netlist with the patched RTL and the hand-off views, all in the ECO's sub-make at the grade's
# period.
.PHONY: eco2-own-checks eco2-scan-shift eco2-equivalence eco2-equivalence-fail eco2-views eco2-picture \
  eco2-signoff-run
eco2-own-checks: eco2-src
	$(ECO2_MAKE) CHECK_DIR=$(ECO2)/checks $(ECO2)/checks/clock_final.txt $(ECO2)/checks/clock_final_fast.txt \
	  loops-check final-check

eco2-scan-shift: eco2-src $(ECO2)/scan_chains.txt
	$(ECO2_MAKE) scan-shift-final
	$(ECO2_MAKE) SCAN_DIR=$(ECO2_FLOW)/scan_final SCAN_ODB=$(ECO2_RESULTS)/6_final.odb scan-shift-spares-fail

# The proof reads the final netlist with each spare flip-flop put to use named as the register it stands for
# (the table's register lines), and the patched synthesis's stages as hints.
ECO2_RTL_FILES = $(shell grep -v -e '^\s*$$' -e '^\s*\#' -e '^\s*//' $(ECO2_SRC)/rtl/files.f)

$(ECO2)/final_named.v: $(ECO2_RESULTS)/6_final.odb $(ECO2_TABLE_FILE) scripts/rename_registers.py
	$(ECO2_MAKE) $(ECO2_FLOW)/final.v
	python3 scripts/rename_registers.py --table $(ECO2_TABLE_FILE) $(ECO2_FLOW)/final.v $@

eco2-equivalence: eco2-src $(ECO2)/final_named.v
	$(ECO2_MAKE) synth
	$(call equivalence,$(ECO2)/final_named.v,$(realpath $(ECO2))/equivalence,$(ECO2_RTL_FILES),$(ECO2_FLOW)/synth)

eco2-equivalence-fail: eco2-src $(ECO2)/final_named.v scripts/plant_fault.py
	$(ECO2_MAKE) synth
	$(call equivalence_fault,$(ECO2)/final_named.v,$(realpath $(ECO2))/equivalence_fault,$(ECO2_RTL_FILES),$(ECO2_FLOW)/synth)

eco2-views: eco2-src
	$(ECO2_MAKE) VIEWS=$(ECO2)/views VIEW_CHECK=$(ECO2)/view-check views

# The ECO layout's cells by unit, each spare put to use on a white square.
eco2-picture: $(ECO2_RESULTS)/6_final.def scripts/draw_layout.py
	python3 scripts/draw_layout.py --def $< --lef $(PNR_LEFS) --mark "^($$(awk '/^use /{printf "%s%s", sep, $$3; sep="|"}' \
	  $(ECO2_TABLE_FILE)))$$" --scale 4 --out doc/img/eco2.png

eco2-signoff-run: eco2-src package-1.4
	$(ECO2_MAKE) final
	signoff run signoff/ifs_eco2.toml --out build/signoff/ifs_eco2

# LAYERS OF RELEASE 1.4
# Release 1.3's and release 1.4's GDS compared layer by layer on the flattened, merged shapes. The metal-only
# ECO may change M1 to M7 and their vias, and text, pin and label layers; a change in a base layer (wells,
# implants, active, gate, the local interconnect and V0, the cell boundary) or in the supply layers (V7, M8,
# V8, M9) fails. Layers are named by the kit's stream layer map and the LEF/DEF map of the KLayout
# technology that writes the GDS.
# The GDS merge writes the DEF's placement blockages on 31/0, a number of its own that neither map gives,
# so it is named here. The SRAM macros are empty cells in both files, so nothing inside them is compared.
PDK_ROOT ?= /opt/pdk
LAYER_MAPS := --map $(PDK_ROOT)/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap --map $(ASAP7)/KLayout/asap7.lyt \
  --layer 31/0=PLACEMENT_BLK
LAYERS_COMPARE = $(PYTHON_EXE) scripts/compare_layers.py $(LAYER_MAPS) --threads 4
ECO2_CHECKS := $(ECO2)/checks

.PHONY: eco2-layers eco2-layers-fail
eco2-layers: $(SPARES_RESULTS)/6_final.gds $(ECO2_RESULTS)/6_final.gds scripts/compare_layers.py
	mkdir -p $(ECO2_CHECKS)
	$(LAYERS_COMPARE) $(SPARES_RESULTS)/6_final.gds $(ECO2_RESULTS)/6_final.gds | tee $(ECO2_CHECKS)/layers.txt; \
	  test $${PIPESTATUS[0]} -eq 0

# The comparison is seen to fail on a copy of release 1.4's GDS with one logic cell moved by one site.
eco2-layers-fail: $(SPARES_RESULTS)/6_final.gds $(ECO2_RESULTS)/6_final.gds scripts/compare_layers.py \
  scripts/plant_layer_fault.py
	mkdir -p $(ECO2_CHECKS)/bad
	$(PYTHON_EXE) scripts/plant_layer_fault.py --fault move $(ECO2_RESULTS)/6_final.gds $(ECO2_CHECKS)/bad/move.gds
	! $(LAYERS_COMPARE) $(SPARES_RESULTS)/6_final.gds $(ECO2_CHECKS)/bad/move.gds >$(ECO2_CHECKS)/bad/layers.txt
	grep '^FAIL: base layer .* changed' $(ECO2_CHECKS)/bad/layers.txt

# SPARE CHECK OF RELEASE 1.4
# Release 1.3's rules on every spare that the ECO table leaves alone, and on the used ones the table's pins
# with dont_touch kept. The report lists what each group has left and how far the registers are from the
# nearest free flip-flop and free gate. The check is seen to fail on a table without its first use line.
ECO2_STATES := $(ECO2_CHECKS)/spare_states.txt

.PHONY: eco2-spares-check eco2-spares-check-fail
$(ECO2_STATES): $(ECO2_RESULTS)/6_final.odb flow/report_spares.tcl
	mkdir -p $(dir $@)
	IFS_IN=$< IFS_OUT=$@ $(PNR_RUN) flow/report_spares.tcl >$@.log 2>&1 || (tail $@.log; exit 1)

eco2-spares-check: $(ECO2_RESULTS)/6_final.def $(ECO2_STATES) $(ECO2_TABLE_FILE) scripts/check_spares.py
	$(SPARES_CHECK) --def $< --table $(SPARE_TABLE_FILE) --states $(ECO2_STATES) --eco $(ECO2_TABLE_FILE) | \
	  tee $(ECO2_CHECKS)/spares.txt; test $${PIPESTATUS[0]} -eq 0

eco2-spares-check-fail: $(ECO2_RESULTS)/6_final.def $(ECO2_STATES) $(ECO2_TABLE_FILE) scripts/check_spares.py
	mkdir -p $(ECO2_CHECKS)/bad
	sed '0,/^use /{/^use /d}' $(ECO2_TABLE_FILE) >$(ECO2_CHECKS)/bad/eco2_map.txt
	! $(SPARES_CHECK) --def $< --table $(SPARE_TABLE_FILE) --states $(ECO2_STATES) --eco $(ECO2_CHECKS)/bad/eco2_map.txt \
	  >$(ECO2_CHECKS)/bad/spares.txt
	grep '^FAIL: spare_.* is wired to logic .* but the ECO table has no use line' $(ECO2_CHECKS)/bad/spares.txt

# RELEASE 1.4 PACKAGE
$(eval $(call package_rules,1.4,$(ECO2),eco2-views))

# RELEASE 1.5: POWER RECOVERY OF THE 1.2 GHZ GRADE
# The RTL change is a patch in lp/ on top of release 1.1's and 1.4's, applied to a copy under build/lp/src
# whose design.json names the copy's files; the bench, model and vectors are release 1.4's, unchanged. The
# layout is a new spin of the grade in two sub-makes with the settings of flow/lp_1g2.mk: build/lp/base
# from synthesis to a routed, filled layout, and build/lp/flow, which adds release 1.3's spare groups to its
# free sites and runs the routed ECO, fill and final stages again.
LP_SETTINGS := flow/lp_1g2.mk
LP := build/lp
LP_SRC := $(LP)/src
LP_PATCHES := $(sort $(wildcard lp/*.patch))
LP_BASE_FLOW := $(LP)/base/flow
LP_BASE_RESULTS := $(CURDIR)/$(LP_BASE_FLOW)/results/asap7/$(TOP)/base
LP_FLOW := $(LP)/flow
LP_RESULTS := $(CURDIR)/$(LP_FLOW)/results/asap7/$(TOP)/base
LP_REPORTS := $(CURDIR)/$(LP_FLOW)/reports/asap7/$(TOP)/base
LP_BASE_MAKE = $(MAKE) --no-print-directory BUILD=$(LP_BASE_FLOW) DIGESTS=$(LP)/base/digest \
  RTL_LIST=$(LP_SRC)/rtl/files.f GRADE_SETTINGS=$(LP_SETTINGS)
LP_MAKE = $(MAKE) --no-print-directory BUILD=$(LP_FLOW) DIGESTS=$(LP)/digest RTL_LIST=$(LP_SRC)/rtl/files.f \
  GRADE_SETTINGS=$(LP_SETTINGS) SPARE_TABLE=$(SPARE_TABLE_FILE) SPARE_START=$(LP_BASE_RESULTS)/6_final.odb \
  FLOORPLAN_DIR=$(LP_BASE_FLOW)/floorplan STAGES_DIR=$(LP_BASE_FLOW)/synth \
  SCAN_REPORT=$(CURDIR)/$(LP_BASE_FLOW)/reports/asap7/$(TOP)/base/scan_chains.txt SCAN_OFF_CHAIN='spare_*'

.PHONY: lp-src lp-synth lp-place lp-cts lp-grt lp-base lp-final
lp-src: $(LP_SRC)/design.json

$(LP_SRC)/design.json: $(ECO2_SRC)/design.json $(call digest,lp_src,$(LP_PATCHES))
	rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)
	cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(ECO2_SRC)/model $(ECO2_SRC)/tests $(LP_SRC)/
	for patch in $(LP_PATCHES); do patch -p1 -s -N -d $(LP_SRC) -i $(CURDIR)/$$patch || exit 1; done
	sed -i 's|^$(ECO2_SRC)/|$(LP_SRC)/|' $(LP_SRC)/rtl/files.f
	python3 -c "import json, sys; rtl = [line.strip() for line in open(sys.argv[3] + '/rtl/files.f') if line.strip()]; \
	  text = open(sys.argv[1]).read().replace(sys.argv[2] + '/', sys.argv[3] + '/'); design = json.loads(text); \
	  design['files'] = rtl; json.dump(design, open(sys.argv[3] + '/design.json', 'w'), indent=2)" \
	  $(ECO2_SRC)/design.json $(ECO2_SRC) $(LP_SRC)

# The patched copy through release 1.2's synthesis script and settings, and the layout stages of the spin.
lp-synth lp-place lp-cts lp-grt: lp-%: $(LP_SRC)/design.json $(ECO_RESULTS)/6_final.def
	$(LP_BASE_MAKE) $(subst grt,grt,$*)

lp-base: $(LP_SRC)/design.json $(ECO_RESULTS)/6_final.def
	$(LP_BASE_MAKE) final

lp-final: lp-base
	$(LP_MAKE) final

# RELEASE 1.5 CHECKS
# The own checks of the routed layout, the scan shift, the equivalence of the final netlist with the patched
# RTL and the hand-off views, all in the spin's sub-make at the grade's period.
.PHONY: lp-own-checks lp-scan-shift lp-equivalence lp-equivalence-fail lp-views lp-picture lp-signoff-run
lp-own-checks: lp-src
	$(LP_MAKE) CHECK_DIR=$(LP)/checks $(LP)/checks/clock_final.txt $(LP)/checks/clock_final_fast.txt \
	  loops-check final-check

lp-scan-shift: lp-src
	$(LP_MAKE) scan-shift-final
	$(LP_MAKE) SCAN_DIR=$(LP_FLOW)/scan_final SCAN_ODB=$(LP_RESULTS)/6_final.odb scan-shift-spares-fail

lp-equivalence: lp-src
	$(LP_MAKE) final-equivalence

lp-equivalence-fail: lp-src
	$(LP_MAKE) final-equivalence-fail

lp-views: lp-src
	$(LP_MAKE) VIEWS=$(LP)/views VIEW_CHECK=$(LP)/view-check views

# The routed GDS of release 1.5, metal layers M2 to M7, for the README.
lp-picture: lp-src
	$(LP_MAKE) PICTURE=doc/img/routed-lp.png picture

lp-signoff-run: lp-src package-1.5
	$(LP_MAKE) final
	signoff run signoff/ifs_lp.toml --out build/signoff/ifs_lp

# SPARE CHECK OF RELEASE 1.5
# Release 1.3's rules on the spare groups of the new spin: the same table, every group complete, inputs
# tied, outputs open, dont_touch kept and every register within reach.
LP_CHECKS := $(LP)/checks
LP_STATES := $(LP_CHECKS)/spare_states.txt

.PHONY: lp-spares-check
$(LP_STATES): $(LP_RESULTS)/6_final.odb flow/report_spares.tcl
	mkdir -p $(dir $@)
	IFS_IN=$< IFS_OUT=$@ $(PNR_RUN) flow/report_spares.tcl >$@.log 2>&1 || (tail $@.log; exit 1)

lp-spares-check: $(LP_RESULTS)/6_final.def $(LP_STATES) scripts/check_spares.py
	$(SPARES_CHECK) --def $< --table $(SPARE_TABLE_FILE) --states $(LP_STATES) | tee $(LP_CHECKS)/spares.txt; \
	  test $${PIPESTATUS[0]} -eq 0

# RELEASE 1.5 PACKAGE
$(eval $(call package_rules,1.5,$(LP),lp-views))

# RELEASE 1.5 MACRO CLOCK CHECKS
# The workload on the patched RTL with lp/macro_clock_check.sv bound into the bench: each macro's clock pin
# must rise at a core edge exactly when its ce_in is high before it, and the log gives each macro's duty. Two
# copies of the curve table's wrapper must fail it, each with its own message: the gate's enable tied high,
# which the bench passes, and the enable a cycle late through a register of its own.

LP_CLOCK_BENCH := lp/cells/ICGx4_ASAP7_75t_L.sv $(LP_SRC)/tb/cells/ICGx1_ASAP7_75t_L.sv \
  $(LP_SRC)/tb/models/fakeram7_128x64.sv $(LP_SRC)/tb/models/fakeram_256x128.sv $(LP_SRC)/tb/ifs_tb.sv \
  lp/macro_clock_check.sv
LP_CLOCK_LOG := $(LP_CHECKS)/clocks/sim.log
LP_CLOCK_FAULTS := curve_open curve_late
lp_fault_edit_curve_open := s/\.en\( *\)(ce_macro)/.en\1(1'b1)/
lp_fault_message_curve_open := u_curve_table at .*: clocked without its enable
lp_fault_edit_curve_late := s/\.en\( *\)(ce_macro)/.en\1(ce_late)/; \
  s/^  ifs_macro_clock_gate u_clock_gate (/  logic ce_late;\n  always_ff @(posedge clk) ce_late <= ce_macro;\n\n&/
lp_fault_message_curve_late := u_curve_table at .*: enabled at the core edge but not clocked

.PHONY: lp-macro-clocks lp-macro-clocks-fail
lp-macro-clocks: $(LP_SRC)/design.json
	rm -rf $(LP_CHECKS)/clocks && mkdir -p $(LP_CHECKS)/clocks
	{ cat $(LP_SRC)/rtl/files.f; printf '%s\n' $(LP_CLOCK_BENCH); } >$(LP_CHECKS)/clocks/files.f
	$(call bench_sim,$(LP_CHECKS)/clocks,workload,$(LP_SRC)/tests/cases) || (tail -20 $(LP_CLOCK_LOG); exit 1)
	grep -e '^BENCH' -e '^macro clock' -e '^MACRO CLOCKS' $(LP_CLOCK_LOG)
	grep -q '^BENCH PASS' $(LP_CLOCK_LOG) && grep -qx 'MACRO CLOCKS PASS' $(LP_CLOCK_LOG)

lp-macro-clocks-fail: $(addprefix lp-macro-clocks-fail-,$(LP_CLOCK_FAULTS))

lp-macro-clocks-fail-%: $(LP_SRC)/design.json
	rm -rf $(LP_CHECKS)/$* && mkdir -p $(LP_CHECKS)/$*
	sed "$(lp_fault_edit_$*)" $(LP_SRC)/rtl/ifs_sram_128x64.sv >$(LP_CHECKS)/$*/ifs_sram_128x64.sv
	! cmp -s $(LP_SRC)/rtl/ifs_sram_128x64.sv $(LP_CHECKS)/$*/ifs_sram_128x64.sv
	{ sed 's|^$(LP_SRC)/rtl/ifs_sram_128x64.sv$$|$(LP_CHECKS)/$*/ifs_sram_128x64.sv|' $(LP_SRC)/rtl/files.f; \
	  printf '%s\n' $(LP_CLOCK_BENCH); } >$(LP_CHECKS)/$*/files.f
	grep -qx '$(LP_CHECKS)/$*/ifs_sram_128x64.sv' $(LP_CHECKS)/$*/files.f
	! $(call bench_sim,$(LP_CHECKS)/$*,workload,$(LP_SRC)/tests/cases)
	grep -q '^MACRO CLOCKS FAIL' $(LP_CHECKS)/$*/sim.log || (tail -20 $(LP_CHECKS)/$*/sim.log; exit 1)
	grep -m1 -e '$(lp_fault_message_$*)' $(LP_CHECKS)/$*/sim.log
	@echo "$*: $$(grep -m1 '^BENCH' $(LP_CHECKS)/$*/sim.log), $$(grep '^MACRO CLOCKS' $(LP_CHECKS)/$*/sim.log)"

# Each macro's clk pin on the GCLK net of its own gate (an ICGx4 or stronger, SE tied low) and nothing else,
# in the patched synthesis or any netlist given as LP_MACRO_NETLIST. Release 1.4's final netlist, whose
# macros have plain buffers, must fail on all nine, and a copy of the synthesis with one macro's clk moved
# to its gate's input on that one.
LP_MACRO_NETLIST ?= $(LP_BASE_FLOW)/synth/ifs.v
LP_BYPASSED_MACRO := u_src_w1_m1

.PHONY: lp-macro-netlist lp-macro-netlist-final lp-macro-netlist-fail
lp-macro-netlist:
	python3 scripts/check_macro_clocks.py $(LP_MACRO_NETLIST)

lp-macro-netlist-final: lp-src
	$(LP_MAKE) $(LP_FLOW)/final.v
	python3 scripts/check_macro_clocks.py $(LP_FLOW)/final.v

lp-macro-netlist-fail:
	rm -rf $(LP_CHECKS)/netlist && mkdir -p $(LP_CHECKS)/netlist
	python3 scripts/check_macro_clocks.py $(ECO2_RESULTS)/6_final.v >$(LP_CHECKS)/netlist/release_1.4.txt; \
	  test $$? -eq 1 || (cat $(LP_CHECKS)/netlist/release_1.4.txt; exit 1)
	test $$(grep -c '^FAIL u_.*driven by no clock gate' $(LP_CHECKS)/netlist/release_1.4.txt) -eq 9
	echo "release 1.4: $$(tail -1 $(LP_CHECKS)/netlist/release_1.4.txt)"
	sed '/\\$(LP_BYPASSED_MACRO)\.u_macro /,/);/s/\.clk([^)]*)/.clk(clk)/' $(LP_BASE_FLOW)/synth/ifs.v \
	  >$(LP_CHECKS)/netlist/bypassed.v
	! cmp -s $(LP_BASE_FLOW)/synth/ifs.v $(LP_CHECKS)/netlist/bypassed.v
	python3 scripts/check_macro_clocks.py $(LP_CHECKS)/netlist/bypassed.v >$(LP_CHECKS)/netlist/bypassed.txt; \
	  test $$? -eq 1 || (cat $(LP_CHECKS)/netlist/bypassed.txt; exit 1)
	grep '^FAIL' $(LP_CHECKS)/netlist/bypassed.txt
	test "$$(grep '^FAIL u_' $(LP_CHECKS)/netlist/bypassed.txt | cut -d' ' -f2)" = $(LP_BYPASSED_MACRO).u_macro
	grep -q '^FAIL $(LP_BYPASSED_MACRO)\.u_macro .*gate is bypassed' $(LP_CHECKS)/netlist/bypassed.txt

# Each macro's power in the sign-off table of release 1.5 against its fixed power, leakage, clock at the
# duty measured by lp-macro-clocks and an allowance for its other pins. Release 1.4's table with those
# duties, its macros clocked every cycle, must fail on all nine.
LP_POWER_TABLE ?= build/signoff/ifs_lp/power/instances.tsv
LP_POWER_TABLE_1_4 ?= build/signoff/ifs_eco2/power/instances.tsv
LP_POWER_PERIOD_PS := 833.3
LP_MACRO_POWER = python3 scripts/check_macro_power.py --duty $(LP_CLOCK_LOG) --limits signoff/ifs.limits.toml \
  --liberty $(MACRO_LIBS) --period-ps $(LP_POWER_PERIOD_PS)

.PHONY: lp-macro-power lp-macro-power-fail
lp-macro-power: lp-macro-clocks
	$(LP_MACRO_POWER) $(LP_POWER_TABLE)

lp-macro-power-fail: lp-macro-clocks
	mkdir -p $(LP_CHECKS)/power
	$(LP_MACRO_POWER) $(LP_POWER_TABLE_1_4) >$(LP_CHECKS)/power/release_1.4.txt; \
	  test $$? -eq 1 || (cat $(LP_CHECKS)/power/release_1.4.txt; exit 1)
	test $$(grep -c '^FAIL u_' $(LP_CHECKS)/power/release_1.4.txt) -eq 9
	grep -e '^FAIL u_curve_table' -e '^MACRO POWER' $(LP_CHECKS)/power/release_1.4.txt

# RELEASE 1.5 MACRO CLOCK CASES
# The macro clock check on every sign-off run of the bench, and once more on the core_reset run with
# scan_en forced high in every core reset of six edges or more (+macro_scan). Each run prints how often it
# met each case, and lp/macro_cases.awk adds them up: every run must pass the bench and the check, and
# every case must be seen. Only the curve table is written in the cycle after a read. The buffers never
# are, since each belongs to one side at a time, so the summary also gives the closest write and read of
# each kind. The workload alone meets no reset, so its summary must fail.
LP_CASES := $(LP_CHECKS)/cases
lp_comma := ,
LP_CASE_RUNS := $(subst $(lp_comma),+,$(ECO2_BENCH_RUNS)) scan
LP_SCAN_TEST := core_reset
lp_case_tests = $(if $(filter scan,$(1)),$(LP_SCAN_TEST),$(subst +,$(lp_comma),$(1)))
lp_case_plusargs = $(if $(filter scan,$(1)),+macro_scan)

.PHONY: lp-macro-cases lp-macro-cases-fail lp-macro-scan-fail $(addprefix lp-macro-case-,$(LP_CASE_RUNS))
lp-macro-cases: $(addprefix lp-macro-case-,$(LP_CASE_RUNS))
	awk -f lp/macro_cases.awk $(addsuffix /sim.log,$(addprefix $(LP_CASES)/,$(LP_CASE_RUNS))) \
	  >$(LP_CASES)/summary.txt; status=$$?; cat $(LP_CASES)/summary.txt; exit $$status

# The run's verdict is left to the summary, which also reads its exit status and time.
$(addprefix lp-macro-case-,$(LP_CASE_RUNS)): lp-macro-case-%: $(LP_SRC)/design.json
	rm -rf $(LP_CASES)/$* && mkdir -p $(LP_CASES)/$*
	{ cat $(LP_SRC)/rtl/files.f; printf '%s\n' $(LP_CLOCK_BENCH) $(call lp_case_plusargs,$*); } \
	  >$(LP_CASES)/$*/files.f
	start=$$(date +%s.%N); \
	  $(call bench_sim,$(LP_CASES)/$*,$(call lp_case_tests,$*),$(LP_SRC)/tests/cases); \
	  echo $$? >$(LP_CASES)/$*/status; \
	  awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f\n", end - start }' >$(LP_CASES)/$*/seconds
	@echo "$*: $$(grep -m1 '^BENCH' $(LP_CASES)/$*/sim.log), $$(grep '^MACRO CLOCKS' $(LP_CASES)/$*/sim.log)"

lp-macro-cases-fail: lp-macro-case-workload
	awk -f lp/macro_cases.awk $(LP_CASES)/workload/sim.log >$(LP_CASES)/workload_alone.txt; \
	  test $$? -eq 1 || (cat $(LP_CASES)/workload_alone.txt; exit 1)
	! grep '^FAIL run' $(LP_CASES)/workload_alone.txt
	grep -e '^FAIL case' -e '^MACRO CASES' $(LP_CASES)/workload_alone.txt
	grep -qx 'FAIL case reset_in_traffic: never seen' $(LP_CASES)/workload_alone.txt

# The scan run on a copy of the table's wrapper whose gate is opened by scan_en, as the datapath gates'
# test enables are, must fail on the edges it lets through.
LP_SCAN_FAULT := $(LP_CASES)/scan_open
lp-macro-scan-fail: $(LP_SRC)/design.json
	rm -rf $(LP_SCAN_FAULT) && mkdir -p $(LP_SCAN_FAULT)
	sed 's/\.en\( *\)(ce_macro)/.en\1(ce_macro | scan_en)/' $(LP_SRC)/rtl/ifs_sram_128x64.sv \
	  >$(LP_SCAN_FAULT)/ifs_sram_128x64.sv
	! cmp -s $(LP_SRC)/rtl/ifs_sram_128x64.sv $(LP_SCAN_FAULT)/ifs_sram_128x64.sv
	{ sed 's|^$(LP_SRC)/rtl/ifs_sram_128x64.sv$$|$(LP_SCAN_FAULT)/ifs_sram_128x64.sv|' $(LP_SRC)/rtl/files.f; \
	  printf '%s\n' $(LP_CLOCK_BENCH) +macro_scan; } >$(LP_SCAN_FAULT)/files.f
	grep -qx '$(LP_SCAN_FAULT)/ifs_sram_128x64.sv' $(LP_SCAN_FAULT)/files.f
	! $(call bench_sim,$(LP_SCAN_FAULT),$(LP_SCAN_TEST),$(LP_SRC)/tests/cases)
	grep -q '^MACRO CLOCKS FAIL' $(LP_SCAN_FAULT)/sim.log || (tail -20 $(LP_SCAN_FAULT)/sim.log; exit 1)
	grep -m1 'macro scan hold at .*: u_curve_table clocked while scan_en is high' $(LP_SCAN_FAULT)/sim.log
	@echo "scan_open: $$(grep -m1 '^BENCH' $(LP_SCAN_FAULT)/sim.log), $$(grep '^MACRO CLOCKS' $(LP_SCAN_FAULT)/sim.log)"

# MACRO CLOCK TIMING OF RELEASE 1.5
# A report, not a check (sign-off's slack, clock and electrical checks judge these figures): each macro's
# gate, clock arrival at the gate and at the macro pin, transition at the pin, the enable's setup slack and
# the worst setup and hold slack at the macro's inputs, at the slow and the fast corner.
.PHONY: lp-macro-timing
lp-macro-timing: $(LP_CHECKS)/macro_clocks_slow.txt $(LP_CHECKS)/macro_clocks_fast.txt
	@cat $^

$(LP_CHECKS)/macro_clocks_slow.txt: IFS_MACRO_LIBS = $(PNR_LIBS) $(MACRO_LIBS)
$(LP_CHECKS)/macro_clocks_fast.txt: IFS_MACRO_LIBS = $(FAST_LIBS) $(MACRO_LIBS)
$(LP_CHECKS)/macro_clocks_%.txt: $(LP_RESULTS)/6_final.odb flow/report_macro_clocks.tcl constraints/func.sdc
	mkdir -p $(LP_CHECKS)
	IFS_IN=$< IFS_OUT=$@ IFS_CORNER=$* IFS_LIBS="$(IFS_MACRO_LIBS)" IFS_CLK_PERIOD=$(GRADE_PERIOD) $(CHECK_RUN) \
	  flow/report_macro_clocks.tcl >$@.log 2>&1 || (tail -5 $@.log; exit 1)

# OLDER BENCHES
# Release 1.0's bench on its RTL, and releases 1.1 to 1.4's on their patched copies (1.2 and 1.3 share
# release 1.1's RTL at the grade's period).
.PHONY: older-benches bench grade-bench
older-benches: bench eco-bench eco-bench-fail grade-bench eco2-bench eco2-bench-fail

bench:
	signoff run signoff/ifs.toml --only lock,design,bench --out build/signoff/function-bench

grade-bench: $(GRADE_SRC)/design.json
	signoff run signoff/ifs_1g2.toml --only lock,design,bench --out build/signoff/grade-function


# RELEASE 2.0: THE EIGHT-LANE DERIVATIVE
# x8/rtl.patch (LANES = 8) on top of release 1.5's copy, applied to build/x8/src, whose design.json names the
# copy's files at release 1.0's period of 1,000 ps. The bench and model are release 1.5's; the three
# single-filter tests whose locked vectors are ordered for four lanes take the eight-lane vectors of
# tests/cases/x8/, which replace them in the copy. The layout is a spin of its own in two sub-makes with the
# settings of flow/x8.mk: build/x8/base from synthesis to a routed, filled layout in the derivative's
# outline, and build/x8/flow, which adds the spare groups of flow/spares.txt to its free sites and runs the
# routed ECO, fill and final stages again.
X8_SETTINGS := flow/x8.mk
X8 := build/x8
X8_SRC := $(X8)/src
X8_PATCHES := $(sort $(wildcard x8/*.patch))
X8_CASES := $(sort $(wildcard tests/cases/x8/*/*))
X8_PERIOD := 1000
X8_BASE_FLOW := $(X8)/base/flow
X8_BASE_RESULTS := $(CURDIR)/$(X8_BASE_FLOW)/results/asap7/$(TOP)/base
X8_FLOW := $(X8)/flow
X8_RESULTS := $(CURDIR)/$(X8_FLOW)/results/asap7/$(TOP)/base
X8_REPORTS := $(CURDIR)/$(X8_FLOW)/reports/asap7/$(TOP)/base
X8_CHECKS := $(X8)/checks
X8_BASE_MAKE = $(MAKE) --no-print-directory BUILD=$(X8_BASE_FLOW) DIGESTS=$(X8)/base/digest \
  RTL_LIST=$(X8_SRC)/rtl/files.f GRADE_SETTINGS=$(X8_SETTINGS)
X8_MAKE = $(MAKE) --no-print-directory BUILD=$(X8_FLOW) DIGESTS=$(X8)/digest RTL_LIST=$(X8_SRC)/rtl/files.f \
  GRADE_SETTINGS=$(X8_SETTINGS) SPARE_TABLE=$(SPARE_TABLE_FILE) SPARE_START=$(X8_BASE_RESULTS)/6_final.odb \
  FLOORPLAN_DIR=$(X8_BASE_FLOW)/floorplan STAGES_DIR=$(X8_BASE_FLOW)/synth \
  SCAN_REPORT=$(CURDIR)/$(X8_BASE_FLOW)/reports/asap7/$(TOP)/base/scan_chains.txt SCAN_OFF_CHAIN='spare_*'
# The bench's time limit at eight lanes (design.json's seconds), timed in runs/x8-1.rst.
X8_BENCH_SECONDS := 40

.PHONY: x8-src x8-synth x8-place x8-cts x8-grt x8-base x8-final
x8-src: $(X8_SRC)/design.json

$(X8_SRC)/design.json: $(LP_SRC)/design.json $(call digest,x8_src,$(X8_PATCHES) $(X8_CASES))
	rm -rf $(X8_SRC) && mkdir -p $(X8_SRC)
	cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(LP_SRC)/model $(LP_SRC)/tests $(X8_SRC)/
	for patch in $(X8_PATCHES); do patch -p1 -s -N -d $(X8_SRC) -i $(CURDIR)/$$patch || exit 1; done
	for case in $(sort $(dir $(X8_CASES))); do test -d $(X8_SRC)/tests/cases/$$(basename $$case) || exit 1; \
	  rm -rf $(X8_SRC)/tests/cases/$$(basename $$case); cp -r $$case $(X8_SRC)/tests/cases/; done
	sed -i 's|^$(LP_SRC)/|$(X8_SRC)/|' $(X8_SRC)/rtl/files.f
	python3 -c "import json, sys; old, new = sys.argv[2], sys.argv[3]; \
	  text = open(sys.argv[1]).read().replace(old + '/', new + '/'); design = json.loads(text); \
	  clock = next(c for c in design['clocks'] if c['port'] == 'clk'); \
	  clock['period_ns'] = clock['target_ns'] = round(float(sys.argv[4]) / 1000, 4); \
	  design['bench']['seconds'] = int(sys.argv[5]); \
	  json.dump(design, open(new + '/design.json', 'w'), indent=2)" \
	  $(LP_SRC)/design.json $(LP_SRC) $(X8_SRC) $(X8_PERIOD) $(X8_BENCH_SECONDS)

# The patched copy through the synthesis script, and the layout stages of the spin.
x8-synth x8-place x8-cts x8-grt: x8-%: $(X8_SRC)/design.json
	$(X8_BASE_MAKE) $*

x8-base: $(X8_SRC)/design.json
	$(X8_BASE_MAKE) final

x8-final: x8-base
	$(X8_MAKE) final

# RELEASE 2.0 IN CI
# The spin through global placement with its log, grid, placement, floorplan and scan-chain checks, the
# early sign-off run and the equivalence of the placed netlist, and the scan shift of the placed netlist.
.PHONY: x8-ci-place x8-ci-scan-shift
x8-ci-place: x8-src
	$(X8_BASE_MAKE) ci-place EARLY_CONFIG=signoff/ifs_x8.toml EARLY_OUT=build/signoff/x8-early

x8-ci-scan-shift: x8-src
	$(X8_BASE_MAKE) scan-shift

# RELEASE 2.0 CHECKS
# The own checks of the routed layout and of the tree right after it, at SS and FF, the scan shift, the
# equivalence of the final netlist with the patched RTL, the spare check and the hand-off views, in the
# spin's sub-makes at 1,000 ps.
.PHONY: x8-own-checks x8-cts-checks x8-scan-shift x8-equivalence x8-equivalence-fail x8-views x8-picture \
  x8-signoff-run x8-spares-check
x8-own-checks: x8-src
	$(X8_MAKE) CHECK_DIR=$(X8_CHECKS) $(X8_CHECKS)/clock_final.txt $(X8_CHECKS)/clock_final_fast.txt \
	  loops-check final-check

x8-cts-checks: x8-src
	$(X8_BASE_MAKE) CHECK_DIR=$(X8_CHECKS) $(X8_CHECKS)/clock_cts.txt $(X8_CHECKS)/clock_cts_fast.txt

x8-scan-shift: x8-src
	$(X8_MAKE) scan-shift-final
	$(X8_MAKE) SCAN_DIR=$(X8_FLOW)/scan_final SCAN_ODB=$(X8_RESULTS)/6_final.odb scan-shift-spares-fail

x8-equivalence: x8-src
	$(X8_MAKE) final-equivalence

x8-equivalence-fail: x8-src
	$(X8_MAKE) final-equivalence-fail

x8-views: x8-src
	$(X8_MAKE) VIEWS=$(X8)/views VIEW_CHECK=$(X8)/view-check views

# The routed GDS of release 2.0, metal layers M2 to M7, for the README.
x8-picture: x8-src
	$(X8_MAKE) PICTURE=doc/img/routed-x8.png picture

x8-signoff-run: x8-src package-2.0
	$(X8_MAKE) final
	signoff run signoff/ifs_x8.toml --out build/signoff/ifs_x8

X8_STATES := $(X8_CHECKS)/spare_states.txt
$(X8_STATES): $(X8_RESULTS)/6_final.odb flow/report_spares.tcl
	mkdir -p $(dir $@)
	IFS_IN=$< IFS_OUT=$@ $(PNR_RUN) flow/report_spares.tcl >$@.log 2>&1 || (tail $@.log; exit 1)

x8-spares-check: $(X8_RESULTS)/6_final.def $(X8_STATES) scripts/check_spares.py
	$(SPARES_CHECK) --def $< --table $(SPARE_TABLE_FILE) --states $(X8_STATES) | tee $(X8_CHECKS)/spares.txt; \
	  test $${PIPESTATUS[0]} -eq 0

# RELEASE 2.0 PACKAGE
$(eval $(call package_rules,2.0,$(X8),x8-views))

# MACRO CLOCKS AND POWER OF RELEASE 2.0
# Release 1.5's netlist check on the final netlist, the timing report of each macro's gate and pin, and
# each macro's sign-off power against its own duty at eight lanes and 1,000 ps. A copy of the power table
# in which the curve table's macro draws its clock on every cycle, as with its gate left open, must fail on
# that macro alone.
X8_POWER_TABLE ?= build/signoff/ifs_x8/power/instances.tsv
X8_MACRO_POWER = python3 scripts/check_macro_power.py --duty $(X8_CHECKS)/clocks/sim.log \
  --limits signoff/ifs_x8.limits.toml --liberty $(MACRO_LIBS) --period-ps $(X8_PERIOD)

.PHONY: x8-macro-netlist-final x8-macro-timing x8-macro-power x8-macro-power-fail
x8-macro-netlist-final: x8-src
	$(X8_MAKE) $(X8_FLOW)/final.v
	python3 scripts/check_macro_clocks.py $(X8_FLOW)/final.v

x8-macro-timing: $(X8_CHECKS)/macro_clocks_slow.txt $(X8_CHECKS)/macro_clocks_fast.txt
	@cat $^

$(X8_CHECKS)/macro_clocks_slow.txt: IFS_MACRO_LIBS = $(PNR_LIBS) $(MACRO_LIBS)
$(X8_CHECKS)/macro_clocks_fast.txt: IFS_MACRO_LIBS = $(FAST_LIBS) $(MACRO_LIBS)
$(X8_CHECKS)/macro_clocks_%.txt: $(X8_RESULTS)/6_final.odb flow/report_macro_clocks.tcl constraints/func.sdc
	mkdir -p $(X8_CHECKS)
	IFS_IN=$< IFS_OUT=$@ IFS_CORNER=$* IFS_LIBS="$(IFS_MACRO_LIBS)" IFS_CLK_PERIOD=$(X8_PERIOD) $(CHECK_RUN) \
	  flow/report_macro_clocks.tcl >$@.log 2>&1 || (tail -5 $@.log; exit 1)

x8-macro-power: x8-macro-clocks
	$(X8_MACRO_POWER) $(X8_POWER_TABLE)

# The curve table's macro with its clock on every cycle: 2.69 pJ a cycle (its Liberty clock pin) at 1,000
# ps added to its row.
x8-macro-power-fail: x8-macro-clocks
	mkdir -p $(X8_CHECKS)/power
	awk -F'\t' -v OFS='\t' 'NR == 1 { for (i = 1; i <= NF; i++) { if ($$i == "total_w") w = i; if ($$i == "instance") n = i } } \
	  NR > 1 && $$n ~ /u_curve_table\.u_macro$$/ { $$w += 2.69e-3; found++ } { print } END { exit found != 1 }' \
	  $(X8_POWER_TABLE) >$(X8_CHECKS)/power/table_open.tsv
	$(X8_MACRO_POWER) $(X8_CHECKS)/power/table_open.tsv >$(X8_CHECKS)/power/table_open.txt; \
	  test $$? -eq 1 || (cat $(X8_CHECKS)/power/table_open.txt; exit 1)
	test "$$(grep '^FAIL u_' $(X8_CHECKS)/power/table_open.txt | cut -d' ' -f2)" = u_curve_table.u_macro
	grep -e '^FAIL u_' -e '^MACRO POWER' $(X8_CHECKS)/power/table_open.txt

# RELEASE 2.0 BENCH
# The single-filter tests of release 1.4 time an interval only when its frame was complete 10 cycles before
# the block ahead's last issue. At eight lanes the pairs are half as long and the frames are not, so the
# tests run on vectors that the copy's generator orders for eight lanes (x8/model.patch, tests/cases/x8).
# They must be as it writes them, its frame rule must hold on them and fail on the four-lane vectors, and
# the patch must leave the four-lane vectors as they are.
X8_CASE_NAMES := single_sizes single_errors single_abandon
X8_CASES_BUILT := $(X8)/cases
X8_GENERATE = cd $(X8_SRC) && python3 -m model.gen_cases

.PHONY: x8-cases-check x8-cases-fail x8-bench
x8-cases-check: $(X8_SRC)/design.json
	rm -rf $(X8_CASES_BUILT) && mkdir -p $(X8_CASES_BUILT)/lanes8 $(X8_CASES_BUILT)/lanes4
	$(X8_GENERATE) --lanes 8 --out $(CURDIR)/$(X8_CASES_BUILT)/lanes8 $(X8_CASE_NAMES)
	for case in $(X8_CASE_NAMES); do diff -r $(X8_CASES_BUILT)/lanes8/$$case tests/cases/x8/$$case || exit 1; \
	  test "$$(ls tests/cases/x8/$$case)" = "$$(ls $(LP_SRC)/tests/cases/$$case)" || exit 1; done
	$(X8_GENERATE) --lanes 8 --check $(addprefix $(CURDIR)/tests/cases/x8/,$(X8_CASE_NAMES))
	$(X8_GENERATE) --out $(CURDIR)/$(X8_CASES_BUILT)/lanes4 $(X8_CASE_NAMES)
	for case in $(X8_CASE_NAMES); do diff -r $(X8_CASES_BUILT)/lanes4/$$case $(LP_SRC)/tests/cases/$$case || exit 1; done
	@echo "x8 cases: $(X8_CASE_NAMES) as the generator writes them at eight lanes, the four-lane ones unchanged"

x8-cases-fail: $(X8_SRC)/design.json
	mkdir -p $(X8_CASES_BUILT)
	$(X8_GENERATE) --lanes 8 --check $(addprefix $(CURDIR)/$(LP_SRC)/tests/cases/,$(X8_CASE_NAMES)) \
	  >$(CURDIR)/$(X8_CASES_BUILT)/four_lane.txt; test $$? -eq 1 || (cat $(X8_CASES_BUILT)/four_lane.txt; exit 1)
	for case in $(X8_CASE_NAMES); do \
	  grep -m1 "^$$case: block [0-9]* ([0-9x]*) has a frame of [0-9]* beats, which needs more than" \
	    $(X8_CASES_BUILT)/four_lane.txt || exit 1; \
	  grep "^$$case: FAILED, [0-9]* of [0-9]* frames late at LANES = 8$$" $(X8_CASES_BUILT)/four_lane.txt || exit 1; done

x8-bench: $(X8_SRC)/design.json
	signoff run signoff/ifs_x8.toml --only lock,design,bench --out build/signoff/x8-function

# THE FOUR-LANE VECTORS AT EIGHT LANES
# Release 1.4's single-filter vectors on the derivative's RTL, one test a run. A run passes when every result
# is right and every interval is either timed right or left untimed because its frame was late, so the only
# error allowed is the testbench's count of timed intervals. The counts are a limit of those vectors. The
# check must fail on a copy of the sequencer that never starts a block in the cycle that ends the one ahead
# and on vectors with one expected result changed.
X8_FOUR_LANE := $(X8)/bench-4lane
X8_BENCH_FILES = lp/cells/ICGx4_ASAP7_75t_L.sv $(X8_SRC)/tb/cells/ICGx1_ASAP7_75t_L.sv \
  $(X8_SRC)/tb/models/fakeram7_128x64.sv $(X8_SRC)/tb/models/fakeram_256x128.sv $(X8_SRC)/tb/ifs_tb.sv
X8_INTERVAL_FAULTS := late_start wrong_result
x8_interval_message_late_start := single_sizes: block [0-9]* ([0-9x]*) came [0-9]* cycles after the one before, expected
x8_interval_message_wrong_result := single_sizes result [0-9]*: got .*, expected the single-filter result

.PHONY: x8-bench-4lane x8-bench-4lane-fail $(addprefix x8-bench-4lane-,$(X8_CASE_NAMES)) \
  $(addprefix x8-bench-4lane-fail-,$(X8_INTERVAL_FAULTS))
x8-bench-4lane: $(addprefix x8-bench-4lane-,$(X8_CASE_NAMES))

$(addprefix x8-bench-4lane-,$(X8_CASE_NAMES)): x8-bench-4lane-%: $(X8_SRC)/design.json
	rm -rf $(X8_FOUR_LANE)/$* && mkdir -p $(X8_FOUR_LANE)/$*
	{ cat $(X8_SRC)/rtl/files.f; printf '%s\n' $(X8_BENCH_FILES); } >$(X8_FOUR_LANE)/$*/files.f
	$(call bench_sim,$(X8_FOUR_LANE)/$*,$*,$(LP_SRC)/tests/cases) || true
	python3 scripts/check_intervals.py $* $(X8_FOUR_LANE)/$*/sim.log

x8-bench-4lane-fail: $(addprefix x8-bench-4lane-fail-,$(X8_INTERVAL_FAULTS))

x8-bench-4lane-fail-late_start: $(X8_SRC)/design.json
	rm -rf $(X8_FOUR_LANE)/late_start && mkdir -p $(X8_FOUR_LANE)/late_start
	sed 's/^\( *assign start = \)(!busy || block_end) &&/\1!busy \&\&/' $(X8_SRC)/rtl/ifs_seq.sv \
	  >$(X8_FOUR_LANE)/late_start/ifs_seq.sv
	! cmp -s $(X8_SRC)/rtl/ifs_seq.sv $(X8_FOUR_LANE)/late_start/ifs_seq.sv
	{ sed 's|^$(X8_SRC)/rtl/ifs_seq.sv$$|$(X8_FOUR_LANE)/late_start/ifs_seq.sv|' $(X8_SRC)/rtl/files.f; \
	  printf '%s\n' $(X8_BENCH_FILES); } >$(X8_FOUR_LANE)/late_start/files.f
	grep -qx '$(X8_FOUR_LANE)/late_start/ifs_seq.sv' $(X8_FOUR_LANE)/late_start/files.f
	$(call bench_sim,$(X8_FOUR_LANE)/late_start,single_sizes,$(LP_SRC)/tests/cases) || true
	! python3 scripts/check_intervals.py single_sizes $(X8_FOUR_LANE)/late_start/sim.log \
	  >$(X8_FOUR_LANE)/late_start/intervals.txt
	grep -m1 '^FAIL single_sizes: ERROR .*$(x8_interval_message_late_start)' $(X8_FOUR_LANE)/late_start/intervals.txt

x8-bench-4lane-fail-wrong_result: $(X8_SRC)/design.json
	rm -rf $(X8_FOUR_LANE)/wrong_result && mkdir -p $(X8_FOUR_LANE)/wrong_result/cases
	cp -r $(LP_SRC)/tests/cases/single_sizes $(X8_FOUR_LANE)/wrong_result/cases/
	sed -i -e '3s/0$$/1/;t' -e '3s/.$$/0/' $(X8_FOUR_LANE)/wrong_result/cases/single_sizes/expect.hex
	! cmp -s $(LP_SRC)/tests/cases/single_sizes/expect.hex $(X8_FOUR_LANE)/wrong_result/cases/single_sizes/expect.hex
	{ cat $(X8_SRC)/rtl/files.f; printf '%s\n' $(X8_BENCH_FILES); } >$(X8_FOUR_LANE)/wrong_result/files.f
	$(call bench_sim,$(X8_FOUR_LANE)/wrong_result,single_sizes,$(X8_FOUR_LANE)/wrong_result/cases) || true
	! python3 scripts/check_intervals.py single_sizes $(X8_FOUR_LANE)/wrong_result/sim.log \
	  >$(X8_FOUR_LANE)/wrong_result/intervals.txt
	grep -m1 '^FAIL single_sizes: ERROR .*$(x8_interval_message_wrong_result)' $(X8_FOUR_LANE)/wrong_result/intervals.txt

# RELEASE 2.0 RTL CHECKS
# Release 1.5's macro clock checks and cases, the reset check and the activity checks on the derivative's RTL
# and eight-lane vectors, with the same monitor, summaries and failing copies.
X8_CLOCK_BENCH = $(X8_BENCH_FILES) lp/macro_clock_check.sv
X8_CLOCK_LOG := $(X8_CHECKS)/clocks/sim.log

.PHONY: x8-macro-clocks x8-macro-clocks-fail $(addprefix x8-macro-clocks-fail-,$(LP_CLOCK_FAULTS))
x8-macro-clocks: $(X8_SRC)/design.json
	rm -rf $(X8_CHECKS)/clocks && mkdir -p $(X8_CHECKS)/clocks
	{ cat $(X8_SRC)/rtl/files.f; printf '%s\n' $(X8_CLOCK_BENCH); } >$(X8_CHECKS)/clocks/files.f
	$(call bench_sim,$(X8_CHECKS)/clocks,workload,$(X8_SRC)/tests/cases) || (tail -20 $(X8_CLOCK_LOG); exit 1)
	grep -e '^BENCH' -e '^FIGURE' -e '^macro clock' -e '^MACRO CLOCKS' $(X8_CLOCK_LOG)
	grep -q '^BENCH PASS' $(X8_CLOCK_LOG) && grep -qx 'MACRO CLOCKS PASS' $(X8_CLOCK_LOG)
	grep -qx 'FIGURE lanes 8' $(X8_CLOCK_LOG)

x8-macro-clocks-fail: $(addprefix x8-macro-clocks-fail-,$(LP_CLOCK_FAULTS))

$(addprefix x8-macro-clocks-fail-,$(LP_CLOCK_FAULTS)): x8-macro-clocks-fail-%: $(X8_SRC)/design.json
	rm -rf $(X8_CHECKS)/$* && mkdir -p $(X8_CHECKS)/$*
	sed "$(lp_fault_edit_$*)" $(X8_SRC)/rtl/ifs_sram_128x64.sv >$(X8_CHECKS)/$*/ifs_sram_128x64.sv
	! cmp -s $(X8_SRC)/rtl/ifs_sram_128x64.sv $(X8_CHECKS)/$*/ifs_sram_128x64.sv
	{ sed 's|^$(X8_SRC)/rtl/ifs_sram_128x64.sv$$|$(X8_CHECKS)/$*/ifs_sram_128x64.sv|' $(X8_SRC)/rtl/files.f; \
	  printf '%s\n' $(X8_CLOCK_BENCH); } >$(X8_CHECKS)/$*/files.f
	grep -qx '$(X8_CHECKS)/$*/ifs_sram_128x64.sv' $(X8_CHECKS)/$*/files.f
	! $(call bench_sim,$(X8_CHECKS)/$*,workload,$(X8_SRC)/tests/cases)
	grep -q '^MACRO CLOCKS FAIL' $(X8_CHECKS)/$*/sim.log || (tail -20 $(X8_CHECKS)/$*/sim.log; exit 1)
	grep -m1 -e '$(lp_fault_message_$*)' $(X8_CHECKS)/$*/sim.log
	@echo "$*: $$(grep -m1 '^BENCH' $(X8_CHECKS)/$*/sim.log), $$(grep '^MACRO CLOCKS' $(X8_CHECKS)/$*/sim.log)"

# Every run of the derivative's bench, and the core_reset run with +macro_scan, through the monitor and
# release 1.5's summary. The workload alone meets no reset, so its summary must fail.
X8_MACRO_CASES := $(X8_CHECKS)/cases

.PHONY: x8-macro-cases x8-macro-cases-fail x8-macro-scan-fail $(addprefix x8-macro-case-,$(LP_CASE_RUNS))
x8-macro-cases: $(addprefix x8-macro-case-,$(LP_CASE_RUNS))
	awk -f lp/macro_cases.awk $(addsuffix /sim.log,$(addprefix $(X8_MACRO_CASES)/,$(LP_CASE_RUNS))) \
	  >$(X8_MACRO_CASES)/summary.txt; status=$$?; cat $(X8_MACRO_CASES)/summary.txt; exit $$status

$(addprefix x8-macro-case-,$(LP_CASE_RUNS)): x8-macro-case-%: $(X8_SRC)/design.json
	rm -rf $(X8_MACRO_CASES)/$* && mkdir -p $(X8_MACRO_CASES)/$*
	{ cat $(X8_SRC)/rtl/files.f; printf '%s\n' $(X8_CLOCK_BENCH) $(call lp_case_plusargs,$*); } \
	  >$(X8_MACRO_CASES)/$*/files.f
	start=$$(date +%s.%N); \
	  $(call bench_sim,$(X8_MACRO_CASES)/$*,$(call lp_case_tests,$*),$(X8_SRC)/tests/cases); \
	  echo $$? >$(X8_MACRO_CASES)/$*/status; \
	  awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f\n", end - start }' >$(X8_MACRO_CASES)/$*/seconds
	@echo "$*: $$(grep -m1 '^BENCH' $(X8_MACRO_CASES)/$*/sim.log), $$(grep '^MACRO CLOCKS' $(X8_MACRO_CASES)/$*/sim.log)"

x8-macro-cases-fail: x8-macro-case-workload
	awk -f lp/macro_cases.awk $(X8_MACRO_CASES)/workload/sim.log >$(X8_MACRO_CASES)/workload_alone.txt; \
	  test $$? -eq 1 || (cat $(X8_MACRO_CASES)/workload_alone.txt; exit 1)
	! grep '^FAIL run' $(X8_MACRO_CASES)/workload_alone.txt
	grep -e '^FAIL case' -e '^MACRO CASES' $(X8_MACRO_CASES)/workload_alone.txt
	grep -qx 'FAIL case reset_in_traffic: never seen' $(X8_MACRO_CASES)/workload_alone.txt

X8_SCAN_FAULT := $(X8_MACRO_CASES)/scan_open
x8-macro-scan-fail: $(X8_SRC)/design.json
	rm -rf $(X8_SCAN_FAULT) && mkdir -p $(X8_SCAN_FAULT)
	sed 's/\.en\( *\)(ce_macro)/.en\1(ce_macro | scan_en)/' $(X8_SRC)/rtl/ifs_sram_128x64.sv \
	  >$(X8_SCAN_FAULT)/ifs_sram_128x64.sv
	! cmp -s $(X8_SRC)/rtl/ifs_sram_128x64.sv $(X8_SCAN_FAULT)/ifs_sram_128x64.sv
	{ sed 's|^$(X8_SRC)/rtl/ifs_sram_128x64.sv$$|$(X8_SCAN_FAULT)/ifs_sram_128x64.sv|' $(X8_SRC)/rtl/files.f; \
	  printf '%s\n' $(X8_CLOCK_BENCH) +macro_scan; } >$(X8_SCAN_FAULT)/files.f
	grep -qx '$(X8_SCAN_FAULT)/ifs_sram_128x64.sv' $(X8_SCAN_FAULT)/files.f
	! $(call bench_sim,$(X8_SCAN_FAULT),$(LP_SCAN_TEST),$(X8_SRC)/tests/cases)
	grep -q '^MACRO CLOCKS FAIL' $(X8_SCAN_FAULT)/sim.log || (tail -20 $(X8_SCAN_FAULT)/sim.log; exit 1)
	grep -m1 'macro scan hold at .*: u_curve_table clocked while scan_en is high' $(X8_SCAN_FAULT)/sim.log
	@echo "scan_open: $$(grep -m1 '^BENCH' $(X8_SCAN_FAULT)/sim.log), $$(grep '^MACRO CLOCKS' $(X8_SCAN_FAULT)/sim.log)"

# The reset check reads its RTL from RTL_LIST, here the copy's list with the macro clock gate's cell. It is
# private so that the copy's own rules, which may run first, keep their list.
.PHONY: x8-reset-x
x8-reset-x: private RTL_LIST = $(X8_CHECKS)/reset_x/rtl.f
x8-reset-x: $(X8_SRC)/design.json
	rm -rf $(X8_CHECKS)/reset_x && mkdir -p $(X8_CHECKS)/reset_x
	{ cat $(X8_SRC)/rtl/files.f; echo lp/cells/ICGx4_ASAP7_75t_L.sv; } >$(X8_CHECKS)/reset_x/rtl.f
	$(call reset_x_sim,$(X8_CHECKS)/reset_x)

# The workload with the clock-gate and memory-read checks at eight lanes, on the copy and on copies with
# release 1.0's three activity faults and one more, each of which must fail. The vectors are the copy's,
# named in the list. The fourth fault holds the chip enable of u_src_w1_m1 high, a mutant that sign-off's
# runs do not catch: its gate then clocks the macro on every cycle and only the read count shows it.
X8_ACTIVITY := $(X8_CHECKS)/activity
X8_ACTIVITY_FAULTS := $(ACTIVITY_FAULTS) src_ce
fault_file_src_ce := ifs.sv
fault_edit_src_ce := s/^\( *src_ce\[index\] = \)src_we\[index\] |/\1src_we[index] | (index == 3) |/

.PHONY: x8-activity x8-activity-fail $(addprefix x8-activity-fail-,$(X8_ACTIVITY_FAULTS))
x8-activity: $(X8_SRC)/design.json
	rm -rf $(X8_ACTIVITY)/rtl && mkdir -p $(X8_ACTIVITY)/rtl
	{ cat $(X8_SRC)/rtl/files.f; printf '%s\n' $(X8_BENCH_FILES) +cases=$(X8_SRC)/tests/cases; } \
	  >$(X8_ACTIVITY)/rtl/files.f
	$(call activity_sim,$(X8_ACTIVITY)/rtl,workload) || true
	grep -h -e '^workload: [0-9]* clock gates' -e '^FIGURE lanes' $(X8_ACTIVITY)/rtl/sim.log
	grep -qx 'FIGURE lanes 8' $(X8_ACTIVITY)/rtl/sim.log
	tail -1 $(X8_ACTIVITY)/rtl/sim.log | grep -q '^BENCH PASS' || (tail -20 $(X8_ACTIVITY)/rtl/sim.log; exit 1)

x8-activity-fail: $(addprefix x8-activity-fail-,$(X8_ACTIVITY_FAULTS))

$(addprefix x8-activity-fail-,$(X8_ACTIVITY_FAULTS)): x8-activity-fail-%: $(X8_SRC)/design.json
	rm -rf $(X8_ACTIVITY)/$* && mkdir -p $(X8_ACTIVITY)/$*
	sed "$(fault_edit_$*)" $(X8_SRC)/rtl/$(fault_file_$*) >$(X8_ACTIVITY)/$*/$(fault_file_$*)
	! cmp -s $(X8_SRC)/rtl/$(fault_file_$*) $(X8_ACTIVITY)/$*/$(fault_file_$*)
	{ sed 's|^$(X8_SRC)/rtl/$(fault_file_$*)$$|$(X8_ACTIVITY)/$*/$(fault_file_$*)|' $(X8_SRC)/rtl/files.f; \
	  printf '%s\n' $(X8_BENCH_FILES) +cases=$(X8_SRC)/tests/cases; } >$(X8_ACTIVITY)/$*/files.f
	grep -qx '$(X8_ACTIVITY)/$*/$(fault_file_$*)' $(X8_ACTIVITY)/$*/files.f
	$(call activity_sim,$(X8_ACTIVITY)/$*,workload) || true
	! tail -1 $(X8_ACTIVITY)/$*/sim.log | grep -q '^BENCH PASS'
	@echo "$*: $$(grep -m1 '^ERROR' $(X8_ACTIVITY)/$*/sim.log)"

# Sign-off's function checks on the derivative's RTL: lock, design, bench, mutants and coverage.
.PHONY: x8-function
x8-function: $(X8_SRC)/design.json
	signoff run signoff/ifs_x8.toml --only lock,design,bench,mutants,coverage --out build/signoff/x8-function

include mk/release201.mk
include mk/release21.mk
include mk/slice_flow.mk
include mk/slice_bench.mk
include mk/slice_checks.mk
include mk/slice_flat.mk
