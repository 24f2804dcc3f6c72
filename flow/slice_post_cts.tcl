# CLOCK TREE OF THE TOP: AFTER THE TREE IS BUILT
# Each stage net's registers are brought to the block's register arrival at the slow corner: buffers go in
# ahead of the stage's root buffer, one at a time, until the mean arrival at the stage registers lies within
# half a buffer's delay of its target (IFS_STAGE_TARGET_<clock>, ps from the top's clock port). A stage
# clocked ahead of the block's registers would miss hold at the block's inputs at the fast corner.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(IFS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc slice_mean_arrival {clock region} {
  set block [ord::get_db_block]
  set sum 0.0
  set count 0
  set low 1e30
  set high -1e30
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    set group [[$iterm getInst] getGroup]
    if {$group eq "NULL" || [$group getName] ne $region} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e20} { error "no clock arrival at [get_full_name $pin]" }
    set sum [expr {$sum + $arrival}]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
    incr count
  }
  if {!$count} { error "no register of region $region on $clock" }
  return [list [expr {$sum / $count}] $low $high $count]
}

set delay_cell $::env(IFS_STAGE_DELAY_CELL)
foreach entry $::slice_stage_roots {
  lassign $entry clock stage_net root_name
  set region [string range $stage_net [string length ${clock}_] end]
  set target $::env(IFS_STAGE_TARGET_$clock)
  set root [$block findInst $root_name]
  lassign [$root getLocation] rx ry
  set added 0
  set step 0.0
  lassign [slice_mean_arrival $clock $region] mean low high count
  while {$added < 40} {
    if {$target - $mean <= $step / 2} break
    # The new buffer takes the root buffer's input, so the chain grows from the port side.
    set x [expr {double($rx) / $dbu}]
    set y [expr {double($ry) / $dbu + 0.27 * (($added % 4) + 1)}]
    insert_buffer -buffer_cell $delay_cell -load_pins [list $root_name/A] -location [list $x $y] \
      -buffer_name ${clock}_stage_delay_$added -net_name ${clock}_stage_delay_${added}_net
    # The tool may add a suffix to the name given: the new head is the driver of the old head's input.
    set head [[[[$block findInst $root_name] findITerm A] getNet] getFirstOutput]
    set root_name [[$head getInst] getName]
    incr added
    estimate_parasitics -placement
    set before $mean
    lassign [slice_mean_arrival $clock $region] mean low high count
    set step [expr {$mean - $before}]
  }
  puts [format "Clock tree: %s region %s, %d registers, arrival min/mean/max %.1f/%.1f/%.1f ps (target %s), %d delay buffers" \
    $clock $region $count $low $mean $high $target $added]
}
detailed_placement

# Port delays count from the built tree's mean arrival, so the constraints are read again now.
read_sdc $::env(IFS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
