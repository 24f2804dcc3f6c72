# SCAN FLOPS AND STAGE REGIONS
# The regions name the stages' flops, so they are made once the flops are scan flops.
source $::env(IFS_FLOW)/scan_swap.tcl
source $::env(IFS_FLOORPLAN)/regions.tcl
