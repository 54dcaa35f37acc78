# CONSTRAINTS
# laypnr's messages for a name, list or exception of read_sdc that takes
# nothing.
proc hook_constraint_faults {log} {
  set faults {}
  foreach line [split $log "\n"] {
    if {[regexp {STA-0366|STA-3486|STA-0471|not found|keeps nothing|does nothing} $line]} {
      lappend faults $line
    }
  }
  return $faults
}
