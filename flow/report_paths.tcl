# SETUP PATHS BY CLASS
# Times a routed database in functional mode at one corner with extracted wires and the built tree, at the
# period that the SDC takes (IFS_CLK_PERIOD), and writes to IFS_OUT:
#   summary  WNS, TNS and the number of endpoints below 0
#   end      every endpoint below IFS_SLACK_MAX (default 0) with its slack, one line each
#   path     for the worst endpoint of each class (the first name of its register, or the port), the path
#            stage by stage: pin, cell, cell or wire delay, fanout of the net it drives, place in um
# Classes and tables are drawn from this file by scripts/path_classes.py.
# The database is read as an .odb (IFS_IN) or, for a timer that reads only DEF, as LEF and DEF (IFS_LEFS and
# IFS_DEF).
foreach lib $::env(IFS_LIBS) { read_liberty $lib }
if {[info exists ::env(IFS_DEF)]} {
  foreach lef $::env(IFS_LEFS) { read_lef $lef }
  read_def $::env(IFS_DEF)
} else {
  read_db $::env(IFS_IN)
}

# WIRES
# Extracted wires reach the timer only through a SPEF, so the extraction is written and read back, unless
# IFS_PARASITICS names one already written from this database.
if {[info exists ::env(IFS_PARASITICS)]} {
  set spef $::env(IFS_PARASITICS)
} else {
  extract_parasitics -ext_model_file $::env(IFS_PLATFORM)/rcx_patterns.rules
  set spef $::env(IFS_OUT).spef
  write_spef $spef
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(IFS_SDC)
set_propagated_clock [all_clocks]
read_spef $spef
if {![info exists ::env(IFS_PARASITICS)]} { file delete $spef }

set slack_max [expr {[info exists ::env(IFS_SLACK_MAX)] ? $::env(IFS_SLACK_MAX) : 0.0}]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc class_of {name} {
  if {[string first . $name] > 0} { return [lindex [split $name .] 0] }
  if {[string first / $name] > 0} { return [lindex [split $name /] 0] }
  return "port:[regsub {\[.*} $name {}]"
}

proc ps {value} { return [format %.1f $value] }

set out [open $::env(IFS_OUT) w]
set clock [lindex [get_clocks clk] 0]
puts $out "summary period [ps [get_property $clock period]] wns [ps [worst_slack -max]] tns [ps [total_negative_slack -max]]"

# ENDPOINTS
set ends [find_timing_paths -path_delay max -slack_max $slack_max -group_path_count 1000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint]
set worst_of {}
foreach end $ends {
  set pin [get_full_name [get_property $end endpoint]]
  set slack [get_property $end slack]
  puts $out "end [ps $slack] $pin"
  set class [class_of $pin]
  if {![dict exists $worst_of $class] || $slack < [lindex [dict get $worst_of $class] 0]} {
    dict set worst_of $class [list $slack $end]
  }
}
puts $out "summary endpoints [llength $ends] below [ps $slack_max]"

# THE WORST PATH OF EACH CLASS
foreach class [dict keys $worst_of] {
  lassign [dict get $worst_of $class] slack end
  set start [get_property $end startpoint]
  set endpoint [get_property $end endpoint]
  puts $out "path $class slack [ps $slack] from [get_full_name $start] to [get_full_name $endpoint]"
  # Clock arrivals at the launching and capturing register, late and early.
  foreach {side pin} [list launch $start capture $endpoint] {
    if {[get_property $pin is_port]} {
      puts $out "clock $side port"
      continue
    }
    set inst [get_cells -of_objects $pin]
    set clock_pin [get_pins -quiet "[get_full_name $inst]/CLK"]
    if {$clock_pin eq ""} {
      puts $out "clock $side none"
      continue
    }
    puts $out "clock $side late [ps [get_property $clock_pin arrival_max_rise]] early [ps [get_property $clock_pin arrival_min_rise]]"
  }
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set name [get_full_name $pin]
    set delay [expr {$previous eq "" ? 0.0 : $arrival - $previous}]
    set previous $arrival
    if {[get_property $pin is_port]} {
      puts $out "stage [ps $arrival] [ps $delay] port $name - - - -"
      continue
    }
    set inst [get_cells -of_objects $pin]
    set cell [get_name [get_property $inst liberty_cell]]
    set direction [get_property $pin direction]
    set fanout -
    if {$direction eq "output"} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} { set fanout [expr {[llength [get_pins -quiet -of_objects $net]] - 1}] }
    }
    set x -
    set y -
    if {[catch {sta::sta_to_db_inst $inst} dbinst]} { set dbinst [$block findInst [get_full_name $inst]] }
    if {$dbinst ni {NULL {}}} {
      lassign [$dbinst getLocation] x y
      set x [format %.1f [expr {double($x) / $dbu}]]
      set y [format %.1f [expr {double($y) / $dbu}]]
    }
    puts $out "stage [ps $arrival] [ps $delay] $direction $name $cell $fanout $x $y"
  }
  puts $out "required [ps [expr {$previous + $slack}]]"
}
close $out
