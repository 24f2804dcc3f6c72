rtl/ifs_pkg.sv
rtl/ifs_sync.sv
rtl/ifs_reset_sync.sv
rtl/ifs_clock_gate.sv
rtl/ifs_sram_256x128.sv
rtl/ifs_sram_128x64.sv
rtl/ifs_desc_queue.sv
rtl/ifs_loader.sv
rtl/ifs_seq.sv
rtl/ifs_coef_rom.sv
rtl/ifs_ref_align.sv
rtl/ifs_hfilt.sv
rtl/ifs_vfilt.sv
rtl/ifs_resid.sv
rtl/ifs_stats.sv
rtl/ifs_curve.sv
rtl/ifs_cost.sv
rtl/ifs_result.sv
rtl/ifs_regs.sv
rtl/ifs_cdc_handshake.sv
rtl/ifs_ring_node.sv
rtl/ifs.sv
