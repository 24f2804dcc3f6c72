# DESIGN
# Functional mode: the slow corner for setup, the fast one for hold, ideal clocks.
define_corners slow fast
foreach lib $::env(IFS_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(IFS_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(IFS_IN)
read_sdc $::env(IFS_FUNC_SDC)
source $::env(IFS_PLATFORM)/setRC.tcl
estimate_parasitics -placement

set out [open $::env(IFS_OUT) w]
proc say {text} {
  upvar #0 out out
  puts $out $text
}
proc ps {value} {
  if {$value eq "" || abs($value) > 1e20} { return "-" }
  return [format %.1f $value]
}

source [file join [file dirname [info script]] loop_slack.tcl]

# SUMMARY
say "PLACEMENT TIMING (func mode, ideal clocks, 5% derates, uncertainty 30/8 ps)"
say ""
say "setup at SS: WNS [ps [worst_slack -max -corner slow]] ps, TNS [ps [total_negative_slack -max -corner slow]] ps"
say "hold at FF: WNS [ps [worst_slack -min -corner fast]] ps, TNS [ps [total_negative_slack -min -corner fast]] ps"
say "hold at SS: WNS [ps [worst_slack -min -corner slow]] ps"

# LOOPS
say ""
say "One-cycle loops (registers, setup slack at SS and FF, hold slack at FF):"
foreach {unit patterns} $::ifs_loops {
  lassign [loop_slack $patterns slow max] count slow
  lassign [loop_slack $patterns fast max] count fast
  lassign [loop_slack $patterns fast min] count hold
  if {!$count} { error "no registers of the $unit loop ($patterns)" }
  say [format "  %-14s %4d registers  SS %8s ps  FF %8s ps  hold FF %8s ps" $unit $count $slow $fast $hold]
}

# CELLS
set block [ord::get_db_block]
set cells 0
set buffers 0
set slvt 0
set area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $box_area}]
    continue
  }
  set area [expr {$area + $box_area}]
  if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
  incr cells
  set name [$master getName]
  if {[regexp {^(BUF|HB)} $name]} { incr buffers }
  if {[string match *_SL $name]} { incr slvt }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set synth_cells 0
if {[info exists ::env(IFS_SYNTH_COUNT)] && [file exists $::env(IFS_SYNTH_COUNT)]} {
  set count [open $::env(IFS_SYNTH_COUNT)]
  foreach line [split [read $count] "\n"] { if {[lindex $line 0] eq "cells"} { set synth_cells [lindex $line 1] } }
  close $count
}
say ""
say "placed cells $cells (buffers $buffers), synthesis $synth_cells, growth [expr {$synth_cells ? [format %.1f [expr {100.0 * ($cells - $synth_cells) / $synth_cells}]] : "-"}]%"
say "SLVT cells $slvt, [format %.1f [expr {100.0 * $slvt / max(1, $cells)}]]% (at most 32%)"
say "utilization [format %.1f [expr {100.0 * ($area + $macro_area) / $core_area}]]% of [format %.0f $core_area] um2 (cells [format %.0f $area], macros [format %.0f $macro_area])"

# PATHS
say ""
say "Worst setup paths at SS, by clock, then the worst three in full; hold at FF after them."
close $out
foreach group {clk ring_clk} {
  report_checks -path_group $group -path_delay max -corner slow -group_path_count 25 -format end >> $::env(IFS_OUT)
}
report_checks -path_group clk -path_delay max -corner slow -group_path_count 3 -fields {slew capacitance fanout} \
  -digits 1 >> $::env(IFS_OUT)
report_checks -path_delay min -corner fast -group_path_count 10 -format end >> $::env(IFS_OUT)
report_checks -path_delay min -corner fast -group_path_count 1 -digits 1 >> $::env(IFS_OUT)
