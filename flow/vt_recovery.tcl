# THRESHOLD RECOVERY ON THE ROUTED DESIGN
# SLVT logic cells go back to LVT on the routed and repaired database, those with the most setup slack at
# the slow corner first, in batches, as long as the worst setup slack keeps IFS_VT_MARGIN ps on the
# extracted wires. LVT and SLVT cells share footprints and pins, so no cell moves and no wire changes; only
# the GDS's implant layers do. Flip-flops, clock cells and cells held by dont_touch (tree, spares) keep
# their threshold, so the clock arrivals stay as built and hold can only gain.
set start_time [clock seconds]
set results $::env(IFS_RESULTS)
set reports $::env(IFS_REPORTS)
set routed $results/5_2_route.odb
set kept $results/5_2_route_pre_vt.odb
set margin $::env(IFS_VT_MARGIN)
set batch_size 200

# DESIGN AND TIMING
source $::env(IFS_TIMER_SETTINGS)
define_corners slow fast
foreach lib $::env(IFS_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(IFS_FAST_LIBS) { read_liberty -corner fast $lib }
file copy -force $routed $kept
read_db $kept
set block [ord::get_db_block]
source $::env(IFS_ROOT)/flow/set_rc.tcl

set spef $reports/5_2_vt.spef
extract_parasitics -ext_model_file $::env(IFS_PLATFORM)/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} { read_spef -corner $corner $spef }
file delete $spef
set ::clock_tree_built 1
read_sdc $::env(IFS_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(IFS_ECO_MAX_SLEW)]} { set_max_transition $::env(IFS_ECO_MAX_SLEW) [current_design] }

proc state {} {
  return [list [worst_slack -max -corner slow] [worst_slack -min -corner fast] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}
set before [state]
lassign $before setup_before hold_before slew_before cap_before

# CANDIDATES
set ranked {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *_SL $master] || [$inst isDoNotTouch] || [string match {*DFF*} $master]} continue
  if {[[$inst getMaster] isSequential] || [string match DECAP* $master] || [string match FILL* $master]} continue
  set clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
  }
  if {$clock} continue
  set lvt [get_lib_cells -quiet [string range $master 0 end-2]L]
  if {$lvt eq ""} continue
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF"} { set worst [expr {min($worst, $slack)}] }
  }
  if {$worst < $margin} continue
  lappend ranked [list $worst [$inst getName] $master [get_name [lindex $lvt 0]]]
}
set ranked [lsort -real -decreasing -index 0 $ranked]
puts "Threshold recovery: [llength $ranked] SLVT logic cells with $margin ps of setup slack or more"

# BATCHES
# A batch that takes the worst setup slack under the margin, or adds a slew or capacitance violation, is
# undone and tried again cell by cell, and a cell that fails alone keeps SLVT.
proc swap {items column} {
  foreach item $items {
    replace_cell [get_cells [lindex $item 1]] [lindex [get_lib_cells [lindex $item $column]] 0]
  }
}
proc holds {margin slew cap} {
  lassign [state] setup hold new_slew new_cap
  return [expr {$setup >= $margin && $new_slew <= $slew && $new_cap <= $cap}]
}
set swapped 0
for {set first 0} {$first < [llength $ranked]} {incr first $batch_size} {
  set batch [lrange $ranked $first [expr {$first + $batch_size - 1}]]
  swap $batch 3
  if {[holds $margin $slew_before $cap_before]} {
    incr swapped [llength $batch]
    continue
  }
  swap $batch 2
  foreach item $batch {
    swap [list $item] 3
    if {[holds $margin $slew_before $cap_before]} {
      incr swapped
    } else {
      swap [list $item] 2
    }
  }
}
lassign [state] setup_after hold_after slew_after cap_after

# RECORD
set record [open $reports/5_2_vt.txt w]
puts $record "Threshold recovery on [file tail $routed]: SLVT logic cells to LVT while setup at the slow corner keeps\
  $margin ps (extracted wires)"
puts $record ""
puts $record [format "%-30s %10s %10s" figure before after]
puts $record [format "%-30s %10.1f %10.1f" "setup WNS, slow (ps)" $setup_before $setup_after]
puts $record [format "%-30s %10.1f %10.1f" "hold WNS, fast (ps)" $hold_before $hold_after]
puts $record [format "%-30s %10d %10d" "max slew violations" $slew_before $slew_after]
puts $record [format "%-30s %10d %10d" "max capacitance violations" $cap_before $cap_after]
puts $record ""
puts $record "Candidates [llength $ranked], swapped to LVT $swapped."
close $record

set temporary $routed.tmp
write_db $temporary
file rename -force $temporary $routed
puts "Threshold recovery: $swapped of [llength $ranked] cells to LVT, setup [format %.1f $setup_after] ps,\
  hold [format %.1f $hold_after] ps ([expr {[clock seconds] - $start_time}] s)"
