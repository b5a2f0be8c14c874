# The flow's constraints are the functional ones, so hold in the test modes is
# repaired here with their own constraints: the scan inputs meet 4 to 6 ns of
# shift clock latency at the chain heads, and in capture mode scan_en reaches
# the clock gates' test pins. The test clocks and the port delays are taken
# out again before the functional constraints are read back, so that the later
# steps and the written SDC see the functional mode only. ::test_hold_modes
# lists the modes (shift first). With ::shift_hold_estimate set, parasitics are
# estimated from the placement; otherwise the ones already loaded are kept.
# With ::test_hold_repair set to 0, hold is only measured, into ::test_hold_slack,
# and for each pin of ::test_hold_pins into ::test_hold_pin_slack(mode,pin).
unset_case_analysis [get_ports test_clk]
unset_case_analysis [get_ports {scan_in[*]}]
foreach mode $::test_hold_modes {
  unset_case_analysis [get_ports scan_en]
  read_sdc $::env([string toupper $mode]_SDC)
  set_propagated_clock [all_clocks]
  if { $::shift_hold_estimate } {
    estimate_parasitics -placement
  }

  # TEST CLOCK BALANCE
  # In the test modes the event and SPI domains of group 0 run on shift_clk0
  # through their own clock muxes, whose trees are far shorter than the core
  # clock's, so their crossings into the core clock become same-clock paths
  # with over a nanosecond of hold skew. Delay cells on those muxes' test
  # inputs align them with the core clock's group 0 and leave the functional
  # clocks alone.
  if { $::shift_hold_estimate && $mode eq "shift" } {
    set block [ord::get_db_block]
    set core_mux [$block findInst u_core/u_clock_mux_clk_0/u_cell]
    set core_pins [clock_tap::register_pins [[$core_mux findITerm X] getNet]]
    set delay_count 0
    foreach domain { evt spi } {
      set mux [$block findInst u_core/u_clock_mux_${domain}/u_cell]
      set pins [clock_tap::register_pins [[$mux findITerm X] getNet]]
      lassign [clock_tap::center $mux] mux_x mux_y
      for { set round 0 } { $round < 8 } { incr round } {
        set gap [expr { [clock_tap::mean_arrival $core_pins] - [clock_tap::mean_arrival $pins] }]
        puts [format "Test clock balance: %s domain %.3f ns ahead of group 0" $domain $gap]
        if { $gap < 0.15 } {
          break
        }
        set input [$mux findITerm A1]
        for { set step 0 } { $step < max(1, int($gap / 0.6)) } { incr step } {
          set cell [clock_tap::insert_buffer [$input getNet] [list $input] sg13g2_dlygate4sd3_1 \
            test_clock_delay_$delay_count $mux_x $mux_y]
          incr delay_count
          set input [$cell findITerm A]
        }
        detailed_placement
        estimate_parasitics -placement
      }
    }
  }

  set ::test_hold_slack($mode) [expr { [sta::worst_slack_cmd min] * 1e9 }]
  if { [info exists ::test_hold_pins] } {
    foreach pin $::test_hold_pins {
      set ::test_hold_pin_slack($mode,$pin) [get_property [get_pins $pin] slack_min]
    }
  }
  if { [info exists ::test_hold_repair] && !$::test_hold_repair } {
    puts [format "Hold in %s mode: %.3f ns" $mode $::test_hold_slack($mode)]
    continue
  }
  puts [format "Hold in %s mode before repair: %.3f ns" $mode $::test_hold_slack($mode)]
  repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN)
  if { $::shift_hold_estimate } {
    detailed_placement
    estimate_parasitics -placement
  }
  puts [format "Hold in %s mode after repair: %.3f ns" $mode [expr { [sta::worst_slack_cmd min] * 1e9 }]]
}

# FUNCTIONAL CONSTRAINTS BACK
foreach group { 0 1 2 3 } {
  set ports [get_ports [list scan_in\[[expr { 2 * $group }]\] scan_in\[[expr { 2 * $group + 1 }]\]]]
  unset_input_delay -clock shift_clk$group $ports
  set ports [get_ports [list scan_out\[[expr { 2 * $group }]\] scan_out\[[expr { 2 * $group + 1 }]\]]]
  unset_output_delay -clock shift_clk$group $ports
}
unset_input_delay -clock shift_clk3 [get_ports {scan_en evt_valid evt_data[*] spi_mosi spi_cs_n}]
delete_generated_clock [get_clocks {shift_clk*}]
delete_clock [get_clocks test_clk]
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
if { [llength [get_clocks -quiet {test_clk shift_clk*}]] } {
  utl::error FLW 944 "Test clocks are left in the functional constraints"
}
if { $::shift_hold_estimate } {
  estimate_parasitics -placement
}
