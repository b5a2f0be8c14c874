# One mode a session, read from the hand-off folder alone, so that a file it
# sources and that was not handed off fails here.
set handoff $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty $file
}
read_verilog $handoff/hearthstone.v
link_design hearthstone

if { [catch { read_sdc $handoff/sdc/$mode.sdc } message] } {
  puts "FAIL: sdc/$mode.sdc does not read: $message"
  exit 1
}
puts "sdc: sdc/$mode.sdc reads on hearthstone.v, [llength [all_clocks]] clocks"
