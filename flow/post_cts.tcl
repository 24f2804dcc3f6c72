# CLOCK TREE: AFTER THE TREE IS BUILT
# Each macro clock pin taken off by flow/cts_pre.tcl gets a buffer of its own, fed from the net that feeds
# the register tree's leaf buffer nearest to it. Leaf nets are found from the clock port through tree
# buffers and inverters only, so that no macro lands behind a clock gate.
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
set index 0
foreach entry $::ifs_macro_clocks {
  lassign $entry name old_net
  set macro [$block findInst $name]
  set iterm [$macro findITerm clk]
  lassign [$iterm getAvgXY] ok px py
  set best ""
  set best_d 1e30
  foreach leaf $leaves {
    lassign $leaf inst x y
    set d [expr {abs($x - $px) + abs($y - $py)}]
    if {$d < $best_d} { set best $inst; set best_d $d }
  }
  # A buffer of the leaf's own kind, fed from the leaf's parent net, drives the macro pin from the row
  # just below the macro: the pin sits one buffer from that net, as the leaf's registers do.
  set parent "NULL"
  foreach input [$best getITerms] { if {[$input isInputSignal]} { set parent [$input getNet] } }
  if {$parent eq "NULL"} { error "leaf buffer [$best getName] has no input net" }
  # An arm net of the designed tree is held untouched: it opens for this one pin.
  set held [$parent isDoNotTouch]
  $parent setDoNotTouch 0
  $iterm connect $parent
  set x [expr {double($px) / $dbu}]
  set y [expr {double([[$macro getBBox] yMin]) / $dbu - 3.0}]
  insert_buffer -buffer_cell [[$best getMaster] getName] -load_pins [list $name/clk] -location [list $x $y] \
    -buffer_name clk_macro_$index -net_name clk_macro_${index}_net
  $parent setDoNotTouch $held
  puts [format "Clock tree: %s clk behind its own buffer on %s, the parent of leaf %s" $name [$parent getName] \
    [$best getName]]
  incr index
}
detailed_placement

# Port delays count from the built tree's mean arrival, so the constraints are read again now.
set ::clock_tree_built 1
read_sdc $::env(IFS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
