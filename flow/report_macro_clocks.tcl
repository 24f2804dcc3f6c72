# MACRO CLOCK GATES
# For each SRAM macro at one corner (IFS_CORNER) on extracted wires: its clock gate, the clock arrival at
# the gate's input and at the macro pin, the transition at the macro pin, the setup slack of the gate's
# enable, and the worst setup and hold slack at the macro's other inputs. The report goes to IFS_OUT.
foreach lib $::env(IFS_LIBS) { read_liberty $lib }
read_db $::env(IFS_IN)
source $::env(IFS_TIMER_SETTINGS)

# WIRES
extract_parasitics -ext_model_file $::env(IFS_PLATFORM)/rcx_patterns.rules
set spef $::env(IFS_OUT).spef
write_spef $spef
read_spef $spef
file delete $spef
set ::clock_tree_built 1
read_sdc $::env(IFS_SDC)
set_propagated_clock [all_clocks]

# MACROS
set block [ord::get_db_block]
proc worst {pins property} {
  set result 1e30
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack ne "INF" && $slack < $result} { set result $slack }
  }
  return $result
}
proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}
set out [open $::env(IFS_OUT) w]
puts $out "MACRO CLOCKS at the $::env(IFS_CORNER) corner, extracted wires, times in ps"
puts $out [format "%-16s %-18s %9s %9s %9s %9s %9s %9s" macro gate "gate in" "pin" "slew" "enable" \
  "setup" "hold"]
set failed 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set net [[$inst findITerm clk] getNet]
  set driver [$net getFirstOutput]
  set gate [$driver getInst]
  set gate_name [$gate getName]
  set inputs [lmap pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {[get_full_name $pin] eq "$name/clk"} continue
    set pin
  }]
  set row [list [string map {.u_macro ""} $name] [[$gate getMaster] getName] \
    [arrival $gate_name/[expr {[llength [get_pins -quiet $gate_name/CLK]] ? "CLK" : "A"}]] [arrival $name/clk] [get_property [get_pins $name/clk] slew_max_rise] \
    [expr {[llength [get_pins -quiet $gate_name/ENA]] ? [worst [get_pins $gate_name/ENA] slack_max] : "-"}] \
    [worst $inputs slack_max] [worst $inputs slack_min]]
  puts $out [format "%-16s %-18s %9s %9s %9s %9s %9s %9s" {*}[lmap value $row {
    if {[string is double -strict $value]} { format %.1f $value } else { set value }
  }]]
}
close $out
