# FUNCTIONAL ECO 1 ON THE RELEASED LAYOUT
# Inserts the cones that the patched synthesis has and the released database lacks (edit list from
# scripts/eco_cones.py), moves the changed registers' data pins onto them, removes the gates that nothing
# reads any more, places the new cells around the released ones and routes the touched nets. Timing repair,
# fill and the final files follow in their own stages.
set start_time [clock seconds]
set reports $::env(IFS_REPORTS)
file mkdir $reports

# LIBRARIES AND DESIGN
define_corners slow fast
foreach lib $::env(IFS_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(IFS_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(IFS_START)
set db [ord::get_db]
set block [ord::get_db_block]
source $::env(IFS_ROOT)/flow/set_rc.tcl
set ::clock_tree_built 1
read_sdc $::env(IFS_SDC)
set_propagated_clock [all_clocks]

proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [string map {\\[ [ \\] ]} $name]] }
  if {$net eq "NULL"} { error "ECO: net $name is not in the database" }
  return $net
}

proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "ECO: cell $name is not in the database" }
  return $inst
}

proc wire_length {block} {
  set total 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && ![$net isSpecial]} { incr total [$wire getLength] }
  }
  return [expr {double($total) / [$block getDbUnitsPerMicron]}]
}

set wire_before [wire_length $block]

# FILL
# The released fill is taken out so that the new cells find free sites; the fill stage puts it back.
remove_fillers
set cells_before [llength [$block getInsts]]

# ROUTING LAYERS
# The layers and adjustments of the release's global route, so that the rerouted nets keep to them.
source $::env(IFS_PLATFORM)/fastroute.tcl
source $::env(IFS_ROOT)/flow/grt_pre.tcl
global_route -start_incremental

# CONE CELLS
set edits [open $::env(IFS_EDITS)]
set added {}
set new_nets {}
set endpoints {}
while {[gets $edits line] >= 0} {
  set words [split [string trim $line] " "]
  switch [lindex $words 0] {
    cell {
      lassign $words kind name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} { error "ECO: no master $master_name" }
      lappend added [odb::dbInst_create $block $master $name]
    }
    pin - connect {
      lassign $words kind name pin reference
      set inst [find_inst $block $name]
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} { error "ECO: $name has no pin $pin" }
      lassign [split $reference :] origin net_name
      if {$origin eq "new"} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block $net_name]
          lappend new_nets $net
        }
      } else {
        set net [find_net $block $net_name]
      }
      if {$kind eq "connect"} {
        lappend endpoints [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
      }
      $iterm connect $net
    }
    default { error "ECO: unread edit line: $line" }
  }
}
close $edits

# DEAD GATES
# A net that no cell input and no port reads any more is dropped with its driver, once every output of that
# driver is unread, and the sweep goes on through the driver's inputs. Registers, clock gates and macros stay.
proc unread {net} {
  if {[llength [$net getBTerms]]} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 0 }
  }
  return 1
}

set removed {}
set lost_load [lmap pair $endpoints { lindex $pair 1 }]
set queue $lost_load
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || ![unread $net]} continue
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || [[$driver getMaster] isBlock] || [[$driver getMaster] isSequential] ||
      [string match ICG* [[$driver getMaster] getName]]} continue
  set outputs_unread 1
  set inputs {}
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other isSpecial]} continue
    if {[$iterm isOutputSignal] && ![unread $other]} { set outputs_unread 0 }
    if {[$iterm isInputSignal]} { lappend inputs [$other getName] }
  }
  if {!$outputs_unread} continue
  set outputs {}
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other ne "NULL" && ![$other isSpecial] && [$iterm isOutputSignal]} { lappend outputs $other }
  }
  lappend removed "[$driver getName] [[$driver getMaster] getName]"
  odb::dbInst_destroy $driver
  foreach other $outputs {
    if {![llength [$other getITerms]] && ![llength [$other getBTerms]]} { odb::dbNet_destroy $other }
  }
  lappend queue {*}$inputs
  lappend lost_load {*}$inputs
}
# Nets that lost a load and kept their driver are rerouted below.
set survivors {}
foreach name [lsort -unique $lost_load] {
  if {[$block findNet $name] ne "NULL"} { lappend survivors $name }
}

# PLACEMENT
# Each new cell starts at the mean place of the released cells it connects to, taken again over cells placed
# before it for those that connect only to new cells. Every released cell is locked, so the placer legalises
# the new cells alone.
set pending $added
while {[llength $pending]} {
  set waiting {}
  foreach inst $pending {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} {
      lappend waiting $inst
      continue
    }
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setPlacementStatus PLACED
  }
  if {[llength $waiting] == [llength $pending]} { error "ECO: [llength $waiting] new cells have no placed neighbour" }
  set pending $waiting
}

set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect

# ROUTING
# Every net on a new cell, and every net that lost a load, loses its wires and is routed anew.
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
  }
}
foreach name $survivors { dict set touched $name 1 }
proc unwire {block names} {
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
set touched [dict keys $touched]
unwire $block $touched
global_route -end_incremental

set drc_report $reports/eco1_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
# The router can stop on a pin without an access point (DRT-1231) on a net that was not touched: the nets and
# pins that the message names lose their wires too, and the route runs once more.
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
set route_violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set route_violations [regexp -all -line {violation type} [read $handle]]
  close $handle
}
if {![design_is_routed]} { error "ECO: the design has unrouted nets" }
set wiring_faults [check_wiring]
set wire_after [wire_length $block]

# RECORD
set record [open $reports/eco1.txt w]
puts $record "Functional ECO 1 on [file tail $::env(IFS_START)], edits from [file tail $::env(IFS_EDITS)]"
puts $record ""
puts $record [format "%-34s %12s %12s" figure before after]
puts $record [format "%-34s %12d %12d" "cells (taps, no fill)" $cells_before [llength [$block getInsts]]]
puts $record [format "%-34s %12.1f %12.1f" "signal wire (um)" $wire_before $wire_after]
puts $record ""
puts $record "Registers rewired: [llength $endpoints]"
puts $record "Cells added: [llength $added]; removed: [llength $removed]; nets rerouted: [llength $touched]"
puts $record "Routing violations: $route_violations; wiring faults: $wiring_faults"
foreach {title items} [list "registers rewired" [lmap pair $endpoints { [[lindex $pair 0] getInst] getName }] \
  "cells added" [lmap inst $added { list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] }] \
  "cells removed" $removed "nets rerouted" [lsort $touched]] {
  puts $record ""
  puts $record "$title ([llength $items]):"
  foreach item $items { puts $record "  $item" }
}
close $record

write_db $::env(IFS_OUT)
puts "ECO 1: [llength $added] added, [llength $removed] removed, [llength $touched] nets rerouted,\
  $route_violations routing violations ([expr {[clock seconds] - $start_time}] s)"
if {$route_violations || $wiring_faults} {
  error "ECO 1: $route_violations routing violations, $wiring_faults wiring faults"
}
