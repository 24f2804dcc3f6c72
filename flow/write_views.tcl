# HAND-OFF VIEWS
read_db $::env(IFS_IN)

# LEF ABSTRACT
if {[info exists ::env(IFS_LEF)]} {
  write_abstract_lef $::env(IFS_LEF)
}

# PARASITICS
if {[info exists ::env(IFS_SPEF)]} {
  extract_parasitics -ext_model_file $::env(IFS_PLATFORM)/rcx_patterns.rules
  write_spef $::env(IFS_SPEF)
}

# TIMING MODEL
# One corner a session (its libraries in IFS_LIBS), from a view SDC without driving cells, with the timer
# set as sign-off's (IFS_TIMER_SETTINGS).
# The extraction reaches the timer only through a SPEF, so the corner's file is read before the model is
# written.
if {[info exists ::env(IFS_LIB)]} {
  if {[info exists ::env(IFS_TIMER_SETTINGS)] && $::env(IFS_TIMER_SETTINGS) ne ""} { source $::env(IFS_TIMER_SETTINGS) }
  foreach lib $::env(IFS_LIBS) { read_liberty $lib }
  read_sdc $::env(IFS_SDC)
  read_spef $::env(IFS_PARASITICS)
  write_timing_model -library_name $::env(IFS_LIB_NAME) $::env(IFS_LIB)
}
