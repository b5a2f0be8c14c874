# Extracted where the flow wrote a SPEF for the stage, extracted here on a
# routed database without one, and estimated from placement before routing.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getWire] ne "NULL" } {
    set routed 1
    break
  }
}
# Each corner reads the extraction with sign-off's capacitance scale.
source [file join [file dirname [info script]] .. flow eco_common.tcl]
if { [file exists $::env(RESULTS_DIR)/$::env(CHECK_STAGE).spef] } {
  load_spef $::env(RESULTS_DIR)/$::env(CHECK_STAGE).spef
  set parasitics "extracted ($::env(CHECK_STAGE).spef, capacitance scaled per corner)"
} elseif { $routed } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(LOG_DIR)/$::env(CHECK_STAGE)_check.spef
  load_spef $::env(LOG_DIR)/$::env(CHECK_STAGE)_check.spef
  set parasitics "extracted in this session (capacitance scaled per corner)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
