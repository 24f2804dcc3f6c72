# RELEASE 2.1: RELEASE 2.0.1 WITH A BUFFER AT EACH INPUT PIN
# Release 2.0's routed database with a buffer beside each input pin but the two clocks (flow/input_buffers.tcl),
# then the routed ECO, fill and final stages of release 2.0, in a sub-make of its own with release 2.0's
# settings. The block's logic, registers, tree, spares and every released cell stay where they were; the pins'
# nets and the buffers' nets are routed anew. Release 2.0.1's inputs ran up to about 100 um of wire inside the
# block before their first cell, which the Liberty model lumps into the pin's capacitance (DR-61).
X8_21 := $(X8)/release-2.1
X8_21_FLOW := $(X8_21)/flow
X8_21_RESULTS := $(CURDIR)/$(X8_21_FLOW)/results/asap7/$(TOP)/base
X8_21_REPORTS := $(CURDIR)/$(X8_21_FLOW)/reports/asap7/$(TOP)/base
X8_21_CHECKS := $(X8_21)/checks
# A BUFx4f (LVT, 0.98 fF at its input at SS) drives each pin's wire into the block.
X8_21_BUFFER := BUFx4f_ASAP7_75t_L
X8_21_MAKE = $(X8_MAKE) BUILD=$(X8_21_FLOW) DIGESTS=$(X8_21)/digest INPUT_BUFFER_START=$(X8_RESULTS)/6_final.odb \
  INPUT_BUFFER_CELL=$(X8_21_BUFFER) INPUT_BUFFER_SKIP="clk ring_clk"

.PHONY: x8-21-final
x8-21-final: x8-final
	$(X8_21_MAKE) final

# OWN CHECKS OF THE LAYOUT
# Release 2.0's checks on release 2.1's routed layout: the tree at SS and FF, the one-cycle loops, the Vt
# share and utilization, the spares, the scan shift of the final netlist with the spare flops' failing
# cases, and the final netlist's equivalence with release 2.0's RTL and its failing case.
.PHONY: x8-21-own-checks x8-21-spares-check x8-21-scan-shift x8-21-equivalence x8-21-equivalence-fail
x8-21-own-checks: x8-21-final
	$(X8_21_MAKE) CHECK_DIR=$(X8_21_CHECKS) LAYOUT=$(X8_21_RESULTS) $(X8_21_CHECKS)/clock_final.txt \
	  $(X8_21_CHECKS)/clock_final_fast.txt loops-check final-check

X8_21_STATES := $(X8_21_CHECKS)/spare_states.txt
$(X8_21_STATES): $(X8_21_RESULTS)/6_final.odb flow/report_spares.tcl
	mkdir -p $(dir $@)
	IFS_IN=$< IFS_OUT=$@ $(PNR_RUN) flow/report_spares.tcl >$@.log 2>&1 || (tail $@.log; exit 1)

x8-21-spares-check: x8-21-final
	$(MAKE) --no-print-directory $(X8_21_STATES)
	$(SPARES_CHECK) --def $(X8_21_RESULTS)/6_final.def --table $(SPARE_TABLE_FILE) --states $(X8_21_STATES) | \
	  tee $(X8_21_CHECKS)/spares.txt; test $${PIPESTATUS[0]} -eq 0

x8-21-scan-shift: x8-21-final
	$(X8_21_MAKE) scan-shift-final
	$(X8_21_MAKE) SCAN_DIR=$(X8_21_FLOW)/scan_final SCAN_ODB=$(X8_21_RESULTS)/6_final.odb scan-shift-spares-fail

x8-21-equivalence: x8-21-final
	$(X8_21_MAKE) final-equivalence

x8-21-equivalence-fail: x8-21-final
	$(X8_21_MAKE) final-equivalence-fail

# INPUT BUFFER CHECK
# Each input pin but the clocks must drive one cell, a buffer, whose input lies within 10 um of the pin: at
# the figures of DR-61 (about 2 kohm and 23 fF in 100 um), about 0.2 kohm and 2 fF of wire left between pin
# and buffer. The check is seen to fail on release 2.0's final DEF, where 54 of these pins first meet a cell
# more than 50 um inside the block.
X8_21_BUFFER_CHECK = python3 scripts/check_input_buffers.py --lef $(PNR_LEFS) --skip clk ring_clk --within 10

.PHONY: x8-21-buffer-check x8-21-buffer-check-fail
x8-21-buffer-check: x8-21-final scripts/check_input_buffers.py
	mkdir -p $(X8_21_CHECKS)
	$(X8_21_BUFFER_CHECK) --def $(X8_21_RESULTS)/6_final.def >$(X8_21_CHECKS)/buffers.txt || \
	  (tail -20 $(X8_21_CHECKS)/buffers.txt; exit 1)
	tail -4 $(X8_21_CHECKS)/buffers.txt

x8-21-buffer-check-fail: x8-final scripts/check_input_buffers.py
	mkdir -p $(X8_21_CHECKS)/bad
	! $(X8_21_BUFFER_CHECK) --def $(X8_RESULTS)/6_final.def >$(X8_21_CHECKS)/bad/buffers.txt
	grep '^FAIL desc_data\[11\]: ' $(X8_21_CHECKS)/bad/buffers.txt
	grep '^INPUT BUFFER CHECK FAIL' $(X8_21_CHECKS)/bad/buffers.txt

# VIEWS
# The views of the sub-make from release 2.0.1's mode SDCs, whose resets are timed as clocked inputs, in
# $(X8_21)/base-views with their SDC check: GDS, the default abstract, netlist, a SPEF for each corner, and
# an SDC and a Liberty model for each mode and corner, one corner a session. The hand-off views in
# $(X8_21)/views are those, with the LEF mended as release 2.0.1's from this layout's own abstract.
X8_21_BASE := $(X8_21)/base-views
X8_21_VIEWS := $(X8_21)/views
X8_21_COPIED := ifs.gds ifs.v $(foreach corner,$(VIEW_CORNERS),ifs_$(corner).spef) $(X8_201_TIMED)

.PHONY: x8-21-views x8-21-base-views
x8-21-base-views: x8-21-final $(addprefix $(X8_201_MODES)/,$(addsuffix .sdc,$(VIEW_MODES)))
	$(X8_21_MAKE) VIEWS=$(X8_21_BASE) VIEW_CHECK=$(X8_21)/view-check VIEW_MODE_SDCS=$(X8_201_MODES) \
	  LAYOUT=$(X8_21_RESULTS) views

x8-21-views: x8-21-base-views
	$(MAKE) --no-print-directory $(addprefix $(X8_21_VIEWS)/,ifs.lef $(X8_21_COPIED))

$(addprefix $(X8_21_VIEWS)/,$(X8_21_COPIED)): $(X8_21_VIEWS)/%: $(X8_21_BASE)/%
	mkdir -p $(@D) && cp $< $@

$(X8_21_VIEWS)/ifs.lef.exact: $(X8_21_RESULTS)/6_final.odb
	mkdir -p $(@D)
	printf '%s\n' "read_db $<" "write_abstract_lef -bloat_factor 0 $@" >$@.tcl
	$(PNR_RUN) $@.tcl >$@.log 2>&1 || (tail $@.log; exit 1)

$(X8_21_VIEWS)/ifs.lef.mended: $(X8_21_BASE)/ifs.lef $(X8_21_VIEWS)/ifs.lef.exact $(X8_201_TECH) scripts/lef_obstructions.py
	$(LEF_OBSTRUCTIONS) mend $< $@ --exact $(X8_21_VIEWS)/ifs.lef.exact --band $(X8_201_BAND) --tech $(X8_201_TECH)

$(X8_21_VIEWS)/ifs.lef: $(X8_21_VIEWS)/ifs.lef.mended scripts/lef_cover.py
	$(LEF_COVER) cover $< $@ --layers $(X8_201_COVERED)

# LEF CHECK
# Release 2.0.1's check, with this layout's own abstract as the reference: no obstruction on or touching a
# pin, each pin's port its own wire, the obstructions outside the bands and cleared wires the abstract's
# less the 66 M9 straps, and the covered layers whole. It is seen to fail on the default abstract.
X8_21_LEF_CHECK = $(LEF_OBSTRUCTIONS) check --reference $(X8_21_BASE)/ifs.lef --exact $(X8_21_VIEWS)/ifs.lef.exact \
  --band $(X8_201_BAND) --tech $(X8_201_TECH) --dropped M9=66

.PHONY: x8-21-lef-check x8-21-lef-check-fail x8-21-model-arcs
x8-21-lef-check: x8-21-views
	mkdir -p $(X8_21_CHECKS)
	$(X8_21_LEF_CHECK) $(X8_21_VIEWS)/ifs.lef.mended >$(X8_21_CHECKS)/lef.txt || (cat $(X8_21_CHECKS)/lef.txt; exit 1)
	cat $(X8_21_CHECKS)/lef.txt
	$(LEF_COVER) check $(X8_21_VIEWS)/ifs.lef --reference $(X8_21_VIEWS)/ifs.lef.mended --layers $(X8_201_COVERED) \
	  >$(X8_21_CHECKS)/cover.txt || (cat $(X8_21_CHECKS)/cover.txt; exit 1)
	cat $(X8_21_CHECKS)/cover.txt

x8-21-lef-check-fail: x8-21-views
	mkdir -p $(X8_21_CHECKS)/bad
	! $(X8_21_LEF_CHECK) $(X8_21_BASE)/ifs.lef >$(X8_21_CHECKS)/bad/abstract.txt
	grep -x 'OBS shapes on a supply pin: 66' $(X8_21_CHECKS)/bad/abstract.txt
	grep '^LEF OBS CHECK FAIL' $(X8_21_CHECKS)/bad/abstract.txt

# Every model must hold a setup and a hold check at both reset pins.
x8-21-model-arcs: x8-21-views scripts/model_arcs.tcl
	mkdir -p $(X8_21_CHECKS)
	IFS_MODELS="$(foreach pair,$(VIEW_PAIRS),$(X8_21_VIEWS)/ifs_$(pair).lib)" IFS_OUT=$(X8_21_CHECKS)/model_arcs.txt \
	  $(MODEL_ARCS) >$(X8_21_CHECKS)/model_arcs.log 2>&1 || (cat $(X8_21_CHECKS)/model_arcs.txt; exit 1)
	cat $(X8_21_CHECKS)/model_arcs.txt

# PACKAGE
$(eval $(call package_rules,2.1,$(X8_21),x8-21-views))

# SIGN-OFF
x8-21-signoff-run: x8-21-final package-2.1
	signoff run signoff/ifs_x8_21.toml --out build/signoff/ifs_x8_21

X8_21_TARGETS = x8-21-final x8-21-buffer-check x8-21-buffer-check-fail x8-21-own-checks x8-21-spares-check \
  x8-21-scan-shift x8-21-equivalence x8-21-equivalence-fail x8-21-lef-check x8-21-lef-check-fail x8-21-model-arcs \
  package-check-2.1 package-check-fail-2.1 x8-21-signoff-run
