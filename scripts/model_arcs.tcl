# CHECK ARCS AT THE NAMED PINS
# Each model in IFS_MODELS is read on its own library name; every pin in IFS_PINS must hold a check of each
# role in IFS_ROLES. Recovery and removal count as setup and hold.
set lines {}
set faults 0
foreach model $::env(IFS_MODELS) {
  read_liberty $model
  set library [sta::find_liberty [file rootname [file tail $model]]]
  if {$library eq "NULL"} { error "$model: no library named [file rootname [file tail $model]]" }
  set cells [$library find_liberty_cells_matching * 0 0]
  if {[llength $cells] != 1} { error "$model: [llength $cells] cells, expected one" }
  set cell [lindex $cells 0]

  set found {}
  foreach arcs [$cell timing_arc_sets] {
    set role [$arcs role]
    set role [string map {recovery setup removal hold} $role]
    if {$role ni {setup hold}} continue
    dict lappend found [get_name [$arcs to]] "$role [get_name [$arcs from]]"
  }

  foreach pin $::env(IFS_PINS) {
    if {[$cell find_liberty_port $pin] eq "NULL"} { error "$model: no pin $pin" }
    set checks [expr {[dict exists $found $pin] ? [lsort -unique [dict get $found $pin]] : {}}]
    lappend lines [format "%-24s %-12s %s" [file tail $model] $pin [expr {[llength $checks] ? [join $checks ", "] : "none"}]]
    foreach role $::env(IFS_ROLES) {
      if {![llength [lsearch -all -glob $checks "$role *"]]} {
        lappend lines "FAIL [file tail $model] $pin: no $role check"
        incr faults
      }
    }
  }
}
lappend lines "MODEL ARCS [expr {$faults ? "FAIL" : "PASS"}]: [llength $::env(IFS_MODELS)] models, $faults missing checks"

set out [open $::env(IFS_OUT) w]
puts $out [join $lines \n]
close $out
if {$faults} { error "$faults missing checks, see $::env(IFS_OUT)" }
