# DESIGN
foreach lib $::env(IFS_LIBS) { read_liberty $lib }
read_db $::env(IFS_IN)
read_sdc $::env(IFS_SDC)
source $::env(IFS_PLATFORM)/setRC.tcl
set failures {}

# CONSTRAINTS
# The asynchronous resets have no input delay, and the endpoints that only they feed are bounded by
# set_max_delay alone, which check_setup counts as unconstrained; anything else it reports fails.
set async_ports {rst_n ring_rst_n}
with_output_to_variable setup_report { check_setup -verbose }
puts $setup_report
set section ""
foreach line [split $setup_report "\n"] {
  if {[string match "Warning:*" $line]} {
    set section $line
    if {![regexp {missing set_input_delay|unconstrained endpoint} $line]} { lappend failures $line }
    continue
  }
  set item [string trim $line]
  if {$item eq ""} continue
  if {[string match "*missing set_input_delay*" $section]} {
    if {$item ni $async_ports} { lappend failures "input $item has no input delay" }
  } elseif {[string match "*unconstrained endpoint*" $section]} {
    set starts [lsort -unique [lmap start [get_fanin -to [get_pins $item] -startpoints_only] { get_full_name $start }]]
    set others [lmap start $starts { if {$start in $async_ports} continue; set start }]
    if {[llength $starts] && ![llength $others]} {
      puts "note: $item is bounded by set_max_delay from [join $starts {, }] alone"
    } else {
      lappend failures "unconstrained endpoint $item"
    }
  }
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} { lappend failures "$name is off the manufacturing grid" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is [$inst getPlacementStatus], not fixed"
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 9} { lappend failures "[llength $macros] macros, not 9" }

# SUPPLY PINS
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] { puts "FAIL: $failure" }
  error "[llength $failures] placement check(s) failed"
}
puts "Placement checks: constraints, macros and supply pins clean"
