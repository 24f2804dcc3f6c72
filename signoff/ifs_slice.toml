include = "signoff/ifs_slice.limits.toml"
design = "slice/design.json"
cells = 3000     # the top's first synthesis, 2,645 cells with the block as one (runs/slice-1.rst), rounded up

# The top ifs_slice, release 2.1's block as u_ifs with the register stages of its neighbours (runs/slice-1.rst,
# runs/slice-2.rst). The block is a hardened macro of its release 2.1 views and GDS; its own run on the same
# GDS and RTL is signoff/ifs_x8_21.toml.
[files]
synth = "build/slice/synth/ifs.v"
def = "build/slice/flow/results/asap7/ifs_slice/base/6_final.def"
gds = "build/slice/flow/results/asap7/ifs_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice_shift.sdc"]

# MACROS
# The block's Liberty is its functional model at each corner: sign-off takes one model a corner, not one a
# mode, so shift mode times the block's scan ports through the functional model, which has no scan arcs.
[[macro]]
name = "ifs"
lef = "build/slice/views/ifs.lef"
gds = "build/x8/release-2.1/flow/results/asap7/ifs/base/6_final.gds"
lib = { slow = "build/slice/views/ifs_func_slow.lib", typical = "build/slice/views/ifs_func_typical.lib", fast = "build/slice/views/ifs_func_fast.lib" }
report = "build/signoff/ifs_x8_21/report.json"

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
reason = "the top's flops are swapped to scan flops after the floorplan and chained on bits 16 and 17 after global placement; the RTL ties those scan outputs low, and the block's chains are inside its GDS"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.meta"]
modes = ["func"]
reason = "core reset port, asserted asynchronously, into the top's ifs_reset_sync in the clk domain"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.meta"]
modes = ["func"]
reason = "ring reset port, asserted asynchronously, into the top's ifs_reset_sync in the ring_clk domain"

# MUTANTS AND COVERAGE
# Held to the top's own modules. The block's modules are drawn and covered by the block's own run
# (signoff/ifs_x8_21.toml) on the same RTL. Keeping the block out of the draw keeps every module under it
# out too; its clock gates and memory wrappers have no line or branch of their own to exclude.
[[mutants.keep]]
module = "ifs"
reason = "the hardened block, whose own run draws its mutants on the same RTL"

[[mutants.keep]]
module = "ifs_reset_sync"
reason = "the block's reset synchroniser, which the top uses as it stands; the block's own run draws its mutants"

[[coverage.exclude]]
module = "ifs"
reason = "the block's module; the block's own run covers it"

[[coverage.exclude]]
module = "ifs_cdc_handshake"
reason = "the block's module; the block's own run covers it"

[[coverage.exclude]]
module = "ifs_coef_rom"
reason = "the block's module; the block's own run covers it"

[[coverage.exclude]]
module = "ifs_cost"
reason = "the block's module; the block's own run covers it"

[[coverage.exclude]]
module = "ifs_curve"
reason = "the block's module; the block's own run covers it"

[[coverage.exclude]]
module = "ifs_desc_queue"
reason = "the block's module; the block's own run covers it"

[[coverage.exclude]]
module = "ifs_hfilt"
reason = "the block's module; the block's own run covers it"

[[coverage.exclude]]
module = "ifs_loader"
reason = "the block's module; the block's own run covers it"

[[coverage.exclude]]
module = "ifs_ref_align"
reason = "the block's module; the block's own run covers it"

[[coverage.exclude]]
module = "ifs_regs"
reason = "the block's module; the block's own run covers it"

[[coverage.exclude]]
module = "ifs_reset_sync"
reason = "the block's module; the block's own run covers it"

[[coverage.exclude]]
module = "ifs_resid"
reason = "the block's module; the block's own run covers it"

[[coverage.exclude]]
module = "ifs_result"
reason = "the block's module; the block's own run covers it"

[[coverage.exclude]]
module = "ifs_ring_node"
reason = "the block's module; the block's own run covers it"

[[coverage.exclude]]
module = "ifs_seq"
reason = "the block's module; the block's own run covers it"

[[coverage.exclude]]
module = "ifs_stats"
reason = "the block's module; the block's own run covers it"

[[coverage.exclude]]
module = "ifs_sync"
reason = "the block's module; the block's own run covers it"

[[coverage.exclude]]
module = "ifs_vfilt"
reason = "the block's module; the block's own run covers it"
