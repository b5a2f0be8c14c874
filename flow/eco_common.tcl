proc report_timing_state { label } {
  puts [format "ECO %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $label \
    [expr { [sta::worst_slack_cmd max] * 1e9 }] [expr { [sta::total_negative_slack_cmd max] * 1e9 }] \
    [expr { [sta::worst_slack_cmd min] * 1e9 }] [expr { [sta::total_negative_slack_cmd min] * 1e9 }]]
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Extracts the routed layout for both corners and reads it back. Extraction
# drops the detailed router's patches (their loss showed as 9,500 Min_Area
# markers at sign-off), so a caller writes the database before it.
proc extract_and_load { spef } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  load_spef $spef
}

# Each corner reads the extraction with its capacitance scaled as sign-off
# scales it (WIRE_CAPACITANCE_SCALE, as layer_rc.tcl does for the estimates).
# The scaled copies go to the session's log folder, never beside the input.
proc load_spef { spef } {
  set scales $::env(WIRE_CAPACITANCE_SCALE)
  foreach corner $::env(CORNERS) {
    set corner_spef $spef
    if { [dict exists $scales $corner] } {
      set corner_spef [file join $::env(LOG_DIR) [file rootname [file tail $spef]]_$corner.spef]
      set source [open $spef]
      set target [open $corner_spef w]
      set scaled 0
      while { [gets $source line] >= 0 } {
        if { !$scaled && [regexp {^\*C_UNIT 1 PF$} $line] } {
          set line "*C_UNIT [dict get $scales $corner] PF"
          set scaled 1
        }
        puts $target $line
      }
      close $source
      close $target
      if { !$scaled } {
        utl::error FLW 950 "$spef has no *C_UNIT 1 PF line to scale"
      }
    }
    read_spef -corner $corner $corner_spef
  }
  set_propagated_clock [all_clocks]
}

# Test-mode hold first, then functional setup and hold, on the loaded parasitics.
# The test-mode delay cells also land on functional crossings (the event FIFO into
# the core clock), and on route4 they took functional setup from -0.94 to -2.39 ns;
# the functional repair after them brought it to 0.00 ns with shift hold still at
# +0.04 ns.
proc repair_all_modes { } {
  set ::test_hold_modes { shift capture }
  set ::shift_hold_estimate 0
  uplevel #0 [list source [file join $::flow_dir shift_hold.tcl]]
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
}

# Legalizes new and resized cells only: every other cell is locked meanwhile.
proc legalize_changed { before } {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
         && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Master of every cell, to find what a repair added or resized.
proc cell_masters { } {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Antenna repair reroutes its nets globally, and without its own congestion
# flag the detailed router then refused those guides (DRT-0352).
proc route_and_repair_antennas { } {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
  for { set round 1 } { $round <= 5 && [check_antennas] } { incr round } {
    repair_antennas -allow_congestion
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
}

# Nets on every cell that a repair added or resized, whose wires no longer
# reach the pins. Repairs that move loads between nets without changing a
# cell (pin swaps, gate cloning, buffer removal) are left out of the rounds
# that use this.
proc changed_nets { before } {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        lappend nets $net
      }
    }
  }
  return [lsort -unique $nets]
}

# A register clock pin over the slew limit (slow corner) gets a buffer
# halfway along the wire from its driver. On release3 a buf_8 clock repeater
# reached one flop 300 um away at 223 ps: the wire made the slew, so a larger
# driver would not have helped. Clock gates are left alone, since the limit
# is the registers'.
proc buffer_slow_clock_pins { limit } {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set slow_pins [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    if { [string match sg13g2_*df* [get_property [get_cells -of_objects $pin] ref_name]]
         && [get_property $pin slew_max] > $limit } {
      dict lappend slow_pins [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  set index 0
  dict for {net_name loads} $slow_pins {
    set driver [get_pins -of_objects [get_nets $net_name] -filter "direction == output"]
    if { [llength $driver] != 1 } {
      utl::error FLW 951 "clock net $net_name has [llength $driver] drivers"
    }
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] driver_x driver_y
    set load_x 0
    set load_y 0
    foreach load $loads {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] x y
      set load_x [expr { $load_x + $x / double([llength $loads]) }]
      set load_y [expr { $load_y + $y / double([llength $loads]) }]
    }
    set location [list [expr { ($driver_x + $load_x) / 2.0 / $units }] [expr { ($driver_y + $load_y) / 2.0 / $units }]]
    puts "ECO touch-up: [llength $loads] clock pins of $net_name over [expr { $limit * 1e3 }] ps, buffered at $location"
    insert_buffer -buffer_cell $::env(ECO_CLOCK_BUFFER) -load_pins $loads -location $location \
      -buffer_name eco_clock_buffer_$index -net_name eco_clock_net_$index
    incr index
  }
}

# An SRAM input over the macro's slew limit (slow corner) gets a buffer at
# the pin, driving that macro's pins of the net alone. repair_design works
# from a placement estimate that misses the detours of routed nets around the
# macros: on release3 it left weight RAM DIN pins at 1.3 ns behind a buf_4.
proc buffer_slow_macro_pins { limit } {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set groups [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] ne "BLOCK" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal] } {
        continue
      }
      set pin_name [[$iterm getMTerm] getName]
      if { [string match *CLK $pin_name] } {
        continue
      }
      set pin [get_pins [$inst getName]/$pin_name]
      if { [get_property $pin slew_max] <= $limit } {
        continue
      }
      dict lappend groups [list [$inst getName] [$net getName]] $pin
    }
  }
  set index 0
  dict for {key loads} $groups {
    set box [[sta::sta_to_db_pin [lindex $loads 0]] getBBox]
    set location [list [expr { [$box xCenter] / double($units) }] [expr { [$box yCenter] / double($units) }]]
    insert_buffer -buffer_cell $::env(ECO_MACRO_BUFFER) -load_pins $loads -location $location \
      -buffer_name eco_macro_buffer_$index -net_name eco_macro_net_$index
    incr index
  }
  puts "ECO touch-up: $index SRAM input nets over [expr { $limit * 1e3 }] ps buffered at their pins"
}

# A net whose routed slew at a standard-cell input is over the limit (slow
# corner), or whose driver is over its capacitance limit, gets a buf_8
# beside its driver. repair_design sees such a net at its placement
# estimate: on release4 an sg13g2_nand3_1 in the readout drove 360 fF
# across the bank tower at 4.8 ns, and repair_design left it alone.
proc buffer_slow_nets { limit } {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set nets [dict create]
  foreach pin [get_pins -hierarchical *] {
    if { [get_property $pin direction] ne "input" || [get_property $pin slew_max] <= $limit } {
      continue
    }
    set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
    set net [get_nets -quiet -of_objects $pin]
    if { [$master getType] ne "BLOCK" && ![$master isPad] && $net ne "" } {
      dict set nets [get_full_name $net] 1
    }
  }
  with_output_to_variable report { report_check_types -max_capacitance -violators }
  foreach line [split $report "\n"] {
    if { [regexp {^(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> pin_name] } {
      set pin [get_pins -quiet $pin_name]
      if { $pin ne "" && [get_property $pin direction] eq "output" } {
        dict set nets [get_full_name [get_nets -of_objects $pin]] 1
      }
    }
  }
  set index 0
  foreach net_name [dict keys $nets] {
    set driver [get_pins -of_objects [get_nets $net_name] -filter "direction == output"]
    if { [llength $driver] != 1 } {
      continue
    }
    set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if { [[$driver_inst getMaster] getType] eq "BLOCK" || [[$driver_inst getMaster] isPad] } {
      continue
    }
    lassign [$driver_inst getLocation] x y
    insert_buffer -buffer_cell $::env(ECO_NET_BUFFER) -net [get_nets $net_name] \
      -location [list [expr { $x / double($units) }] [expr { $y / double($units) }]] \
      -buffer_name eco_net_buffer_$index -net_name eco_net_$index
    incr index
  }
  puts "ECO touch-up: $index nets over [expr { $limit * 1e3 }] ps at a cell input or over a driver's capacitance\
    limit buffered at their drivers"
}
