# ONE-CYCLE LOOPS ON THE ROUTED DESIGN
# The worst setup slack of each one-cycle loop (statistics accumulators, running cost) at one corner, and
# at the fast corner its hold slack too, with extracted wires and the built tree, in functional mode.
# One corner a session (IFS_CORNER, with its libraries in IFS_LIBS). The report goes to IFS_OUT; the
# script ends with an error when a loop misses or has no registers or no path.
foreach lib $::env(IFS_LIBS) { read_liberty $lib }
read_db $::env(IFS_IN)

# WIRES
# Extracted wires reach the timer only through a SPEF, so the extraction is written and read back.
extract_parasitics -ext_model_file $::env(IFS_PLATFORM)/rcx_patterns.rules
set spef $::env(IFS_OUT).spef
write_spef $spef
read_spef $spef
file delete $spef
set ::clock_tree_built 1
read_sdc $::env(IFS_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] loop_slack.tcl]

set corner_name $::env(IFS_CORNER)
set out [open $::env(IFS_OUT) w]
puts $out "ONE-CYCLE LOOPS at $corner_name, extracted wires, func mode (slack in ps, at least 0)"
set failed {}
foreach {unit patterns} $::ifs_loops {
  set checks {max setup}
  if {$corner_name eq "fast"} { lappend checks min hold }
  foreach {delay what} $checks {
    lassign [loop_slack_corner $patterns $delay] count slack
    puts $out [format "  %-14s %4d registers  %-5s %8s ps" $unit $count $what $slack]
    if {!$count} { lappend failed "no registers of the $unit loop ($patterns)" }
    if {$slack eq "-"} { lappend failed "no $what path in the $unit loop" } elseif {$slack < 0} {
      lappend failed "$unit $what slack $slack ps"
    }
  }
}
puts $out [expr {[llength $failed] ? "FAIL: [join $failed {; }]" : "PASS"}]
close $out
if {[llength $failed]} { error [join $failed "; "] }
