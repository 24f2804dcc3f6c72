# HAND-OFF VIEWS
# With IFS_LEF: the LEF abstract. With IFS_LIB: the Liberty model and the SPEF of one corner (IFS_CORNER,
# its libraries in IFS_LIBS), from extracted wires and the built tree; one corner a session, so that no
# view takes another corner's delays.
read_db $::env(IFS_IN)
if {[info exists ::env(IFS_LEF)]} {
  write_abstract_lef $::env(IFS_LEF)
}
if {[info exists ::env(IFS_LIB)]} {
  foreach lib $::env(IFS_LIBS) { read_liberty $lib }
  set ::clock_tree_built 1
  read_sdc $::env(IFS_SDC)
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(IFS_PLATFORM)/rcx_patterns.rules
  write_spef $::env(IFS_SPEF)
  write_timing_model -library_name ifs_$::env(IFS_CORNER) $::env(IFS_LIB)
}
