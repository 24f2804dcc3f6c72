# BOUNDARY BUFFERS
# Every input of the block except its clocks is driven by a strong buffer standing at its pin. Some inputs
# run about 100 um of wire inside the block before their first cell (about 2 kohm and 23 fF); the block's
# Liberty model lumps that wire into a pin capacitance, and behind the stages' own drivers its hold there
# read up to 10.3 ps better than the flat timing at SS (6.6 ps behind BUFx16f, 7.5 ps behind BUFx24). The
# buffers keep their place and size through the repairs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inst [$block findInst u_ifs]
set box [$inst getBBox]
set halo $::env(IFS_MACRO_HALO)
set inserted 0
foreach iterm [$inst getITerms] {
  if {![$iterm isInputSignal]} continue
  set pin [[$iterm getMTerm] getName]
  if {$pin in {clk ring_clk}} continue
  if {[$iterm getNet] eq "NULL"} { error "block pin $pin is unconnected" }
  lassign [$iterm getAvgXY] ok px py
  set x [expr {double($px) / $dbu}]
  set y [expr {double($py) / $dbu}]
  if {$px <= [$box xMin] + 1} {
    set x [expr {double([$box xMin]) / $dbu - $halo - 1.0}]
  } elseif {$px >= [$box xMax] - 1} {
    set x [expr {double([$box xMax]) / $dbu + $halo + 0.2}]
  } else {
    set y [expr {double([$box yMin]) / $dbu - $halo - 0.6}]
  }
  set name [string map {[ _ ] {}} "u_ifs_${pin}_drive"]
  insert_buffer -buffer_cell $::env(IFS_BOUNDARY_CELL) -load_pins [list u_ifs/$pin] -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net
  set buffer [[[$iterm getNet] getFirstOutput] getInst]
  $buffer setDoNotTouch 1
  incr inserted
}
puts "Boundary buffers: $inserted block inputs driven by $::env(IFS_BOUNDARY_CELL)"
detailed_placement

source $::env(IFS_FLOW)/place_repair.tcl
