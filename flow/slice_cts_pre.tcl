# CLOCK TREE OF THE TOP: BEFORE THE TREE IS BUILT
# The block's clock pins stay on the port nets, so each is fed by wire from its port. The top's registers of
# each stage region move to a net of their own behind a root buffer in that region. A stage root buffer next
# to each port feeds those roots, the far ones through a trunk of buffers along the south channel. The tree
# builder builds only the region nets; flow/slice_post_cts.tcl then delays each region to the block's
# register arrival.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set trunk_step $::env(IFS_STAGE_TRUNK_STEP)
set root_master [$db findMaster $::env(IFS_STAGE_ROOT_CELL)]
set trunk_master [$db findMaster $::env(IFS_STAGE_TRUNK_CELL)]
set core [$block getCoreArea]
set trunk_y [expr {double([$core yMin]) / $dbu + 0.54}]
set ::slice_stage_roots {}

proc slice_buffer {master name input output x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc slice_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

foreach clock {clk ring_clk} {
  set port [$block findBTerm $clock]
  set net [$port getNet]
  if {$net eq "NULL"} { error "port $clock drives no net" }

  # SINKS BY REGION
  set groups [dict create]
  set block_pins 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} { incr block_pins; continue }
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      error "clock $clock reaches [$inst getName] ([[$inst getMaster] getName]), not a register"
    }
    set group [$inst getGroup]
    if {$group eq "NULL"} { error "register [$inst getName] lies in no stage region" }
    dict lappend groups [$group getName] $iterm
  }
  if {$block_pins != 1} { error "clock $clock reaches $block_pins block pins, not 1" }
  if {![dict size $groups]} { error "clock $clock has no register of the top" }

  # STAGE ROOT
  # Two rows north of the port, inside the south channel.
  lassign [$port getFirstPinLocation] ok px py
  set port_x [expr {double($px) / $dbu}]
  set stage_net [slice_net ${clock}_stages]
  slice_buffer $root_master ${clock}_stage_root $net $stage_net $port_x $trunk_y

  # REGION ROOTS
  # Regions in order of their distance from the port; the trunk runs east from the port and each region
  # takes the trunk net whose buffer lies nearest west of it.
  set order {}
  dict for {name iterms} $groups {
    set box [lindex [[$block findRegion $name] getBoundaries] 0]
    set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend order [list [expr {abs($cx - $port_x)}] $name $cx $cy]
  }
  set trunk_net $stage_net
  set trunk_x $port_x
  set step 0
  foreach entry [lsort -real -index 0 $order] {
    lassign $entry distance name cx cy
    set direction [expr {$cx >= $trunk_x ? 1 : -1}]
    while {abs($cx - $trunk_x) > $trunk_step} {
      set trunk_x [expr {$trunk_x + $direction * $trunk_step}]
      set next [slice_net ${clock}_trunk_${step}_net]
      slice_buffer $trunk_master ${clock}_trunk_$step $trunk_net $next $trunk_x $trunk_y
      set trunk_net $next
      incr step
    }
    set region_net [slice_net ${clock}_$name]
    foreach iterm [dict get $groups $name] {
      $iterm disconnect
      $iterm connect $region_net
    }
    slice_buffer $root_master ${clock}_${name}_root $trunk_net $region_net $cx $cy
    lappend ::slice_stage_roots [list $clock ${clock}_$name ${clock}_${name}_root]
    puts [format "Clock tree: %s region %s, %d registers, root at %.1f %.1f um after %d trunk buffers" \
      $clock $name [llength [dict get $groups $name]] $cx $cy $step]
  }
}
detailed_placement

# Only the region nets get a tree; the port nets keep their wire to the block and to the stage roots.
set buffers $::env(IFS_STAGE_TREE_CELLS)
set ::env(CTS_ARGS) [list -clk_nets [lmap entry $::slice_stage_roots { lindex $entry 1 }] -buf_list $buffers \
  -root_buf [lindex $buffers end] -sink_clustering_enable -apply_ndr none]
