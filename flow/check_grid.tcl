read_db $::env(IFS_IN)
set failures {}

# FIXED CELLS
# Only macros, taps and endcaps are placed yet: the rest leaves this session's copy.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { odb::dbInst_destroy $inst }
}
if {[catch {check_placement -verbose} message]} { lappend failures "check_placement: $message" }

# GRIDS
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message] || !$message} { lappend failures "check_power_grid $net: $message" }
}
if {[llength $failures]} {
  foreach failure $failures { puts "FAIL: $failure" }
  error "[llength $failures] floorplan check(s) failed"
}
puts "Floorplan checks: placement legal, VDD and VSS grids whole"
