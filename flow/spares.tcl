set start_time [clock seconds]
set reports $::env(IFS_REPORTS)
file mkdir $reports

# LIBRARIES AND DESIGN
foreach lib $::env(IFS_SLOW_LIBS) { read_liberty $lib }
read_db $::env(IFS_START)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TABLE
set mix {}
set table [open $::env(IFS_SPARE_TABLE)]
while {[gets $table line] >= 0} {
  set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
  if {![llength $words]} continue
  switch [lindex $words 0] {
    cell { lappend mix [lindex $words 1] [lindex $words 2] }
    tie_low { set tie_low [lindex $words 1] }
    tie_high { lassign [lrange $words 1 2] tie_high tie_high_count }
    tie_fanout - clock_keepout - group_radius - reach { set [lindex $words 0] [lindex $words 1] }
    grid_origin { lassign [lrange $words 1 2] origin_x origin_y }
    grid_pitch { lassign [lrange $words 1 2] pitch_x pitch_y }
    default { error "spares: unread table line: $line" }
  }
}
close $table
foreach {master_name count} [list $tie_low 1 $tie_high 1 {*}$mix] {
  if {[$db findMaster $master_name] eq "NULL"} { error "spares: no master $master_name" }
}

# FILL
# The released fill is taken out so that the spares find free sites; the fill stage puts it back.
remove_fillers
set cells_before [llength [$block getInsts]]

# ROUTING LAYERS
source $::env(IFS_PLATFORM)/fastroute.tcl
source $::env(IFS_ROOT)/flow/grt_pre.tcl
global_route -start_incremental

# GRID POINTS
proc um {value} { return [expr {double($value) / $::dbu}] }

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set clock_points {}
foreach inst [$block getInsts] {
  if {![string match clk_trunk_* [$inst getName]] && ![string match clk_h* [$inst getName]]} continue
  set box [$inst getBBox]
  lappend clock_points [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
if {![llength $clock_points]} { error "spares: no designed clock buffer found" }

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}

proc clock_clash {x y} {
  foreach point $::clock_points {
    lassign $point cx cy
    if {abs($x - $cx) < $::clock_keepout && abs($y - $cy) < $::clock_keepout} { return $point }
  }
  return {}
}

set core [$block getCoreArea]
set points {}
for {set y $origin_y} {$y < [um [$core yMax]]} {set y [expr {$y + $pitch_y}]} {
  for {set x $origin_x} {$x < [um [$core xMax]]} {set x [expr {$x + $pitch_x}]} {
    set px $x
    set clash [clock_clash $px $y]
    # Where trunk and arm buffers stand close together, the point keeps moving the same way past each.
    set side 0
    set moves 0
    while {[llength $clash]} {
      set cx [lindex $clash 0]
      if {$side == 0} { set side [expr {$px >= $cx ? 1 : -1}] }
      set px [expr {$cx + $side * $clock_keepout}]
      puts [format "Spares: point moved to (%.2f, %.2f), clear of the clock buffer at (%.2f, %.2f)" $px $y {*}$clash]
      set clash [clock_clash $px $y]
      if {[incr moves] == 4 && [llength $clash]} {
        error "spares: the point at ($x, $y) finds no place clear of the clock buffers"
      }
    }
    if {[inside $px $y $rows] && ![inside $px $y $blocked]} { lappend points [list $px $y] }
  }
}
puts "Spares: [llength $points] groups"

# SPARE CELLS
# Every cell of a group starts on its grid point; the placer then spreads them into the free sites
# around it, with every released cell locked.
set spares {}
set ties {}
set tie_nets {}
set group 0
foreach point $points {
  lassign $point x y
  set location [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  set members {}
  set index 0
  foreach {master_name count} $mix {
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${group}_$index]
      lappend members $inst
      incr index
    }
  }
  for {set copy 0} {$copy < $tie_high_count} {incr copy} {
    set inst [odb::dbInst_create $block [$db findMaster $tie_high] spare_${group}_$index]
    lappend members $inst
    incr index
  }

  # One tie-low cell for every tie_fanout inputs
  set inputs {}
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
  }
  set tie_count [expr {int(ceil([llength $inputs] / double($tie_fanout)))}]
  for {set tie 0} {$tie < $tie_count} {incr tie} {
    set inst [odb::dbInst_create $block [$db findMaster $tie_low] spare_${group}_tie_$tie]
    set net [odb::dbNet_create $block spare_${group}_low_$tie]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    foreach iterm [lrange $inputs [expr {$tie * $tie_fanout}] [expr {($tie + 1) * $tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend ties $inst
    lappend tie_nets $net
    lappend members $inst
  }

  foreach inst $members {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  }
  lappend spares {*}$members
  incr group
}

# PLACEMENT
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $spares $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Each cell must stay near its grid point, so that the groups keep the grid's reach.
set far {}
foreach inst $spares {
  regexp {^spare_(\d+)_} [$inst getName] -> group
  lassign [lindex $points $group] x y
  set box [$inst getBBox]
  set distance [expr {abs([um [expr {([$box xMin] + [$box xMax]) / 2}]] - $x) + \
    abs([um [expr {([$box yMin] + [$box yMax]) / 2}]] - $y)}]
  if {$distance > $group_radius} { lappend far "[$inst getName] [format %.2f $distance]" }
}
if {[llength $far]} { error "spares: [llength $far] cells more than $group_radius um from their grid point: $far" }

# The spares and their ties keep their places and stay out of every later repair.
foreach inst $spares {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}
global_connect

# ROUTING
# Only the tie nets are new; global routing takes them incrementally, and the detailed router fills them
# in around the released wires.
global_route -end_incremental
set drc_report $reports/spares_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set route_violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set route_violations [regexp -all -line {violation type} [read $handle]]
  close $handle
}
if {![design_is_routed]} { error "spares: the design has unrouted nets" }
set wiring_faults [check_wiring]

# RECORD
set record [open $reports/spares.txt w]
puts $record "Spare cells in [file tail $::env(IFS_START)], from [file tail $::env(IFS_SPARE_TABLE)]"
puts $record ""
puts $record "Groups: [llength $points]; cells added: [llength $spares] ([llength $ties] tie-low cells); tie nets: [llength $tie_nets]"
puts $record "Cells (taps, no fill): $cells_before before, [llength [$block getInsts]] after"
puts $record "Routing violations: $route_violations; wiring faults: $wiring_faults"
puts $record ""
puts $record [format "%-6s %9s %9s %6s" group x y cells]
set group 0
foreach point $points {
  set count 0
  foreach inst $spares { if {[string match spare_${group}_* [$inst getName]]} { incr count } }
  puts $record [format "%-6d %9.2f %9.2f %6d" $group {*}$point $count]
  incr group
}
close $record

write_db $::env(IFS_OUT)
puts "Spares: [llength $points] groups, [llength $spares] cells, $route_violations routing violations\
  ([expr {[clock seconds] - $start_time}] s)"
if {$route_violations || $wiring_faults} {
  error "spares: $route_violations routing violations, $wiring_faults wiring faults"
}
