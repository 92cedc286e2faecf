# WIRING CHECK
# Opens, dead ends, rings and joints, by metal alone. The count of faults is returned.
proc wiring_faults {} {
  return [check_wiring]
}
