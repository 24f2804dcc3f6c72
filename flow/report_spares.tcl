# Place and dont_touch state of every spare cell and tie net, for scripts/check_spares.py.
read_db $::env(IFS_IN)
set block [ord::get_db_block]
set out [open $::env(IFS_OUT) w]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  puts $out "cell [$inst getName] [$inst isDoNotTouch] [$inst getPlacementStatus]"
}
foreach net [$block getNets] {
  if {![string match spare_* [$net getName]]} continue
  puts $out "net [$net getName] [$net isDoNotTouch]"
}
close $out
