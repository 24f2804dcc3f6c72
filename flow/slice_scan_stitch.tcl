# SCAN CHAINS OF THE TOP
# The block keeps its sixteen chains on scan_in[15:0] and scan_out[15:0]. The top's own flops form one
# chain per clock: clk on bit 16, ring_clk on bit 17, each ordered along the channels so that neighbours on
# the chain are neighbours on the die.
set block [ord::get_db_block]
set chain_of {clk 16 ring_clk 17}

# PLACEMENT FOR THE CHAINS
# With every port fixed at the floorplan the stock step skips its placement without ports, so the cells are
# placed here first.
set placed 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { incr placed }
}
if {!$placed} {
  global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# A flop's clock port, through the stage nets' buffers.
proc slice_clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

# A flop whose D comes from an asynchronous reset port through buffers is a first synchroniser stage.
proc slice_first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in {rst_n ring_rst_n}} { return 1 }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set source [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$source getMaster] getName]]} { return 0 }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

# ORDER
# Along the south edge from west to east, then up the west channel and down the east one: a flop's place on
# that path is its distance from the south-west corner around the block.
set die [$block getDieArea]
set width [expr {[$die xMax] - [$die xMin]}]
set chains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [slice_clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $chain_of $clock]} { error "[$inst getName]: clock from '$clock', not clk or ring_clk" }
  lassign [$inst getLocation] x y
  if {$x < $width / 3} {
    set key [expr {$y}]
  } else {
    set key [expr {$width + $x - $y}]
  }
  dict lappend chains $clock [list $key $inst]
}

# STITCH
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {clock entries} $chains {
  set chain [dict get $chain_of $clock]
  set members [lmap entry [lsort -real -index 0 $entries] { lindex $entry 1 }]
  if {![llength $members]} { error "chain $chain ($clock) is empty" }

  # No chain ends on a first synchroniser stage.
  set last [expr {[llength $members] - 1}]
  if {[slice_first_stage [lindex $members $last]]} {
    for {set other [expr {$last - 1}]} {$other >= 0} {incr other -1} {
      if {![slice_first_stage [lindex $members $other]]} break
    }
    if {$other < 0} { error "chain $chain holds only first synchroniser stages" }
    set swap [lindex $members $other]
    lset members $other [lindex $members $last]
    lset members $last $swap
  }

  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    [$block findBTerm "scan_in\[$chain\]"] connect $net
  }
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
  puts $report "chain $chain $clock [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
  puts "Scan stitch: chain $chain on $clock, [llength $members] flops"
}
close $report
