include = "signoff/ifs.limits.toml"
design = "build/eco2/src/design.json"

# Release 1.4: the single-filter search made in release 1.3's spare cells and metal. The synthesis named
# here is the patched RTL's, resynthesised with release 1.2's script and settings; the layout is release
# 1.3's routed database with rewired spares (flow/eco2.tcl).
[files]
synth = "build/eco2/flow/synth/ifs.v"
def = "build/eco2/flow/results/asap7/ifs/base/6_final.def"
gds = "build/eco2/flow/results/asap7/ifs/base/6_final.gds"

# FROZEN
# Release 1.3's base layers are taken as on masks: the same cells, fill included, in the same places, the
# same outline, ports, pin shapes and pin order, the same clock tree, and the supply layers untouched.
[frozen]
start = "build/spares/flow/results/asap7/ifs/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
except = ["spare_21_15"]
reason = "release 1.4 is a metal-only change on release 1.3's masks: wells, implants, active, gates and contacts, the cells and fill that they draw, and the supply straps on M8 and M9 with their vias must be release 1.3's. The spare flip-flop that becomes CTRL bit 1 takes its clock from a leaf net of the tree, so the tree gains that one sink"

# GOALS
# A metal-only change adds, removes, resizes and moves no cell.

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 184       # twice the 92 nets whose pins flow/eco2_map.txt changes (33 new nets; 39 released nets that the new gates read or whose pins move, the clock leaf and scan nets among them; 20 tie nets that lose pins); the router may reroute neighbours it rips up

[[goal]]
figure = "period_ns"
max = 0.8334     # the 1.2 GHz grade of release 1.3 (833.3 ps), which the change must not slow down

[[goal]]
figure = "pair_cycles_single_filter"
value = "bench_cycles_per_pair_single * bench_lanes / 4"
min = 1117.2     # the same 2% of 1,140 cycles as the two-filter search
max = 1162.8

[[rebuilt]]
committed = "handoff/1.4/*.lef.gz"
built = "build/eco2/package/*.lef.gz"

[[rebuilt]]
committed = "handoff/1.4/*.sdc"
built = "build/eco2/package/*.sdc"

[[rebuilt]]
committed = "handoff/1.4/*.lib.gz"
built = "build/eco2/package/*.lib.gz"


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
