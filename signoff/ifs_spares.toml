include = "signoff/ifs.limits.toml"
design = "build/g1g2/src/design.json"

[files]
synth = "build/g1g2/flow/results/asap7/ifs/base/1_2_yosys.v"
def = "build/spares/flow/results/asap7/ifs/base/6_final.def"
gds = "build/spares/flow/results/asap7/ifs/base/6_final.gds"

# FROZEN
# Release 1.3 is release 1.2 with spare cells added in free sites: every released cell keeps its place and
# the clock tree is untouched. Fill is taken out and put back around the spares. The clock tree check counts
# each group's spare flip-flop (spare_G_15, the last cell of the mix in flow/spares.txt) as an added sink,
# although its clock pin is tied low.
[frozen]
start = "build/g1g2/flow/results/asap7/ifs/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*_15"]
reason = "release 1.3 replaces release 1.2 in the same place at the top level with its timing, tree and placement as signed off, so its outline, ports, pin shapes, pin order, cell places and clock tree must not change; the spare flip-flops are new cells whose clock pins sit on tie nets, outside the tree"

# GOALS

[[goal]]
figure = "period_ns"
max = 0.8334     # the 1.2 GHz grade of release 1.2 (833.3 ps), which the spares must not slow down

# HAND-OFF VIEWS
# The committed views of the package equal the ones that the spare layout rebuilds.

[[rebuilt]]
committed = "handoff/1.3/*.lef.gz"
built = "build/spares/package/*.lef.gz"

[[rebuilt]]
committed = "handoff/1.3/*.sdc"
built = "build/spares/package/*.sdc"

[[rebuilt]]
committed = "handoff/1.3/*.lib.gz"
built = "build/spares/package/*.lib.gz"

# MODES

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
