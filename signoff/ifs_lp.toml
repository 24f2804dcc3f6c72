include = "signoff/ifs.limits.toml"
design = "build/lp/src/design.json"

# Release 1.5: release 1.4's function synthesised from its RTL (release 1.1's, 1.4's and 1.5's patches), with
# each SRAM macro clocked through a clock gate of its own, laid out anew at the 1.2 GHz grade's period with
# repairs timed as sign-off times (runs/power-1.rst). Synthesis with release 1.2's script and settings; the
# layout is build/lp/flow, release 1.3's spare groups added to the routed spin of build/lp/base.
[files]
synth = "build/lp/base/flow/synth/ifs.v"
def = "build/lp/flow/results/asap7/ifs/base/6_final.def"
gds = "build/lp/flow/results/asap7/ifs/base/6_final.gds"

# FROZEN
[frozen]
start = "build/eco2/flow/results/asap7/ifs/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.5 is a drop-in for releases 1.1 to 1.4: the same die, the same ports, and the same pin shapes in the same order"

# GOALS

[[goal]]
figure = "period_ns"
max = 0.8334     # the 1.2 GHz grade (833.3 ps) of releases 1.2 to 1.4

[[goal]]
figure = "power_mw"
max = 62.5       # 25% below release 1.4's 83.7 mW on the workload at TT; about 60 mW derived in runs/power-1.rst

[[goal]]
figure = "macro_power_mw"
max = 42.5       # about 41 mW derived with each macro clocked at its duty; one macro left ungated (2.4 to 3.0 mW more) fails it

[[goal]]
figure = "leakage_power_mw"
max = 1.27       # release 1.4's leakage, not to grow

[[goal]]
figure = "cell_area_um2"
max = 6704       # release 1.4's 6,703.5 um2, spares included

[[goal]]
figure = "pair_cycles_single_filter"
value = "bench_cycles_per_pair_single * bench_lanes / 4"
min = 1117.2     # release 1.4's bound: the same 2% of 1,140 cycles as the two-filter search
max = 1162.8

[[rebuilt]]
committed = "handoff/1.5/*.lef.gz"
built = "build/lp/package/*.lef.gz"

[[rebuilt]]
committed = "handoff/1.5/*.sdc"
built = "build/lp/package/*.sdc"

[[rebuilt]]
committed = "handoff/1.5/*.lib.gz"
built = "build/lp/package/*.lib.gz"


[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { IFS_CLK_PERIOD = "833.3" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { IFS_CLK_PERIOD = "833.3" }

# MACROS

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement; the RTL ties scan_out low"

# CROSSINGS
# Only the handshake between clk and ring_clk carries signals across (specification, Clocks, resets and
# crossings). Toggles and hold lines enter two-stage synchronisers; the held words are stable while their
# toggle is in flight and are taken on the synchronised toggle.

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.req_toggle", "u_cdc.req_taken", "u_cdc.rsp_toggle", "u_cdc.rsp_taken", "u_cdc.core_ack",
        "u_cdc.ring_ack", "u_cdc.core_state[0]", "u_cdc.ring_state[0]"]
gated_by = ["u_cdc.core_state[0]", "u_cdc.ring_state[0]", "u_cdc.u_core_ack_sync.q", "u_cdc.u_core_hold_sync.q",
            "u_cdc.u_ring_ack_sync.q", "u_cdc.u_ring_hold_sync.q"]
reason = "request and response toggles, their acknowledgements and the reset hold lines, each into an ifs_sync of two flip-flops; each half's reset handshake (its own state and the other half's synchronised acknowledgement and hold) clears its synchronisers"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.req_op_held", "u_cdc.req_addr_held", "u_cdc.req_data_held"]
reason = "request word held in the ring domain from its toggle until the core has taken it; the core reads it on the synchronised request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.rsp_status_held", "u_cdc.rsp_data_held"]
reason = "response word held in the core domain from its toggle until the ring has taken it; the node reads it on the synchronised response toggle"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.meta"]
modes = ["func"]
reason = "core reset port, asserted asynchronously, into ifs_reset_sync in the clk domain"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.meta"]
modes = ["func"]
reason = "ring reset port, asserted asynchronously, into ifs_reset_sync in the ring_clk domain"
