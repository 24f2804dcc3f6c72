set faults {}

# PLAIN TEXT
set in [open $view_sdc]
set lines [split [read $in] \n]
close $in
set number 0
foreach line $lines {
  incr number
  if {[regexp {^\s*#} $line]} continue
  foreach {pattern what} {
    {^\s*source\s}                           "sources a file"
    {(^|[\s;\[])proc\s}                      "defines a proc"
    {::env|\menv\(}                          "reads the environment"
    {\$}                                     "uses a variable"
    {\{\*\}}                                 "expands a list"
    {-reference_pin}                         "times a port from a pin"
    {at_mean_arrival|mean_clock_arrival}     "calls the arrival helper"
    {package\s+require|namespace\s}          "loads Tcl code"
  } {
    if {[regexp -- $pattern $line]} { lappend faults "line $number $what: [string trim $line]" }
  }
}

# TIMING
# The session that writes this script names the timer settings that sign-off's timing needs, if any.
if {[info exists view_timer_settings] && $view_timer_settings ne ""} { source $view_timer_settings }
foreach lib $view_liberty { read_liberty $lib }
read_verilog $view_netlist
link_design ifs
set procs_before [lsort [info procs]]
set spaces_before [lsort [namespace children ::]]
if {[catch { read_sdc $view_sdc } message]} { lappend faults "read_sdc: $message" }
foreach proc_name [lsort [info procs]] {
  if {$proc_name ni $procs_before} { lappend faults "the SDC left a proc: $proc_name" }
}
foreach space [lsort [namespace children ::]] {
  if {$space ni $spaces_before} { lappend faults "the SDC left a namespace: $space" }
}
read_spef $view_parasitics

# Worst slack overall, and of the paths from the data inputs and to the outputs
set line [format "view %s %s setup %.3f hold %.3f" $view_mode $view_corner [worst_slack -max] [worst_slack -min]]
foreach {side label} {max setup min hold} {
  foreach {ports from} [list in [list -from [all_inputs -no_clocks]] out [list -to [all_outputs]]] {
    set slacks [lmap end [find_timing_paths {*}$from -path_delay $side -group_path_count 1] { get_property $end slack }]
    set worst [expr {[llength $slacks] ? [format %.3f [tcl::mathfunc::min {*}$slacks]] : "-"}]
    append line " ${ports}_$label $worst"
  }
}
set out [open $view_report w]
puts $out $line
foreach fault $faults { puts $out "FAIL: $fault" }
close $out
if {[llength $faults]} { error "[file tail $view_sdc]: [join $faults {; }]" }
