slice/rtl/ifs_slice_stage.sv
slice/rtl/ifs_slice.sv
