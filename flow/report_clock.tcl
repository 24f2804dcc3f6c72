# CLOCK INSERTION AND SKEW
# Arrival of the rising clock edge at every register and macro clock pin of clk, at one corner (IFS_CORNER,
# the slow one unless named) with the late derate, on a built tree: estimated wires after the tree,
# extracted wires once routed.
# Insertion is the latest arrival, skew the spread between the latest and the earliest. The report goes
# to IFS_OUT; the script ends with an error when insertion or skew is over its limit, or when a pin has
# no arrival.
foreach lib $::env(IFS_LIBS) { read_liberty $lib }
read_db $::env(IFS_IN)

# WIRES
# Extracted wires reach the timer only through a SPEF, so the extraction is written and read back.
if {$::env(IFS_ROUTED)} {
  extract_parasitics -ext_model_file $::env(IFS_PLATFORM)/rcx_patterns.rules
  set spef $::env(IFS_OUT).spef
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  source $::env(IFS_ROOT)/flow/set_rc.tcl
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(IFS_SDC)
set_propagated_clock [all_clocks]
set insertion_max $::env(IFS_INSERTION_MAX)
set skew_max $::env(IFS_SKEW_MAX)

# SINKS
# A register is gated when a clock gate lies between it and the clock port: the way up from its clock pin
# passes buffers and inverters only until it meets a gate or a port.
set block [ord::get_db_block]
proc gated {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} { return 1 }
    if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} { return 0 }
    set net "NULL"
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal]} { set net [$input getNet] }
    }
  }
  return 0
}
set rows {}
set missing {}
foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock"] {
  set iterm [$block findITerm [get_full_name $pin]]
  if {$iterm eq "NULL"} { error "no pin [get_full_name $pin] in the layout" }
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  lappend rows [list $pin [expr {[gated $iterm] ? "gated" : "register"}]]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend rows [list [get_pins "[$inst getName]/clk"] macro]
}
set all {}
foreach row $rows {
  lassign $row pin kind
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e20} { lappend missing [get_full_name $pin]; continue }
  lappend all [list $arrival $kind [get_full_name $pin]]
  dict lappend by_kind $kind $arrival
}

set out [open $::env(IFS_OUT) w]
set corner_name [expr {[info exists ::env(IFS_CORNER)] ? $::env(IFS_CORNER) : "slow"}]
puts $out "CLOCK clk at the $corner_name corner, late derate, [expr {$::env(IFS_ROUTED) ? {extracted} : {estimated}}] wires"
puts $out [format "%-10s %6s %9s %9s %9s" kind pins "min ps" "mean ps" "max ps"]
foreach kind {register gated macro} {
  if {![dict exists $by_kind $kind]} { puts $out [format "%-10s %6d" $kind 0]; continue }
  set values [dict get $by_kind $kind]
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  puts $out [format "%-10s %6d %9.1f %9.1f %9.1f" $kind [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
set sorted [lsort -real -index 0 $all]
set insertion [lindex $sorted end 0]
set earliest [lindex $sorted 0 0]
set skew [expr {$insertion - $earliest}]
puts $out ""
puts $out [format "insertion %.1f ps (limit %s), skew %.1f ps (limit %s), %d pins" $insertion $insertion_max $skew \
  $skew_max [llength $all]]
puts $out "earliest:"
foreach row [lrange $sorted 0 4] { puts $out [format "  %7.1f %-8s %s" {*}$row] }
puts $out "latest:"
foreach row [lrange $sorted end-4 end] { puts $out [format "  %7.1f %-8s %s" {*}$row] }
# TAPS OF THE DESIGNED TREE
# Arrival at the output of each last-level buffer of the trunk and H-tree (cells named clk_h*, or the
# trunk's end when there is no H level): the taps should agree within the tap limit.
set taps {}
foreach inst [$block getInsts] {
  if {[regexp {^clk_h(\d+)_} [$inst getName] -> level]} { lappend taps [list $level $inst] }
}
if {![llength $taps]} {
  foreach inst [$block getInsts] { if {[$inst getName] eq "clk_trunk_0"} { lappend taps [list 0 $inst] } }
}
set tap_spread 0.0
if {[llength $taps]} {
  set last [tcl::mathfunc::max {*}[lmap tap $taps { lindex $tap 0 }]]
  set arrivals {}
  puts $out ""
  puts $out "taps of the designed tree:"
  foreach tap $taps {
    lassign $tap level inst
    if {$level != $last && [string match clk_h* [$inst getName]]} continue
    set pin [get_pins "[$inst getName]/Y"]
    set arrival [get_property $pin arrival_max_rise]
    lappend arrivals $arrival
    puts $out [format "  %-14s %7.1f ps" [$inst getName] $arrival]
  }
  set tap_spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  puts $out [format "  spread %.1f ps (limit %s)" $tap_spread $::env(IFS_TAP_SPREAD_MAX)]
}
set failed {}
if {![llength $taps]} { lappend failed "no tap of the designed tree (clk_h* or clk_trunk_0) found" }
if {$tap_spread > $::env(IFS_TAP_SPREAD_MAX)} { lappend failed [format "taps spread over %.1f ps" $tap_spread] }
if {[llength $missing]} { lappend failed "[llength $missing] clock pins without an arrival, first [lindex $missing 0]" }
if {[llength $all] < 1000} { lappend failed "only [llength $all] clock pins found" }
if {$insertion > $insertion_max} { lappend failed [format "insertion %.1f ps over %s ps" $insertion $insertion_max] }
if {$skew > $skew_max} { lappend failed [format "skew %.1f ps over %s ps" $skew $skew_max] }
puts $out ""
puts $out [expr {[llength $failed] ? "FAIL: [join $failed {; }]" : "PASS"}]
close $out
if {[llength $failed]} { error [join $failed "; "] }
