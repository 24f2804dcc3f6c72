array set arg $argv

# LIBRARIES
# The first Liberty file sets the time unit (ps), so the macros' views (ns) come last.
read_liberty {*}$arg(libs)
read_liberty {*}$arg(macro_libs)
read_lef {*}$arg(lefs)
set_dont_use $arg(dont_use)
set_thread_count $arg(threads)

# SOURCES
set sources {}
set list [open $arg(files)]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
  if {[string match "-*" $line] || [string match "+*" $line]} {
    error "$arg(files): only plain file names are read, not '$line'"
  }
  lappend sources $line
}
close $list
read_rtl -top $arg(top) {*}$sources

# REGISTERS
# Registers keep the names and values of the RTL, so that the sign-off's register check and the
# equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $arg(sdc)

# Clock gates of the RTL stay, the always-enabled ones too.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*" -quiet]

# BUILD
synthesize -stages $arg(out)/stages
report_results > $arg(out)/results.txt
report_cell_usage > $arg(out)/cells.txt
report_checks -path_count 20 > $arg(out)/paths.txt
write_netlist $arg(out)/ifs.v
