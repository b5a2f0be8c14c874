source $::env(SCRIPTS_DIR)/util.tcl

set check_name power
source [file join [file dirname [info script]] check_common.tcl]
source [file join [file dirname [info script]] activity_table.tcl]
source [file join [file dirname [info script]] .. flow clock_paths.tcl]

# INPUTS
set stage $::env(CHECK_STAGE)
set workload $::env(POWER_WORKLOAD)
set out_dir $::env(POWER_OUT)
set gate_activity [expr { [info exists ::env(POWER_GATE_ACTIVITY)] ? $::env(POWER_GATE_ACTIVITY) : "simulation" }]
set odb_file $::env(RESULTS_DIR)/$stage.odb
if { $::env(CORNERS) ne "typ" } {
  fail "CORNERS is $::env(CORNERS), not typ, the corner of sign-off's power item"
}
if { $gate_activity ni { simulation timer } } {
  fail "POWER_GATE_ACTIVITY is $gate_activity, not simulation or timer"
}
# A trial before routing may be read with estimated parasitics; its figures are estimates and no limit is
# judged on them.
set estimate [expr { [info exists ::env(POWER_ESTIMATE)] && $::env(POWER_ESTIMATE) eq "1" }]
set inputs [list $odb_file $::env(POWER_SDC) $::env(POWER_ACTIVITY)]
if { !$estimate } {
  lappend inputs $::env(RESULTS_DIR)/$stage.spef
} elseif { [info exists ::env(POWER_LIMIT_FRACTION)] } {
  fail "a limit is judged only on the final extraction, not with POWER_ESTIMATE"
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
read_sdc $::env(POWER_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] load_parasitics.tcl]
if { $estimate } {
  puts "Power: an estimate, with parasitics $parasitics"
} elseif { ![string match extracted* $parasitics] } {
  fail "parasitics $parasitics, not the final extraction"
}

# ACTIVITY
set annotated [annotate_activity $block $::env(POWER_ACTIVITY)]
set registers [all_registers -cells]
set register_annotated 0
foreach register $registers {
  if { [dict exists $annotated [get_full_name $register]] } {
    incr register_annotated
  }
}
set register_count [llength $registers]
set spare_count [llength [get_cells -quiet $::env(SPARE_PREFIX)*]]
puts "Activity: $::env(POWER_ACTIVITY), [dict size $annotated] cells annotated by name,\
  $register_annotated of $register_count registers ($spare_count spare cells have no RTL name)"
if { $register_annotated < 0.9 * $register_count } {
  fail "only $register_annotated of $register_count registers take their activity from the simulation"
}

# CLOCK NETWORK
# Every net below a pad or divider through buffers, inverters, clock mux data inputs and gate clock
# inputs. A cell that drives such a net is a clock cell.
set network [clock_repeater::network [dict keys [clock_repeater::sources]]]
set clock_cells [dict create]
foreach net $network {
  set driver [clock_repeater::driver $net]
  if { $driver ne "NULL" } {
    dict set clock_cells [[$driver getInst] getName] $net
  }
}

# The builder's dummy loads are buffers with open outputs. They stand for the net that they load.
set dummy_loads [dict create]
foreach net $network {
  foreach iterm [clock_repeater::loads $net] {
    set inst [$iterm getInst]
    if { [regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]] && [clock_repeater::output_net $inst] eq "NULL" } {
      dict set clock_cells [$inst getName] $net
      dict set dummy_loads [$inst getName] $net
    }
  }
}
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_*lgcp_*"]

# CLOCK ACTIVITY
# The timer's own rule for a gate output, duty(GATE) x rate(CLK) + rate(GATE) x duty(CLK), counts every
# enable change as half a clock edge, which a latch-based gate never passes, and it takes the enable from
# propagation where the enable net has no RTL name (the crossbar's FIFO entries). Each gate output therefore
# takes the simulated gated clock; POWER_GATE_ACTIVITY=timer leaves it to the rule instead.
if { $gate_activity eq "timer" } {
  foreach gate $gates {
    unset_power_activity -pins [get_pins [get_full_name $gate]/GCLK]
  }
}

# The timer evaluates a clock mux with its select at the default input activity, whatever the case
# analysis, and would run the tree below at 0.13 of 0.24 transitions a ns. Every mux and gate output of the
# clock network must therefore be annotated.
foreach net $network {
  set driver [clock_repeater::driver $net]
  if { $driver eq "NULL" || ![regexp {^sg13g2_(mux2|s?lgcp)_\d+$} [[[$driver getInst] getMaster] getName] -> kind] } {
    continue
  }
  set pin [clock_repeater::sta_pin $driver]
  if { [lindex [get_property $pin activity] 2] ne "user" && !($kind ne "mux2" && $gate_activity eq "timer") } {
    fail "clock cell output [get_full_name $pin] takes no activity from the simulation"
  }
}

if { [info exists ::env(CHECK_CASE_TCL)] && $::env(CHECK_CASE_TCL) ne "" } {
  source $::env(CHECK_CASE_TCL)
}

# A register clock pin at the constraint's own clock rate has a clock source above it that the activity
# does not reach.
set origins [dict create]
foreach pin [all_registers -clock_pins] {
  set origin [lindex [get_property $pin activity] 2]
  dict incr origins $origin
  if { $origin ni { user propagated constant } } {
    fail "register clock pin [get_full_name $pin] takes its activity from $origin"
  }
}
puts "Register clock pins by activity origin: $origins"

# UNITS AND CLOCK LEVELS
proc unit_of { name } {
  if { [regexp {^u_core/([^/]+)/} $name -> unit] } {
    return [regsub {^g_\w+\.} $unit ""]
  } elseif { [string match u_core/* $name] } {
    return u_core
  } elseif { [string match u_pad_* $name] } {
    return pads
  } elseif { [string match $::env(SPARE_PREFIX)* $name] } {
    return spare_cells
  }
  return top_level
}

# Nets below a clock gate, parents first
set below_gate [dict create]
foreach net $network {
  set driver [clock_repeater::driver $net]
  if { $driver ne "NULL" && [regexp {^sg13g2_s?lgcp_\d+$} [[[$driver getInst] getMaster] getName]] } {
    dict set below_gate $net 1
  }
  if { [dict exists $below_gate $net] } {
    foreach iterm [clock_repeater::loads $net] {
      set inst_name [[$iterm getInst] getName]
      if { [dict exists $clock_cells $inst_name] } {
        dict set below_gate [dict get $clock_cells $inst_name] 1
      }
    }
  }
}
# Register and macro clock pins by unit below each net, children first. Other loads, such as antenna
# diodes, are no sinks.
set register_cells [dict create]
foreach register $registers {
  dict set register_cells [[sta::sta_to_db_inst $register] getName] 1
}
set sinks [dict create]
foreach net [lreverse $network] {
  set counts [dict create]
  foreach iterm [clock_repeater::loads $net] {
    set inst_name [[$iterm getInst] getName]
    if { [dict exists $clock_cells $inst_name] } {
      set child [dict get $clock_cells $inst_name]
      if { $child ne $net && [dict exists $sinks $child] } {
        dict for { unit count } [dict get $sinks $child] {
          dict incr counts $unit $count
        }
      }
    } elseif { [dict exists $register_cells $inst_name] } {
      dict incr counts [unit_of [string map { \\ "" } $inst_name]]
    }
  }
  dict set sinks $net $counts
}

# Levels of the cells that the project's own steps name
proc named_level { name master } {
  if { [string match PAD* [[[ord::get_db] findMaster $master] getType]] || [string match u_core/u_clock_mux_* $name]
       || [string match u_core/u_test_clocks/* $name] } {
    return "sources, pads and muxes"
  } elseif { [regexp {^sg13g2_s?lgcp_\d+$} $master] } {
    return "clock gates"
  } elseif { [string match clock_region_* $name] } {
    return "region roots"
  } elseif { [string match clock_repeater_* $name] } {
    return "repeaters"
  } elseif { [string match clock_balance_* $name] } {
    return "group and region balance buffers"
  } elseif { [string match macro_clock_delay_* $name] } {
    return "SRAM tap delay buffers"
  } elseif { [string match macro_clock_* $name] } {
    return "SRAM tap buffers"
  }
  return ""
}

# Every other cell by its depth below the nearest named one, which are the builder's levels
set level [dict create]
set depth [dict create]
foreach net $network {
  set driver [clock_repeater::driver $net]
  if { $driver eq "NULL" } {
    continue
  }
  set inst [$driver getInst]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set named [named_level $name $master]
  if { $named eq "clock gates" || ($named ne "" && ![dict exists $below_gate $net]) } {
    dict set level $name $named
    dict set depth $net 0
    continue
  }
  if { [dict exists $below_gate $net] } {
    dict set level $name "gated subtrees"
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  set up [expr { [dict exists $depth $input_net] ? [dict get $depth $input_net] : 0 }]
  dict set depth $net [expr { $up + 1 }]
  set direct 0
  foreach iterm [clock_repeater::loads $net] {
    if { [dict exists $register_cells [[$iterm getInst] getName]] } {
      set direct 1
    }
  }
  if { $direct } {
    dict set level $name "leaf buffers"
  } elseif { [llength [clock_repeater::loads $net]] == 0 } {
    dict set level $name "dummy loads"
  } else {
    dict set level $name "tree buffers, level [expr { min($up + 1, 4) }][expr { $up >= 3 ? { and below} : {} }]"
  }
}

dict for { name net } $dummy_loads {
  dict set level $name [expr { [dict exists $below_gate $net] ? "gated subtrees" : "dummy loads" }]
}

# Shares of a top-level clock cell by the sinks below the net that it drives, or loads for a dummy load
proc shares { name } {
  set counts [dict get $::sinks [dict get $::clock_cells $name]]
  set total 0
  dict for { unit count } $counts {
    incr total $count
  }
  if { $total == 0 } {
    return "-"
  }
  return [join [lmap { unit count } $counts { format %s:%.6f $unit [expr { double($count) / $total }] }] ,]
}

# POWER
# Instance names as sign-off's power table writes them, so that both tables are summed the same way.
set register_names [dict create]
foreach register $registers {
  dict set register_names [string map { \\ "" } [get_full_name $register]] 1
}
set instance_lines [list "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
set class_lines [list "instance\tcell\tgroup\tunit\tlevel\tshares\tclocks"]
set instance_sum 0.0
foreach inst [sta::network_leaf_instances] {
  set db_inst [sta::sta_to_db_inst $inst]
  set db_name [$db_inst getName]
  set name [string map { \\ "" } $db_name]
  set cell [get_property $inst ref_name]
  set power [sta::instance_power $inst [sta::cmd_scene]]
  set instance_sum [expr { $instance_sum + [lindex $power 3] }]
  lappend instance_lines [join [list $name $cell {*}$power] \t]

  set type [[$db_inst getMaster] getType]
  set unit [unit_of $name]
  set clock_level "-"
  set share "-"
  set clocks "-"
  if { $type eq "BLOCK" } {
    set group macro
  } elseif { [string match PAD* $type] } {
    set group pad
  } elseif { [dict exists $clock_cells $db_name] } {
    set group clock
  } elseif { [dict exists $register_names $name] } {
    set group sequential
  } else {
    set group combinational
  }
  if { [dict exists $level $db_name] } {
    set clock_level [dict get $level $db_name]
    if { ![string match u_core/* $name] } {
      set share [shares $db_name]
    }
  }
  if { $group eq "sequential" } {
    set names {}
    foreach pin [get_pins -of_objects $inst] {
      if { [get_property $pin is_register_clock] } {
        foreach clock [get_property $pin clocks] {
          lappend names [get_name $clock]
        }
      }
    }
    if { [llength $names] } {
      set clocks [join [lsort -unique $names] ,]
    }
  }
  lappend class_lines [join [list $name $cell $group $unit $clock_level $share $clocks] \t]
}

# GROUPS
# design_power gives total, sequential, combinational, clock, macro and pad, each as internal, switching,
# leakage and total.
report_power
set design [sta::design_power [sta::cmd_scene]]
set group_lines [list "group\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
foreach { group offset } { total 0 sequential 4 combinational 8 clock 12 macro 16 pad 20 } {
  lappend group_lines [join [list $group {*}[lrange $design $offset [expr { $offset + 3 }]]] \t]
}
set total [lindex $design 3]
if { abs($instance_sum - $total) > 0.001 * $total } {
  fail [format "the instances add up to %.3f mW of the design's %.3f mW" [expr { $instance_sum * 1e3 }] \
    [expr { $total * 1e3 }]]
}

# GATES
# Each gate's enable, its output as used, the timer's own rule for comparison, and the power of the gate
# with the clock cells below it.
set gate_lines [list [join { gate enable_per_ns enable_duty gclk_per_ns gclk_duty gclk_origin timer_rule_per_ns \
  subtree_cells subtree_w } \t]]
foreach gate $gates {
  set name [get_full_name $gate]
  lassign [get_property [get_pins $name/GATE] activity] enable_density enable_duty
  lassign [get_property [get_pins $name/CLK] activity] clk_density clk_duty
  lassign [get_property [get_pins $name/GCLK] activity] gclk_density gclk_duty gclk_origin
  set rule [expr { $clk_density * $enable_duty + $enable_density * $clk_duty }]
  set cells [list $gate]
  set nets [list [[[sta::sta_to_db_inst $gate] findITerm GCLK] getNet]]
  while { [llength $nets] } {
    set nets [lassign $nets net]
    foreach iterm [clock_repeater::loads $net] {
      set inst_name [[$iterm getInst] getName]
      if { [dict exists $clock_cells $inst_name] } {
        lappend cells [get_cells $inst_name]
        if { ![dict exists $dummy_loads $inst_name] } {
          lappend nets [dict get $clock_cells $inst_name]
        }
      }
    }
  }
  set subtree 0.0
  foreach cell $cells {
    set subtree [expr { $subtree + [lindex [sta::instance_power $cell [sta::cmd_scene]] 3] }]
  }
  lappend gate_lines [join [list [string map { \\ "" } $name] \
    [format %.5f [expr { $enable_density * 1e-9 }]] [format %.4f $enable_duty] \
    [format %.5f [expr { $gclk_density * 1e-9 }]] [format %.4f $gclk_duty] $gclk_origin \
    [format %.5f [expr { $rule * 1e-9 }]] [llength $cells] $subtree] \t]
}

# REGISTER CLOCK PINS
# With every register's data, scan and reset pins and outputs held still, a register draws its clock pin's
# internal power and its leakage. That is what a closed gate saves on the register, apart from leakage.
# Duties are read before the first change, since each change makes the timer propagate again.
set held {}
foreach register $registers {
  foreach pin [get_pins -of_objects $register] {
    if { [get_property $pin direction] in { input output } && ![get_property $pin is_register_clock] } {
      lappend held $pin [lindex [get_property $pin activity] 1]
    }
  }
}
foreach { pin duty } $held {
  set_power_activity -pins $pin -density 0 -duty $duty
}
set register_lines [list "instance\tclock_pin_w"]
foreach register $registers {
  if { [[[sta::sta_to_db_inst $register] getMaster] getType] eq "BLOCK" } {
    continue
  }
  lassign [sta::instance_power $register [sta::cmd_scene]] internal switching leakage
  lappend register_lines [join [list [string map { \\ "" } [get_full_name $register]] [expr { $internal + $switching }]] \t]
}

# TABLES
foreach { file lines } [list instances.tsv $instance_lines classes.tsv $class_lines groups.tsv $group_lines \
                          gates.tsv $gate_lines registers.tsv $register_lines] {
  set channel [open $out_dir/$file w]
  puts $channel [join $lines \n]
  close $channel
}

# REPORT
puts ""
puts "Power, workload $workload, $stage, corner typ (1.20 V, 25 C), parasitics $parasitics"
puts "clock gate outputs from the $gate_activity"
puts [format "%-14s %10s %10s %10s %10s" group internal_mw switching_mw leakage_mw total_mw]
foreach line [lrange $group_lines 1 end] {
  lassign [split $line \t] group internal switching leakage group_total
  puts [format "%-14s %10.3f %10.3f %10.3f %10.3f" $group [expr { $internal * 1e3 }] [expr { $switching * 1e3 }] \
    [expr { $leakage * 1e3 }] [expr { $group_total * 1e3 }]]
}
puts [format "POWER %s %.3f mW" $workload [expr { $total * 1e3 }]]

# LIMIT
# A fraction of release 1.4's figure for the same workload, which the makefile gives.
if { [info exists ::env(POWER_BASELINE_MW)] && $::env(POWER_BASELINE_MW) ne "" } {
  set limit [expr { $::env(POWER_LIMIT_FRACTION) * $::env(POWER_BASELINE_MW) }]
  set verdict [format "%s power %.3f mW against a limit of %.3f mW, %.2f of release 1.4's %.3f mW" $workload \
    [expr { $total * 1e3 }] $limit $::env(POWER_LIMIT_FRACTION) $::env(POWER_BASELINE_MW)]
  if { $total * 1e3 > $limit } {
    fail "$verdict: over"
  } else {
    puts "$verdict: met"
  }
}
finish
