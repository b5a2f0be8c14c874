source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set ::flow_dir [file dirname [info script]]
source [file join $::flow_dir eco_common.tcl]

# REPAIR ON THE ROUTED WIRES
# A round repairs on the extraction of the routed layout or of the round
# before it, read from its SPEF (an extraction in this session would change
# the stored wires that the detailed router reads back), and routes again only
# the nets of the cells that it added or resized, so every other wire and its
# parasitics stay as they were. Routed wires run longer than the placement
# estimate that the repair sees for its own new nets (a buffer's net into the
# four weight RAMs' address pins came out at 422 fF on release3), so the
# flow runs rounds, each on the previous one's extraction, until one leaves
# nothing to repair.
load_spef $::env(RESULTS_DIR)/$::env(ECO_TOUCHUP_SPEF)
report_timing_state "touch-up before"
set before [cell_masters]
remove_fillers

# Slew, capacitance and fanout are repaired by buffers beside the drivers and
# at the SRAM pins, not by repair_design. Its new nets have no parasitics in
# this session (EST-0027), so it sizes their buffers for no wire at all: on
# release5 a fanout buffer of its came out driving 609 fF, and in the sixth
# release run's first round its sg13g2_buf_1 cells drove up to 548 fF at
# 3.4 ns and took setup to -2.25 ns. The test controls are constants under
# the functional constraints, so they are freed meanwhile, since sign-off
# still holds their nets to the slew limit (4.4 ns on scan_en's branches on
# release3).
unset_case_analysis [get_ports {test_mode scan_en}]
set slow [slow_nets $::env(ECO_NET_SLEW_LIMIT)]
set_case_analysis 0 [get_ports {test_mode scan_en}]

source $::env(FASTROUTE_TCL)
global_route -start_incremental -allow_congestion
redrive_macro_clock_detours
tune_macro_taps $::env(ECO_MACRO_CLOCK_SLEW_LIMIT) 1

set_dont_use $::env(DONT_USE_CELLS)
unset_case_analysis [get_ports {test_mode scan_en}]
buffer_nets_at_drivers $slow $::env(ECO_NET_SLEW_LIMIT)
set_case_analysis 0 [get_ports {test_mode scan_en}]
buffer_slow_macro_pins $::env(ECO_MACRO_SLEW_LIMIT)
buffer_slow_clock_pins $::env(ECO_CLOCK_SLEW_LIMIT)

delay_gate_clocks $::env(ECO_TOUCHUP_GATE_MARGIN)

# Long wires behind weak drivers on the paths that miss setup get a buffer at
# the driver, judged on its routed wire in the next round.
buffer_nets_at_drivers [setup_slow_nets $::env(ECO_SETUP_BUFFER_MARGIN) $::env(ECO_SETUP_SLEW_LIMIT)] \
  $::env(ECO_SETUP_SLEW_LIMIT) "at a load on a path under the setup margin"

# Buffering scan_en speeds it into the clock gates' test pins, where capture
# mode checks hold (-0.08 ns at fast after the first trial), so test-mode
# hold is repaired again before the functional repairs.
set ::test_hold_modes { shift capture }
set ::shift_hold_estimate 0
uplevel #0 [list source [file join $::flow_dir shift_hold.tcl]]
# Setup is otherwise repaired by sizing only, since a new buffer that the
# repair places would be judged without its wire.
repair_timing -setup -setup_margin $::env(ECO_TOUCHUP_SETUP_MARGIN) -repair_tns 100 \
  -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -skip_buffering
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set diode_nets [reattach_macro_diodes]
report_timing_state "touch-up before routing"
set moved [legalize_changed $before]

# INCREMENTAL ROUTING
set nets [concat [changed_nets $before] [cell_nets $moved] $::tap_rerouted_nets $diode_nets]
set nets [lsort -unique [concat $nets [macro_neighbour_nets $nets 150]]]
foreach net $nets {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO touch-up: [llength $nets] nets routed again"
global_route -end_incremental -allow_congestion -congestion_iterations 50 -verbose
route_and_repair_antennas
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
extract_and_load $::env(RESULTS_DIR)/eco_touchup.spef
report_timing_state "touch-up after"

# ROUND STATUS
# make runs another round while this one leaves a miss that the rounds repair.
write_round_status $::env(RESULTS_DIR)/eco_touchup.status
