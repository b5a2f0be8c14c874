# TEST CLOCK
create_clock -name test_clk -period 10.0 [get_ports test_clk]

# SHIFT CLOCKS
# The phase ring divides test_clk by 4, and each group's clock rises one test_clk period after the one before.
# They are created on the output muxes of the ring, where the clock tree builder can take them as roots.
create_generated_clock -name shift_clk0 -source [get_ports test_clk] -edges {1 5 9} [get_pins u_core/u_test_clocks/u_shift_clock_mux_0/u_cell/X]
create_generated_clock -name shift_clk1 -source [get_ports test_clk] -edges {3 7 11} [get_pins u_core/u_test_clocks/u_shift_clock_mux_1/u_cell/X]
create_generated_clock -name shift_clk2 -source [get_ports test_clk] -edges {5 9 13} [get_pins u_core/u_test_clocks/u_shift_clock_mux_2/u_cell/X]
create_generated_clock -name shift_clk3 -source [get_ports test_clk] -edges {7 11 15} [get_pins u_core/u_test_clocks/u_shift_clock_mux_3/u_cell/X]

# FORWARDED CLOCK
# In test mode spi_miso carries shift_clk0, so the tester sees the phase of the divider.
create_generated_clock -name shift_clk0_miso -source [get_pins u_core/u_test_clocks/u_shift_clock_mux_0/u_cell/X] -master_clock shift_clk0 -divide_by 1 [get_ports spi_miso]

# MODE
# In capture mode every scan flop runs on its group's shift clock. scan_en is left free and timed below,
# since it switches between the last shift and the capture.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.tcl]

# SCAN CHAINS
# Each scan input is timed on its chain's group clock, which clocks the chain's head.
set_input_delay -clock shift_clk0 -max 10.0 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay -clock shift_clk0 -min 0.0 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay -clock shift_clk1 -max 10.0 [get_ports {scan_in[2] scan_in[3]}]
set_input_delay -clock shift_clk1 -min 0.0 [get_ports {scan_in[2] scan_in[3]}]
set_input_delay -clock shift_clk2 -max 10.0 [get_ports {scan_in[4] scan_in[5]}]
set_input_delay -clock shift_clk2 -min 0.0 [get_ports {scan_in[4] scan_in[5]}]
set_input_delay -clock shift_clk3 -max 10.0 [get_ports {scan_in[6] scan_in[7]}]
set_input_delay -clock shift_clk3 -min 0.0 [get_ports {scan_in[6] scan_in[7]}]

# SCAN OUTPUTS
# The phase never rises along a chain, so a chain that borrows flops from a lower group ends on one of them.
# Each scan_out is therefore timed on the shift clock of its chain's last flop, found through the test_mode
# gate in the flat netlist, and the tester samples it at that clock's next rising edge. On its chain's group
# clock, a group 0 tail in a group 2 chain would have only the 20 ns up to the group 2 edge.
foreach chain {0 1 2 3 4 5 6 7} {
  set port [get_ports scan_out\[$chain\]]
  set tail [get_fanin -to $port -flat -startpoints_only]
  if { [llength $tail] != 1 } {
    error "scan_out\[$chain\] is reached from [llength $tail] startpoints, not from one chain tail"
  }
  set clocks [get_property [lindex $tail 0] clocks]
  if { [llength $clocks] != 1 } {
    error "scan_out\[$chain\] starts at [get_full_name [lindex $tail 0]], which has [llength $clocks] clocks, not one"
  }
  set clock [get_name [lindex $clocks 0]]
  set falling [lmap pin [all_registers -fall_clock $clock -clock_pins] { get_full_name $pin }]
  if { [get_full_name [lindex $tail 0]] in $falling } {
    error "the chain tail [get_full_name [lindex $tail 0]] clocks on the falling edge of $clock"
  }
  set_output_delay -clock $clock -max 10.0 $port
  set_output_delay -clock $clock -min 0.0 $port
}

# TEST INPUTS
# The tester changes scan_en and the functional inputs only while test_clk is paused after the group 3 edge,
# and resumes test_clk at least 10 ns later, so they are launched by shift_clk3 and caught by the next group 0
# edge.
set_input_delay -clock shift_clk3 -max 0.0 [get_ports {scan_en evt_valid evt_data[*] spi_mosi spi_cs_n}]
set_input_delay -clock shift_clk3 -min 0.0 [get_ports {scan_en evt_valid evt_data[*] spi_mosi spi_cs_n}]
