# CLOCK TREE OF RELEASE 1.5: AFTER THE TREE IS BUILT
# Each macro clock gate whose clock input flow/lp_cts_pre.tcl took off stands where releases 1.0 to 1.4 put
# the macro's own buffer: in the row just below the macro, fed from the net that feeds the register tree's
# leaf buffer nearest to the macro pin, and driving the macro pin. Leaf nets are found from the clock port
# through tree buffers and inverters only, so that no macro gate lands behind a register clock gate.
set block [ord::get_db_block]
proc ifs_tree_leaves {net} {
  set leaves {}
  set todo [list $net]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend todo [$out getNet] }
        }
      } elseif {[regexp {^S?DFF|^SDF} $master]} {
        set leaf 1
      }
    }
    if {$leaf} { lappend leaves $net }
  }
  return $leaves
}
set leaves {}
foreach net [ifs_tree_leaves [[$block findBTerm clk] getNet]] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lappend leaves [list [$driver getInst] {*}[[$driver getInst] getLocation]]
}
if {![llength $leaves]} { error "no leaf nets found under clk" }
set dbu [$block getDbUnitsPerMicron]
foreach entry $::ifs_macro_clocks {
  lassign $entry name gate_name old_net
  set macro [$block findInst $name]
  set gate [$block findInst $gate_name]
  lassign [[$macro findITerm clk] getAvgXY] ok px py
  set best ""
  set best_d 1e30
  foreach leaf $leaves {
    lassign $leaf inst x y
    set d [expr {abs($x - $px) + abs($y - $py)}]
    if {$d < $best_d} { set best $inst; set best_d $d }
  }
  # The gate is fed from the leaf's parent net, and so stands one cell from that net, as the leaf's
  # registers do through their leaf buffer. A release whose gates are fed higher names how many tree
  # buffers further up (IFS_MACRO_GATE_UP), since the gate's own delay into the macro pin is two of them.
  set parent "NULL"
  foreach input [$best getITerms] { if {[$input isInputSignal]} { set parent [$input getNet] } }
  if {$parent eq "NULL"} { error "leaf buffer [$best getName] has no input net" }
  set up [expr {[info exists ::env(IFS_MACRO_GATE_UP)] ? $::env(IFS_MACRO_GATE_UP) : 0}]
  for {set level 0} {$level < $up} {incr level} {
    set driver [$parent getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      error "macro $name: no tree buffer $up levels above leaf [$best getName]"
    }
    foreach input [[$driver getInst] getITerms] { if {[$input isInputSignal]} { set parent [$input getNet] } }
  }
  # An arm net of the designed tree is held untouched: it opens for this one pin.
  set held [$parent isDoNotTouch]
  $parent setDoNotTouch 0
  [$gate findITerm CLK] connect $parent
  $parent setDoNotTouch $held
  set x [expr {round($px - [[$gate getMaster] getWidth] / 2.0)}]
  set y [expr {[[$macro getBBox] yMin] - round(3.0 * $dbu)}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  puts [format "Clock tree: %s clk behind its gate %s on %s, %d buffers above leaf %s" $name $gate_name \
    [$parent getName] $up [$best getName]]
}
detailed_placement

# Port delays count from the built tree's mean arrival, so the constraints are read again now.
set ::clock_tree_built 1
read_sdc $::env(IFS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement

proc worst_pin_slack {pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF"} { set worst [expr {min($worst, $slack)}] }
  }
  return $worst
}

# THRESHOLD RECOVERY
# SLVT cells go back to LVT, those with the most setup slack at the slow corner first, as long as every
# path keeps IFS_RECOVERY_MARGIN ps; a swap that takes the worst path under the margin is undone. The clock
# tree keeps its cells, and LVT and SLVT cells share their footprints, so nothing moves.
if {[info exists ::env(IFS_RECOVERY_MARGIN)]} {
  set margin $::env(IFS_RECOVERY_MARGIN)
  set ranked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set old [[$inst getMaster] getName]
    if {![string match *_SL $old] || [$inst isDoNotTouch]} continue
    set clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
    }
    if {$clock ? $::env(IFS_RECOVERY_CELLS) eq "logic" : $::env(IFS_RECOVERY_CELLS) eq "tree"} continue
    set pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    lappend ranked [list [worst_pin_slack $pins] $inst]
  }
  set swapped 0
  foreach item [lsort -real -decreasing -index 0 $ranked] {
    lassign $item slack inst
    if {$slack < $margin} break
    set old [[$inst getMaster] getName]
    set lvt [get_lib_cells -quiet [string range $old 0 end-2]L]
    if {$lvt eq ""} continue
    set cell [get_cells [$inst getName]]
    replace_cell $cell [lindex $lvt 0]
    if {[worst_slack -max] < $margin} {
      replace_cell $cell [lindex [get_lib_cells $old] 0]
      continue
    }
    incr swapped
  }
  puts "Threshold recovery: $swapped of [llength $ranked] SLVT cells back to LVT, margin $margin ps"
  report_worst_slack -max
  report_worst_slack -min
}
