# METAL-ONLY ECO ON SPARE CELLS
# Rewires release 1.3's spares into the logic that flow/eco2_map.txt lists, routes the touched nets and
# nothing else, and measures the result. No cell is added, removed, resized or moved, and the fill stays.
set start_time [clock seconds]
set results $::env(IFS_RESULTS)
set reports $::env(IFS_REPORTS)
file mkdir $reports

define_corners slow fast
foreach lib $::env(IFS_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(IFS_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(IFS_START)
set block [ord::get_db_block]
source $::env(IFS_ROOT)/flow/set_rc.tcl

# STATE BEFORE
proc pins_of {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set pins_before [$net getName] [pins_of $net] }
}

source $::env(IFS_PLATFORM)/fastroute.tcl
source $::env(IFS_ROOT)/flow/grt_pre.tcl
global_route -start_incremental

# REWIRING
# Spares and their tie nets are dont_touch, which the edits lift for a moment.
proc pin_of {block instance pin} {
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} { error "eco2: no instance $instance" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco2: no pin $instance/$pin" }
  return $iterm
}
proc move_pin {block iterm name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set touch [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $touch
  }
  $iterm connect $net
}

set used {}
set rewired 0
set registers {}
set table [open $::env(IFS_ECO_TABLE)]
while {[gets $table line] >= 0} {
  set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
  if {![llength $words]} continue
  switch [lindex $words 0] {
    use {
      lassign $words - gate spare master
      set inst [$block findInst $spare]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} { error "eco2: $spare is not a $master" }
      $inst setDoNotTouch 0
      foreach connection [lrange $words 5 end] {
        lassign [split $connection =] pin name
        move_pin $block [pin_of $block $spare $pin] $name
      }
      $inst setDoNotTouch 1
      lappend used $spare
    }
    rewire {
      lassign $words - instance pin old name
      set iterm [pin_of $block $instance $pin]
      if {[[$iterm getNet] getName] ne $old} { error "eco2: $instance/$pin is on [[$iterm getNet] getName], not $old" }
      move_pin $block $iterm $name
      incr rewired
    }
    register { lappend registers [lrange $words 1 2] }
    default { error "eco2: unread table line: $line" }
  }
}
close $table
puts "ECO2: [llength $used] spares used, $rewired pins rewired"

# CHANGES
# Nets whose pins changed lose their wires, so that detailed routing routes them anew; any change to a cell
# is an error.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} { lappend changed "added $name"; continue }
  lassign [dict get $cells_before $name] master location orient
  if {[[$inst getMaster] getName] ne $master} { lappend changed "resized $name" }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { lappend changed "moved $name" }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} { lappend changed "cell count" }
if {[llength $changed]} { error "eco2: cells changed: [lrange $changed 0 9]" }
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [pins_of $net]} { lappend touched $name }
}
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO2: [llength $touched] nets to route"

# ROUTING
global_route -end_incremental
set drc_report $reports/eco2_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set route_violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set route_violations [regexp -all -line {violation type} [read $handle]]
  close $handle
}
if {![design_is_routed]} { error "eco2: the design has unrouted nets" }
set wiring_faults [check_wiring]

# TIMING
set spef $reports/eco2.spef
extract_parasitics -ext_model_file $::env(IFS_PLATFORM)/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} { read_spef -corner $corner $spef }
file delete $spef
set ::clock_tree_built 1
read_sdc $::env(IFS_SDC)
set_propagated_clock [all_clocks]
set new_nets [lsearch -all -inline $touched eco2_*]
report_checks -path_delay max -corner slow -through [get_nets $new_nets] -group_path_count 40 -endpoint_path_count 1 \
  -fields {capacitance slew fanout} -digits 1 > $reports/eco2_setup.rpt
report_checks -path_delay min -corner fast -through [get_nets $new_nets] -group_path_count 40 -endpoint_path_count 1 \
  -digits 1 > $reports/eco2_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco2_electrical.rpt

# RECORD
set record [open $reports/eco2.txt w]
puts $record "Metal-only ECO on [file tail $::env(IFS_START)], from [file tail $::env(IFS_ECO_TABLE)]"
puts $record ""
puts $record "Spares used: [llength $used]; pins rewired: $rewired; nets routed: [llength $touched]"
puts $record "Cells added, removed, resized or moved: 0"
puts $record "Routing violations: $route_violations; wiring faults: $wiring_faults"
puts $record [format "Setup WNS, slow: %.1f ps" [worst_slack -max -corner slow]]
puts $record [format "Hold WNS, fast: %.1f ps; slow: %.1f ps" [worst_slack -min -corner fast] [worst_slack -min -corner slow]]
puts $record "Registers: $registers"
puts $record ""
puts $record "nets routed ([llength $touched]):"
foreach name [lsort $touched] { puts $record "  $name" }
close $record

write_db $results/5_3_fillcell.odb
puts "ECO2: [llength $used] spares, [llength $touched] nets routed, $route_violations routing violations\
  ([expr {[clock seconds] - $start_time}] s)"
if {$route_violations || $wiring_faults} {
  error "eco2: $route_violations routing violations, $wiring_faults wiring faults"
}
