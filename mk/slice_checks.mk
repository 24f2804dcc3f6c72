# CHECKS OF THE TOP'S FINAL NETLIST
# The netlist is written from the top's final database, with the block as a cell of the Liberty model that
# the top's synthesis read. The database is followed by its digest, and the block's final netlist and chain
# report are named in the recipes only, so that no target here can start a layout of the top or the block.
SLICE_NETLIST := $(SLICE)/flow/final.v
SLICE_LAYOUT := $(call digest,slice_checks_layout,$(SLICE_RESULTS)/6_final.odb)
SLICE_BLOCK_NETLIST := $(X8_21_VIEWS)/ifs.v
SLICE_BLOCK_LIB := $(SLICE_VIEWS)/ifs_func_slow.lib

$(SLICE_NETLIST): $(SLICE_LAYOUT) flow/write_verilog.tcl
	IFS_IN=$(SLICE_RESULTS)/6_final.odb IFS_OUT=$@ $(PNR_RUN) flow/write_verilog.tcl >$@.log 2>&1 || (tail $@.log; exit 1)

# SCAN SHIFT
# All 18 chains at the top's ports: the block's 16 through u_ifs, traced in the block's netlist against its
# own chain report, and the top's chains 16 (clk) and 17 (ring_clk) against the top's report. The shift
# runs on both netlists linked, with the block's memories watched as in the block's own check.
SLICE_SCAN := $(SLICE_CHECKS)/scan
SLICE_SCAN_REPORT := $(SLICE_REPORTS)/scan_chains.txt
SLICE_BLOCK_SCAN_REPORT := $(CURDIR)/$(X8_BASE_FLOW)/reports/asap7/ifs/base/scan_chains.txt
SLICE_SCAN_TRACE = python3 scripts/slice_scan_shift.py --report $(SLICE_SCAN_REPORT) \
  --block-netlist $(SLICE_BLOCK_NETLIST) --block-report $(SLICE_BLOCK_SCAN_REPORT) --block-instance u_ifs \
  --block-off-chain 'spare_*' --liberty $(PNR_LIBS) --macro-liberty $(MACRO_LIBS) $(SLICE_BLOCK_LIB) \
  --cells $(wildcard tb/cells/*.sv lp/cells/*.sv) --models $(wildcard tb/models/*.sv) \
  --testbench slice/tb/ifs_slice_scan_tb.sv

SLICE_SCAN_INPUTS := scripts/slice_scan_shift.py scripts/scan_shift.py slice/tb/ifs_slice_scan_tb.sv

.PHONY: slice-scan-shift slice-scan-shift-fail slice-scan-shift-run
slice-scan-shift: $(SLICE_NETLIST) $(SLICE_BLOCK_LIB) $(SLICE_SCAN_INPUTS)
	$(SLICE_SCAN_TRACE) --netlist $< --out $(SLICE_SCAN)
	$(call scan_shift_sim,$(SLICE_SCAN),$(SCAN_SEED))

slice-scan-shift-run:
	$(call scan_shift_sim,$(SLICE_SCAN_RUN),$(SCAN_SEED))

# The check is seen to fail on a copy of the top's netlist with chain 17 cut in front of its flop at
# position 100, whose scan input is left open. The trace must stop at the cut, and the shift of the same copy,
# run with the files of the good netlist's trace, must fail chain 17 and pass the other chains and memories.
SLICE_SCAN_CUT := $(SLICE_CHECKS)/scan_cut

slice-scan-shift-fail: $(SLICE_NETLIST) $(SLICE_BLOCK_LIB) $(SLICE_SCAN_INPUTS) scripts/cut_scan_link.py
	rm -rf $(SLICE_SCAN_CUT) && mkdir -p $(SLICE_SCAN_CUT)
	$(SLICE_SCAN_TRACE) --netlist $< --out $(SLICE_SCAN_CUT)/sim >$(SLICE_SCAN_CUT)/good.txt || \
	  (cat $(SLICE_SCAN_CUT)/good.txt; exit 1)
	python3 scripts/cut_scan_link.py --order $(SLICE_SCAN_CUT)/sim/chains.txt --chain 17 --position 100 \
	  $< $(SLICE_SCAN_CUT)/cut.v
	! $(SLICE_SCAN_TRACE) --netlist $(SLICE_SCAN_CUT)/cut.v --out $(SLICE_SCAN_CUT)/trace >$(SLICE_SCAN_CUT)/trace.txt
	grep '^ERROR chain 17: .* reaches nothing$$' $(SLICE_SCAN_CUT)/trace.txt
	sed -i 's|^$(abspath $<)$$|$(abspath $(SLICE_SCAN_CUT))/cut.v|' $(SLICE_SCAN_CUT)/sim/files.f
	grep -qx '$(abspath $(SLICE_SCAN_CUT))/cut.v' $(SLICE_SCAN_CUT)/sim/files.f
	! $(MAKE) --no-print-directory slice-scan-shift-run SLICE_SCAN_RUN=$(SLICE_SCAN_CUT)/sim >$(SLICE_SCAN_CUT)/sim.txt 2>&1
	grep '^chain 17 .* FAIL (' $(SLICE_SCAN_CUT)/sim/sim.log
	test $$(grep -c ' PASS$$' $(SLICE_SCAN_CUT)/sim/sim.log) -eq 26

# EQUIVALENCE
# The top's final netlist against its RTL and the block's reset synchroniser. The block is its Liberty cell
# on both sides, so the proof compares it at its pins, as it does the block's memories.
SLICE_EQUIVALENCE := $(realpath $(SLICE))/checks/equivalence
SLICE_EQUIVALENCE_RTL = $(X8_SRC)/rtl/ifs_reset_sync.sv $(SLICE_RTL)

.PHONY: slice-equivalence slice-equivalence-fail slice-equivalence-copy
slice-equivalence slice-equivalence-copy: TOP := ifs_slice
slice-equivalence slice-equivalence-copy: MACRO_LIBS := $(abspath $(SLICE_BLOCK_LIB))
slice-equivalence: $(SLICE_NETLIST) $(SLICE_BLOCK_LIB)
	$(call equivalence,$(realpath $<),$(SLICE_EQUIVALENCE),$(SLICE_EQUIVALENCE_RTL),$(SLICE_SYNTH))

# The proof is seen to fail on a copy of the netlist whose result stage drives res_data[0] and res_data[1]
# the other way round. It must end not equivalent, with a witness at a port.
SLICE_EQUIVALENCE_FAULT := $(realpath $(SLICE))/checks/equivalence_fault

slice-equivalence-fail: $(SLICE_NETLIST) $(SLICE_BLOCK_LIB)
	rm -rf $(SLICE_EQUIVALENCE_FAULT) $(SLICE_EQUIVALENCE_FAULT).v $(SLICE_EQUIVALENCE_FAULT).log
	mkdir -p $(dir $(SLICE_EQUIVALENCE_FAULT))
	sed -e 's/(res_data\[0\])/(res_data_swapped)/' -e 's/(res_data\[1\])/(res_data[0])/' \
	  -e 's/(res_data_swapped)/(res_data[1])/' $< >$(SLICE_EQUIVALENCE_FAULT).v
	test $$(diff $< $(SLICE_EQUIVALENCE_FAULT).v | grep -c '^>') -eq 2
	! $(MAKE) --no-print-directory slice-equivalence-copy SLICE_EQUIVALENCE_COPY=$(SLICE_EQUIVALENCE_FAULT) \
	  >$(SLICE_EQUIVALENCE_FAULT).log 2>&1
	$(call equivalence_refuted,$(SLICE_EQUIVALENCE_FAULT))

slice-equivalence-copy:
	$(call equivalence,$(SLICE_EQUIVALENCE_COPY).v,$(SLICE_EQUIVALENCE_COPY),$(SLICE_EQUIVALENCE_RTL),$(SLICE_SYNTH))
