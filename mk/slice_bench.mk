# THE TOP'S BENCH
# build/slice/src is the eight-lane copy with the top's RTL added and the top's bench, tb/ifs_slice_tb.sv,
# made from the block's by slice/tb.patch. The bench runs sign-off's twelve runs through ifs_slice on the
# block's vectors, with the probes of the nets between the top and the block (IFS_SLICE_PROBES) that time
# both resets on that side too. The stage check drives a standalone ifs_slice_stage at each of the top's
# widths, and must fail on a copy whose input ready also falls whenever its output is valid.
SLICE_SRC := build/slice/src
SLICE_BENCH := build/slice/bench
SLICE_STAGE_RATE := build/slice/stage-rate
SLICE_TB_PATCH := slice/tb.patch
SLICE_TOP_RTL := $(shell grep -v -e '^\s*$$' -e '^\s*\#' slice/rtl/files.f 2>/dev/null)
SLICE_BENCH_MODELS = lp/cells/ICGx4_ASAP7_75t_L.sv $(SLICE_SRC)/tb/cells/ICGx1_ASAP7_75t_L.sv \
  $(SLICE_SRC)/tb/models/fakeram7_128x64.sv $(SLICE_SRC)/tb/models/fakeram_256x128.sv
slice_comma := ,
SLICE_BENCH_RUNS := $(subst $(slice_comma),+,$(ECO2_BENCH_RUNS))
slice_bench_tests = $(subst +,$(slice_comma),$(1))

.PHONY: slice-src slice-bench slice-stage-rate slice-stage-rate-fail $(addprefix slice-bench-,$(SLICE_BENCH_RUNS))
slice-src: $(SLICE_SRC)/files.f

# The file lists are written last, so that a copy whose patch failed is made again.
$(SLICE_SRC)/files.f: $(X8_SRC)/design.json $(call digest,slice_src,$(SLICE_TB_PATCH) slice/rtl/files.f $(SLICE_TOP_RTL))
	rm -rf $(SLICE_SRC) && mkdir -p $(SLICE_SRC)
	cp -r $(X8_SRC)/rtl $(X8_SRC)/tb $(X8_SRC)/model $(X8_SRC)/tests $(SLICE_SRC)/
	cp $(SLICE_TOP_RTL) $(SLICE_SRC)/rtl/
	cp $(SLICE_SRC)/tb/ifs_tb.sv $(SLICE_SRC)/tb/ifs_slice_tb.sv
	patch -p1 -s -N -d $(SLICE_SRC) -i $(CURDIR)/$(SLICE_TB_PATCH)
	grep -q '^module ifs_slice_tb;' $(SLICE_SRC)/tb/ifs_slice_tb.sv
	{ sed 's|^$(X8_SRC)/|$(SLICE_SRC)/|' $(X8_SRC)/rtl/files.f; \
	  printf '$(SLICE_SRC)/rtl/%s\n' $(notdir $(SLICE_TOP_RTL)); } >$(SLICE_SRC)/rtl/files.f
	{ cat $(SLICE_SRC)/rtl/files.f; printf '%s\n' $(SLICE_BENCH_MODELS) $(SLICE_SRC)/tb/ifs_slice_tb.sv; } >$@

# BENCH RUNS
# Each run passes on its last line, BENCH PASS, as at sign-off. The summary gives every run's verdict, the
# figures and the reset edges of the two reset runs.
slice-bench: $(addprefix slice-bench-,$(SLICE_BENCH_RUNS))
	@for run in $(SLICE_BENCH_RUNS); do printf '%-76s %s\n' "$$run" "$$(tail -1 $(SLICE_BENCH)/$$run/sim.log)"; done
	@grep -h '^FIGURE' $(addsuffix /sim.log,$(addprefix $(SLICE_BENCH)/,$(SLICE_BENCH_RUNS)))
	@grep -h -e '^core reset [0-9]*, [0-9]* edges low' $(SLICE_BENCH)/core_reset/sim.log
	@grep -h -m3 -e '^ring reset [0-9]*, [0-9]* edges low' $(SLICE_BENCH)/ring_reset/sim.log
	@for run in $(SLICE_BENCH_RUNS); do tail -1 $(SLICE_BENCH)/$$run/sim.log | grep -qx 'BENCH PASS' || exit 1; done
	@grep -qx 'FIGURE lanes 8' $(SLICE_BENCH)/workload/sim.log
	@grep -q '^FIGURE cycles_per_pair_single ' $(SLICE_BENCH)/$(lastword $(SLICE_BENCH_RUNS))/sim.log

$(addprefix slice-bench-,$(SLICE_BENCH_RUNS)): slice-bench-%: $(SLICE_SRC)/files.f
	rm -rf $(SLICE_BENCH)/$* && mkdir -p $(SLICE_BENCH)/$*
	cp $(SLICE_SRC)/files.f $(SLICE_BENCH)/$*/files.f
	$(call top_sim,$(SLICE_BENCH)/$*,ifs_slice_tb,-D IFS_SLICE_PROBES +test=$(call slice_bench_tests,$*) \
	  +cases=$(X8_SRC)/tests/cases) || (tail -20 $(SLICE_BENCH)/$*/sim.log; exit 1)

# STAGE RATE
slice-stage-rate: slice/rtl/ifs_slice_stage.sv slice/tb/ifs_stage_rate_tb.sv
	rm -rf $(SLICE_STAGE_RATE)/stage && mkdir -p $(SLICE_STAGE_RATE)/stage
	printf '%s\n' $^ >$(SLICE_STAGE_RATE)/stage/files.f
	$(call top_sim,$(SLICE_STAGE_RATE)/stage,ifs_stage_rate_tb,) || (tail -20 $(SLICE_STAGE_RATE)/stage/sim.log; exit 1)
	grep -e ' beats ' -e '^STAGE RATE' $(SLICE_STAGE_RATE)/stage/sim.log
	grep -qx 'STAGE RATE PASS' $(SLICE_STAGE_RATE)/stage/sim.log

# A stage whose input ready is also low while its output is valid passes a beat every other cycle. Its
# data stays right, so only the full-rate timing fails.
slice_stage_bubble := s/^\( *in_ready <= \)1'b1;/\1!(skid_valid | take);/
slice_stage_bubble_message := ^ERROR desc: full rate: beat 1 taken at the input at edge [0-9]*, expected [0-9]* (the source never stalls)$$

slice-stage-rate-fail: slice/rtl/ifs_slice_stage.sv slice/tb/ifs_stage_rate_tb.sv
	rm -rf $(SLICE_STAGE_RATE)/bubble && mkdir -p $(SLICE_STAGE_RATE)/bubble
	sed "$(slice_stage_bubble)" slice/rtl/ifs_slice_stage.sv >$(SLICE_STAGE_RATE)/bubble/ifs_slice_stage.sv
	! cmp -s slice/rtl/ifs_slice_stage.sv $(SLICE_STAGE_RATE)/bubble/ifs_slice_stage.sv
	printf '%s\n' $(SLICE_STAGE_RATE)/bubble/ifs_slice_stage.sv slice/tb/ifs_stage_rate_tb.sv \
	  >$(SLICE_STAGE_RATE)/bubble/files.f
	! $(call top_sim,$(SLICE_STAGE_RATE)/bubble,ifs_stage_rate_tb,)
	grep -m1 '$(slice_stage_bubble_message)' $(SLICE_STAGE_RATE)/bubble/sim.log
	grep -e '^desc: ' -e '^STAGE RATE' $(SLICE_STAGE_RATE)/bubble/sim.log
	grep -qx 'STAGE RATE FAIL ([0-9]* errors)' $(SLICE_STAGE_RATE)/bubble/sim.log
	! grep -q ' random stalls: beat ' $(SLICE_STAGE_RATE)/bubble/sim.log
