# M9 OVER THE BLOCK
# The grid generator stops the core grid's M9 straps at the block's halo, since the block's M9 supply pins
# lie where they would run. Each strap that meets the block is carried across it here, over the block's
# strap of the same net, and joins the top's supply pin as the rest of the strap does, so that the block is
# fed along every M9 shape as in its own run.
set block [ord::get_db_block]
set inst [$block findInst u_ifs]
if {$inst eq "NULL"} { error "no block u_ifs" }
set box [$inst getBBox]
set bx0 [$box xMin]
set bx1 [$box xMax]
set by0 [$box yMin]
set by1 [$box yMax]
set m9 [[ord::get_db_tech] findLayer M9]

set joined 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} { error "no $net_name supply pin" }
  set bpin [lindex [$bterm getBPins] 0]
  set below {}
  set above {}
  foreach sbox [$swire getWires] {
    if {[$sbox isVia] || [$sbox getTechLayer] ne $m9} continue
    if {[$sbox xMax] <= $bx0 || [$sbox xMin] >= $bx1} continue
    if {[$sbox yMax] <= $by0} { dict set below [$sbox xMin] [list [$sbox xMax] [$sbox yMax]] }
    if {[$sbox yMin] >= $by1} { dict set above [$sbox xMin] [list [$sbox xMax] [$sbox yMin]] }
  }

  # Every M9 shape of the block's pin of this net must lie under one carried strap.
  set covered {}
  # A strap ends on the block's halo below and above, or on the core's edge where the north margin held no
  # piece of it.
  set gap [expr {$by0 - [lindex [lindex [dict values $below] 0] 1]}]
  foreach x0 [lsort -integer -unique [concat [dict keys $below] [dict keys $above]]] {
    if {[dict exists $below $x0]} {
      lassign [dict get $below $x0] x1 y0
    } else {
      lassign [dict get $above $x0] x1
      set y0 [expr {$by0 - $gap}]
    }
    if {[dict exists $above $x0]} {
      set y1 [lindex [dict get $above $x0] 1]
    } else {
      set y1 [expr {$by1 + $gap}]
    }
    odb::dbSBox_create $swire $m9 $x0 $y0 $x1 $y1 STRIPE
    odb::dbBox_create $bpin $m9 $x0 $y0 $x1 $y1
    lappend covered [list $x0 $x1]
    incr joined
  }
  set pins 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getName] ne $net_name} continue
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] ne $m9} continue
        set x0 [expr {$bx0 + [$geometry xMin]}]
        set x1 [expr {$bx0 + [$geometry xMax]}]
        set found 0
        foreach strap $covered {
          if {[lindex $strap 0] <= $x0 && [lindex $strap 1] >= $x1} { set found 1 }
        }
        if {!$found} { error "block $net_name M9 pin at [expr {$x0 / 1000.0}] um has no top strap over it" }
        incr pins
      }
    }
  }
  puts "Grid: $net_name carried over the block on [llength $covered] M9 straps, covering its $pins M9 pin shapes"
}
if {!$joined} { error "no M9 strap carried over the block" }
