set check_name test_figures
source [file join [file dirname [info script]] check_common.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]

# INPUTS
foreach name { FIGURES_DATABASE FIGURES_LIBERTY FIGURES_SPEF FIGURES_CORNER FIGURES_MODE FIGURES_OUT SPARE_PREFIX } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
if { $failures } {
  finish
}
set corner $::env(FIGURES_CORNER)
set mode $::env(FIGURES_MODE)
if { $mode ni { shift capture } } {
  fail "no figures are taken in mode $mode"
  finish
}
set database $::env(FIGURES_DATABASE)
set spef $::env(FIGURES_SPEF)
set constraints [file normalize [file join [file dirname [info script]] .. constraints $mode.sdc]]
foreach input [concat $::env(FIGURES_LIBERTY) [list $database $spef $constraints]] {
  if { ![file readable $input] } {
    fail "no input $input"
  }
}
if { $failures } {
  finish
}
set origin "$mode.sdc on [file tail [file dirname $database]]/[file tail $database] with [file tail $spef]"
set figures {}

proc figure { name value detail } {
  if { $::failures } {
    return
  }
  set line "$::corner $name: $value, $detail ($::origin)"
  puts $line
  lappend ::figures $line
}

# Arrival (ns) of a clock edge at a pin. An edge that never arrives fails.
proc arrival { pin side edge } {
  set time [get_property $pin arrival_${side}_$edge]
  if { ![string is double -strict $time] || abs($time) > 1e6 } {
    fail "no $edge arrival ($side) at [get_full_name $pin]"
    return 0
  }
  return $time
}

proc edge_time { clock } {
  return [expr { [$clock time rise] * 1e9 }]
}

# LAYOUT AND LIBRARIES
foreach liberty $::env(FIGURES_LIBERTY) {
  read_liberty $liberty
}
read_db $database
set block [ord::get_db_block]
if { [info exists ::env(FIGURES_CASE)] && $::env(FIGURES_CASE) ne "" } {
  puts "Test figures: editing the database with $::env(FIGURES_CASE)"
  source $::env(FIGURES_CASE)
}
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    dict set macros [[$inst getMaster] getName] 1
  }
}
foreach macro [dict keys $macros] {
  if { [get_lib_cells -quiet $macro] eq "" } {
    fail "no Liberty view of the macro $macro"
  }
}

# PARASITICS
# Every routed net must take its parasitics from the SPEF. Only nets without wires may stay bare: the nets
# from the ports to their pad cells, and the outputs of the clock tree's dummy loads.
read_spef $spef
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] } {
  fail "the parasitic annotation report of $spef is empty"
  finish
}
set bare 0
foreach line [split $annotation \n] {
  set driver [string trim $line]
  if { $driver eq "" || [string match Found* $driver] } {
    continue
  }
  set terminal [$block findBTerm $driver]
  if { $terminal eq "NULL" } {
    set terminal [$block findITerm $driver]
  }
  if { $terminal eq "NULL" } {
    fail "unannotated driver $driver is not in the database"
  } elseif { [$terminal getNet] ne "NULL" && [[$terminal getNet] getWire] ne "NULL" } {
    incr bare
  }
}
if { $bare } {
  fail "$bare drivers of routed nets lack parasitics in $spef"
} else {
  puts "Test figures: $unannotated unannotated drivers, none on a routed net"
}

# CONSTRAINTS
read_sdc $constraints
set_propagated_clock [all_clocks]
if { $failures } {
  finish
}

if { $mode eq "shift" } {

  # DIVIDER OUTPUTS
  # Each shift clock is created on its divider output, so its rising edge there comes one divider delay
  # after the test_clk rising edge that it follows.
  set earliest ""
  set latest ""
  foreach clock [get_clocks -quiet shift_clk?] {
    set output [get_property $clock sources]
    set early [expr { [arrival $output min rise] - [edge_time $clock] }]
    set late [expr { [arrival $output max rise] - [edge_time $clock] }]
    puts [format "Test figures: %s rises %.3f to %.3f ns after test_clk at %s" [get_name $clock] $early $late \
      [get_full_name $output]]
    if { $earliest eq "" || $early < [lindex $earliest 0] } {
      set earliest [list $early [get_name $clock]]
    }
    if { $latest eq "" || $late > [lindex $latest 0] } {
      set latest [list $late [get_name $clock]]
    }
  }
  if { $earliest eq "" } {
    fail "no shift clock in $constraints"
  } else {
    figure "divider lag" [format "%.2f to %.2f ns" [lindex $earliest 0] [lindex $latest 0]] \
      "test_clk rising edge to the shift clocks rising at the divider outputs\
      ([lindex $earliest 1] early, [lindex $latest 1] late)"
  }

  # MISO PAD
  # In test mode spi_miso carries shift_clk0 through a clock mux and the pad cell into 5 pF.
  set pad [get_pins -quiet u_pad_spi_miso/pad]
  set shift_clk0 [get_clocks -quiet shift_clk0]
  if { $pad eq "" } {
    fail "no pad pin u_pad_spi_miso/pad"
  } elseif { $shift_clk0 eq "" || [get_property $pad clocks] ne $shift_clk0 } {
    fail "u_pad_spi_miso/pad carries [lmap clock [get_property $pad clocks] { get_name $clock }], not shift_clk0"
  } else {
    set early [expr { [arrival $pad min rise] - [edge_time $shift_clk0] }]
    set late [expr { [arrival $pad max rise] - [edge_time $shift_clk0] }]
    if { $late >= 20.0 } {
      fail "spi_miso rises [format %.2f $late] ns after the shift_clk0 rising edge, on its falling edge"
    } else {
      figure "spi_miso lag" [format "%.2f to %.2f ns" $early $late] \
        "test_clk rising edge to shift_clk0 rising at the spi_miso pad pin"
    }
  }

  # SCAN INPUTS
  # The earliest and latest change of scan_in at its pad pin, after its group's test_clk edge, at which the
  # chain head's hold and setup checks have no slack left. The checks keep the constraints' uncertainty.
  set window_start ""
  set window_end ""
  for { set chain 0 } { $chain < 8 } { incr chain } {
    set port [get_ports -quiet "scan_in\[$chain\]"]
    if { $port eq "" } {
      fail "no port scan_in\[$chain\]"
      continue
    }
    set times {}
    foreach side { min max } {
      set paths [find_timing_paths -from $port -path_delay $side -group_path_count 2 -endpoint_path_count 1]
      if { [llength $paths] != 1 } {
        fail "scan_in\[$chain\] has [llength $paths] timed endpoints ($side), not one chain head"
        break
      }
      set path [lindex $paths 0]
      set head [get_property $path endpoint]
      if { [get_property $head lib_pin_name] ne "SCD" } {
        fail "scan_in\[$chain\] ends at [get_full_name $head], not at a scan input"
        break
      }
      set pad_point [lindex [get_property $path points] 1]
      if { [get_property [get_property $pad_point pin] lib_pin_name] ne "pad" } {
        fail "scan_in\[$chain\] does not enter through a pad pin"
        break
      }
      set change [expr { [get_property $pad_point arrival] - [edge_time [get_property $path startpoint_clock]] }]
      set slack [get_property $path slack]
      lappend times [expr { $side eq "min" ? $change - $slack : $change + $slack }]
    }
    if { [llength $times] != 2 } {
      continue
    }
    lassign $times earliest latest
    set name [get_full_name [get_cells -of_objects $head]]
    puts [format "Test figures: scan_in\[%d\] may change from %.3f to %.3f ns, head %s" $chain $earliest $latest $name]
    if { $window_start eq "" || $earliest > [lindex $window_start 0] } {
      set window_start [list $earliest $chain $name]
    }
    if { $window_end eq "" || $latest < [lindex $window_end 0] } {
      set window_end [list $latest $chain $name]
    }
  }
  if { $window_start ne "" } {
    figure "scan_in window" [format "%.2f to %.2f ns" [lindex $window_start 0] [lindex $window_end 0]] \
      "change at the pad pin after the group's test_clk rising edge (hold of chain [lindex $window_start 1]\
      head [lindex $window_start 2], setup of chain [lindex $window_end 1] head [lindex $window_end 2])"
  }

} else {

  # SCAN ENABLE
  # From a change at the scan_en pad pin to every scan enable of the flops and clock gates. An unused spare
  # flop holds its enable on a tie cell and is left out.
  set tied_enables [dict create]
  foreach inst [spare_flops $block $::env(SPARE_PREFIX)] {
    if { [llength [spare_untied $inst]] == 0 } {
      dict set tied_enables [$inst getName]/SCE 1
    }
  }
  set enables [lmap pin [get_pins -quiet -hierarchical */SCE] {
    expr { [dict exists $tied_enables [get_full_name $pin]] ? [continue] : $pin }
  }]
  set port [get_ports -quiet scan_en]
  if { [llength $enables] == 0 } {
    fail "no scan-enable pin in the database"
  } elseif { $port eq "" } {
    fail "no port scan_en"
  } else {
    set paths [find_timing_paths -from $port -to $enables -path_delay max -group_path_count [llength $enables] \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    if { [llength $paths] != [llength $enables] } {
      fail "scan_en reaches [llength $paths] of [llength $enables] scan-enable pins"
    }
    set farthest ""
    foreach path $paths {
      set points [get_property $path points]
      if { [get_property [get_property [lindex $points 1] pin] lib_pin_name] ne "pad" } {
        fail "scan_en does not enter through a pad pin"
        break
      }
      set delay [expr { [get_property [lindex $points end] arrival] - [get_property [lindex $points 1] arrival] }]
      if { $farthest eq "" || $delay > [lindex $farthest 0] } {
        set farthest [list $delay [get_full_name [get_property $path endpoint]]]
      }
    }
    if { $farthest ne "" } {
      figure "scan_en delay" [format "%.2f ns" [lindex $farthest 0]] \
        "latest arrival from the scan_en pad pin at [llength $paths] scan-enable pins ([lindex $farthest 1]),\
        [dict size $tied_enables] unused spare flops left out"
    }
  }

}

if { [llength $figures] == 0 } {
  fail "no figure found"
}
if { $failures } {
  finish
}
file mkdir [file dirname $::env(FIGURES_OUT)]
set out [open $::env(FIGURES_OUT) w]
puts $out [join $figures \n]
close $out
finish
