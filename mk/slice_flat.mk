# FLAT TIMING OF THE TOP
# The top's final netlist with the block's own netlist and wires under u_ifs, one mode and corner a session,
# and the same top with the block as its Liberty model of that mode and corner. The slack at each of the
# block's pins is compared between the two. The block's netlist and SPEF come from release 2.1's views and
# are named in the recipes only, as in the top's other checks. The top's final database and netlist are
# followed by their digest, so that no target here can start a layout of the top or the block either.
SLICE_FLAT := $(SLICE)/flat
SLICE_FLAT_PAIRS := $(VIEW_PAIRS)
SLICE_FLAT_TOP := $(SLICE_RESULTS)/6_final.v
SLICE_FLAT_LAYOUT := $(call digest,slice_flat_layout,$(SLICE_RESULTS)/6_final.odb $(SLICE_FLAT_TOP))
SLICE_FLAT_INPUTS := flow/slice_flat.tcl $(IFS_TIMER_SETTINGS)
SLICE_FLAT_LIMITS := IFS_INSERTION_MAX=350 IFS_SKEW_MAX=80
SLICE_FLAT_COMPARE := python3 scripts/compare_boundary.py
SLICE_FLAT_FAILS := $(SLICE_FLAT)/bad

$(SLICE_FLAT)/% slice-flat slice-flat-fail slice-flat-fail-% slice-flat-2.0 slice-flat-2.0.1: THREADS = 4

# $(1) mode and corner, $(2) block: the Liberty model, or empty for the block's netlist, $(3) block SPEF,
# $(4) stem of the reports, $(5) the block's netlist if not release 2.1's
slice_flat_run = IFS_MODE=$(call view_mode,$(1)) IFS_CORNER=$(call view_corner,$(1)) \
  IFS_SDC=constraints/slice_$(call view_mode,$(1)).sdc IFS_LIBS="$(CORNER_LIBS_$(call view_corner,$(1)))" \
  IFS_NETLIST=$(SLICE_FLAT_TOP) IFS_PARASITICS=$(SLICE_FLAT)/ifs_slice_$(call view_corner,$(1)).spef \
  IFS_BLOCK_LIB=$(2) IFS_BLOCK_NETLIST=$(or $(5),$(X8_21_VIEWS)/ifs.v) IFS_BLOCK_PARASITICS=$(3) \
  IFS_OUT=$(4).txt.tmp IFS_PINS=$(4).pins $(PNR_RUN) flow/slice_flat.tcl >$(4).log 2>&1

.PHONY: slice-flat slice-flat-fail
slice-flat: $(foreach pair,$(SLICE_FLAT_PAIRS),$(SLICE_FLAT)/flat_$(pair).txt $(SLICE_FLAT)/liberty_$(pair).txt) \
  $(SLICE_FLAT)/clock_slow.txt $(SLICE_FLAT)/clock_fast.txt scripts/compare_boundary.py
	@cat $(SLICE_FLAT)/clock_slow.txt $(SLICE_FLAT)/clock_fast.txt
	$(SLICE_FLAT_COMPARE) compare --flat $(SLICE_FLAT) --liberty $(SLICE_FLAT) --views $(SLICE_VIEWS) \
	  --pairs $(SLICE_FLAT_PAIRS) >$(SLICE_FLAT)/boundary.txt; status=$$?; cat $(SLICE_FLAT)/boundary.txt; exit $$status

# TOP WIRES
$(SLICE_FLAT)/ifs_slice_%.spef: $(SLICE_FLAT_LAYOUT) flow/write_views.tcl
	mkdir -p $(@D)
	IFS_IN=$(SLICE_RESULTS)/6_final.odb IFS_SPEF=$@ IFS_PLATFORM=$(ASAP7) $(PNR_RUN) flow/write_views.tcl >$@.log 2>&1 || \
	  (tail $@.log; exit 1)

# FLAT AND LIBERTY RUNS
# The functional runs at the slow and fast corners also give the clock's arrival at every sink.
# $(1) mode and corner
define slice_flat_rules
$(SLICE_FLAT)/flat_$(1).txt: $(SLICE_FLAT_LAYOUT) $(SLICE_FLAT)/ifs_slice_$(call view_corner,$(1)).spef \
  constraints/slice_$(call view_mode,$(1)).sdc $(SLICE_FLAT_INPUTS)
	$(SLICE_FLAT_LIMITS) $(if $(filter func_slow func_fast,$(1)),IFS_CLOCK_OUT=$(SLICE_FLAT)/clock_$(call view_corner,$(1)).txt)\
	  $$(call slice_flat_run,$(1),,$(X8_21_VIEWS)/ifs_$(call view_corner,$(1)).spef,$(SLICE_FLAT)/flat_$(1)) || \
	  (cat $$@.tmp; tail -3 $(SLICE_FLAT)/flat_$(1).log; exit 1)
	mv $$@.tmp $$@

endef

# $(1) mode and corner, $(2) folder of the reports, $(3) model
define slice_liberty_rules
$(2)/liberty_$(1).txt: $(SLICE_FLAT_LAYOUT) $(3) $(SLICE_FLAT)/ifs_slice_$(call view_corner,$(1)).spef \
  constraints/slice_$(call view_mode,$(1)).sdc $(SLICE_FLAT_INPUTS)
	mkdir -p $(2)
	$$(call slice_flat_run,$(1),$(3),,$(2)/liberty_$(1)) || (cat $$@.tmp; tail -3 $(2)/liberty_$(1).log; exit 1)
	mv $$@.tmp $$@

endef

$(foreach pair,$(SLICE_FLAT_PAIRS),$(eval $(call slice_flat_rules,$(pair))))
$(foreach pair,$(SLICE_FLAT_PAIRS),\
  $(eval $(call slice_liberty_rules,$(pair),$(SLICE_FLAT),$(SLICE_VIEWS)/ifs_$(pair).lib)))

$(SLICE_FLAT)/clock_%.txt: $(SLICE_FLAT)/flat_func_%.txt
	test -s $@

# THE MODELS OF RELEASES 2.0 AND 2.0.1
# The same top with release 2.0's block in u_ifs (its netlist and SPEF, which release 2.0.1 hands over
# unchanged), flat, against the models of the packages handoff/2.0 and handoff/2.0.1, which describe that
# netlist. Release 2.0's models have no hold check at rst_n and ring_rst_n (DR-60): slice-flat-2.0 passes
# when its comparison fails on those checks, with no path in the Liberty run, and prints the failures
# marked as caught. slice-flat-2.0.1 is the plain comparison of release 2.0.1's models, which DR-61 failed
# at five desc_data inputs in the top of release 2.0.1.
SLICE_FLAT_20 := $(SLICE_FLAT)/release-2.0
SLICE_FLAT_20_RELEASES := 2.0 2.0.1

define slice_flat_20_rules
$(SLICE_FLAT_20)/flat_$(1).txt: $(SLICE_FLAT_LAYOUT) $(SLICE_FLAT)/ifs_slice_$(call view_corner,$(1)).spef \
  $(X8_201_VIEWS)/ifs.v $(X8_201_VIEWS)/ifs_$(call view_corner,$(1)).spef constraints/slice_$(call view_mode,$(1)).sdc \
  $(SLICE_FLAT_INPUTS)
	mkdir -p $(SLICE_FLAT_20)
	$(SLICE_FLAT_LIMITS) $$(call slice_flat_run,$(1),,$(X8_201_VIEWS)/ifs_$(call view_corner,$(1)).spef,$(SLICE_FLAT_20)/flat_$(1),$(X8_201_VIEWS)/ifs.v) || \
	  (cat $$@.tmp; tail -3 $(SLICE_FLAT_20)/flat_$(1).log; exit 1)
	mv $$@.tmp $$@

endef

$(foreach pair,$(SLICE_FLAT_PAIRS),$(eval $(call slice_flat_20_rules,$(pair))))
$(foreach release,$(SLICE_FLAT_20_RELEASES),$(foreach pair,$(SLICE_FLAT_PAIRS),\
  $(eval $(call slice_liberty_rules,$(pair),$(SLICE_FLAT_20)/models-$(release),handoff/$(release)/ifs_$(pair).lib.gz))))

# $(1) release
slice_flat_20_inputs = x8-views-2.0.1 $(foreach pair,$(SLICE_FLAT_PAIRS),$(SLICE_FLAT_20)/flat_$(pair).txt \
  $(SLICE_FLAT_20)/models-$(1)/liberty_$(pair).txt) scripts/compare_boundary.py
slice_flat_20_compare = $(SLICE_FLAT_COMPARE) compare --flat $(SLICE_FLAT_20) --liberty $(SLICE_FLAT_20)/models-$(1) \
  --views handoff/$(1) --pairs $(SLICE_FLAT_PAIRS) >$(SLICE_FLAT_20)/models-$(1)/boundary.txt

.PHONY: slice-flat-2.0 slice-flat-2.0.1
slice-flat-2.0: $(call slice_flat_20_inputs,2.0)
	! $(call slice_flat_20_compare,2.0)
	grep -E '^FAIL \S+ (rst_n|ring_rst_n) hold: no path in the Liberty run' $(SLICE_FLAT_20)/models-2.0/boundary.txt \
	  >$(SLICE_FLAT_20)/models-2.0/verdict.txt
	@echo "slice-flat-2.0: release 2.0's models fail against their own block, as they must:"
	@grep -h -e '^FAIL' -e '^BOUNDARY FAIL' $(SLICE_FLAT_20)/models-2.0/boundary.txt | sed 's/^/  caught: /'

slice-flat-2.0.1: $(call slice_flat_20_inputs,2.0.1)
	$(call slice_flat_20_compare,2.0.1); status=$$?; cat $(SLICE_FLAT_20)/models-2.0.1/boundary.txt; exit $$status

# FAILING CASES
# The comparison is seen to fail on a slow functional model whose setup check at one desc_data bit is 20 ps
# short, and on a fast one whose hold check at another is; each bit lies midway in its bus's slack, not at
# its worst. Without the block's SPEF, the flat run is seen to stop on the missing wires, and its pin report
# to fail the comparison as well.
SLICE_FLAT_FAULTS := setup hold wires
slice_flat_pair_setup := func_slow
slice_flat_pair_hold := func_fast
slice_flat_fault = $(SLICE_FLAT_FAILS)/$*/$(1)_$(slice_flat_pair_$*)

.PHONY: $(addprefix slice-flat-fail-,$(SLICE_FLAT_FAULTS))
# The target passes when every case fails as it must; their FAIL lines are printed marked as caught.
slice-flat-fail: $(addprefix slice-flat-fail-,$(SLICE_FLAT_FAULTS))
	@echo "slice-flat-fail: each of the $(words $(SLICE_FLAT_FAULTS)) failing cases failed, as it must:"
	@sed 's/^/  caught: /' $(addsuffix /verdict.txt,$(addprefix $(SLICE_FLAT_FAILS)/,$(SLICE_FLAT_FAULTS)))

slice-flat-fail-setup slice-flat-fail-hold: slice-flat-fail-%: $(SLICE_FLAT)/flat_func_slow.txt $(SLICE_FLAT)/flat_func_fast.txt \
  $(SLICE_VIEWS)/ifs_func_slow.lib $(SLICE_VIEWS)/ifs_func_fast.lib scripts/compare_boundary.py
	rm -rf $(SLICE_FLAT_FAILS)/$* && mkdir -p $(SLICE_FLAT_FAILS)/$*
	$(SLICE_FLAT_COMPARE) cut --pins $(SLICE_FLAT)/flat_$(slice_flat_pair_$*).pins --bus desc_data --check $* --by 20 \
	  $(SLICE_VIEWS)/ifs_$(slice_flat_pair_$*).lib $(call slice_flat_fault,ifs).lib >$(SLICE_FLAT_FAILS)/$*/cut.txt
	cat $(SLICE_FLAT_FAILS)/$*/cut.txt
	$(call slice_flat_run,$(slice_flat_pair_$*),$(call slice_flat_fault,ifs).lib,,$(call slice_flat_fault,liberty))
	mv $(call slice_flat_fault,liberty).txt.tmp $(call slice_flat_fault,liberty).txt
	! $(SLICE_FLAT_COMPARE) compare --flat $(SLICE_FLAT) --liberty $(SLICE_FLAT_FAILS)/$* --views $(SLICE_FLAT_FAILS)/$* \
	  --pairs $(slice_flat_pair_$*) >$(SLICE_FLAT_FAILS)/$*/boundary.txt
	pin=$$(sed -n 's/^cut \(\S*\) .*/\1/p' $(SLICE_FLAT_FAILS)/$*/cut.txt) && \
	  grep -F "FAIL $(slice_flat_pair_$*) $$pin $*: Liberty" $(SLICE_FLAT_FAILS)/$*/boundary.txt | \
	  grep ' above flat ' >$(SLICE_FLAT_FAILS)/$*/verdict.txt

slice-flat-fail-wires: $(SLICE_FLAT)/flat_func_slow.txt $(SLICE_FLAT)/liberty_func_slow.txt scripts/compare_boundary.py
	rm -rf $(SLICE_FLAT_FAILS)/wires && mkdir -p $(SLICE_FLAT_FAILS)/wires
	! $(call slice_flat_run,func_slow,,,$(SLICE_FLAT_FAILS)/wires/flat_func_slow)
	mv $(SLICE_FLAT_FAILS)/wires/flat_func_slow.txt.tmp $(SLICE_FLAT_FAILS)/wires/flat_func_slow.txt
	grep '^FAIL: .* loaded drivers without parasitics' $(SLICE_FLAT_FAILS)/wires/flat_func_slow.txt \
	  >$(SLICE_FLAT_FAILS)/wires/verdict.txt
	! $(SLICE_FLAT_COMPARE) compare --flat $(SLICE_FLAT_FAILS)/wires --liberty $(SLICE_FLAT) --views $(SLICE_VIEWS) \
	  --pairs func_slow >$(SLICE_FLAT_FAILS)/wires/boundary.txt
	grep '^BOUNDARY FAIL' $(SLICE_FLAT_FAILS)/wires/boundary.txt >>$(SLICE_FLAT_FAILS)/wires/verdict.txt
