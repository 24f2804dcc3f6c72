# CLOCK TREE OF RELEASE 1.5: BEFORE THE TREE IS BUILT
# Release 1.5 clocks each SRAM macro through a clock gate of its own (ifs_macro_clock_gate), which drives
# the macro's clock pin and nothing else. The tree is the one that flow/cts_pre.tcl designs for releases 1.0
# to 1.4, a trunk from the clock pin at the southwest corner to the centre of the logic band and an H-tree
# of mirrored arms, with the tree builder below each tap and behind each register clock gate.
#
# Where the older releases take each macro's clock pin off the clock net, this hook takes off the clock
# input of the macro's gate instead; flow/lp_post_cts.tcl puts the gate where release 1.4 has the macro's
# own buffer, fed from the same net. The gate's output net, to the macro pin alone, is not a tree net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::ifs_dbu $dbu
set taps_wanted $::env(IFS_CLOCK_TAPS)
# Hooks are sourced inside a procedure: what the procedures below share is global.
# A release may put trunk and arms on another buffer (IFS_TREE_CELL) and space them otherwise
# (IFS_TRUNK_STEP, in um).
set ::ifs_tree_cell BUFx12f_ASAP7_75t_L
if {[info exists ::env(IFS_TREE_CELL)]} { set ::ifs_tree_cell $::env(IFS_TREE_CELL) }
set trunk_step 40.0
if {[info exists ::env(IFS_TRUNK_STEP)]} { set trunk_step $::env(IFS_TRUNK_STEP) }

# MACRO CLOCK GATES
# Each macro's clock pin must be driven by a clock gate, and that gate must drive nothing else.
set ::ifs_macro_clocks {}
set ::ifs_macro_gate_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL"} { error "macro [$inst getName] has no clk pin" }
  set gclk [$iterm getNet]
  if {$gclk eq "NULL"} { error "macro [$inst getName] has an unconnected clk pin" }
  set driver [$gclk getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "the clk pin of macro [$inst getName] is not driven by a clock gate"
  }
  set loads [lmap load [$gclk getITerms] { if {![$load isInputSignal]} continue; set load }]
  if {[llength $loads] != 1} { error "the clock gate of macro [$inst getName] drives [llength $loads] pins" }
  set gate [$driver getInst]
  set clock_in [$gate findITerm CLK]
  set net [$clock_in getNet]
  if {$net eq "NULL"} { error "clock gate [$gate getName] has an unconnected clock input" }
  lappend ::ifs_macro_clocks [list [$inst getName] [$gate getName] [$net getName]]
  lappend ::ifs_macro_gate_nets [$gclk getName]
  $clock_in disconnect
}
if {[llength $::ifs_macro_clocks] != 9} { error "expected 9 macro clock gates, found [llength $::ifs_macro_clocks]" }
puts "Clock tree: the clock inputs of [llength $::ifs_macro_clocks] macro clock gates taken off the clock net"

# GEOMETRY
# The logic band runs under the macro row across the core; the sinks above it (the column east of the
# band) join the nearest tap.
set core [$block getCoreArea]
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set band_top [expr {min($band_top, [[$inst getBBox] yMin])}] }
}
set x0 [expr {double([$core xMin]) / $dbu}]
set x1 [expr {double([$core xMax]) / $dbu}]
set y0 [expr {double([$core yMin]) / $dbu}]
set y1 [expr {double($band_top) / $dbu}]
set cx [expr {($x0 + $x1) / 2}]
set cy [expr {($y0 + $y1) / 2}]
set width [expr {$x1 - $x0}]
set height [expr {$y1 - $y0}]

set root_term [$block findBTerm clk]
set root_net [$root_term getNet]
if {$root_net eq "NULL"} { error "the clk port drives no net" }
set sinks {}
foreach iterm [$root_net getITerms] {
  if {[$iterm getIoType] eq "INPUT"} { lappend sinks $iterm }
}
if {[llength $sinks] < 100} { error "only [llength $sinks] sinks on clk" }
set px [expr {double([[$root_term getBBox] xMin] + [[$root_term getBBox] xMax]) / 2 / $dbu}]
set py [expr {double([[$root_term getBBox] yMin] + [[$root_term getBBox] yMax]) / 2 / $dbu}]
puts [format "Clock tree: clk pin at (%.1f, %.1f), band %.1f x %.1f um centred at (%.1f, %.1f), %d sinks" \
  $px $py $width $height $cx $cy [llength $sinks]]

proc sink_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} { lassign [[$iterm getInst] getLocation] x y }
  return [list [expr {double($x) / $::ifs_dbu}] [expr {double($y) / $::ifs_dbu}]]
}
proc pin_names {iterms} {
  return [lmap iterm $iterms { set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
}

# A buffer in front of the given sinks, at a place of its own, named after its part of the tree.
set ::tree_nets {}
set ::tree_insts {}
proc tree_buffer {name sinks x y} {
  set inst [insert_buffer -buffer_cell $::ifs_tree_cell -load_pins [pin_names $sinks] -load_pins_on_diff_nets \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net]
  set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
  lappend ::tree_insts $db_inst
  foreach iterm [$db_inst getITerms] {
    if {[$iterm isOutputSignal]} { lappend ::tree_nets [$iterm getNet] }
  }
  return $db_inst
}

# TRUNK
# Up from the pin to the band's centre line, then east to its centre, a buffer every trunk_step; built
# from the centre back to the pin, each buffer in front of the last.
set path [list [list $px $py] [list $px $cy] [list $cx $cy]]
set length [expr {abs($cy - $py) + abs($cx - $px)}]
set count [expr {max(1, int(ceil($length / $trunk_step)))}]
set points {}
for {set i $count} {$i >= 1} {incr i -1} {
  set along [expr {$length * $i / $count}]
  if {$along <= abs($cy - $py)} {
    lappend points [list $px [expr {$py + $along}]]
  } else {
    lappend points [list [expr {$px + ($along - abs($cy - $py)) * ($cx > $px ? 1 : -1)}] $cy]
  }
}
set level_sinks $sinks
set trunk {}
set index 0
foreach point $points {
  set inst [tree_buffer clk_trunk_$index $level_sinks {*}$point]
  lappend trunk $inst
  set level_sinks [list [$inst findITerm A]]
  incr index
}
set centre [lindex $trunk 0]
puts [format "Clock tree: trunk of %d buffers over %.1f um" [llength $trunk] $length]

# H-TREE
# Each level splits every branch in two, across the longer side of its box: the two children sit at the
# centres of the two halves, at equal distance from their parent.
set branches [list [list $centre $x0 $y0 $x1 $y1]]
set level 0
while {[llength $branches] < $taps_wanted} {
  set next {}
  foreach branch $branches {
    lassign $branch parent bx0 by0 bx1 by1
    set out [lindex [lmap iterm [$parent getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
    set loads [lmap iterm [[$out getNet] getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {$bx1 - $bx0 >= $by1 - $by0} {
      set mid [expr {($bx0 + $bx1) / 2}]
      set halves [list [list $bx0 $by0 $mid $by1] [list $mid $by0 $bx1 $by1]]
      set axis x
    } else {
      set mid [expr {($by0 + $by1) / 2}]
      set halves [list [list $bx0 $by0 $bx1 $mid] [list $bx0 $mid $bx1 $by1]]
      set axis y
    }
    set side 0
    foreach half $halves {
      lassign $half hx0 hy0 hx1 hy1
      set mine {}
      foreach load $loads {
        lassign [sink_xy $load] sx sy
        set coordinate [expr {$axis eq "x" ? $sx : $sy}]
        if {($side == 0 && $coordinate < $mid) || ($side == 1 && $coordinate >= $mid)} { lappend mine $load }
      }
      if {![llength $mine]} {
        # A half with no sinks of its own (its registers all sit behind gates elsewhere) gets no arm.
        puts "Clock tree: level $level, an empty half at ([format %.1f $hx0], [format %.1f $hy0]) gets no arm"
        incr side
        continue
      }
      set inst [tree_buffer clk_h${level}_[llength $next] $mine [expr {($hx0 + $hx1) / 2}] [expr {($hy0 + $hy1) / 2}]]
      lappend next [list $inst {*}$half]
      incr side
    }
  }
  set branches $next
  incr level
}
set taps [lmap branch $branches {
  set inst [lindex $branch 0]
  set out [lindex [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
  $out getNet
}]
puts "Clock tree: H-tree of $level levels, [llength $taps] taps"
foreach tap $taps {
  set loads [llength [lmap iterm [$tap getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]]
  puts "  [$tap getName]: $loads sinks"
}

# The tree's own cells stay where they are put, once legal; trunk and arms keep to M5 to M7 with a
# double-width, double-spacing rule. The taps' nets are built by the tree builder and are left free.
detailed_placement
foreach inst $::tree_insts { $inst setPlacementStatus FIRM }
create_ndr -name clk_trunk -width {M5:M7 *2} -spacing {M5:M7 *2}
set arm_nets [concat [list $root_net] [lmap net $::tree_nets { if {$net in $taps} continue; set net }]]
foreach net $arm_nets {
  assign_ndr -ndr clk_trunk -net [$net getName]
  set_net_routing -layers M5-M7 [get_nets [$net getName]]
}
set_dont_touch [lmap inst $::tree_insts { $inst getName }]
set_dont_touch [lmap net $arm_nets { $net getName }]

# TREE BUILDER
# Trees on the taps, on every gated net behind a clock gate, and on ring_clk from its pin.
set gated {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  # A macro gate's output drives its macro's pin alone and gets no tree.
  if {$net ne "NULL" && [$net getName] ni $::ifs_macro_gate_nets} { lappend gated [$net getName] }
}
set ring [[$block findBTerm ring_clk] getNet]
if {$ring eq "NULL"} { error "the ring_clk port drives no net" }
set buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# The gated nets first, so that the taps' trees are balanced against the time behind each gate.
clock_tree_synthesis -clk_nets $gated -buf_list $buffers -apply_ndr none
set ::env(CTS_ARGS) [list -clk_nets [concat [lmap net $taps { $net getName }] [list [$ring getName]]] \
  -buf_list $buffers -max_skew 40 -apply_ndr none]
puts "Clock tree: trees on [llength $gated] gated nets, then on [llength $taps] taps and ring_clk"
