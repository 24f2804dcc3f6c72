# INPUT BUFFERS ON THE RELEASED LAYOUT
# Puts a buffer at each input pin of the block but the two clocks, in the nearest free sites to the pin, and
# moves the pin's loads onto the buffer's output. The pin's net then holds only the short wire to the
# buffer, and the wire that ran from the pin across the block is driven from inside it, so the block's
# Liberty model no longer lumps that wire into the pin's capacitance. Every released cell stays where it
# is; the pins' nets and the buffers' nets are routed anew. Timing repair, fill and the final files follow
# in their own stages.
set start_time [clock seconds]
set reports $::env(IFS_REPORTS)
file mkdir $reports
set buffer_master $::env(IFS_INPUT_BUFFER)
set skipped_ports $::env(IFS_INPUT_BUFFER_SKIP)

# LIBRARIES AND DESIGN
define_corners slow fast
foreach lib $::env(IFS_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(IFS_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(IFS_START)
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
source $::env(IFS_ROOT)/flow/set_rc.tcl
set ::clock_tree_built 1
read_sdc $::env(IFS_SDC)
set_propagated_clock [all_clocks]

set master [$db findMaster $buffer_master]
if {$master eq "NULL"} { error "INPUT BUFFERS: no master $buffer_master" }
set input_name ""
set output_name ""
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  if {[$mterm getIoType] eq "INPUT"} { set input_name [$mterm getName] }
  if {[$mterm getIoType] eq "OUTPUT"} { set output_name [$mterm getName] }
}
if {$input_name eq "" || $output_name eq ""} { error "INPUT BUFFERS: $buffer_master has no input or output pin" }

proc centre {rect} {
  list [expr {([$rect xMin] + [$rect xMax]) / 2}] [expr {([$rect yMin] + [$rect yMax]) / 2}]
}
proc pin_centre {bterm} {
  set box [$bterm getBBox]
  centre $box
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
# The place of a cell's pin: the centre of its first shape, else the cell's centre.
proc iterm_centre {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set place [centre $box]
  set found [$iterm getAvgXY]
  if {[lindex $found 0]} { set place [lrange $found 1 2] }
  return $place
}

# FILL
# The released fill is taken out so that the buffers find free sites; the fill stage puts it back.
remove_fillers

# ROUTING LAYERS
# The layers and adjustments of the release's global route, so that the rerouted nets keep to them.
source $::env(IFS_PLATFORM)/fastroute.tcl
source $::env(IFS_ROOT)/flow/grt_pre.tcl
global_route -start_incremental

# BUFFERS
# Ports in sorted order; each buffer is named after its port (brackets become underscores), and takes the
# port's loads onto a net of the same name with _y added.
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  if {[$bterm getName] in $skipped_ports} continue
  lappend ports [list [$bterm getName] $bterm]
}
set ports [lsort -dictionary -index 0 $ports]
set core [$block getCoreArea]
set width [$master getWidth]
set height [$master getHeight]
set added {}
set rows {}
foreach pair $ports {
  lassign $pair name bterm
  set net [$bterm getNet]
  if {$net eq "NULL"} { error "INPUT BUFFERS: port $name has no net" }
  set pin [pin_centre $bterm]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { error "INPUT BUFFERS: the net of port $name holds a pin that is not an input" }
    lappend loads $iterm
  }
  if {[llength [$net getBTerms]] != 1} { error "INPUT BUFFERS: the net of port $name holds other ports" }
  if {![llength $loads]} { error "INPUT BUFFERS: port $name has no load" }
  set nearest ""
  foreach iterm $loads {
    set far [distance $pin [iterm_centre $iterm]]
    if {$nearest eq "" || $far < $nearest} { set nearest $far }
  }
  set stem "inbuf_[string map {[ _ ] {}} $name]"
  if {[$block findInst $stem] ne "NULL" || [$block findNet ${stem}_y] ne "NULL"} {
    error "INPUT BUFFERS: $stem is already in the database"
  }
  set inst [odb::dbInst_create $block $master $stem]
  set out [odb::dbNet_create $block ${stem}_y]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  [$inst findITerm $input_name] connect $net
  [$inst findITerm $output_name] connect $out
  # Start at the pin, pulled inside the core; the placer moves it to the nearest free site.
  set x [expr {min(max([lindex $pin 0] - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max([lindex $pin 1] - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend added $inst
  lappend rows [list $name $stem [llength $loads] [expr {double($nearest) / $units}]]
}

# PLACEMENT
# Every released cell is locked, so the placer legalises the buffers alone.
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
# The pins' nets and the buffers' nets lose their wires and are routed anew.
proc unwire {block names} {
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend touched [$net getName] }
  }
}
unwire $block $touched
global_route -end_incremental

set drc_report $reports/input_buffers_drc.rpt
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
  puts "INPUT BUFFERS: DRT-1231, [llength $extra] more nets unwired: $extra"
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
if {![design_is_routed]} { error "INPUT BUFFERS: the design has unrouted nets" }
source $::env(IFS_WIRING_CHECK)
set wiring_faults [wiring_faults]

# RECORD
# For each port: its buffer, the loads it took over, the distance from the pin to the nearest of them
# before, and to the buffer's input after (Manhattan, um).
set record [open $reports/input_buffers.txt w]
puts $record "Input buffers on [file tail $::env(IFS_START)]: $buffer_master at every input but $skipped_ports"
puts $record "Cells added: [llength $added]; nets rerouted: [llength $touched]"
puts $record "Routing violations: $route_violations; wiring faults: $wiring_faults"
puts $record ""
puts $record [format "%-22s %-26s %6s %12s %12s" port buffer loads "before (um)" "after (um)"]
set worst 0.0
foreach row $rows inst $added {
  lassign $row name stem loads before
  set bterm [$block findBTerm $name]
  set after [expr {double([distance [pin_centre $bterm] [iterm_centre [$inst findITerm $input_name]]]) / $units}]
  set worst [expr {max($worst, $after)}]
  puts $record [format "%-22s %-26s %6d %12.2f %12.2f" $name $stem $loads $before $after]
}
puts $record ""
puts $record [format "Farthest buffer input from its pin: %.2f um" $worst]
close $record

write_db $::env(IFS_OUT)
puts "INPUT BUFFERS: [llength $added] added, [llength $touched] nets rerouted, $route_violations routing violations,\
  farthest [format %.2f $worst] um ([expr {[clock seconds] - $start_time}] s)"
if {$route_violations || $wiring_faults} {
  error "INPUT BUFFERS: $route_violations routing violations, $wiring_faults wiring faults"
}
