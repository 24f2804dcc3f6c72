# THE TOP'S LAYOUT
# ifs_slice around release 2.1's block, which is a macro of its hand-off package (the abstract and Liberty
# models committed in handoff/2.1, which package-check-2.1 holds to the views rebuilt from the block) and
# release 2.1's GDS. Synthesis reads the top's own RTL with the block as a cell of its
# Liberty; the stock flow then runs with flow/slice.mk and the top's hooks in build/slice/flow.
SLICE := build/slice
SLICE_SYNTH := $(SLICE)/synth
SLICE_FLOORPLAN := $(SLICE)/flow/floorplan
SLICE_WORK := $(CURDIR)/$(SLICE)/flow
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/ifs_slice/base
SLICE_LOGS := $(SLICE_WORK)/logs/asap7/ifs_slice/base
SLICE_REPORTS := $(SLICE_WORK)/reports/asap7/ifs_slice/base
SLICE_VIEWS := $(SLICE)/views
SLICE_BLOCK_GDS := $(X8_21_RESULTS)/6_final.gds
SLICE_BLOCK_FILES := $(SLICE_VIEWS)/ifs.lef $(SLICE_VIEWS)/ifs_func_slow.lib $(SLICE_VIEWS)/ifs_func_fast.lib
# Sign-off reads the typical model too.
SLICE_SIGNOFF_VIEWS := $(SLICE_BLOCK_FILES) $(SLICE_VIEWS)/ifs_func_typical.lib
SLICE_RTL := $(shell grep -v -e '^\s*$$' -e '^\s*\#' slice/rtl/files.f 2>/dev/null)
SLICE_SDC := constraints/slice_flow.sdc
SLICE_HOOKS := flow/slice.mk flow/slice_pdn.tcl flow/slice_pdn_block.tcl flow/scan_swap.tcl flow/slice_post_floorplan.tcl flow/slice_scan_stitch.tcl flow/slice_place_repair.tcl flow/place_repair.tcl \
  flow/slice_cts_pre.tcl flow/slice_post_cts.tcl flow/set_rc.tcl flow/grt_pre.tcl flow/kit.mk tools/tools.mk $(SLICE_SDC)

SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/slice.mk \
  FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(SLICE_WORK) NUM_CORES=$(THREADS) OPENROAD_EXE=$(PNR_EXE) \
  YOSYS_EXE=$(shell command -v yosys) IFS_ROOT=$(CURDIR) IFS_BUILD=$(SLICE_WORK) \
  IFS_BLOCK_VIEWS=$(CURDIR)/$(SLICE_VIEWS) IFS_BLOCK_GDS=$(SLICE_BLOCK_GDS) DONT_USE_CELLS="$(PNR_DONT_USE)" \
  -o $(SLICE_RESULTS)/1_2_yosys.v -o $(SLICE_RESULTS)/1_2_yosys.sdc

# The package's copies, unpacked.
$(SLICE_VIEWS)/%: handoff/2.1/%.gz
	mkdir -p $(@D)
	gunzip -c $< >$@

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-final
slice-synth: $(SLICE_SYNTH)/ifs.v
slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb
slice-place: $(SLICE_RESULTS)/3_place.odb $(SLICE)/flow/placed.def
slice-cts: $(SLICE_RESULTS)/4_cts.odb
slice-grt: $(SLICE_RESULTS)/5_1_grt.odb
slice-route: $(SLICE_RESULTS)/5_route.odb
slice-final: $(SLICE_RESULTS)/6_final.gds

# SYNTHESIS
# The top's RTL and the block's reset synchroniser, which the top instantiates too.
$(SLICE_SYNTH)/ifs.v: TOP := ifs_slice
$(SLICE_SYNTH)/ifs.v: MACRO_LIBS := $(SLICE_VIEWS)/ifs_func_slow.lib
$(SLICE_SYNTH)/ifs.v: SYNTH_LEFS := $(SYNTH_LEFS) $(SLICE_VIEWS)/ifs.lef
# The digest takes the package's copies, since the unpacked views are made in the same run.
$(SLICE_SYNTH)/ifs.v: $(X8_SRC)/design.json $(SLICE_BLOCK_FILES) $(call digest,slice_synth,slice/rtl/files.f $(SLICE_RTL) $(SLICE_SDC) \
  tools/synth.tcl tools/tools.mk flow/kit.mk $(addprefix handoff/2.1/,$(addsuffix .gz,$(notdir $(SLICE_BLOCK_FILES)))))
	rm -rf $(SLICE_SYNTH) && mkdir -p $(SLICE_SYNTH)
	printf '%s\n' $(X8_SRC)/rtl/ifs_reset_sync.sv $(SLICE_RTL) >$(SLICE_SYNTH)/files.f
	$(call synthesize,$(SLICE_SYNTH)/files.f,$(SLICE_SDC),$(SLICE_SYNTH))
	python3 scripts/cell_count.py $@ --lef $(SYNTH_LEFS) | tee $(SLICE_SYNTH)/count.txt

# FLOORPLAN
$(SLICE_FLOORPLAN)/outline.mk: $(SLICE_VIEWS)/ifs.lef $(call digest,slice_outline,flow/slice_floorplan.py)
	python3 flow/slice_floorplan.py --block-lef $< --out $(SLICE_FLOORPLAN)

$(SLICE_RESULTS)/1_synth.odb: $(SLICE_SYNTH)/ifs.v $(SLICE_FLOORPLAN)/outline.mk $(call digest,slice_flow,$(SLICE_HOOKS))
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE_SYNTH)/ifs.v $(SLICE_RESULTS)/1_2_yosys.v
	cp $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc
	$(SLICE_ORFS) do-1_synth

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_RESULTS)/1_synth.odb
	$(SLICE_ORFS) do-floorplan

# PLACEMENT
$(SLICE_RESULTS)/3_3_place_gp.odb: $(SLICE_RESULTS)/2_floorplan.odb
	$(SLICE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/3_3_place_gp.odb
	$(SLICE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(SLICE)/flow/%.def: flow/write_def.tcl
	mkdir -p $(dir $@)
	IFS_IN=$(filter %.odb,$^) IFS_OUT=$@ $(PNR_RUN) flow/write_def.tcl >$@.log 2>&1 || (tail $@.log; exit 1)

$(SLICE)/flow/floorplan.def: $(SLICE_RESULTS)/2_floorplan.odb
$(SLICE)/flow/gp.def: $(SLICE_RESULTS)/3_3_place_gp.odb
$(SLICE)/flow/placed.def: $(SLICE_RESULTS)/3_place.odb

# CLOCK TREE AND ROUTING
$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/3_place.odb
	$(SLICE_ORFS) do-cts

$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE_RESULTS)/4_cts.odb
	$(SLICE_ORFS) do-5_1_grt

$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/5_1_grt.odb
	$(SLICE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# FINAL: report, DEF, netlist and the GDS with the block's merged in
$(SLICE_RESULTS)/6_final.def: $(SLICE_RESULTS)/5_route.odb
	$(SLICE_ORFS) do-finish

$(SLICE_RESULTS)/6_final.gds: $(SLICE_RESULTS)/6_final.def $(SLICE_BLOCK_GDS)
	$(SLICE_ORFS) do-gds

# CLOCK CHECKS OF THE TOP
# Insertion and skew of clk from the top's port, after the tree (estimated wires) and routed (extracted), at
# SS and FF, with the block's sinks taken from its own routed clock report at that corner. The check is seen
# to fail on the placed database, whose stages have no tree and sit at the port.
SLICE_CHECKS := $(SLICE)/checks
SLICE_CLOCK_RUN = IFS_SDC=constraints/slice_func.sdc IFS_ROOT=$(CURDIR) IFS_PLATFORM=$(ASAP7) PLATFORM_DIR=$(ASAP7) \
  $(CLOCK_LIMITS) $(PNR_RUN) flow/slice_report_clock.tcl
SLICE_SLOW_LIBS = $(PNR_LIBS) $(SLICE_VIEWS)/ifs_func_slow.lib
SLICE_FAST_LIBS = $(FAST_LIBS) $(SLICE_VIEWS)/ifs_func_fast.lib

.PHONY: slice-cts-check slice-clock-check slice-clock-check-fail
slice-cts-check: $(SLICE_CHECKS)/clock_cts.txt $(SLICE_CHECKS)/clock_cts_fast.txt
slice-clock-check: $(SLICE_CHECKS)/clock_final.txt $(SLICE_CHECKS)/clock_final_fast.txt

# $(1) report, $(2) database, $(3) routed, $(4) corner, $(5) libraries, $(6) the block's report
define slice_clock_rule
$(1): $(2) flow/slice_report_clock.tcl flow/set_rc.tcl constraints/slice_func.sdc $(6)
	mkdir -p $$(dir $$@)
	IFS_IN=$$< IFS_OUT=$$@.tmp IFS_ROUTED=$(3) IFS_CORNER=$(4) IFS_LIBS="$(5)" IFS_BLOCK_CLOCK=$(6) \
	  $$(SLICE_CLOCK_RUN) >$$@.log 2>&1 || (cat $$@.tmp; tail -5 $$@.log; exit 1)
	mv $$@.tmp $$@ && cat $$@
endef
$(eval $(call slice_clock_rule,$(SLICE_CHECKS)/clock_cts.txt,$(SLICE_RESULTS)/4_cts.odb,0,slow,$$(SLICE_SLOW_LIBS),$(X8_21_CHECKS)/clock_final.txt))
$(eval $(call slice_clock_rule,$(SLICE_CHECKS)/clock_cts_fast.txt,$(SLICE_RESULTS)/4_cts.odb,0,fast,$$(SLICE_FAST_LIBS),$(X8_21_CHECKS)/clock_final_fast.txt))
$(eval $(call slice_clock_rule,$(SLICE_CHECKS)/clock_final.txt,$(SLICE_RESULTS)/6_final.odb,1,slow,$$(SLICE_SLOW_LIBS),$(X8_21_CHECKS)/clock_final.txt))
$(eval $(call slice_clock_rule,$(SLICE_CHECKS)/clock_final_fast.txt,$(SLICE_RESULTS)/6_final.odb,1,fast,$$(SLICE_FAST_LIBS),$(X8_21_CHECKS)/clock_final_fast.txt))

slice-clock-check-fail: $(SLICE_RESULTS)/3_place.odb $(X8_21_CHECKS)/clock_final.txt
	mkdir -p $(SLICE_CHECKS)/bad
	! IFS_IN=$< IFS_OUT=$(SLICE_CHECKS)/bad/clock.txt IFS_ROUTED=0 IFS_CORNER=slow IFS_LIBS="$(SLICE_SLOW_LIBS)" \
	  IFS_BLOCK_CLOCK=$(X8_21_CHECKS)/clock_final.txt $(SLICE_CLOCK_RUN) >$(SLICE_CHECKS)/bad/clock.log 2>&1
	grep '^FAIL: .*skew [0-9.]* ps over 80 ps' $(SLICE_CHECKS)/bad/clock.txt

$(SLICE_RESULTS)/6_final.odb: $(SLICE_RESULTS)/6_final.def
	test -f $@

# SIGN-OFF OF THE TOP
# The block's own run (x8-201-signoff-run) comes first: the top's levels check reads its report.
.PHONY: slice-signoff-run
slice-signoff-run: slice-src $(SLICE_RESULTS)/6_final.gds $(SLICE_SIGNOFF_VIEWS)
	signoff run signoff/ifs_slice.toml --out build/signoff/ifs_slice

# THE TOP IN CI
# The top's function checks on its RTL (lock, design, bench, mutants, coverage), and its layout through
# global placement from the committed package with its logs and an early sign-off run.
.PHONY: slice-function slice-ci-place
slice-function: slice-src $(SLICE_SIGNOFF_VIEWS)
	signoff run signoff/ifs_slice.toml --only lock,design,bench,mutants,coverage --out build/signoff/slice-function

slice-ci-place: $(SLICE)/flow/gp.def $(SLICE_SIGNOFF_VIEWS)
	python3 scripts/check_logs.py $(wildcard $(SLICE_LOGS)/1_*.log $(SLICE_LOGS)/2_*.log $(SLICE_LOGS)/3_[123]_*.log)
	signoff run signoff/ifs_slice.toml --early $< --out build/signoff/slice-early

# THE TOP IN MAKE SIGNOFF
# After release 2.0.1's and 2.1's targets (views, packages and the block's own runs), the top's
# layout, its clock, scan, equivalence and flat checks with their failing cases, the bench and stage checks,
# and the top's sign-off run.
SLICE_TARGETS = slice-final slice-cts-check slice-clock-check slice-clock-check-fail slice-grid-fail slice-bench slice-stage-rate \
  slice-stage-rate-fail slice-scan-shift slice-scan-shift-fail slice-equivalence slice-equivalence-fail slice-flat \
  slice-flat-fail slice-flat-2.0 slice-flat-2.0.1 slice-signoff-run

# GRID CHECK
# The grid script fails when a block strap has no top strap of its net over it: seen with the top's M9
# moved by half a pitch, so that each top strap lies on the block's strap of the other net.
.PHONY: slice-grid-fail
slice-grid-fail: $(SLICE_RESULTS)/2_floorplan.odb
	mkdir -p $(SLICE_CHECKS)/bad
	printf '%s\n' "read_db $(SLICE_RESULTS)/2_3_floorplan_tapcell.odb" "source $(CURDIR)/flow/slice_pdn.tcl" pdngen \
	  "source $(CURDIR)/flow/slice_pdn_block.tcl" >$(SLICE_CHECKS)/bad/grid.tcl
	offset=$$(sed -n 's/^export IFS_M9_OFFSET = //p' $(SLICE_FLOORPLAN)/outline.mk); \
	! IFS_M9_OFFSET=$$(python3 -c "print(round($$offset + 3.6, 4))") $(PNR_RUN) $(SLICE_CHECKS)/bad/grid.tcl \
	  >$(SLICE_CHECKS)/bad/grid.log 2>&1
	grep -m1 'has no top strap over it' $(SLICE_CHECKS)/bad/grid.log

# PICTURE
# The top's routed GDS with the block's merged in, metal layers M2 to M7, for the README.
.PHONY: slice-picture
slice-picture: $(SLICE_RESULTS)/6_final.gds scripts/draw_gds.py
	$(PYTHON_EXE) scripts/draw_gds.py --gds $< --layers $(ASAP7)/KLayout/asap7.lyp --out doc/img/routed-slice.png \
	  --width 900
