include = "signoff/ifs_x8.limits.toml"
design = "build/x8/src/design.json"

# Release 2.1: release 2.0's layout with a buffer beside each input pin but the clocks (build/x8/release-2.1/flow),
# handed over with views made as release 2.0.1's.
[files]
synth = "build/x8/base/flow/synth/ifs.v"
def = "build/x8/release-2.1/flow/results/asap7/ifs/base/6_final.def"
gds = "build/x8/release-2.1/flow/results/asap7/ifs/base/6_final.gds"

# GOALS

[[goal]]
figure = "die_area_um2"
max = 38200.0    # the outline of runs/x8-1.rst, 38,124.7 um2, rounded up to 100 um2

[[goal]]
figure = "power_mw"
max = 72.0       # about 67 to 68 mW derived for the workload at eight lanes in runs/x8-1.rst

[[goal]]
figure = "macro_power_mw"
max = 42.5       # about 41.3 mW with each macro clocked at its duty at eight lanes; one gate left open fails it

[[goal]]
figure = "leakage_power_mw"
max = 1.35

[[goal]]
figure = "pair_cycles_single_filter"
value = "bench_cycles_per_pair_single * bench_lanes / 4"
min = 1117.2     # the same 2% of 1,140 cycles as the two-filter search, at four lanes
max = 1162.8

[[rebuilt]]
committed = "handoff/2.1/*.lef.gz"
built = "build/x8/release-2.1/package/*.lef.gz"

[[rebuilt]]
committed = "handoff/2.1/*.sdc"
built = "build/x8/release-2.1/package/*.sdc"

[[rebuilt]]
committed = "handoff/2.1/*.lib.gz"
built = "build/x8/release-2.1/package/*.lib.gz"


[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
