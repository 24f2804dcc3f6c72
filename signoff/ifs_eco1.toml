include = "signoff/ifs.limits.toml"
design = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/ifs.v"
def = "build/eco/flow/results/asap7/ifs/base/6_final.def"
gds = "build/eco/flow/results/asap7/ifs/base/6_final.gds"

# FROZEN
# Release 1.0's routed layout is the start. Only the gates that fed the 47 rewired data pins and that nothing
# else reads leave it; flow/eco1.tcl lists them in its record, and make eco-checks holds this list to it.
[frozen]
start = "build/flow/results/asap7/ifs/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "dead gates of release 1.0's result-word cones: once the 47 pair and cost flops of the result word take their new cones, nothing reads them, so the ECO removes them"
except = [
  "_43848_", "_43855_", "_43860_", "_43863_", "_43867_", "_43869_", "_43870_", "_43872_", "_43873_",
  "_43876_", "_43877_", "_43881_", "_43882_", "_43884_", "_43885_", "_43886_", "_43887_", "_43888_",
  "_43889_", "_43890_", "_43891_", "_43893_", "_43894_", "_43895_", "_43896_", "_43897_", "_43898_",
  "_43899_", "_43900_", "_43902_", "_43903_", "_43904_", "_43905_", "_43906_", "_43907_", "_43908_",
  "_43909_", "_43911_", "_43912_", "_43913_", "_43914_", "_43915_", "_43917_", "_43918_", "_43919_",
  "_43920_", "_43922_", "_43923_", "_43924_", "_43925_", "_43927_", "_43928_", "_43930_", "_43931_",
  "_43932_", "_43933_", "_43934_", "_43936_", "_43937_", "_43938_", "_43939_", "_43940_", "_43941_",
  "_43942_", "_43944_", "_43945_", "_43946_", "_43947_", "_43948_", "_43949_", "_43950_", "_43951_",
  "_43952_", "_43953_", "_43954_", "_43956_", "_43957_", "_43958_", "_43959_", "_43961_", "_43962_",
  "_43963_", "_43964_", "_43965_", "_43966_", "_43967_", "_43968_", "_43969_", "_43970_", "_43971_",
  "_43972_", "_43974_", "_43975_", "_43977_", "_43978_", "_43980_", "_43981_", "_43982_", "_43983_",
  "rebuffer3621", "rebuffer3622"
]

# GOALS
# Ceilings on the ECO's changes, from the patch's synthesized cone (build/eco/cones/report.txt): 47 data pins
# change, 121 cells of the new cones have no equal in the released layout, 113 released cells are read by
# those pins alone, and 328 nets touch the new cones or the rewired pins.

[[goal]]
figure = "cells_added"
max = 168        # the 121 cone cells, and at most one repair buffer for each of the 47 rewired flops

[[goal]]
figure = "cells_removed"
max = 113        # the released cells that only the 47 rewired data pins read

[[goal]]
figure = "cells_moved"
max = 0          # every released cell is locked while the new cells are placed

[[goal]]
figure = "nets_rerouted"
max = 656        # twice the 328 nets on the cones' pins: the router also reroutes neighbours it rips up

# MODES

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
