# ONE-CYCLE LOOPS
proc ps {value} {
  if {$value eq "" || abs($value) > 1e20} { return "-" }
  return [format %.1f $value]
}

# The worst path from the registers to themselves, for registers that feed their own input.
proc loop_slack {patterns corner delay} {
  return [loop_registers_slack $patterns $delay -corner $corner]
}

# The same in a session with one corner.
proc loop_slack_corner {patterns delay} {
  return [loop_registers_slack $patterns $delay]
}

proc loop_registers_slack {patterns delay args} {
  set registers {}
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {![llength [lmap pattern $patterns { if {![string match $pattern $name]} continue; set pattern }]]} continue
    set clock [get_pins -quiet "[get_name $cell]/CLK"]
    set data [get_pins -quiet "[get_name $cell]/D"]
    if {$clock eq "" || $data eq ""} continue
    foreach start [get_fanin -to $data -startpoints_only -flat] {
      if {[get_full_name $start] eq [get_full_name $clock]} { lappend registers $cell; break }
    }
  }
  if {![llength $registers]} { return [list 0 -] }
  set paths [find_timing_paths -from $registers -to $registers -path_delay $delay {*}$args -group_path_count 1]
  if {![llength $paths]} { return [list [llength $registers] -] }
  return [list [llength $registers] [ps [get_property [lindex $paths 0] slack]]]
}

# The two loops that the specification names: the statistics accumulators and the running cost.
set ::ifs_loops {statistics {u_stats.sb_sum* u_stats.sb_energy*} running_cost {u_cost.run_cost*}}
