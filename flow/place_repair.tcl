# TIMING REPAIR
# Setup, then hold at both corners, with ideal clocks; hold repair may use the HB delay cells.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
repair_timing_helper -hold -hold_margin $::env(IFS_HOLD_MARGIN)

# VT MIX
# SLVT may take at most 32% of the cells. Over that, the SLVT cells with the most setup slack go back to
# LVT, as long as they keep a positive slack.
set slvt_cap 0.32
set cells {}
set slvt {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
  lappend cells $inst
  if {[string match *_SL [$master getName]]} { lappend slvt $inst }
}
set allowed [expr {int($slvt_cap * [llength $cells])}]
if {[llength $slvt] > $allowed} {
  set ranked {}
  foreach inst $slvt {
    set slack 1e30
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    lappend ranked [list $slack $inst]
  }
  set count [llength $slvt]
  foreach item [lsort -real -decreasing -index 0 $ranked] {
    if {$count <= $allowed} break
    lassign $item slack inst
    set old [[$inst getMaster] getName]
    set lvt [get_lib_cells -quiet [string range $old 0 end-2]L]
    if {$lvt eq ""} continue
    replace_cell [get_cells [$inst getName]] [lindex $lvt 0]
    set worst 1e30
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      set worst [expr {min($worst, [get_property $pin slack_max])}]
    }
    if {$worst < 0} {
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells $old] 0]
      continue
    }
    incr count -1
  }
  puts "SLVT cells brought back to LVT: [expr {[llength $slvt] - $count}] of [llength $slvt]"
  set slvt_count $count
} else {
  set slvt_count [llength $slvt]
}
puts "SLVT cells $slvt_count of [llength $cells] ([format %.1f [expr {100.0 * $slvt_count / max(1, [llength $cells])}]]%, cap [expr {int(100 * $slvt_cap)}]%)"

# LEGALIZE
detailed_placement
optimize_mirroring
estimate_parasitics -placement
utl::info FLW 12 "Placement violations [check_placement -verbose]."
report_tns
report_wns
report_worst_slack -min
