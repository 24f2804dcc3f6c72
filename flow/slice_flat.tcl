# TIMER
if {[info exists ::env(IFS_TIMER_SETTINGS)] && $::env(IFS_TIMER_SETTINGS) ne ""} { source $::env(IFS_TIMER_SETTINGS) }

# DESIGN
# With IFS_BLOCK_LIB set, u_ifs is that Liberty model; otherwise it is the block's own netlist and wires.
set model [expr {[info exists ::env(IFS_BLOCK_LIB)] && $::env(IFS_BLOCK_LIB) ne ""}]
set run [expr {$model ? "liberty" : "flat"}]
foreach lib $::env(IFS_LIBS) { read_liberty $lib }
if {$model} { read_liberty $::env(IFS_BLOCK_LIB) }
read_verilog $::env(IFS_NETLIST)
if {!$model} { read_verilog $::env(IFS_BLOCK_NETLIST) }
link_design ifs_slice

# WIRES
proc read_wires {} {
  read_spef $::env(IFS_PARASITICS)
  if {!$::model && $::env(IFS_BLOCK_PARASITICS) ne ""} { read_spef -path u_ifs $::env(IFS_BLOCK_PARASITICS) }
}
read_wires

# A driver without parasitics is timed as if its wire were free. Drivers of dangling nets (spare outputs,
# tie cells) have none in the block's own SPEF either, so only drivers with loads count.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { lappend bare $name }
}
regexp {Found (\d+) partially unannotated} $annotation -> partial

# CONSTRAINTS
# The helper picks its reference pins when the SDC is read, so the wires come first. They are read again
# afterwards, since a load set after a SPEF is timed wrongly until the next one.
set ::clock_tree_built 1
read_sdc $::env(IFS_SDC)
set_propagated_clock [all_clocks]
read_wires

# WORST SLACK PER PATH GROUP
set out [open $::env(IFS_OUT) w]
puts $out "RUN $run $::env(IFS_MODE) $::env(IFS_CORNER)"
puts $out [format "WORST setup %.3f hold %.3f" [worst_slack -max] [worst_slack -min]]
foreach {side label} {max setup min hold} {
  with_output_to_variable text { report_checks -path_delay $side -group_path_count 1 -format end }
  set group ""
  foreach line [split $text \n] {
    if {[regexp {group (.+)$} $line -> group]} continue
    if {$group ne "" && [regexp {^(\S+) .*\s(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> end slack]} {
      puts $out [format "GROUP %s %s %.3f %s" $label [string map {" " _} $group] $slack $end]
      set group ""
    }
  }
}
puts $out "PARASITICS drivers_without [llength $bare] partial $partial"
foreach name [lrange $bare 0 4] { puts $out "  $name" }
close $out

set paths [open [file rootname $::env(IFS_PINS)].paths w]
foreach side {max min} {
  with_output_to_variable text { report_checks -path_delay $side -group_path_count 1 -fields {slew cap fanout} }
  puts $paths $text
}
close $paths

# SLACK AT THE BLOCK'S PINS
# Through each input, the worst path into the block; through each output, the worst path out of it. The
# clock pins carry every path of their clock and are left out.
# A port's delay counts from its reference register, which the two runs pick among different registers
# (the flat run sees the block's too), and the flat run also credits the clock tree that such a register
# shares with the block's end of the path. A path from or to a port is therefore given a second figure, free
# of the reference: from an input port, its slack less the reference's arrival; to an output port, its
# arrival, negated for setup so that a larger figure is better in both cases.
set references {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set reference [lindex [at_mean_arrival $name] 3]
  if {$reference ne ""} {
    set early [get_property $reference arrival_min_rise]
    set late [get_property $reference arrival_max_rise]
    dict set references $name [list $early $late [get_full_name $reference]]
  }
}

proc through {pin side} {
  set output [expr {[get_property $pin direction] eq "output"}]
  set slack ""
  set clock "-"
  set free "-"
  foreach path [find_timing_paths -through $pin -path_delay $side -group_path_count 1] {
    set value [get_property $path slack]
    if {$slack ne "" && $value >= $slack} continue
    set slack $value
    set found [get_property $path [expr {$output ? "startpoint_clock" : "endpoint_clock"}]]
    set clock [expr {$found eq "" ? "-" : [get_name $found]}]
    set end [get_property $path [expr {$output ? "endpoint" : "startpoint"}]]
    set port_clock [get_property $path [expr {$output ? "endpoint_clock" : "startpoint_clock"}]]
    set free "-"
    if {[string first / [get_full_name $end]] >= 0 || $port_clock eq ""} continue
    if {$output} {
      set arrival [get_property $path arrival]
      set free [format %.3f [expr {$side eq "max" ? -$arrival : $arrival}]]
    } else {
      lassign [dict get $::references [get_name $port_clock]] early late
      set free [format %.3f [expr {$side eq "max" ? $value + $late : $value - $early}]]
    }
  }
  if {$slack eq ""} { return [list - - -] }
  list [format %.3f $slack] $clock $free
}

set pins [open $::env(IFS_PINS) w]
puts $pins "RUN $run $::env(IFS_MODE) $::env(IFS_CORNER)"
dict for {name reference} $references { puts $pins [format "REFERENCE %s %.3f %.3f %s" $name {*}$reference] }
foreach pin [lsort -dictionary -index 0 [lmap pin [get_pins u_ifs/*] { list [get_full_name $pin] $pin }]] {
  lassign $pin name pin
  set short [string range $name [string length u_ifs/] end]
  if {$short in {clk ring_clk}} {
    puts $pins "PIN $short clock - - - - - -"
    continue
  }
  lassign [through $pin max] setup setup_clock setup_free
  lassign [through $pin min] hold hold_clock hold_free
  puts $pins "PIN $short [get_property $pin direction] $setup $hold $setup_clock $hold_clock $setup_free $hold_free"
}
close $pins

# CLOCK ARRIVAL
# The rising edge's late arrival at every register and macro clock pin, counted from the clock ports.
# Only the flat run has the block's sinks.
set failed {}
if {!$model && [info exists ::env(IFS_CLOCK_OUT)] && $::env(IFS_CLOCK_OUT) ne ""} {
  set groups {}
  set missing {}
  set clock_failed {}
  foreach clock {clk ring_clk} {
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
      set name [get_full_name $pin]
      set cell [get_cells -of_objects $pin]
      if {[string match u_ifs/* $name]} {
        set group [expr {[string match fakeram* [get_property $cell ref_name]] ? "block_macros" : "block_registers"}]
      } elseif {[regexp {^(u_[a-z_]+_stage|u_[a-z]+_reset_sync)[./]} $name -> stage]} {
        set group $stage
      } else {
        set group top_other
      }
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || abs($arrival) > 1e20} { lappend missing $name; continue }
      dict lappend groups [list $clock $group] [list $arrival $name]
    }
  }

  set out [open $::env(IFS_CLOCK_OUT) w]
  puts $out "CLOCK $::env(IFS_CORNER), late derate, extracted wires of the top and the block"
  puts $out [format "%-9s %-18s %6s %9s %9s %9s" clock sinks pins "min ps" "mean ps" "max ps"]
  foreach clock {clk ring_clk} {
    set all {}
    set kinds {}
    dict for {key rows} $groups {
      lassign $key sink_clock group
      if {$sink_clock ne $clock} continue
      lappend kinds $group
      set values [lmap row $rows { lindex $row 0 }]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $out [format "%-9s %-18s %6d %9.1f %9.1f %9.1f" $clock $group [llength $values] \
        [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
      lappend all {*}$rows
    }
    set sorted [lsort -real -index 0 $all]
    set insertion [lindex $sorted end 0]
    set skew [expr {$insertion - [lindex $sorted 0 0]}]
    puts $out [format "%-9s insertion %.1f ps, skew %.1f ps, %d pins, earliest %s, latest %s" $clock $insertion $skew \
      [llength $all] [lindex $sorted 0 1] [lindex $sorted end 1]]
    if {$clock eq "clk"} {
      if {$insertion > $::env(IFS_INSERTION_MAX)} {
        lappend clock_failed [format "clk insertion %.1f ps over %s ps" $insertion $::env(IFS_INSERTION_MAX)]
      }
      if {$skew > $::env(IFS_SKEW_MAX)} {
        lappend clock_failed [format "clk skew %.1f ps over %s ps" $skew $::env(IFS_SKEW_MAX)]
      }
      foreach group {block_registers block_macros u_desc_stage u_stream_stage u_res_stage u_core_reset_sync} {
        if {$group ni $kinds} { lappend clock_failed "no clk sink in $group" }
      }
    }
  }
  puts $out "limits: clk insertion $::env(IFS_INSERTION_MAX) ps, skew $::env(IFS_SKEW_MAX) ps"
  if {[llength $missing]} {
    lappend clock_failed "[llength $missing] clock pins without an arrival, first [lindex $missing 0]"
  }
  puts $out [expr {[llength $clock_failed] ? "FAIL: [join $clock_failed {; }]" : "PASS"}]
  close $out
  lappend failed {*}$clock_failed
}

# VERDICT
# Every loaded driver must have its wires, and the flat run must meet setup and hold.
if {[llength $bare] || $partial} {
  lappend failed [format "%d loaded drivers without parasitics and %d partly annotated, first %s" [llength $bare] \
    $partial [lindex $bare 0]]
}
if {!$model} {
  if {[worst_slack -max] < 0} { lappend failed [format "setup slack %.3f ps" [worst_slack -max]] }
  if {[worst_slack -min] < 0} { lappend failed [format "hold slack %.3f ps" [worst_slack -min]] }
}
if {[llength $failed]} {
  set out [open $::env(IFS_OUT) a]
  puts $out "FAIL: [join $failed {; }]"
  close $out
  error [join $failed "; "]
}
