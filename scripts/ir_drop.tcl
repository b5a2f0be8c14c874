source $::env(SCRIPTS_DIR)/util.tcl

set check_name ir_drop
source [file join [file dirname [info script]] check_common.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] activity_table.tcl]

# INPUTS
set stage $::env(CHECK_STAGE)
set mode $::env(IR_MODE)
set ir_corner $::env(CORNERS)
set out_dir $::env(IR_OUT)
set supplies [dict create slow 1.08 typ 1.20 fast 1.32]
if { ![dict exists $supplies $ir_corner] } {
  fail "no supply voltage for corner $ir_corner"
  finish
}
set supply [dict get $supplies $ir_corner]
set scale 1.25
set limit_pct 2.0
set odb_file $::env(RESULTS_DIR)/$stage.odb
set inputs [list $odb_file $::env(IR_SDC)]
if { $mode eq "func" } {
  lappend inputs $::env(IR_ACTIVITY)
} elseif { $mode ne "shift" } {
  fail "IR_MODE is $mode, not func or shift"
}
if { ![info exists ::env(SPARE_PREFIX)] || $::env(SPARE_PREFIX) eq "" } {
  fail "SPARE_PREFIX names no spare-cell prefix"
}
foreach file $inputs {
  if { ![file exists $file] } {
    fail "$file does not exist"
  }
}
if { $failures } {
  finish
}
file mkdir $out_dir

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb_file
read_sdc $::env(IR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# The board load sits on the I/O supply, so the pads' outputs drive none of
# the core grid.
set_load 0 [all_outputs]

source [file join [file dirname [info script]] load_parasitics.tcl]

# ACTIVITY
# Unused spare flops hold 0 in every mode, and the RTL has no name for them, so they count in neither
# workload's share of annotated registers.
set unused_spares [dict create]
foreach inst [spare_flops $block $::env(SPARE_PREFIX)] {
  if { [llength [spare_untied $inst]] == 0 } {
    dict set unused_spares [$inst getName] 1
  }
}
set registers [lmap register [all_registers -cells] {
  expr { [dict exists $unused_spares [get_full_name $register]] ? [continue] : $register }
}]
if { $mode eq "func" } {
  set annotated [annotate_activity $block $::env(IR_ACTIVITY)]
  set register_count 0
  set register_annotated 0
  foreach register $registers {
    incr register_count
    if { [dict exists $annotated [get_full_name $register]] } {
      incr register_annotated
    }
  }
  set activity_source "RTL simulation of the dense burst ([file tail $::env(IR_ACTIVITY)]): [dict size $annotated]\
    cells annotated by name, $register_annotated of $register_count registers, the rest propagated,\
    [dict size $unused_spares] unused spare flops left out"
  if { $register_annotated < 0.9 * $register_count } {
    fail "only $register_annotated of $register_count registers take their activity from the simulation"
  }
} else {
  # The netlist scan simulation records every cell pin while all chains shift random data. The timer
  # propagates activity to any pin that the file leaves out.
  set shift_activity [expr { [info exists ::env(IR_SHIFT_ACTIVITY)] ? $::env(IR_SHIFT_ACTIVITY) : "" }]
  if { ![file isfile $shift_activity] } {
    fail "the shift activity file '$shift_activity' does not exist"
    finish
  }
  read_vcd -scope scan_shift_sim_tb/dut $shift_activity
  set scan_count 0
  set scan_annotated 0
  set scan_toggles 0.0
  foreach register $registers {
    if { [get_pins -quiet [get_full_name $register]/SCD] eq "" } {
      continue
    }
    incr scan_count
    lassign [get_property [get_pins [get_full_name $register]/Q] activity] density duty origin
    if { $origin eq "vcd" } {
      incr scan_annotated
      set scan_toggles [expr { $scan_toggles + $density * 40e-9 }]
    }
  }
  set activity_source [format "netlist scan shift simulation (%s): %d of %d scan flop outputs annotated,\
    %.3f toggles a shift cycle (40 ns) on average, the rest propagated, %d unused spare flops left out" \
    [file tail $shift_activity] $scan_annotated $scan_count \
    [expr { $scan_annotated ? $scan_toggles / $scan_annotated : 0.0 }] [dict size $unused_spares]]
  if { $scan_count == 0 || $scan_annotated < $scan_count } {
    fail "only $scan_annotated of $scan_count scan flop outputs take their activity from the simulation"
  } elseif { $scan_toggles / $scan_annotated < 0.45 } {
    # Random data toggles a scan flop in half of the shift cycles, so a lower rate means a recording
    # taken before the chains were full or outside shift.
    fail [format "the scan flops toggle %.3f times a shift cycle, not about 0.5" \
      [expr { $scan_toggles / $scan_annotated }]]
  }
}
if { [info exists ::env(CHECK_CASE_TCL)] && $::env(CHECK_CASE_TCL) ne "" } {
  source $::env(CHECK_CASE_TCL)
}
report_power

# LOADS
# The grid analysis skips a cell whose supply pins are not on the rails, so
# its own power total is compared with the timer's. It counts a pad only where
# the pad's pins touch a strap, next to the source.
set expected 0.0
set pad_power 0.0
set unconnected {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  set cell [get_cells -quiet [$inst getName]]
  if { $cell eq "" } {
    continue
  }
  set power [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
  if { [string match PAD* $type] } {
    set pad_power [expr { $pad_power + $power }]
    continue
  }
  if { ![string match CORE* $type] && $type ne "BLOCK" } {
    continue
  }
  set expected [expr { $expected + $power }]
  foreach iterm [$inst getITerms] {
    set sig_type [$iterm getSigType]
    if { $sig_type ni { POWER GROUND } } {
      continue
    }
    set rail [expr { $sig_type eq "POWER" ? "VDD" : "VSS" }]
    if { [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $rail } {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if { [llength $unconnected] } {
  fail "[llength $unconnected] supply pins are not on their rail, such as [lrange $unconnected 0 2]"
}

# VOLTAGE SOURCES
# Each core supply pad feeds its rail where the strap from the pad ring that
# lies nearest the pad's center meets the core ring. A pad without such a strap
# on its side reaches the core only along the pad ring, which the analysis
# does not model, so it fails.
proc side_of { box } {
  set die [[ord::get_db_block] getDieArea]
  set distances [dict create \
    west [expr { [$box xMin] - [$die xMin] }] east [expr { [$die xMax] - [$box xMax] }] \
    south [expr { [$box yMin] - [$die yMin] }] north [expr { [$die yMax] - [$box yMax] }]]
  return [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
}

set pad_boxes {}
foreach inst [$block getInsts] {
  if { [string match PAD* [[$inst getMaster] getType]] } {
    lappend pad_boxes [$inst getBBox]
  }
}

proc write_sources { net_name master_name voltage file } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [$block findNet $net_name]
  set joints {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        continue
      }
      foreach pad $::pad_boxes {
        if { [$box xMin] < [$pad xMax] && [$box xMax] > [$pad xMin] && [$box yMin] < [$pad yMax] && [$box yMax] > [$pad yMin] } {
          lappend joints $box
          break
        }
      }
    }
  }
  set pads 0
  set lines {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne $master_name } {
      continue
    }
    incr pads
    set pad [$inst getBBox]
    set side [side_of $pad]
    set best ""
    foreach joint $joints {
      if { [side_of $joint] ne $side } {
        continue
      }
      if { $side in { west east } } {
        set distance [expr { abs(([$joint yMin] + [$joint yMax]) - ([$pad yMin] + [$pad yMax])) / 2 }]
      } else {
        set distance [expr { abs(([$joint xMin] + [$joint xMax]) - ([$pad xMin] + [$pad xMax])) / 2 }]
      }
      if { $best eq "" || $distance < $best_distance } {
        set best $joint
        set best_distance $distance
      }
    }
    if { $best eq "" } {
      fail "[$inst getName] has no $net_name strap to the core ring on its $side side"
      continue
    }
    set center_x [expr { ([$best xMin] + [$best xMax]) / 2.0 }]
    set center_y [expr { ([$best yMin] + [$best yMax]) / 2.0 }]
    switch $side {
      west { set x [$best xMax]; set y $center_y; set width [$best getDY] }
      east { set x [$best xMin]; set y $center_y; set width [$best getDY] }
      south { set x $center_x; set y [$best yMax]; set width [$best getDX] }
      north { set x $center_x; set y [$best yMin]; set width [$best getDX] }
    }
    lappend lines [format "%.3f,%.3f,%.3f,%.3f" [expr { $x / $dbu }] [expr { $y / $dbu }] [expr { $width / $dbu }] $voltage]
    puts [format "  %s source %s at (%.1f, %.1f) um, %s strap %.1f um from the pad's center" $net_name [$inst getName] \
      [expr { $x / $dbu }] [expr { $y / $dbu }] [[$best getTechLayer] getName] [expr { $best_distance / $dbu }]]
  }
  if { $pads != 6 } {
    fail "$pads pads of $master_name on $net_name, 6 expected"
  }
  set channel [open $file w]
  puts $channel [join $lines "\n"]
  close $channel
  return [llength $lines]
}

# GRID RESISTANCE
# The flow's set_layer_rc leaves the platform's signal-wire fit in every layer
# (Metal1 1.37 ohm a square and vias 2 ohm, where the kit has 0.135 and 20),
# and the grid analysis takes set_layer_rc before the database. Both are set
# to the technology LEF's values once the power is known.
set kit_resistance [dict create]
set lef_layer ""
set channel [open $::env(TECH_LEF)]
while { [gets $channel line] >= 0 } {
  if { [regexp {^LAYER\s+(\S+)\s*$} $line -> lef_layer] } {
    continue
  }
  if { $lef_layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> ohms] } {
    dict set kit_resistance $lef_layer $ohms
    set lef_layer ""
  } elseif { [regexp {^END\s} $line] } {
    set lef_layer ""
  }
}
close $channel
set ohm_ui [sta::resistance_ui_sta 1.0]
set meter_ui [sta::distance_ui_sta 1.0]
set grid_resistance {}
dict for { layer_name ohms } $kit_resistance {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if { $layer eq "NULL" } {
    continue
  }
  $layer setResistance $ohms
  if { [$layer getType] eq "ROUTING" } {
    set width [expr { [$layer getWidth] / double([$block getDbUnitsPerMicron]) * 1e-6 }]
    set_layer_rc -layer $layer_name -resistance [expr { $ohms / $width * $meter_ui / $ohm_ui }]
  } elseif { [$layer getType] eq "CUT" && [[$layer getLowerLayer] getRoutingLevel] > 0 } {
    set_layer_rc -via $layer_name -resistance [expr { $ohms / $ohm_ui }]
  }
  lappend grid_resistance "$layer_name $ohms"
}
if { [dict size $kit_resistance] < 14 } {
  fail "$::env(TECH_LEF) gives the resistance of [dict size $kit_resistance] layers"
}

# ANALYSIS
# A static solve is linear in the load currents, so the drop at 1.25 times the
# power is 1.25 times the drop at the simulated power.
set results {}
foreach { net_name master_name voltage } [list VDD sg13g2_IOPadVdd $supply VSS sg13g2_IOPadVss 0.0] {
  set sources [write_sources $net_name $master_name $voltage $out_dir/$mode.$net_name.vsrc]
  if { $sources == 0 } {
    continue
  }
  set_pdnsim_net_voltage -net $net_name -voltage $voltage
  utl::teeStringBegin
  set status [catch { analyze_power_grid -net $net_name -corner $ir_corner -vsrc $out_dir/$mode.$net_name.vsrc \
    -voltage_file $out_dir/$mode.$net_name.voltage.csv } message]
  set report [utl::teeStringEnd]
  if { $status } {
    fail "analyze_power_grid on $net_name: $message"
    continue
  }
  if { ![regexp {Total power\s*:\s*(\S+) W} $report -> power] || ![regexp {Worstcase IR drop\s*:\s*(\S+) V} $report -> drop] } {
    fail "the report of $net_name can't be read"
    continue
  }
  if { abs($power - $expected) > 0.01 * $expected && abs($power - $expected - $pad_power) > 0.01 * $expected } {
    fail [format "the grid analysis of %s counts %.2f mW of the %.2f mW in its cells" $net_name \
      [expr { $power * 1e3 }] [expr { $expected * 1e3 }]]
  }
  lappend results [list $net_name $sources $power $drop]
}

# REPORT
puts ""
puts "Static IR drop, workload $mode, $stage, corner $ir_corner ($supply V), parasitics $parasitics"
puts "activity: $activity_source"
puts "grid resistance (ohm a square, ohm a cut): [join $grid_resistance {, }]"
puts "The drop is solved at the simulated power and scaled by $scale, since it is linear in the load currents."
puts [format "%-5s %7s %10s %12s %14s %9s %7s  %s" rail sources power_mw drop_mv "drop_mv x$scale" pct_x$scale limit result]
foreach row $results {
  lassign $row net_name sources power drop
  set scaled [expr { $drop * $scale }]
  set pct [expr { 100.0 * $scaled / $supply }]
  set result [expr { $pct > $limit_pct ? "FAIL" : "ok" }]
  puts [format "%-5s %7d %10.2f %12.2f %14.2f %9.2f %7.1f  %s" $net_name $sources [expr { $power * 1e3 }] \
    [expr { $drop * 1e3 }] [expr { $scaled * 1e3 }] $pct $limit_pct $result]
  if { $pct > $limit_pct } {
    fail [format "%s %s drop %.2f%% at %s times the power, limit %.1f%%" $mode $net_name $pct $scale $limit_pct]
  }
}
if { [llength $results] != 2 } {
  fail "[llength $results] of 2 rails analyzed"
}
finish
