# The platform's layer values, with wire capacitance scaled per corner as the
# sign-off extraction scales it (WIRE_CAPACITANCE_SCALE). With nominal
# capacitance the flow read -1.17 ns of setup where sign-off read -1.90 ns on
# the same layout and SPEF.
set rc_scale $::env(WIRE_CAPACITANCE_SCALE)
set platform_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $platform_rc] "\n"]
close $platform_rc

foreach corner $::env(CORNERS) {
  set scale [expr { [dict exists $rc_scale $corner] ? [dict get $rc_scale $corner] : 1.0 }]
  foreach line $rc_lines {
    if { ![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line] } {
      continue
    }
    if { [regexp {^(.*-capacitance\s+)(\S+)(.*)$} $line -> head capacitance tail] } {
      set line "$head[expr { $capacitance * $scale }]$tail"
    }
    eval "$line -corner $corner"
  }
}
