# TIMER
# Settings that make the router's timer time as sign-off's does (IFS_TIMER_SETTINGS, from the Makefile).
if {[info exists ::env(IFS_TIMER_SETTINGS)] && $::env(IFS_TIMER_SETTINGS) ne ""} { source $::env(IFS_TIMER_SETTINGS) }

# ROUTED DESIGN AT ONE CORNER
foreach lib $::env(IFS_LIBS) { read_liberty $lib }
read_db $::env(IFS_IN)
set ::clock_tree_built 1
read_sdc $::env(IFS_MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(IFS_PARASITICS)
set corner $::env(IFS_CORNER)

# MEAN ARRIVAL
# Rising-edge registers of the clock, without macros and without cells that drive a clock (gates,
# dividers): midway between early and late arrival, less the clock's rising edge, averaged.
proc mean_arrival {clock_name} {
  set clock [get_clocks $clock_name]
  set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    set drives_clock 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $out]} { set drives_clock 1 }
    }
    if {$drives_clock} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($early) > 1e20 || abs($late) > 1e20} continue
    set total [expr {$total + ($early + $late) / 2.0 - $rise}]
    incr count
  }
  if {!$count} { error "no register with an arrival of $clock_name" }
  return [list [expr {$total / $count}] $count]
}

# SOURCE TEXT
set in [open $::env(IFS_MODE_SDC)]
set text [string map [list "\\\n" " "] [read $in]]
close $in
set lines [split [string trimright $text \n] \n]

# The references of the port delays, and every other variable the file sets, with the text it stands for.
set arrival {}
set words {}
foreach line $lines {
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
    if {![dict exists $arrival $clock]} {
      lassign [mean_arrival $clock] mean count
      set helper [mean_clock_arrival $clock]
      # Our own count must give the helper's figure, or the numbers below would not be the block's.
      if {abs($mean - $helper) > 0.001} {
        error "mean arrival of $clock at $corner: $mean ps here, $helper ps from the helper"
      }
      dict set arrival $clock $mean
      puts [format "MEAN %s %s %s %.3f ps over %d registers" [file rootname [file tail $::env(IFS_MODE_SDC)]] \
        $corner $clock $mean $count]
    }
    dict set words $name [list clock $clock]
  } elseif {[regexp {^\s*set\s+(\w+)\s+(\[expr\s.*\])\s*$} $line -> name value]} {
    # A computed figure, such as the core period that a grade gives, is written as its value.
    dict set words $name [list text [uplevel #0 [list subst $value]]]
  } elseif {[regexp {^\s*set\s+(\w+)\s+(\[.*\])\s*$} $line -> name value]} {
    dict set words $name [list text $value]
  }
}

# REWRITE
set out {}
set propagated 0
foreach line $lines {
  if {[regexp {^\s*source\s} $line]} continue
  if {[regexp {^\s*set\s+\w+\s+\[at_mean_arrival\s+(\w+)\]} $line -> clock]} {
    lappend out [format "# Port delays on %s count from its mean arrival at the registers (%.3f ps at %s). Inputs add it" \
      $clock [dict get $arrival $clock] $corner]
    lappend out "# to their budget, outputs take it off."
    continue
  }
  if {[regexp {^\s*set\s+\w+\s+\[} $line]} continue

  # Port delays against the mean arrival
  if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(\S+)\s+(.*)$} $line \
      -> indent command name side budget target]} {
    lassign [dict get $words $name] kind clock
    if {$kind ne "clock"} { error "$name is no clock reference: $line" }
    set mean [dict get $arrival $clock]
    set delay [expr {$command eq "set_input_delay" ? $budget + $mean : $budget - $mean}]
    set line [format "%s%s -clock %s %s %.3f %s" $indent $command $clock $side $delay $target]
  }

  # Variables as the text they stand for
  while {[regexp {\$(\w+)} $line -> name]} {
    if {![dict exists $words $name] || [lindex [dict get $words $name] 0] ne "text"} {
      error "no value for \$$name: $line"
    }
    set line [string map [list "\$$name" [lindex [dict get $words $name] 1]] $line]
  }
  if {[regexp {\{\*\}|at_mean_arrival|mean_clock_arrival|::env|^\s*proc\s} $line]} {
    error "left in the view SDC: $line"
  }

  # Drivers and loads
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    lappend out "# The drivers stand for the top's cells. The Liberty models are written without them, so that the"
    lappend out "# top does not count its own drivers twice."
  }

  # The clocks are propagated after the last clock line, since the delays above count the built tree.
  if {!$propagated && [string trim $line] eq "" && [lsearch -regexp $out {^\s*create_clock\s}] >= 0} {
    lappend out "set_propagated_clock \[all_clocks\]"
    set propagated 1
  }
  lappend out $line
}

set file [open $::env(IFS_OUT) w]
puts $file [join $out \n]
close $file
