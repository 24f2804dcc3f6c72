# LIBRARIES AND DESIGN
foreach lib $::env(IFS_LIBS) { read_liberty $lib }
if {[info exists ::env(IFS_DEF)]} {
  foreach lef $::env(IFS_LEFS) { read_lef $lef }
  read_def $::env(IFS_DEF)
} else {
  read_db $::env(IFS_IN)
}

# TIMER SETTINGS
# IFS_TIMER_SETTINGS names a file of timer settings to try, so that one script serves both timers.
set settings [expr {[info exists ::env(IFS_TIMER_SETTINGS)] ? $::env(IFS_TIMER_SETTINGS) : ""}]
if {$settings ne ""} { source $settings }
set calculator default
if {[info exists ::env(IFS_DELAY_CALCULATOR)]} {
  set calculator $::env(IFS_DELAY_CALCULATOR)
  set_delay_calculator $calculator
}

# WIRES AND CONSTRAINTS
read_spef $::env(IFS_PARASITICS)
set ::clock_tree_built 1
read_sdc $::env(IFS_SDC)
set_propagated_clock [all_clocks]

proc ps {value} { return [format %.2f $value] }

# One of the timers returns some object lists nested one level deep.
proc flat {objects} { return [join $objects] }

set out [open $::env(IFS_OUT) w]
puts $out "delay calculator $calculator"
puts $out "timer settings [expr {$settings eq "" ? "none" : [file tail $settings]}]"

# DERATES
set sdc $::env(IFS_OUT).sdc
write_sdc $sdc
set file [open $sdc]
foreach line [split [string map [list "\\\n" " "] [read $file]] \n] {
  if {[regsub {^set_timing_derate\s+} $line {} derate]} { puts $out "derate [regsub -all {\s+} $derate { }]" }
}
close $file
file delete $sdc

# SLACK
puts $out "wns [ps [worst_slack -max]] tns [ps [total_negative_slack -max]]"
set to_endpoint [expr {[info exists ::env(IFS_ENDPOINT)] ? [list -to [get_pins $::env(IFS_ENDPOINT)]] : {}}]
set path [lindex [flat [find_timing_paths -path_delay max -sort_by_slack {*}$to_endpoint]] 0]
puts $out "path [ps [get_property $path slack]] from [get_full_name [get_property $path startpoint]]\
  to [get_full_name [get_property $path endpoint]]"
set on_path {}
foreach point [flat [get_property $path points]] {
  set pin [get_property $point pin]
  lappend on_path [get_full_name $pin]
  puts $out "  [ps [get_property $point arrival]] [get_full_name $pin]"
}

# ARCS
# One line per arc set, default and conditional alike, with the slew at its input, the load at its output and
# the late delays that timing uses. report_dcalc shows how the delays of the arcs on the path were found.
set scene [sta::cmd_scene]
foreach name $::env(IFS_INSTANCES) {
  set inst [get_cells $name]
  set cell [get_property $inst liberty_cell]
  puts $out "\ninstance $name cell [get_name $cell] file [get_property [get_property $cell library] filename]"
  set pairs {}
  foreach edge [flat [get_timing_edges -of_objects $inst]] {
    set from [get_property $edge from_pin]
    set to [get_property $edge to_pin]
    set net [lindex [flat [get_nets -quiet -of_objects $to]] 0]
    set load [expr {$net eq "" ? 0.0 : [sta::capacitance_sta_ui [$net capacitance $scene max]]}]
    set cond [$edge cond]
    if {$cond eq ""} { set cond default }
    if {[$edge is_disabled_cond_default]} { append cond " (disabled)" }
    puts $out [format "arc %s->%s %-28s %s slew %s/%s load %s delay %s/%s" \
      [get_property $from lib_pin_name] [get_property $to lib_pin_name] $cond [get_property $edge sense] \
      [ps [get_property $from slew_max_rise]] [ps [get_property $from slew_max_fall]] [ps $load] \
      [ps [get_property $edge delay_max_rise]] [ps [get_property $edge delay_max_fall]]]
    set pair [list $from $to]
    if {$pair ni $pairs && [get_full_name $from] in $on_path && [get_full_name $to] in $on_path} { lappend pairs $pair }
  }
  foreach pair $pairs {
    lassign $pair from to
    puts $out "\ndcalc [get_full_name $from] -> [get_full_name $to]"
    with_output_to_variable text [list report_dcalc -from $from -to $to -max]
    puts $out [string trimright $text]
  }
}
close $out
