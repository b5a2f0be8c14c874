source [file join [file dirname [info script]] clock_tap.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if { ![info exists ::macro_clock_pins] || [llength $::macro_clock_pins] == 0 } {
  utl::error FLW 942 "No SRAM clock pins were taken off the tree before CTS"
}

# MACRO TAPS
# Each group's mux output drives a root buffer beside the mux and, from it, one
# buffer at the clock pins of each of the group's macros.
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name group
  dict lappend macros_of_group $group $inst_name
  dict lappend pins_of_macro $inst_name $pin_name
  dict set group_of_pin $inst_name/$pin_name $group
}
dict for { group macro_names } $macros_of_group {
  set mux [$block findInst u_core/u_clock_mux_clk_$group/u_cell]
  set mux_net [[$mux findITerm X] getNet]
  lassign [clock_tap::center $mux] mux_x mux_y
  set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] macro_clock_root_$group]
  set root_net [odb::dbNet_create $block macro_clock_root_${group}_net]
  $root_net setSigType CLOCK
  [$root findITerm A] connect $mux_net
  [$root findITerm X] connect $root_net
  clock_tap::place_near $root $mux_x $mux_y

  foreach inst_name [lsort -unique $macro_names] {
    set inst [$block findInst $inst_name]
    set macro_box [$inst getBBox]
    set xs {}
    set ys {}
    foreach pin_name [dict get $pins_of_macro $inst_name] {
      lassign [clock_tap::center [$inst findITerm $pin_name]] x y
      lappend xs $x
      lappend ys $y
    }
    set pin_x [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }]
    set pin_y [lindex $ys 0]
    if { $pin_y - [$macro_box yMin] < [$macro_box yMax] - $pin_y } {
      set leaf_y [expr { [$macro_box yMin] - 25 * $dbu }]
    } else {
      set leaf_y [expr { [$macro_box yMax] + 25 * $dbu }]
    }
    regsub -all {[/.]} [regsub {/u_macro$} $inst_name {}] _ short_name
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] macro_clock_${short_name}]
    set leaf_net [odb::dbNet_create $block macro_clock_${short_name}_net]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $root_net
    [$leaf findITerm X] connect $leaf_net
    foreach pin_name [dict get $pins_of_macro $inst_name] {
      [$inst findITerm $pin_name] connect $leaf_net
    }
    clock_tap::place_near $leaf $pin_x $leaf_y
  }
}

# LONG CLOCK WIRES
source [file join [file dirname [info script]] clock_repeaters.tcl]

# MEASUREMENT
# Arrivals are read without the OCV derates, as the tap check reads them; the
# constraints are read again once the taps are set.
detailed_placement
unset_timing_derate
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set register_pins_of_group [dict create]
foreach group { 0 1 2 3 } {
  set mux [$block findInst u_core/u_clock_mux_clk_$group/u_cell]
  dict set register_pins_of_group $group [clock_tap::register_pins [[$mux findITerm X] getNet]]
}
set launching [dict create]
dict for { inst_name pin_names } $pins_of_macro {
  foreach pin_name $pin_names {
    set registers [clock_tap::launching_registers $inst_name $pin_name]
    if { [llength $registers] } {
      dict set launching $inst_name/$pin_name $registers
    }
  }
}

proc group_latencies { register_pins_of_group } {
  set latency [dict create]
  dict for { group pins } $register_pins_of_group {
    dict set latency $group [clock_tap::mean_arrival $pins]
  }
  return $latency
}

proc pin_taps { launching } {
  set taps [dict create]
  dict for { pin_path registers } $launching {
    dict set taps $pin_path [expr { [clock_tap::mean_arrival $registers] \
      - [get_property [get_pins $pin_path] arrival_max_rise] }]
  }
  return $taps
}

# Mean register arrival below each region root of a net, as a dict of net
# to a dict of root to latency. A root with no register below it that the
# constraints clock, such as the test clock divider's in this mode, is left
# out.
proc region_latencies { } {
  set block [ord::get_db_block]
  set latencies [dict create]
  if { ![info exists ::clock_region_roots] } {
    return $latencies
  }
  dict for { net_name root_names } $::clock_region_roots {
    foreach root_name $root_names {
      set pins {}
      foreach pin [clock_tap::register_pins [[clock_region::root_output [$block findInst $root_name]] getNet]] {
        set arrival [get_property $pin arrival_max_rise]
        if { [string is double -strict $arrival] && abs($arrival) < 1e6 } {
          lappend pins $pin
        }
      }
      if { [llength $pins] } {
        dict set latencies $net_name $root_name [clock_tap::mean_arrival $pins]
      }
    }
  }
  return $latencies
}

# Delays the region roots of each net towards the latest of them by whole
# buffers of about 0.1 ns, up to four a round, so that none passes it: a root
# put past the latest raised every other root of its net in the next round.
# Returns the number of buffers added.
proc balance_regions { region_latency first_index } {
  set block [ord::get_db_block]
  set added 0
  dict for { net_name roots } $region_latency {
    set latest [tcl::mathfunc::max {*}[dict values $roots]]
    dict for { root_name value } $roots {
      set steps [expr { min(4, int(($latest - $value) / 0.1)) }]
      set input [clock_region::root_input [$block findInst $root_name]]
      lassign [clock_tap::center [$block findInst $root_name]] root_x root_y
      for { set step 0 } { $step < $steps } { incr step } {
        set buffer [clock_tap::insert_buffer [$input getNet] [list $input] sg13g2_buf_4 \
          clock_balance_[expr { $first_index + $added }] $root_x $root_y]
        incr added
        set input [$buffer findITerm A]
      }
    }
  }
  return $added
}

# Mean register arrival below each unit clock gate, as a dict of gate to
# latency, to set beside its group's.
proc gate_latencies { } {
  set latencies [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![regexp $::unit_gate_pattern [$inst getName]] } {
      continue
    }
    set pins [clock_tap::register_pins [[$inst findITerm GCLK] getNet]]
    if { [llength $pins] } {
      dict set latencies [$inst getName] [clock_tap::mean_arrival $pins]
    }
  }
  return $latencies
}

proc report_round { round latency taps region_latency } {
  puts [format "Clock tap round %d: group latencies %s" $round \
    [join [lmap { group value } $latency { format "%d:%.3f" $group $value }]]]
  set widest { 0.0 none }
  dict for { net_name roots } $region_latency {
    set spread [expr { [tcl::mathfunc::max {*}[dict values $roots]] - [tcl::mathfunc::min {*}[dict values $roots]] }]
    if { $spread > [lindex $widest 0] } {
      set widest [list $spread $net_name]
    }
  }
  puts [format "Clock tap round %d: widest region spread %.3f ns on %s" $round {*}$widest]
  puts [format "Clock tap round %d: taps %s" $round [join [lmap { pin value } $taps { format %.3f $value }]]]
  set gates [gate_latencies]
  if { [dict size $gates] } {
    puts [format "Clock tap round %d: unit gate subtrees %s" $round \
      [join [lmap { gate value } $gates { format "%s:%.3f" [regsub {^u_core/(.*)/u_(\w+)_gate[./]u_cell$} $gate {\1.\2}] $value }]]]
  }
}

# GROUP BALANCE AND TAP
# The register trees of all groups are delayed at their roots to a common
# latency, late enough that the shortest tap reaches the window. Pins whose tap
# is then too long get delay buffers of their own ahead of the macro pin. Both
# only add delay against a fixed target, so the rounds converge.
# The region roots of each net are balanced in the same rounds, since
# balanced ahead of the target they raised it by a third of a nanosecond.
set latency [group_latencies $register_pins_of_group]
set region_latency [region_latencies]
set taps [pin_taps $launching]
report_round 0 $latency $taps $region_latency
set shortest [tcl::mathfunc::min {*}[dict values $taps]]
set target [expr { [tcl::mathfunc::max {*}[dict values $latency]] \
  + max(0.0, $clock_tap::tap_low + 0.05 - $shortest) }]
set delay_count 0
for { set round 1 } { $round <= 16 } { incr round } {
  set changed 0
  dict for { group value } $latency {
    if { $value >= $target - $clock_tap::balance_tolerance } {
      continue
    }
    set mux [$block findInst u_core/u_clock_mux_clk_$group/u_cell]
    set mux_net [[$mux findITerm X] getNet]
    set loads {}
    foreach iterm [$mux_net getITerms] {
      if { ![$iterm isOutputSignal] && [[$iterm getInst] getName] ne "macro_clock_root_$group" } {
        lappend loads $iterm
      }
    }
    lassign [clock_tap::center $mux] mux_x mux_y
    clock_tap::insert_buffer $mux_net $loads sg13g2_buf_4 clock_balance_$delay_count $mux_x $mux_y
    incr delay_count
    set changed 1
  }
  set added [balance_regions $region_latency $delay_count]
  if { $added } {
    incr delay_count $added
    set changed 1
  }
  # Where every tapped pin of a group is too long, the group's macro root
  # takes the smallest excess in whole sg13g2_buf_4 cells, so that each pin's
  # own chain keeps only its remainder: one chain for the group, not one for
  # each of its pins, all of which run on every clock edge.
  set shared_groups {}
  dict for { group macro_names } $macros_of_group {
    set excesses {}
    dict for { pin_path tap } $taps {
      if { [dict get $group_of_pin $pin_path] == $group } {
        lappend excesses [expr { $tap - ($clock_tap::tap_low + $clock_tap::tap_high) / 2 }]
      }
    }
    if { ![llength $excesses] } {
      continue
    }
    # Each pin keeps at least two cells of its own, which the ECO touch-up
    # adds to or takes from.
    set steps [expr { min(4, int(([tcl::mathfunc::min {*}$excesses] - 0.2) / 0.1)) }]
    if { $steps < 1 } {
      continue
    }
    set root [$block findInst macro_clock_root_$group]
    set input [$root findITerm A]
    lassign [clock_tap::center $root] root_x root_y
    for { set step 0 } { $step < $steps } { incr step } {
      set buffer [clock_tap::insert_buffer [$input getNet] [list $input] sg13g2_buf_4 \
        macro_clock_delay_$delay_count $root_x $root_y]
      incr delay_count
      set input [$buffer findITerm A]
    }
    lappend shared_groups $group
    set changed 1
  }
  dict for { pin_path tap } $taps {
    set excess [expr { $tap - ($clock_tap::tap_low + $clock_tap::tap_high) / 2 }]
    if { $tap <= $clock_tap::tap_high - 0.03 || $excess <= 0.0 || [dict get $group_of_pin $pin_path] in $shared_groups } {
      continue
    }
    regexp {^(.*)/([A-Z_]+)$} $pin_path -> inst_name pin_name
    set input [[$block findInst $inst_name] findITerm $pin_name]
    regsub -all {[/.]} [regsub {/u_macro$} $inst_name {}] _ short_name
    lassign [clock_tap::center [$block findInst macro_clock_${short_name}]] pin_x pin_y
    set steps [expr { max(1, min(4, int($excess / 0.09))) }]
    for { set step 0 } { $step < $steps } { incr step } {
      set buffer [clock_tap::insert_buffer [$input getNet] [list $input] sg13g2_buf_2 \
        macro_clock_delay_$delay_count $pin_x $pin_y]
      incr delay_count
      set input [$buffer findITerm A]
    }
    set changed 1
  }
  if { !$changed } {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  set latency [group_latencies $register_pins_of_group]
  set region_latency [region_latencies]
  set taps [pin_taps $launching]
  report_round $round $latency $taps $region_latency
}
if { $changed } {
  utl::warn FLW 943 "Clock groups or SRAM taps did not settle in 16 rounds"
}
puts "Clock tap: $delay_count delay buffers added, target latency [format %.3f $target] ns"

# CONSTRAINTS AGAIN
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# RESET TREES
source [file join [file dirname [info script]] reset_tree.tcl]
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# The tree is built, so setup and hold are repaired here at both corners with
# the propagated clocks.
repair_timing_helper
detailed_placement

# SHIFT HOLD
set ::test_hold_modes { shift }
set ::shift_hold_estimate 1
source [file join [file dirname [info script]] shift_hold.tcl]

# CLOCK NET RULES
# The tree's wider spacing rules are taken off its nets. In the crowded weight
# channel mouths global routing dropped them one net at a time and started its
# congestion rounds over each time, which took 25 minutes against 6.
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
  }
}
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
