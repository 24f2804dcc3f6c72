# TIMER
# Settings that make the router's timer time as sign-off's does (IFS_TIMER_SETTINGS, from the Makefile).
if {[info exists ::env(IFS_TIMER_SETTINGS)] && $::env(IFS_TIMER_SETTINGS) ne ""} { source $::env(IFS_TIMER_SETTINGS) }

foreach lib $::env(IFS_LIBS) { read_liberty $lib }
read_db $::env(IFS_IN)

# The helper picks its reference pins when the SDC is read, so the wires come first. The SPEF is read again
# afterwards, since a load set after a SPEF is timed wrongly until the next one.
read_spef $::env(IFS_PARASITICS)
set ::clock_tree_built 1
read_sdc $::env(IFS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(IFS_PARASITICS)

# Worst slack overall, and of the paths from the data inputs and to the outputs
set line [format "flow %s %s setup %.3f hold %.3f" $::env(IFS_MODE) $::env(IFS_CORNER) [worst_slack -max] \
  [worst_slack -min]]
foreach {side label} {max setup min hold} {
  foreach {ports from} [list in [list -from [all_inputs -no_clocks]] out [list -to [all_outputs]]] {
    set slacks [lmap end [find_timing_paths {*}$from -path_delay $side -group_path_count 1] { get_property $end slack }]
    set worst [expr {[llength $slacks] ? [format %.3f [tcl::mathfunc::min {*}$slacks]] : "-"}]
    append line " ${ports}_$label $worst"
  }
}
# The block's own SDC times a port from its reference register's late arrival on one side and early on
# the other, where a plain number takes the mean: the widest such gap bounds how far the two may differ.
set offset 0.0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set reference [lindex [at_mean_arrival $name] 3]
  set mean [mean_clock_arrival $name]
  set early [get_property $reference arrival_min_rise]
  set late [get_property $reference arrival_max_rise]
  set offset [expr {max($offset, $late - $mean, $mean - $early)}]
  append line [format " %s_reference %.3f/%.3f" $name $early $late]
}
append line [format " offset %.3f" $offset]

set out [open $::env(IFS_OUT) w]
puts $out $line
close $out
