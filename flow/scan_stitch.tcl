set block [ord::get_db_block]
set chain_count 16
set ring_chain 15

# PLACEMENT FOR THE CHAINS
# Chains are stitched by place. With every pin fixed (a drop-in layout) the stock step skips its placement
# without pins, so the cells are placed here first.
set placed 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { incr placed }
}
if {!$placed} {
  global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# The port, or "", that a net comes from through buffers, inverters and clock gates.
proc ifs_source_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

# The flop or port that drives a net through buffers and inverters.
proc ifs_data_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { return [list flop $inst] }
    if {![regexp {^(BUF|INV|HB)} $master]} { return {} }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return {} }
  }
  return {}
}

# Point on a Hilbert curve of order 10 over the die, for an order that keeps neighbours together.
proc ifs_hilbert {x y} {
  set side 1024
  set index 0
  for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# FLOPS BY CLOCK
set die [$block getDieArea]
set die_width [expr {[$die xMax] - [$die xMin]}]
set die_height [expr {[$die yMax] - [$die yMin]}]
set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [ifs_source_port [[$inst findITerm CLK] getNet]]
  if {$clock ni {clk ring_clk}} { error "[$inst getName]: clock from '$clock', not clk or ring_clk" }
  dict set domain $inst $clock
  lappend flops $inst
}
set counts [dict create clk 0 ring_clk 0]
foreach inst $flops { dict incr counts [dict get $domain $inst] }
puts "Scan flops: [dict get $counts clk] on clk, [dict get $counts ring_clk] on ring_clk"
if {[dict get $counts ring_clk] == 0} { error "no ring_clk flops for chain $ring_chain" }

# A first synchronizer stage takes an asynchronous port or a flop of the other clock; no chain may end on one.
set first_stage [dict create]
foreach inst $flops {
  set source [ifs_data_source [[$inst findITerm D] getNet]]
  lassign $source kind what
  if {($kind eq "port" && $what in {rst_n ring_rst_n}) ||
      ($kind eq "flop" && [dict get $domain $what] ne [dict get $domain $inst])} {
    dict set first_stage $inst 1
  }
}
puts "Scan: [dict size $first_stage] first synchronizer stages"

# ORDER AND SPLIT
# Chains 0 to 14 take the core-clock flops in equal shares, chain 15 the ring-clock flops, so that no chain
# mixes clocks; each chain follows the Hilbert order, so neighbours on a chain are neighbours on the die.
set ordered {}
foreach inst $flops {
  lassign [$inst getLocation] x y
  set hx [expr {min(1023, int(1024.0 * ($x - [$die xMin]) / $die_width))}]
  set hy [expr {min(1023, int(1024.0 * ($y - [$die yMin]) / $die_height))}]
  lappend ordered [list [ifs_hilbert $hx $hy] $inst]
}
set ordered [lsort -integer -index 0 $ordered]
set core {}
set ring {}
foreach item $ordered {
  set inst [lindex $item 1]
  if {[dict get $domain $inst] eq "clk"} { lappend core $inst } else { lappend ring $inst }
}
set chains {}
set core_chains [expr {$chain_count - 1}]
set total [llength $core]
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set end [expr {($chain + 1) * $total / $core_chains}]
  lappend chains [lrange $core $start [expr {$end - 1}]]
  set start $end
}
lappend chains $ring

# STITCH
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  if {![llength $members]} { error "chain $chain is empty" }

  # Move a first synchronizer stage away from the end of the chain.
  set last [expr {[llength $members] - 1}]
  if {[dict exists $first_stage [lindex $members $last]]} {
    for {set other [expr {$last - 1}]} {$other >= 0} {incr other -1} {
      if {![dict exists $first_stage [lindex $members $other]]} break
    }
    if {$other < 0} { error "chain $chain holds only first synchronizer stages" }
    set swap [lindex $members $other]
    lset members $other [lindex $members $last]
    lset members $last $swap
  }

  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $members {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $qn connect $net
    }
  }

  # The scan output was tied low until now; its tie and buffers go with the old net.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $net
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads > 0} break
    set next "NULL"
    if {$driver ne ""} {
      set input [$driver findITerm A]
      if {$input ne "NULL"} { set next [$input getNet] }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $old
    set old $next
  }
  puts $report "chain $chain [dict get $domain [lindex $members 0]] [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
}
close $report
puts "Scan stitch: $chain_count chains, [llength $ring] flops on chain $ring_chain, [llength [lindex $chains 0]] on chain 0"
