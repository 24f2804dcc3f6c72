# WIRING CHECK
# The router's own check of the routed wires for opens, dead ends, rings and joints by metal alone
# (check_wiring), behind a procedure of the flow's: wiring_faults returns the number of faults. Release
# 2.1's input buffer stage sources this file (IFS_WIRING_CHECK, set by tools/tools.mk).
proc wiring_faults {} {
  return [check_wiring]
}
