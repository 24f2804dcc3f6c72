# SYNTHESIS
SYNTH_TOOL := gatesyn

# $(1) RTL file list, $(2) SDC, $(3) output folder
define synthesize
$(SYNTH_TOOL) tools/synth.tcl top $(TOP) files $(1) sdc $(2) out $(3) threads $(THREADS) \
  libs "$(SYNTH_LIBS)" macro_libs "$(MACRO_LIBS)" lefs "$(SYNTH_LEFS)" dont_use "$(SYNTH_DONT_USE)" \
  >$(3)/synth.log 2>&1 || (tail -20 $(3)/synth.log; exit 1)
endef

# PLACE AND ROUTE
# The stock flow runs on the router's own binary, which takes OpenROAD's commands.
PNR_TOOL := laypnr
PNR_EXE := $(shell command -v $(PNR_TOOL))
PNR_RUN = $(PNR_EXE) -no_init -threads $(THREADS) -exit

# LAYOUT SETTINGS OF A SPEED GRADE
# LAYOUT_AREA_PER_PERIOD is the area, in %, that 1% of the period is worth to the router's repairs, and
# LAYOUT_EFFORT (normal or high) how many rounds they run. The floorplan hook sources tools/grade.tcl, which
# sets both in the database; unset, the router's defaults stand, as for releases 1.0 and 1.1.
ifdef LAYOUT_AREA_PER_PERIOD
export IFS_ROUTER_SETTINGS := $(CURDIR)/tools/grade.tcl
endif

# The router's wiring check, behind the procedure wiring_faults (tools/wiring.tcl).
export IFS_WIRING_CHECK := $(CURDIR)/tools/wiring.tcl

# EQUIVALENCE
EQUIV_TOOL := eqcheck

# $(1) netlist, $(2) work folder (no symbolic link on its path), $(3) RTL files, $(4) synthesis folder whose
# stages guide the proof; the reference drops the scan outputs and the netlist's copy loses them too, and
# scan_en is held low.
define equivalence
rm -rf $(2) && mkdir -p $(2)/in
$(SYNTH_TOOL) ref --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
  --findings $(2)/in/ref.found -o $(2)/in/ref.v $(3) >$(2)/ref.log 2>&1 || (tail -20 $(2)/ref.log; exit 1)
python3 scripts/drop_port.py --port scan_out $(1) $(2)/in/net.v
cp -r $(4)/stages $(2)/in/stages
printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/net.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: '$(TOP)'" \
  "verilog_design2_top: '$(TOP)'" \
  "liberty_files: [$(shell echo $(PNR_LIBS) $(MACRO_LIBS) | sed 's/ /, /g')]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: [clk, ring_clk]" \
  "control_rule: off" \
  "constants: {scan_en: 0}" \
  "hints: ['in/stages']" \
  "threads: $(THREADS)" \
  "budget_wall_s: 600" \
  "report_json: report.json" \
  "log_file: eqcheck.log" >$(2)/job.yaml
cd $(2) && $(EQUIV_TOOL) --config job.yaml >run.log 2>&1 || (tail -30 run.log; exit 1)
endef

# $(1) work folder of a proof that must fail: passes only if the report refutes the equivalence and gives a
# differing port with a witness. A pass, an undecided proof or a missing or unreadable report fails.
define equivalence_refuted
python3 -c "import json, sys; report = json.load(open(sys.argv[1])); verdict = report['verdict']; \
  shown = [point for point in report['comparison']['differences'] if point.get('witness')]; \
  print('faulted copy:', verdict, *['at %s, frame %s' % (point['candidate'], point['frames']) for point in shown[:1]]); \
  sys.exit(verdict != 'NOT-EQUIVALENT' or not shown)" $(1)/report.json
endef

# VERSIONS
tool-versions:
	@$(SYNTH_TOOL) --version
	@$(PNR_TOOL) --version
	@poppy --version
	@$(EQUIV_TOOL) --version

# SIMULATION
SIM_TOOL := poppy

# $(1) work folder holding files.f, $(2) test: one run of the main testbench with the activity checks of
# the clock gates and the memory reads, which reach into the hierarchy and so are left out of netlist runs.
define activity_sim
$(SIM_TOOL) sim -f $(1)/files.f --top ifs_tb --seed 1 --timescale 1ns/1ps -D IFS_ACTIVITY_CHECKS +test=$(2) \
  >$(1)/sim.log 2>&1
endef

# $(1) work folder holding files.f, $(2) test, $(3) vector folder: one run of the main testbench as
# sign-off runs it, without the activity checks
define bench_sim
$(SIM_TOOL) sim -f $(1)/files.f --top ifs_tb --seed 1 --timescale 1ns/1ps +test=$(2) +cases=$(3) \
  >$(1)/sim.log 2>&1
endef

# $(1) work folder: the four-state reset check of the RTL
define reset_x_sim
mkdir -p $(1)
{ cat $(RTL_LIST); printf '%s\n' tb/cells/ICGx1_ASAP7_75t_L.sv tb/models/fakeram7_128x64.sv \
  tb/models/fakeram_256x128.sv tb/ifs_reset_x_tb.sv; } >$(1)/files.f
$(SIM_TOOL) sim -f $(1)/files.f --top ifs_reset_x_tb --seed 1 >$(1)/sim.log 2>&1 || (tail -20 $(1)/sim.log; exit 1)
grep -q '^RESET-X PASS' $(1)/sim.log || (tail -20 $(1)/sim.log; exit 1)
tail -1 $(1)/sim.log
endef

# $(1) work folder holding files.f, $(2) seed: the shift of every scan chain through the placed netlist.
# The netlist and the cell models carry no time unit, and one thread runs faster than four here.
define scan_shift_sim
$(SIM_TOOL) sim -f $(1)/files.f --top ifs_scan_tb --seed $(2) -nospecify --timescale 1ns/1ps --threads 1 \
  +seed=$(2) >$(1)/sim.log 2>&1 || (grep -e '^chain' -e '^memory' -e '^SCAN' $(1)/sim.log; tail -5 $(1)/sim.log; exit 1)
grep -e '^scan shift' -e '^chain' -e '^memory' -e '^SCAN' $(1)/sim.log
grep -qx 'SCAN PASS' $(1)/sim.log
endef

# SIMULATION OF THE TOP
# $(1) work folder holding files.f, $(2) testbench top, $(3) options and plusargs: one run as bench_sim
# makes it, for the top's benches
define top_sim
$(SIM_TOOL) sim -f $(1)/files.f --top $(2) --seed 1 --timescale 1ns/1ps $(3) >$(1)/sim.log 2>&1
endef
