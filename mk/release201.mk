# RELEASE 2.0.1: RELEASE 2.0 WITH ITS HAND-OFF VIEWS MENDED
# Release 2.0's layout and GDS as released. Three faults of its views showed at the top and are mended here.
# The LEF repeated the 66 M9 straps of VDD and VSS as obstructions, its grown obstructions covered the
# signal pins on M4 and M5 and the block's own wire leaving each pin, and the models had no hold check at
# rst_n and ring_rst_n, which the top drives from clocked reset synchronizers. Release 2.0.1's views are in
# build/x8/views-2.0.1, and the package rules see them through the link views in build/x8/release-2.0.1.
# GDS, netlist and SPEF are release 2.0's.
X8_201 := $(X8)/release-2.0.1
X8_201_VIEWS := $(X8)/views-2.0.1
X8_201_CHECKS := $(X8_201)/checks
X8_201_COPIED := ifs.gds ifs.v $(foreach corner,$(VIEW_CORNERS),ifs_$(corner).spef)
X8_201_TIMED := $(foreach mode,$(VIEW_MODES),ifs_$(mode).sdc) $(foreach pair,$(VIEW_PAIRS),ifs_$(pair).sdc ifs_$(pair).lib)
LEF_OBSTRUCTIONS := $(PYTHON_EXE) scripts/lef_obstructions.py

# VIEWS
.PHONY: x8-views-2.0.1 x8-201-lef-check x8-201-lef-check-fail x8-201-views-check x8-201-model-arcs \
  x8-201-signoff-run
x8-views-2.0.1: x8-views
	$(MAKE) --no-print-directory $(addprefix $(X8_201_VIEWS)/,ifs.lef $(X8_201_COPIED) $(X8_201_TIMED))
	mkdir -p $(X8_201) && ln -sfn ../views-2.0.1 $(X8_201)/views

$(addprefix $(X8_201_VIEWS)/,$(X8_201_COPIED)): $(X8_201_VIEWS)/%: $(X8)/views/%
	mkdir -p $(@D) && cp $< $@

# LEF ABSTRACT
# The default abstract (release 2.0's LEF) without the supply straps, and with the exact shapes of the
# pins' layer in two places: a band along each edge that holds signal pins, and around each pin's own
# wire on that layer, which runs from the pin to its first via. The wire goes whole into the pin's port,
# and the other exact shapes there stay obstructions.
# The band is 0.5 um deep, about ten tracks of M4 and M5. The clearance around a pin's wire is the largest
# end-of-line keep-out extension or spacing of the layer in the technology LEF (0.072 um on M4 and M5), so
# no grown obstruction comes near the end or the side of the wire that the top's router joins, and no
# other net of the top fits beside it. A wire that stopped at the band line instead, with the grown
# obstruction going on from there, gave the top end-of-line keep-out markers against the block.
X8_201_BAND := 0.5
X8_201_TECH := $(ASAP7)/lef/asap7_tech_1x_201209.lef

$(X8_201_VIEWS)/ifs.lef.abstract: $(X8_RESULTS)/6_final.odb flow/write_views.tcl
	mkdir -p $(@D)
	IFS_IN=$< IFS_LEF=$@ $(PNR_RUN) flow/write_views.tcl >$@.log 2>&1 || (tail $@.log; exit 1)

# Every shape as drawn, some 2.2 million rectangles (93 MB). Only the shapes of M4 and M5 are used.
$(X8_201_VIEWS)/ifs.lef.exact: $(X8_RESULTS)/6_final.odb
	mkdir -p $(@D)
	printf '%s\n' "read_db $<" "write_abstract_lef -bloat_factor 0 $@" >$@.tcl
	$(PNR_RUN) $@.tcl >$@.log 2>&1 || (tail $@.log; exit 1)

$(X8_201_VIEWS)/ifs.lef.mended: $(X8_201_VIEWS)/ifs.lef.abstract $(X8_201_VIEWS)/ifs.lef.exact $(X8_201_TECH) \
  scripts/lef_obstructions.py
	$(LEF_OBSTRUCTIONS) mend $< $@ --exact $(X8_201_VIEWS)/ifs.lef.exact --band $(X8_201_BAND) --tech $(X8_201_TECH)

# The layers without pins, M9 aside, and every cut layer are obstructed over the whole block. The grown
# obstructions left pockets open to the block's edge (one on M6 at the west edge, 1.3 um deep), and the
# top's router jogged into one and missed spacing to the abstract there. The abstract writer leaves the
# cuts out, and the top's router put V4 cuts on the pins' wires inside the block, 33 nm from the block's
# own (sign-off's DRC). M8 carries only the block's straps, which the top does not join.
X8_201_COVERED := M1,M2,M3,M6,M7,M8,V1,V2,V3,V4,V5,V6,V7,V8
LEF_COVER := python3 scripts/lef_cover.py

$(X8_201_VIEWS)/ifs.lef: $(X8_201_VIEWS)/ifs.lef.mended scripts/lef_cover.py
	$(LEF_COVER) cover $< $@ --layers $(X8_201_COVERED)

# LEF CHECK
# The abstract written here must be release 2.0's LEF exactly. The mended LEF must have no obstruction on
# or touching a pin shape, each pin's port must be its own wire on its layer, outside the bands and the
# cleared wires the obstructions must be those of release 2.0's LEF less the 66 M9 straps, and within them
# exactly the exact metal, as obstructions or as ports.
X8_201_LEF_CHECK = $(LEF_OBSTRUCTIONS) check --reference $(X8)/views/ifs.lef --exact $(X8_201_VIEWS)/ifs.lef.exact \
  --band $(X8_201_BAND) --tech $(X8_201_TECH) --dropped M9=66

x8-201-lef-check: x8-views-2.0.1
	mkdir -p $(X8_201_CHECKS)
	cmp $(X8_201_VIEWS)/ifs.lef.abstract $(X8)/views/ifs.lef
	$(X8_201_LEF_CHECK) $(X8_201_VIEWS)/ifs.lef.mended >$(X8_201_CHECKS)/lef.txt || (cat $(X8_201_CHECKS)/lef.txt; exit 1)
	cat $(X8_201_CHECKS)/lef.txt
	$(LEF_COVER) check $(X8_201_VIEWS)/ifs.lef --reference $(X8_201_VIEWS)/ifs.lef.mended --layers $(X8_201_COVERED) \
	  >$(X8_201_CHECKS)/cover.txt || (cat $(X8_201_CHECKS)/cover.txt; exit 1)
	cat $(X8_201_CHECKS)/cover.txt

# The check is seen to fail on release 2.0's LEF, on the abstract with only the pin shapes cut out of its
# obstructions, and on a LEF mended without clearance, whose pin wires end against grown obstructions; the
# cover check on the mended LEF before its layers are covered.
# The script is seen to fail on a LEF cut short inside its obstructions.
x8-201-lef-check-fail: x8-views-2.0.1
	mkdir -p $(X8_201_CHECKS)/bad
	! $(LEF_COVER) check $(X8_201_VIEWS)/ifs.lef.mended --reference $(X8_201_VIEWS)/ifs.lef.mended \
	  --layers $(X8_201_COVERED) >$(X8_201_CHECKS)/bad/uncovered.txt
	grep -x 'FAIL M6: [0-9]* obstructions, not the whole block' $(X8_201_CHECKS)/bad/uncovered.txt
	! $(X8_201_LEF_CHECK) $(X8)/views/ifs.lef >$(X8_201_CHECKS)/bad/release-2.0.txt
	grep -x 'OBS shapes on a supply pin: 66' $(X8_201_CHECKS)/bad/release-2.0.txt
	grep -x 'OBS shapes on a signal pin: [1-9][0-9]*' $(X8_201_CHECKS)/bad/release-2.0.txt
	grep -m1 '^FAIL ifs OBS M9 .* supply pin shape' $(X8_201_CHECKS)/bad/release-2.0.txt
	grep '^LEF OBS CHECK FAIL' $(X8_201_CHECKS)/bad/release-2.0.txt
	$(LEF_OBSTRUCTIONS) mend $(X8_201_VIEWS)/ifs.lef.abstract $(X8_201_CHECKS)/bad/pins.lef
	! $(X8_201_LEF_CHECK) $(X8_201_CHECKS)/bad/pins.lef >$(X8_201_CHECKS)/bad/pins.txt
	grep -x 'OBS shapes on a supply pin: 0' $(X8_201_CHECKS)/bad/pins.txt
	grep -m1 '^FAIL ifs OBS M[45] .* signal pin shape' $(X8_201_CHECKS)/bad/pins.txt
	grep -m1 ' in a changed area that the exact abstract lacks' $(X8_201_CHECKS)/bad/pins.txt
	grep -m1 ' missing from the port' $(X8_201_CHECKS)/bad/pins.txt
	grep '^LEF OBS CHECK FAIL' $(X8_201_CHECKS)/bad/pins.txt
	$(LEF_OBSTRUCTIONS) mend $(X8_201_VIEWS)/ifs.lef.abstract $(X8_201_CHECKS)/bad/bare.lef \
	  --exact $(X8_201_VIEWS)/ifs.lef.exact --band $(X8_201_BAND) --tech $(X8_201_TECH) --clearance 0
	! $(X8_201_LEF_CHECK) $(X8_201_CHECKS)/bad/bare.lef >$(X8_201_CHECKS)/bad/bare.txt
	grep -x 'OBS shapes on a signal pin: [1-9][0-9]*' $(X8_201_CHECKS)/bad/bare.txt
	grep -m1 '^FAIL ifs OBS M[45] .* signal pin shape' $(X8_201_CHECKS)/bad/bare.txt
	grep '^LEF OBS CHECK FAIL' $(X8_201_CHECKS)/bad/bare.txt
	sed '/^  OBS/q' $(X8)/views/ifs.lef >$(X8_201_CHECKS)/bad/cut.lef
	! $(LEF_OBSTRUCTIONS) mend $(X8_201_CHECKS)/bad/cut.lef $(X8_201_CHECKS)/bad/cut.mended.lef \
	  2>$(X8_201_CHECKS)/bad/cut.txt
	grep 'file ends inside OBS' $(X8_201_CHECKS)/bad/cut.txt

# TIMING VIEWS
# Each mode's SDC with its RESETS section rewritten: rst_n is timed as an input of clk with the
# descriptors' budget, ring_rst_n as an input of ring_clk with the ring's, and neither keeps a hold false
# path. The view SDCs and models are then written from it as the HAND-OFF VIEWS rules write release 2.0's.
X8_201_MODES := $(X8_201)/modes
X8_201_RESETS := --reset rst_n=clk:500 --reset ring_rst_n=ring_clk:4000

$(X8_201_MODES)/%.sdc: constraints/%.sdc scripts/clocked_resets.py
	mkdir -p $(@D)
	python3 scripts/clocked_resets.py $< $@ $(X8_201_RESETS)

define x8_201_view_sdc
$(X8_201_VIEWS)/ifs_$(1)_%.sdc: $(X8_RESULTS)/6_final.odb $(X8_201_VIEWS)/ifs_%.spef $(X8_201_MODES)/$(1).sdc \
  flow/write_view_sdc.tcl $(IFS_TIMER_SETTINGS)
	IFS_IN=$$< IFS_MODE_SDC=$(X8_201_MODES)/$(1).sdc IFS_PARASITICS=$(X8_201_VIEWS)/ifs_$$*.spef IFS_CORNER=$$* \
	  IFS_LIBS="$$(CORNER_LIBS_$$*)" IFS_OUT=$$@ $$(PNR_RUN) flow/write_view_sdc.tcl >$$@.log 2>&1 || (tail $$@.log; exit 1)
	grep '^MEAN' $$@.log
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call x8_201_view_sdc,$(mode))))

$(foreach mode,$(VIEW_MODES),$(X8_201_VIEWS)/ifs_$(mode).sdc): $(X8_201_VIEWS)/ifs_%.sdc: $(X8_201_VIEWS)/ifs_%_slow.sdc
	cp $< $@

$(foreach pair,$(VIEW_PAIRS),$(X8_201_VIEWS)/ifs_$(pair).lib): $(X8_201_VIEWS)/ifs_%.lib: $(X8_RESULTS)/6_final.odb \
  $(X8_201_VIEWS)/ifs_%.sdc flow/write_views.tcl $(IFS_TIMER_SETTINGS)
	grep -v set_driving_cell $(X8_201_VIEWS)/ifs_$*.sdc >$(X8_201_VIEWS)/ifs_$*.model.sdc
	IFS_IN=$< IFS_LIB=$@ IFS_LIB_NAME=ifs_$* IFS_SDC=$(X8_201_VIEWS)/ifs_$*.model.sdc \
	  IFS_PARASITICS=$(X8_201_VIEWS)/ifs_$(call view_corner,$*).spef IFS_LIBS="$(CORNER_LIBS_$(call view_corner,$*))" \
	  $(PNR_RUN) flow/write_views.tcl >$@.log 2>&1 || (tail $@.log; exit 1)

# VIEW SDC CHECK
# As views-check, with the rewritten mode SDC standing for the block's own, since the block's own leaves
# the reset ports untimed for hold and would differ from the view SDC at them by design. The rewrite itself
# is held apart: the view SDCs must be release 2.0's line for line outside the RESETS section.
X8_201_VIEW_CHECK := $(X8_201)/view-check

x8-201-views-check: $(foreach pair,$(VIEW_PAIRS),$(X8_201_VIEW_CHECK)/$(pair).txt)
	@cat $^
	for pair in $(VIEW_PAIRS); do \
	  diff <(sed '/^# RESETS/,/^$$/d' $(X8)/views/ifs_$$pair.sdc) <(sed '/^# RESETS/,/^$$/d' $(X8_201_VIEWS)/ifs_$$pair.sdc) \
	    >/dev/null || { echo "FAIL: ifs_$$pair.sdc differs from release 2.0's outside RESETS"; exit 1; }; \
	done; echo "every view SDC is release 2.0's outside RESETS"

$(X8_201_VIEW_CHECK)/%.txt: $(X8_201_VIEWS)/ifs_%.sdc $(X8_201_VIEWS)/ifs.v $(X8_RESULTS)/6_final.odb \
  $(addprefix $(X8_201_MODES)/,$(addsuffix .sdc,$(VIEW_MODES))) flow/check_view_sdc.tcl flow/report_mode_slack.tcl \
  scripts/compare_slack.py $(IFS_TIMER_SETTINGS)
	mkdir -p $(@D)
	IFS_IN=$(X8_RESULTS)/6_final.odb IFS_SDC=$(X8_201_MODES)/$(call view_mode,$*).sdc IFS_MODE=$(call view_mode,$*) \
	  IFS_CORNER=$(call view_corner,$*) IFS_LIBS="$(CORNER_LIBS_$(call view_corner,$*))" \
	  IFS_PARASITICS=$(X8_201_VIEWS)/ifs_$(call view_corner,$*).spef IFS_OUT=$(@D)/$*.flow.txt \
	  $(PNR_RUN) flow/report_mode_slack.tcl >$(@D)/$*.flow.log 2>&1 || (tail $(@D)/$*.flow.log; exit 1)
	printf '%s\n' "set view_liberty {$(CORNER_LIBS_$(call view_corner,$*))}" "set view_netlist $(abspath $(X8_201_VIEWS)/ifs.v)" \
	  "set view_parasitics $(abspath $(X8_201_VIEWS)/ifs_$(call view_corner,$*).spef)" \
	  "set view_sdc $(abspath $<)" "set view_mode $(call view_mode,$*)" "set view_corner $(call view_corner,$*)" \
	  "set view_report $(abspath $(@D)/$*).view.txt" "set view_timer_settings {$(IFS_TIMER_SETTINGS)}" \
	  "source $(CURDIR)/flow/check_view_sdc.tcl" >$(@D)/$*.tcl
	env -i $(PNR_RUN) $(@D)/$*.tcl >$(@D)/$*.view.log 2>&1 || \
	  (cat $(@D)/$*.view.txt; tail -3 $(@D)/$*.view.log; exit 1)
	python3 scripts/compare_slack.py $(@D)/$*.flow.txt $(@D)/$*.view.txt >$@.tmp || (cat $@.tmp; exit 1)
	mv $@.tmp $@

# RESET ARCS OF THE MODELS
# Every model of release 2.0.1 must hold a setup and a hold check at both reset pins. Release 2.0's are
# seen to fail, having setup checks alone there.
MODEL_ARCS = IFS_PINS="rst_n ring_rst_n" IFS_ROLES="setup hold" $(PNR_RUN) scripts/model_arcs.tcl

x8-201-model-arcs: x8-views-2.0.1 scripts/model_arcs.tcl
	mkdir -p $(X8_201_CHECKS)/bad
	IFS_MODELS="$(foreach pair,$(VIEW_PAIRS),$(X8_201_VIEWS)/ifs_$(pair).lib)" IFS_OUT=$(X8_201_CHECKS)/model_arcs.txt \
	  $(MODEL_ARCS) >$(X8_201_CHECKS)/model_arcs.log 2>&1 || (cat $(X8_201_CHECKS)/model_arcs.txt; exit 1)
	cat $(X8_201_CHECKS)/model_arcs.txt
	! IFS_MODELS="$(foreach pair,$(VIEW_PAIRS),$(X8)/views/ifs_$(pair).lib)" IFS_OUT=$(X8_201_CHECKS)/bad/model_arcs.txt \
	  $(MODEL_ARCS) >$(X8_201_CHECKS)/bad/model_arcs.log 2>&1
	cat $(X8_201_CHECKS)/bad/model_arcs.txt
	test $$(grep -c '^FAIL .* no hold check' $(X8_201_CHECKS)/bad/model_arcs.txt) -eq $(words $(VIEW_PAIRS) $(VIEW_PAIRS))

# PACKAGE
$(eval $(call package_rules,2.0.1,$(X8_201),x8-views-2.0.1))

# SIGN-OFF
x8-201-signoff-run: x8-src package-2.0.1
	$(X8_MAKE) final
	signoff run signoff/ifs_x8_201.toml --out build/signoff/ifs_x8_201

X8_201_TARGETS = package-check-2.0.1 package-check-fail-2.0.1 x8-201-lef-check x8-201-lef-check-fail \
  x8-201-views-check x8-201-model-arcs x8-201-signoff-run
