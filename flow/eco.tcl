# ECO ON THE DETAIL-ROUTED DESIGN
# Runs between detailed routing and fill. 5_2_route.odb is kept as 5_2_route_pre_eco.odb, and the repaired
# design, if any, replaces 5_2_route.odb, which the fill stage reads.
set start_time [clock seconds]
set results $::env(IFS_RESULTS)
set reports $::env(IFS_REPORTS)
file mkdir $reports
set routed $results/5_2_route.odb
set kept $results/5_2_route_pre_eco.odb
set spef $reports/5_2_eco.spef

# MARGINS
# The ECO runs when setup at the slow corner is under 0 ps or hold at either corner under 5 ps, since flat
# timing at a top level reads hold inside a block 4 to 6 ps worse than the block alone. Repair aims at 10
# ps of setup, because rerouted wires move slack by a few ps, and at the flow's own hold margin of 15 ps
# (HOLD_SLACK_MARGIN). What a round leaves on the extracted wires is taken up by the next one.
set setup_floor 0.0
set hold_floor 5.0
set setup_target 10.0
set hold_target 15.0
set max_rounds 3

# LIBRARIES AND DESIGN
define_corners slow fast
foreach lib $::env(IFS_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(IFS_FAST_LIBS) { read_liberty -corner fast $lib }
file copy -force $routed $kept
read_db $kept
set block [ord::get_db_block]
source $::env(IFS_ROOT)/flow/set_rc.tcl
set_dont_use $::env(IFS_DONT_USE)

# PARASITICS
# The extraction reaches the timer only through a SPEF, and each corner reads it on its own: read once for
# both, fast-corner hold came out several ps off.
set rules $::env(IFS_PLATFORM)/rcx_patterns.rules
proc load_parasitics {rules spef} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  foreach corner {slow fast} { read_spef -corner $corner $spef }
  file delete $spef
}
load_parasitics $rules $spef

# CONSTRAINTS
# Read after the parasitics, as sign-off does: the port budgets count from the mean clock arrival, which is
# taken on the extracted wires.
set ::clock_tree_built 1
read_sdc $::env(IFS_SDC)
set_propagated_clock [all_clocks]
# A layout may hold its slews under a tighter limit than the cells' (IFS_ECO_MAX_SLEW, in ps), for the
# difference between this extraction and sign-off's.
if {[info exists ::env(IFS_ECO_MAX_SLEW)]} { set_max_transition $::env(IFS_ECO_MAX_SLEW) [current_design] }

# FIGURES
proc figures {} {
  dict set result setup_wns [worst_slack -max -corner slow]
  dict set result setup_tns [total_negative_slack -max -corner slow]
  dict set result hold_wns [worst_slack -min -corner fast]
  dict set result hold_tns [total_negative_slack -min -corner fast]
  dict set result hold_slow_wns [worst_slack -min -corner slow]
  dict set result setup_ends [sta::endpoint_violation_count max]
  dict set result hold_ends [sta::endpoint_violation_count min]
  dict set result slew [sta::max_slew_violation_count]
  dict set result capacitance [sta::max_capacitance_violation_count]
  dict set result fanout [sta::max_fanout_violation_count]
  dict set result cells [llength [[ord::get_db_block] getInsts]]
  return $result
}
proc misses {figures setup_floor hold_floor} {
  set found {}
  if {[dict get $figures setup_wns] < $setup_floor} {
    lappend found [format "setup %.1f ps at slow, under %.1f" [dict get $figures setup_wns] $setup_floor]
  }
  foreach {key corner} {hold_wns fast hold_slow_wns slow} {
    if {[dict get $figures $key] < $hold_floor} {
      lappend found [format "hold %.1f ps at %s, under %.1f" [dict get $figures $key] $corner $hold_floor]
    }
  }
  foreach kind {slew capacitance fanout} {
    if {[dict get $figures $kind] > 0} { lappend found "[dict get $figures $kind] max $kind violations" }
  }
  return $found
}
proc write_reports {reports stage} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_2_eco_${stage}_electrical.rpt
  report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    > $reports/5_2_eco_${stage}_setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    > $reports/5_2_eco_${stage}_hold.rpt
}
set stages [list before [figures]]
write_reports $reports before
set reasons [misses [dict get $stages before] $setup_floor $hold_floor]

# RECORD
set record [open $reports/5_2_eco.txt w]
puts $record "ECO after detailed routing, on [file tail $routed]"
puts $record [format "Runs below %.0f ps of setup (slow) or %.0f ps of hold (fast and slow), or on any slew,\
  capacitance or fanout violation; repair aims at %.0f ps of setup and %.0f ps of hold, in up to %d rounds." \
  $setup_floor $hold_floor $setup_target $hold_target $max_rounds]
puts $record "Constraints: $::env(IFS_SDC)"
puts $record ""
set rows {
  setup_wns     "setup WNS, slow (ps)"
  setup_tns     "setup TNS, slow (ps)"
  setup_ends    "setup failing ends"
  hold_wns      "hold WNS, fast (ps)"
  hold_tns      "hold TNS, fast (ps)"
  hold_slow_wns "hold WNS, slow (ps)"
  hold_ends     "hold failing ends"
  slew          "max slew violations"
  capacitance   "max capacitance violations"
  fanout        "max fanout violations"
  cells         "cells"
  routing       "routing violations"
  wiring        "wiring faults"
}
proc write_table {record rows stages} {
  puts $record [format "%-28s[string repeat { %12s} [dict size $stages]]" figure {*}[dict keys $stages]]
  foreach {key label} $rows {
    set line [format %-28s $label]
    dict for {stage figures} $stages {
      set value -
      if {[dict exists $figures $key]} { set value [dict get $figures $key] }
      if {[string is double -strict $value] && ![string is integer -strict $value]} {
        set value [format %.1f $value]
      }
      append line [format " %12s" $value]
    }
    puts $record $line
  }
}

if {![llength $reasons]} {
  write_table $record $rows $stages
  puts $record ""
  puts $record "Nothing to change: 5_2_route.odb is left as detailed routing wrote it."
  close $record
  puts "ECO: nothing to change ([expr {[clock seconds] - $start_time}] s)"
  exit
}
puts $record "Reasons: [join $reasons {; }]"

# STATE OF THE DESIGN
proc cell_state {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $cells
}
proc pins_of {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
proc pin_state {block} {
  set pins {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set pins [$net getName] [pins_of $net] }
  }
  return $pins
}
# Cells added, resized, removed and moved since a state was taken, and the nets whose pins changed or moved
proc compare {block cells pins} {
  foreach kind {added resized removed moved} { dict set result $kind {} }
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $cells $name]} {
      dict lappend result added "$name $master"
    } else {
      lassign [dict get $cells $name] old_master location orient
      if {$master ne $old_master} {
        dict lappend result resized "$name $old_master -> $master"
      } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        dict lappend result moved $name
      } else {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
  }
  foreach name [dict keys $cells] {
    if {[$block findInst $name] eq "NULL"} { dict lappend result removed $name }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins $name] || [dict get $pins $name] ne [pins_of $net]} { dict set touched $name 1 }
  }
  dict set result touched [dict keys $touched]
  return $result
}
proc unwire {block names} {
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
set cells_original [cell_state $block]
set pins_original [pin_state $block]
set rerouted {}
set repair_args {-skip_pin_swap -skip_gate_cloning -skip_last_gasp -skip_cell_moves -copy_registers off -verbose}

for {set round 1} {$round <= $max_rounds} {incr round} {
  puts "ECO round $round: [join $reasons {; }]"
  set cells_before [cell_state $block]
  set pins_before [pin_state $block]

  # REPAIR
  # Logic and pins are kept and no cell is moved, so the scan chains, the netlist's equivalence and the clock
  # tree stay as they were; -skip_last_gasp also keeps repair from retiming the designed tree.
  global_route -start_incremental
  repair_design
  if {[worst_slack -max -corner slow] < $setup_floor} {
    repair_timing -setup -setup_margin $setup_target {*}$repair_args
  }
  if {[worst_slack -min -corner fast] < $hold_floor || [worst_slack -min -corner slow] < $hold_floor} {
    # Ends that already meet the margin are left alone: without -hold_missed_only, repair also padded those,
    # 1,888 buffers for a single failing end in a trial.
    repair_timing -hold -hold_margin $hold_target -hold_missed_only {*}$repair_args
  }

  # PLACE THE CHANGED CELLS
  # Every cell that kept its master and place is locked, so the placer moves new and resized cells only;
  # the locked cells get their own status back afterwards.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    lassign [dict get $cells_before $name] master location orient status
    if {$status ne "PLACED" || [[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  global_connect

  # REROUTE
  # Wires of every net whose pins changed or moved are removed, so that detailed routing routes those nets
  # anew from the updated guides.
  set touched [dict get [compare $block $cells_before $pins_before] touched]
  unwire $block $touched
  global_route -end_incremental
  set drc_report $reports/5_2_eco_drc_$round.rpt
  set route_args [list -output_drc $drc_report -verbose 1]
  # The router can stop on a pin without an access point (DRT-1231) on a net that was not touched. The nets
  # and pins named in the message lose their wires too, and the route runs once more.
  if {[catch {detailed_route {*}$route_args} message]} {
    if {![string match *DRT-1231* $message]} { error $message }
    set extra {}
    foreach word [regexp -all -inline {[^\s,;:'"()]+} $message] {
      set net [$block findNet $word]
      if {$net eq "NULL"} {
        set iterm [$block findITerm $word]
        if {$iterm ne "NULL"} { set net [$iterm getNet] }
      }
      if {$net ne "NULL" && ![$net isSpecial]} { lappend extra [$net getName] }
    }
    puts "ECO: DRT-1231, [llength $extra] more nets unwired: $extra"
    unwire $block $extra
    lappend touched {*}$extra
    detailed_route {*}$route_args
  }
  foreach name $touched { dict set rerouted $name 1 }
  set route_violations 0
  if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set route_violations [regexp -all -line {violation type} [read $handle]]
    close $handle
  }
  if {![design_is_routed]} { error "ECO: the design has unrouted nets" }
  set wiring_faults [check_wiring]

  # MEASURE
  load_parasitics $rules $spef
  set figures [figures]
  dict set figures routing $route_violations
  dict set figures wiring $wiring_faults
  dict set stages "round $round" $figures
  puts "ECO round $round: $figures"
  set reasons [misses $figures $setup_floor $hold_floor]
  if {![llength $reasons] || $route_violations || $wiring_faults} break
}
write_reports $reports after
set changes [compare $block $cells_original $pins_original]

# RECORD
puts $record ""
write_table $record $rows $stages
puts $record ""
if {[llength $reasons]} {
  utl::warn FLW 90 "ECO left: [join $reasons {; }]"
  puts $record "Left after the last round: [join $reasons {; }]"
} else {
  puts $record "Every figure meets its floor after round [expr {min($round, $max_rounds)}]."
}
puts $record "Changes: [llength [dict get $changes added]] cells added,\
  [llength [dict get $changes resized]] resized, [llength [dict get $changes removed]] removed,\
  [llength [dict get $changes moved]] moved by placement, [dict size $rerouted] nets rerouted."
foreach {title items} [list "cells added" [dict get $changes added] "cells resized" [dict get $changes resized] \
  "cells removed" [dict get $changes removed] "cells moved" [dict get $changes moved] \
  "nets rerouted" [lsort [dict keys $rerouted]]] {
  puts $record ""
  puts $record "$title ([llength $items]):"
  foreach item $items { puts $record "  $item" }
}
close $record

set temporary $routed.tmp
write_db $temporary
file rename -force $temporary $routed
puts "ECO: [llength [dict get $changes added]] added, [llength [dict get $changes resized]] resized,\
  [dict size $rerouted] nets rerouted, $route_violations routing violations\
  ([expr {[clock seconds] - $start_time}] s)"
if {$route_violations || $wiring_faults} {
  error "ECO: $route_violations routing violations, $wiring_faults wiring faults"
}
