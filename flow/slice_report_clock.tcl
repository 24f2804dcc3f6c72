# CLOCK INSERTION AND SKEW OF THE TOP, WITH THE BLOCK BY ITS ROUTED FIGURES
# Arrival of the rising edge of clk at every register of the top (by stage region) and at the block's clock
# pin, at one corner with the late derate: estimated wires after the tree, extracted once routed. The
# block's sinks are its own routed figures (IFS_BLOCK_CLOCK, the block's clock report at the same corner,
# counted from its clk port with the port's driving cell), moved by the top's wire from the port to the
# block's pin: the arrival at the pin less that at the stage root's input beside the port, so that the
# driving cell counts once. Its larger load at the top is left out here; the flat run (make slice-flat)
# measures the same sinks through both netlists.
foreach lib $::env(IFS_LIBS) { read_liberty $lib }
read_db $::env(IFS_IN)

# WIRES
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

# TOP REGISTERS
set block [ord::get_db_block]
set rows {}
foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock"] {
  set iterm [$block findITerm [get_full_name $pin]]
  if {$iterm eq "NULL"} { error "no pin [get_full_name $pin] in the layout" }
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} continue
  set group [$inst getGroup]
  set kind [expr {$group eq "NULL" ? "top" : "top_[$group getName]"}]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e20} { error "no clock arrival at [get_full_name $pin]" }
  dict lappend by_kind $kind $arrival
}

# BLOCK SINKS
# Before the tree there is no stage root, and the port's own arrival stands in.
set root_input [get_pins -quiet clk_stage_root/A]
set port_arrival [get_property [expr {[llength $root_input] ? $root_input : [get_ports clk]}] arrival_max_rise]
set pin_arrival [get_property [get_pins u_ifs/clk] arrival_max_rise]
set pin_slew [get_property [get_pins u_ifs/clk] slew_max_rise]
set wire [expr {$pin_arrival - $port_arrival}]
set figures [open $::env(IFS_BLOCK_CLOCK)]
set found 0
foreach line [split [read $figures] \n] {
  if {[regexp {^(register|gated|macro)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> kind pins low mean high]} {
    dict set block_kind block_$kind [list $pins [expr {$low + $wire}] [expr {$mean + $wire}] [expr {$high + $wire}]]
    incr found
  }
}
close $figures
if {$found != 3} { error "$::env(IFS_BLOCK_CLOCK): expected register, gated and macro rows, found $found" }

# REPORT
set out [open $::env(IFS_OUT) w]
set corner_name [expr {[info exists ::env(IFS_CORNER)] ? $::env(IFS_CORNER) : "slow"}]
puts $out "CLOCK clk of the top at the $corner_name corner, late derate, [expr {$::env(IFS_ROUTED) ? {extracted} : {estimated}}] wires"
puts $out [format "port net at the stage root %.1f ps, block pin %.1f ps (transition %.1f ps), wire %.1f ps" $port_arrival $pin_arrival \
  $pin_slew $wire]
puts $out [format "%-16s %6s %9s %9s %9s" kind pins "min ps" "mean ps" "max ps"]
set lows {}
set highs {}
foreach kind [lsort [dict keys $by_kind]] {
  set values [dict get $by_kind $kind]
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  lappend lows $low
  lappend highs $high
  puts $out [format "%-16s %6d %9.1f %9.1f %9.1f" $kind [llength $values] $low [expr {$sum / [llength $values]}] $high]
}
dict for {kind row} $block_kind {
  lassign $row pins low mean high
  lappend lows $low
  lappend highs $high
  puts $out [format "%-16s %6d %9.1f %9.1f %9.1f" $kind $pins $low $mean $high]
}
set insertion [tcl::mathfunc::max {*}$highs]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$lows]}]
puts $out ""
puts $out [format "insertion %.1f ps (limit %s), skew %.1f ps (limit %s)" $insertion $::env(IFS_INSERTION_MAX) $skew \
  $::env(IFS_SKEW_MAX)]
set failed {}
if {![dict size $by_kind]} { lappend failed "no register of the top on clk" }
if {$insertion > $::env(IFS_INSERTION_MAX)} { lappend failed [format "insertion %.1f ps over %s ps" $insertion $::env(IFS_INSERTION_MAX)] }
if {$skew > $::env(IFS_SKEW_MAX)} { lappend failed [format "skew %.1f ps over %s ps" $skew $::env(IFS_SKEW_MAX)] }
puts $out [expr {[llength $failed] ? "FAIL: [join $failed {; }]" : "PASS"}]
close $out
if {[llength $failed]} { error [join $failed "; "] }
