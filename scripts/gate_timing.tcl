source $::env(SCRIPTS_DIR)/util.tcl

set check_name gate_timing
source [file join [file dirname [info script]] check_common.tcl]

# INPUTS
set stage $::env(CHECK_STAGE)
set mode $::env(GATE_MODE)
set odb_file $::env(RESULTS_DIR)/$stage.odb
set sdc_file [file join [file dirname [info script]] .. constraints $mode.sdc]
foreach file [list $odb_file $sdc_file] {
  if { ![file exists $file] } {
    fail "$file does not exist"
  }
}
if { $failures } {
  finish
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb_file
read_sdc $sdc_file
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] load_parasitics.tcl]
set block [ord::get_db_block]

# The tree is propagated once it is built; before it every clock is ideal.
set tree 0
foreach inst [$block getInsts] {
  if { [string match clkbuf_* [$inst getName]] } {
    set tree 1
    break
  }
}
if { $tree } {
  set_propagated_clock [all_clocks]
}

# GATING CHECKS
# The timer takes each clock gate's enable as a clock gating check against
# the gate's own clock pin, so the slack at GATE is that check's.
set gates [lsort [lmap inst [$block getInsts] {
  expr { [regexp {^sg13g2_s?lgcp_\d+$} [[$inst getMaster] getName]] ? [$inst getName] : [continue] }
}]]
if { ![llength $gates] } {
  fail "the database holds no clock gate"
  finish
}
set worst_setup 1e9
set worst_hold 1e9
set lines {}
foreach gate $gates {
  set pin [get_pins $gate/GATE]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  foreach value [list $setup $hold] {
    if { ![string is double -strict $value] } {
      fail "$gate/GATE has no slack that can be read ($value)"
    }
  }
  if { $failures } {
    finish
  }
  # An enable held constant by case analysis in this mode has no path.
  if { abs($setup) > 1e6 } {
    lappend lines [format "%-60s %10s %10s" $gate untimed untimed]
    continue
  }
  set worst_setup [expr { min($worst_setup, $setup) }]
  set worst_hold [expr { min($worst_hold, $hold) }]
  if { [regexp {/u_(unit|storage|counter)_gate/} $gate] } {
    lappend lines [format "%-60s %10.3f %10.3f" $gate $setup $hold]
  }
}
puts "Gate timing: $mode mode at $stage ([expr { $tree ? "propagated" : "ideal" }] clocks, $parasitics),\
  corners $::env(CORNERS), [llength $gates] clock gates"
puts [format "%-60s %10s %10s" "unit gate" "setup ns" "hold ns"]
puts [join $lines \n]
puts [format "Gate timing: %s worst over every clock gate: setup %.3f ns, hold %.3f ns" $mode $worst_setup $worst_hold]
report_worst_slack -max
report_worst_slack -min
exit 0
