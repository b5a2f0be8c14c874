source [file join [file dirname [info script]] clock_tap.tcl]
source [file join [file dirname [info script]] clock_paths.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]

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

# Legalizes new and resized cells, with every other cell locked. Where the
# locked cells leave no gap for a cell within the legalizer's reach, the cells
# within 30 um of it are unlocked and the legalization runs again.
# Returns the unchanged cells that it moved, whose nets the caller routes again.
proc legalize_changed { before } {
  set block [ord::get_db_block]
  set report $::env(REPORTS_DIR)/eco_legalize.json
  set where [dict create]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
         && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
      dict set where $name [$inst getLocation]
    }
  }
  file delete -force $report
  if { [catch { detailed_placement -report_file_name $report } message] } {
    set failed [legalize_failures $report]
    puts "ECO legalization: no room for [llength $failed] cells with the others locked: [join $failed {, }]"
    set reach [expr { 30.0 * [$block getDbUnitsPerMicron] }]
    set freed 0
    foreach name $failed {
      set box [[$block findInst $name] getBBox]
      foreach inst $locked {
        set other [$inst getBBox]
        if { [$other xMax] > [$box xMin] - $reach && [$other xMin] < [$box xMax] + $reach
             && [$other yMax] > [$box yMin] - $reach && [$other yMin] < [$box yMax] + $reach
             && [$inst getPlacementStatus] eq "LOCKED" } {
          $inst setPlacementStatus PLACED
          incr freed
        }
      }
    }
    puts "ECO legalization: $freed cells within 30 um of them unlocked"
    if { [catch { detailed_placement -report_file_name $report } message] } {
      foreach inst $locked { $inst setPlacementStatus PLACED }
      utl::error FLW 991 "legalization failed with the neighbours unlocked: [legalize_failures $report]"
    }
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moved {}
  foreach inst $locked {
    if { [$inst getLocation] ne [dict get $where [$inst getName]] } {
      lappend moved $inst
    }
  }
  puts "ECO legalization: [llength $moved] unchanged cells moved"
  return $moved
}

# Names of the cells that the legalizer's report lists as not placed. A report
# that is missing or lists none fails, since the caller has a failure to explain.
proc legalize_failures { report } {
  if { ![file exists $report] } {
    utl::error FLW 992 "legalization failed and wrote no report ($report)"
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  set names {}
  foreach { match name } [regexp -all -inline {"type": "inst",\s*"name": "((?:[^"\\]|\\.)*)"} $text] {
    set name [string map [list {\/} / {\\} \\ {\"} \"] $name]
    if { [[ord::get_db_block] findInst $name] eq "NULL" } {
      utl::error FLW 993 "legalization report names no cell of the block: $name"
    }
    lappend names $name
  }
  if { ![llength $names] } {
    utl::error FLW 994 "legalization failed and its report lists no cell ($report)"
  }
  return $names
}

# Nets of the given cells' pins, supply nets left out.
proc cell_nets { insts } {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        lappend nets $net
      }
    }
  }
  return [lsort -unique $nets]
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
# flag the detailed router then refused those guides (DRT-0352). Where diodes
# leave a violation, the wire is broken by jumpers to a higher layer: in run
# release23 a Metal2 wire in the event receiver kept a ratio of 211.65 through
# five diode rounds in each of six touch-up rounds, since each new diode
# was legalized away from its gate.
proc route_and_repair_antennas { } {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
  for { set round 1 } { $round <= 5 && [check_antennas] } { incr round } {
    repair_antennas -allow_congestion
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
  }
  for { set round 1 } { $round <= 3 && [check_antennas] } { incr round } {
    repair_antennas -jumper_only -allow_congestion
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
  }
  set ::antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]

  # A net changed before global_route -start_incremental gets no guides, and
  # the detailed router then leaves it open without an error.
  set open_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] && [$net getWire] eq "NULL"
         && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      lappend open_nets [$net getName]
    }
  }
  if { [llength $open_nets] } {
    utl::error FLW 953 "[llength $open_nets] nets left without wires, such as [lindex $open_nets 0]"
  }
}

# Signal nets on the macro pins within a distance of the macro pins that the
# given nets reach. The detailed router finds access points only for the pins
# of the nets that it routes again, and when a later iteration rips up a
# neighbour on the same macro edge it stops on that pin (DRT-1231 on weight
# RAM 3's A_DIN[30] in the sixth release run's first round, a net that the
# round had not touched), and 50 um was not enough (A_BIST_DIN[7] of the same
# macro in a later round).
proc macro_neighbour_nets { nets distance } {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr { $distance * $units }]
  set touched {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [[$inst getMaster] getType] eq "BLOCK" } {
        set box [$iterm getBBox]
        lappend touched [list $inst [$box xCenter] [$box yCenter]]
      }
    }
  }
  set neighbours {}
  foreach entry $touched {
    lassign $entry inst x y
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] } {
        continue
      }
      set box [$iterm getBBox]
      if { abs([$box xCenter] - $x) <= $reach && abs([$box yCenter] - $y) <= $reach } {
        lappend neighbours $net
      }
    }
  }
  return [lsort -unique $neighbours]
}

# Nets on every cell that a repair added or resized, whose wires no longer
# reach the pins. Repairs that move loads between nets without changing a
# cell (pin swaps, gate cloning, buffer removal) are left out of the rounds
# that use this.
proc changed_nets { before } {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName] } {
      lappend changed $inst
    }
  }
  return [cell_nets $changed]
}

# A macro clock net routed at over 1.5 times its Manhattan length went round a
# macro or round a congested corridor. A load behind a macro gets repeaters
# along its way through the open area (release10: the branch from weight
# channel C1 to C2, 3,080 um for 752 um, which left four SRAM taps out of
# reach; along its own route it would take 17 repeaters). A hop that is short
# through the open area but was routed round (trial c3: 245 um over 1,850 um)
# gets repeaters along its own global route, where the router found room, so
# that its delay stays in cells. The caller routes the net again. Returns the
# number of such nets.
proc redrive_macro_clock_detours { } {
  set rows [clock_repeater::routed_detours detailed 1.5 200]
  clock_repeater::number_on
  foreach row $rows {
    set net [lindex $row 0]
    set before $clock_repeater::count
    clock_repeater::repeat $net [clock_repeater::driver $net] 0 1
    set way "open area"
    if { $clock_repeater::count == $before } {
      clock_repeater::repeat_along_guides $net
      set way "global route"
    }
    puts "ECO macro clock detour: [$net getName] re-driven by [expr { $clock_repeater::count - $before }] repeaters along the $way"
  }
  return [llength $rows]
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

# Loads on a driver pin's net, without antenna diodes: sign-off does not count
# them into the fanout, and the antenna repair puts up to seven on one net.
proc gate_loads { driver } {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
    if { ![string match *antenna* [get_property [get_cells -of_objects $pin] ref_name]] } {
      lappend loads $pin
    }
  }
  return $loads
}

# Rows of the slew, capacitance and fanout limit report as {pin section
# limit line}, fanout rows of antenna-diode loads alone left out; a row that
# does not parse comes back with an empty pin name. The fanout rows print no
# slack.
proc limit_violations { } {
  with_output_to_variable report { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  set rows {}
  set section ""
  foreach line [split $report "\n"] {
    set line [string trim $line]
    regexp {^max (slew|capacitance|fanout)$} $line -> section
    if { $line eq "" || [regexp {^(max (slew|capacitance|fanout)|Pin\s+Limit.*|-+)$} $line] } {
      continue
    }
    if { ![regexp {^(\S+)\s+(\S+)\s+\S+\s+(-\S+\s+)?\(VIOLATED\)$} $line -> pin_name row_limit] } {
      lappend rows [list "" $section "" $line]
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if { $pin ne "" && $section eq "fanout" && [llength [gate_loads $pin]] <= $row_limit } {
      continue
    }
    lappend rows [list $pin_name $section $row_limit $line]
  }
  return $rows
}

proc compare_x { first second } {
  set first_x [lindex [[sta::sta_to_db_inst [get_cells -of_objects $first]] getLocation] 0]
  set second_x [lindex [[sta::sta_to_db_inst [get_cells -of_objects $second]] getLocation] 0]
  return [expr { $first_x - $second_x }]
}

# Nets whose routed slew at a standard-cell input is over the limit (slow
# corner), or whose driver is over its slew, capacitance or fanout limit.
# buffer_nets_at_drivers gives each a buf_8 beside its driver for every
# eight gate loads. repair_design sees such a net at its placement estimate:
# on release4 an sg13g2_nand3_1 in the readout drove 360 fF across the bank
# tower at 4.8 ns, and repair_design left it alone. It also leaves nets
# driven by pad cells, whose core-side output (p2c, 1.2 ns) drove scan_in[1]'s
# net at 1.23 ns on release5; their buffer goes to the nearest point of the
# core. Nets on a port face the board and are left alone.
proc slow_nets { limit } {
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
  foreach row [limit_violations] {
    set pin [get_pins -quiet [lindex $row 0]]
    if { $pin ne "" && [get_property $pin direction] eq "output" } {
      dict set nets [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
  return [dict keys $nets]
}

# Nets on the paths that miss setup by more than the margin, where a
# standard cell drives a long wire: a load pin's slew over the limit at slow.
# Sizing alone cannot mend these where the driver has no larger size (in run
# release23 an xnor2_1 drove 0.109 pF at 1.05 ns and an o21ai_1 0.088 pF at
# 1.33 ns on the event receiver's head loop, and six sizing rounds ended at
# -0.135 ns), so buffer_nets_at_drivers gives each a buffer beside its
# driver, and the next round judges it on its routed wire. Clock nets, ports
# and nets that a macro drives are left out.
proc setup_slow_nets { margin slew_limit } {
  set nets [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                  -slack_max $margin -sort_by_slack] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] ne "input" || [get_property $pin is_clock] } {
        continue
      }
      if { [get_property $pin slew_max] <= $slew_limit } {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if { $net eq "" || [llength [get_ports -quiet -of_objects $net]] } {
        continue
      }
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if { [llength $driver] != 1 || [get_property $driver is_clock] } {
        continue
      }
      set master [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getMaster]
      if { [$master getType] eq "BLOCK" || [$master isPad] } {
        continue
      }
      dict set nets [get_full_name $net] 1
    }
  }
  puts "ECO touch-up: [dict size $nets] nets over [expr { $slew_limit * 1e3 }] ps at a load on paths under\
    [format %.3f $margin] ns of setup slack"
  return [dict keys $nets]
}

proc buffer_nets_at_drivers { net_names limit {reason "at a cell input or over a driver's capacitance limit"} } {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set index 0
  foreach net_name $net_names {
    # The tap tuning may have taken out a delay cell's net since.
    if { [get_nets -quiet $net_name] eq "" } {
      continue
    }
    set driver [get_pins -of_objects [get_nets $net_name] -filter "direction == output"]
    if { [llength $driver] != 1 } {
      continue
    }
    set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if { [llength [get_ports -quiet -of_objects [get_nets $net_name]]] } {
      continue
    }

    # An SRAM output over its capacitance limit (0.06 pF) gets its buffer at
    # the pin, so that the buffer drives the wire to the capture register.
    if { [[$driver_inst getMaster] getType] eq "BLOCK" } {
      set box [[sta::sta_to_db_pin $driver] getBBox]
      set x [$box xCenter]
      set y [$box yCenter]
    } else {
      lassign [$driver_inst getLocation] x y
    }
    set core [$block getCoreArea]
    set x [expr { min(max($x, [$core xMin] + 10 * $units), [$core xMax] - 10 * $units) }]
    set y [expr { min(max($y, [$core yMin] + 10 * $units), [$core yMax] - 10 * $units) }]
    set location [list [expr { $x / double($units) }] [expr { $y / double($units) }]]

    # Loads are split between buffers in groups of eight, the Liberty fanout
    # limit: one buffer for a net of twelve loads broke it on release5.
    set loads [lsort -command compare_x [gate_loads $driver]]
    set groups {}
    for { set first 0 } { $first < [llength $loads] } { incr first 8 } {
      set group [lrange $loads $first [expr { $first + 7 }]]
      insert_buffer -buffer_cell $::env(ECO_NET_BUFFER) -load_pins $group \
        -location $location -buffer_name eco_net_buffer_$index -net_name eco_net_$index
      lappend groups $group
      incr index
    }

    # The net's antenna diodes guard gates that now hang on the buffers, and
    # left on the driver's net they keep its wire as long as before (in the
    # sixth release run one net stayed at 4.08 ns through six rounds). Each
    # moves to the new net whose loads lie nearest. Destroying them instead
    # crashed the antenna repair later in the round (signal 11 in
    # RepairAntennas::setDiodeLoc).
    foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
      set diode [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if { ![string match *antenna* [[$diode getMaster] getName]] } {
        continue
      }
      lassign [$diode getLocation] diode_x diode_y
      set nearest ""
      set nearest_distance 0
      foreach group $groups {
        foreach load $group {
          lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] load_x load_y
          set distance [expr { abs($load_x - $diode_x) + abs($load_y - $diode_y) }]
          if { $nearest eq "" || $distance < $nearest_distance } {
            set nearest $load
            set nearest_distance $distance
          }
        }
      }
      if { $nearest eq "" } {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set target [[sta::sta_to_db_pin $nearest] getNet]
      $iterm disconnect
      $iterm connect $target
    }
  }
  puts "ECO touch-up: [llength $net_names] nets over [expr { $limit * 1e3 }] ps $reason, $index buffers at their drivers"
}

# SRAM CLOCK TAPS
# Every macro clock pin hangs on its own chain of sg13g2_buf_2 delay cells,
# which post_cts.tcl sets on the placement estimate. On release5's routed
# extraction the taps came out up to 0.15 ns shorter (3 pins under 0.85 ns at
# slow, 12 under 0.4 ns at fast), so each round moves every chain by whole
# cells to where the tap has the most margin in both windows. Arrivals are
# read without the OCV derates, as the tap check reads them: with both
# corners loaded the late arrival is the slow corner's and the early one the
# fast corner's. A pin over the slew limit first gets a stronger last cell,
# since its arrival then moves by more than a cell's delay. Returns the number
# of taps outside the windows before any change.
set ::tap_slow_window { 0.85 1.1 }
set ::tap_fast_low 0.4
# Delay of one chain cell (slow, fast), for a chain that has none left to time.
set ::tap_cell_delay { 0.12 0.05 }
set ::tap_rerouted_nets {}

proc tap_margin { slow fast } {
  lassign $::tap_slow_window low high
  return [expr { min($slow - $low, $high - $slow, $fast - $::tap_fast_low) }]
}

proc driver_inst { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Delay cells between a macro clock pin and its leaf buffer, leaf side first.
proc tap_chain { iterm } {
  set chain {}
  set net [$iterm getNet]
  while { 1 } {
    set inst [driver_inst $net]
    if { $inst eq "NULL" || ![string match macro_clock_delay_* [$inst getName]] } {
      break
    }
    set chain [linsert $chain 0 $inst]
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

# Slow and fast tap of a macro clock pin, from the mean arrival at the given
# register clock pins.
proc measure_tap { pin registers } {
  set late 0.0
  set early 0.0
  foreach register $registers {
    set late [expr { $late + [get_property $register arrival_max_rise] }]
    set early [expr { $early + [get_property $register arrival_min_rise] }]
  }
  return [list [expr { $late / [llength $registers] - [get_property $pin arrival_max_rise] }] \
    [expr { $early / [llength $registers] - [get_property $pin arrival_min_rise] }]]
}

# A name freed by remove_tap_cell in this session is not given out again: a
# new cell under a removed cell's name and master would pass for an unchanged
# one, be locked through legalization and keep its first, unaligned place (a
# trial's bank RAM tap buffer stood half a row off at sign-off).
set ::removed_names {}
proc unused_inst_name { prefix } {
  set block [ord::get_db_block]
  for { set index 0 } { [$block findInst $prefix$index] ne "NULL" || "$prefix$index" in $::removed_names } { incr index } {}
  return $prefix$index
}

# Takes a delay cell out of its chain; the loads of its output join its input net.
proc remove_tap_cell { inst } {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  foreach iterm [$output_net getITerms] {
    if { [$iterm getInst] ne $inst } {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  lappend ::removed_names [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  lappend ::tap_rerouted_nets $input_net
}

proc tune_macro_taps { slew_limit apply } {
  set block [ord::get_db_block]
  unset_timing_derate
  set pins {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] ne "BLOCK" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if { [string match *CLK $pin_name] && [$iterm getNet] ne "NULL" } {
        lappend pins [list [$inst getName] $pin_name $iterm]
      }
    }
  }

  # measure
  set moves {}
  set outside 0
  foreach entry $pins {
    lassign $entry inst_name pin_name iterm
    set registers [clock_tap::launching_registers $inst_name $pin_name]
    set chain [tap_chain $iterm]
    if { [llength $registers] == 0 } {
      utl::error FLW 952 "$inst_name/$pin_name has no launching registers"
    }
    set pin [get_pins $inst_name/$pin_name]
    lassign [measure_tap $pin $registers] slow fast
    if { [llength $chain] } {
      set chain_input [get_pins [[lindex $chain 0] getName]/A]
      set cell_slow [expr { ([get_property $pin arrival_max_rise] - [get_property $chain_input arrival_max_rise]) / [llength $chain] }]
      set cell_fast [expr { ([get_property $pin arrival_min_rise] - [get_property $chain_input arrival_min_rise]) / [llength $chain] }]
    } else {
      lassign $::tap_cell_delay cell_slow cell_fast
    }
    set slew [get_property $pin slew_max]
    if { [tap_margin $slow $fast] < 0.0 } {
      incr outside
    }

    # Cells added (positive) or taken out (negative) for the most margin. A
    # tap inside both windows moves only for 10 ps more margin, so that the
    # rounds do not swing a chain back and forth.
    set current [tap_margin $slow $fast]
    set gain [expr { $current < 0.0 ? 0.0 : 0.01 }]
    set best [list 0 "" 0]
    set best_margin $current
    if { $slew > $slew_limit } {
      set best [expr { [llength $chain] ? "strengthen" : [list 1 "" 0] }]
    } else {
      set trials [list [list "" 0 $slow $fast]]

      # A whole cell is about 0.1 ns at slow, while the weight RAMs' windows
      # overlap by about half that. A tap that whole cells leave near an edge
      # also tries one to three cells ahead of the last one a size up or down,
      # alone and with whole cells more or fewer. Only masters change in the
      # trial, so the extraction still holds and it is timed exactly.
      set whole_margin $current
      for { set count [expr { -[llength $chain] }] } { $count <= 3 } { incr count } {
        set whole_margin [expr { max($whole_margin, [tap_margin [expr { $slow - $count * $cell_slow }] \
          [expr { $fast - $count * $cell_fast }]]) }]
      }
      if { $apply && $whole_margin < 0.03 } {
        foreach master_name { sg13g2_buf_1 sg13g2_buf_4 } {
          set master [[ord::get_db] findMaster $master_name]
          for { set swapped 1 } { $swapped <= min(3, [llength $chain] - 1) } { incr swapped } {
            set cells [lrange $chain end-$swapped end-1]
            set kept [lmap cell $cells { $cell getMaster }]
            foreach cell $cells {
              $cell swapMaster $master
            }
            lassign [measure_tap $pin $registers] trial_slow trial_fast
            foreach cell $cells master_kept $kept {
              $cell swapMaster $master_kept
            }
            puts [format "SRAM tap %s/%s: slow %.3f ns, fast %.3f ns with %d cells a %s" \
              $inst_name $pin_name $trial_slow $trial_fast $swapped $master_name]
            lappend trials [list $master_name $swapped $trial_slow $trial_fast]
          }
        }
      }

      # Cells are taken out at the leaf end, so the resized ones stay. A chain
      # without resized cells may lose its last cell too, since the leaf
      # buffer's own delay can still leave the tap under 0.4 ns at fast with
      # one cell (bank RAMs 0 and 1's BIST clocks in release17, 0.364 to
      # 0.370 ns, which a cell less puts at about 0.42 ns).
      foreach trial $trials {
        lassign $trial master_name swapped trial_slow trial_fast
        set fewest [expr { $swapped ? 1 + $swapped - [llength $chain] : -[llength $chain] }]
        for { set count $fewest } { $count <= 3 } { incr count } {
          set margin [tap_margin [expr { $trial_slow - $count * $cell_slow }] \
            [expr { $trial_fast - $count * $cell_fast }]]
          if { $margin > $best_margin + $gain } {
            set best [list $count $master_name $swapped]
            set best_margin $margin
          }
        }
      }
    }
    set unchanged [expr { $best eq [list 0 "" 0] }]
    puts [format "SRAM tap %s/%s: slow %.3f ns, fast %.3f ns, slew %.3f ns, %d cells of %.3f / %.3f ns, change %s" \
      $inst_name $pin_name $slow $fast $slew [llength $chain] $cell_slow $cell_fast [expr { $unchanged ? "none" : $best }]]
    if { $apply && !$unchanged } {
      lappend moves [list $chain $best $iterm]
    }
  }

  # change the chains
  set strong [[ord::get_db] findMaster $::env(ECO_MACRO_BUFFER)]
  foreach move $moves {
    lassign $move chain change iterm
    if { $change eq "strengthen" } {
      [lindex $chain end] swapMaster $strong
      continue
    }
    lassign $change count master_name swapped
    if { $swapped > 0 } {
      foreach inst [lrange $chain end-$swapped end-1] {
        $inst swapMaster [[ord::get_db] findMaster $master_name]
      }
    }
    if { $count < 0 } {
      foreach inst [lrange $chain 0 [expr { -$count - 1 }]] {
        remove_tap_cell $inst
      }
    } elseif { $count > 0 && [llength $chain] == 0 } {
      lassign [clock_tap::center $iterm] x y
      set input $iterm
    } elseif { $count > 0 } {
      set first [lindex $chain 0]
      lassign [clock_tap::center $first] x y
      set input [$first findITerm A]
      for { set step 0 } { $step < $count } { incr step } {
        set cell [clock_tap::insert_buffer [$input getNet] [list $input] sg13g2_buf_2 \
          [unused_inst_name macro_clock_delay_eco] $x $y]
        set input [$cell findITerm A]
      }
    }
  }
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  puts "ECO touch-up: $outside SRAM clock taps outside the windows, [llength $moves] chains changed"
  return $outside
}

# Pins over their slew, capacitance or fanout limit at any loaded corner,
# except the pad cells' board-side pins, whose board load sign-off judges
# against the pads' own tables. A line of the report that is neither a violation nor part of
# its layout counts as a violation too.
proc electrical_violations { } {
  set count 0
  foreach row [limit_violations] {
    lassign $row pin_name section row_limit line
    if { $pin_name eq "" } {
      puts "ECO touch-up: unparsed check line '$line'"
      incr count
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if { $pin ne "" && [get_property $pin lib_pin_name] eq "pad"
         && [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isPad] } {
      continue
    }
    puts "ECO touch-up: over its limit: $line"
    incr count
  }
  return $count
}

# Writes clean, or what is open, for make to decide on another round.
# Test-mode hold is judged on the routed wires too: in the eighth release run
# the round's own repair left capture mode at +0.057 ns before routing, and
# sign-off read -0.444 ns after it. The test controls are freed for the pin
# limits, since sign-off judges their nets in the test modes: in release12 a
# buffer on scan_en's branch to four clock gates drove 310.8 fF against 300
# once the antenna repair had added its diodes, and every round read clean in
# the functional mode.
proc write_round_status { path } {
  set setup [expr { [sta::worst_slack_cmd max] * 1e9 }]
  set hold [expr { [sta::worst_slack_cmd min] * 1e9 }]
  unset_case_analysis [get_ports {test_mode scan_en}]
  set electrical [electrical_violations]
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  set taps [tune_macro_taps $::env(ECO_MACRO_CLOCK_SLEW_LIMIT) 0]
  set ::test_hold_modes { shift capture }
  set ::shift_hold_estimate 0
  set ::test_hold_repair 0
  uplevel #0 [list source [file join $::flow_dir shift_hold.tcl]]
  set test_hold [expr { min($::test_hold_slack(shift), $::test_hold_slack(capture)) }]
  set status [open $path w]
  set antennas $::antenna_violations
  if { $setup >= 0.0 && $hold >= 0.0 && $test_hold >= 0.0 && $electrical == 0 && $taps == 0 && $antennas == 0 } {
    puts $status clean
  } else {
    puts $status [format "open: setup %.3f ns, hold %.3f ns, test-mode hold %.3f ns, %d pins over a limit, %d SRAM taps outside, %d antenna nets" \
      $setup $hold $test_hold $electrical $taps $antennas]
  }
  close $status
}

# CLOCK GATE ENABLES
# A clock gate's enable is timed at its clock pin, which stands ahead of its
# registers by the gate's own delay and more where the tree put the gate
# early: in release17 the crossbar entries' gates stood 1.36 ns ahead of the
# unit-gated registers that drive their enables, whose paths ended at
# -0.17 ns after the touch-up's sizing, and the entries' own registers took
# the same logic. Where an enable or a register behind the gate misses setup,
# buffers go ahead of the gate's clock pin, as many as cover the miss with a
# margin, provided every path that its registers launch keeps that much setup
# slack.
# The hold that the later clock takes from paths into them and into the gate
# is repaired with the rest of the round's hold.
# Returns the number of buffers added.
set ::gate_cell_delay { 0.10 0.14 }
proc delay_gate_clocks { margin } {
  lassign $::gate_cell_delay gain_slow cost_slow
  set added 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![regexp {^sg13g2_s?lgcp_\d+$} [[$inst getMaster] getName]] } {
      continue
    }
    set enable_slack [get_property [get_pins [$inst getName]/GATE] slack_max]
    if { ![string is double -strict $enable_slack] } {
      continue
    }
    set worst $enable_slack
    set launched 1e9
    set hold [get_property [get_pins [$inst getName]/GATE] slack_min]
    foreach pin [clock_tap::register_pins [[$inst findITerm GCLK] getNet]] {
      set register [get_cells -of_objects $pin]
      foreach output [get_pins -of_objects $register -filter "direction == output"] {
        set slack [get_property $output slack_max]
        if { [string is double -strict $slack] } {
          set launched [expr { min($launched, $slack) }]
        }
      }
      foreach input [get_pins -of_objects $register -filter "direction == input"] {
        if { [get_property $input lib_pin_name] eq "CLK" } {
          continue
        }
        set slack [get_property $input slack_max]
        if { [string is double -strict $slack] } {
          set worst [expr { min($worst, $slack) }]
        }
        set slack [get_property $input slack_min]
        if { [string is double -strict $slack] } {
          set hold [expr { min($hold, $slack) }]
        }
      }
    }
    if { $worst >= 0.0 } {
      continue
    }
    set steps [expr { int(ceil((-$worst + $margin) / $gain_slow)) }]
    set room [expr { min(int(($launched - $margin) / $cost_slow), 4) }]
    puts [format "ECO touch-up: clock gate %s enable %.3f ns, worst capture %.3f ns, launched setup %.3f ns, hold %.3f ns, %d buffers needed, room for %d" \
      [$inst getName] $enable_slack $worst $launched $hold $steps $room]
    set steps [expr { min($steps, $room) }]
    set input [$inst findITerm CLK]
    lassign [clock_tap::center $inst] x y
    for { set step 0 } { $step < $steps } { incr step } {
      set buffer [clock_tap::insert_buffer [$input getNet] [list $input] sg13g2_buf_4 \
        [unused_inst_name clock_gate_delay_eco] $x $y]
      set input [$buffer findITerm A]
      incr added
    }
  }
  puts "ECO touch-up: $added buffers ahead of clock gates whose enables or registers miss setup"
  return $added
}
