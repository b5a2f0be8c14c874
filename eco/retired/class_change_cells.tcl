# Release 1.3's class change: the ECO that adds three scan flops, 25 gates and two buffers to release
# 1.2's routed layout. Kept for reference, outside the build and CI: it runs at commit 74124bb, as
# flow/class_change.tcl of that commit, by make signoff on a clean checkout. The current change is made
# of spare cells by metal only (flow/class_change.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set ::flow_dir [file dirname [info script]]
source [file join $::flow_dir eco_common.tcl]
set ::block [ord::get_db_block]
set ::units [$::block getDbUnitsPerMicron]

load_spef $::env(RESULTS_DIR)/eco_start.spef
report_timing_state "class change before"
set before [cell_masters]
set start_places [dict create]
foreach inst [$::block getInsts] {
  dict set start_places [$inst getName] [$inst getLocation]
}

proc register { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 960 "the released layout has no register $name"
  }
  return $inst
}

proc pin_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net eq "NULL" } {
    utl::error FLW 961 "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc centre { insts } {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set x [expr { $x + $inst_x / double([llength $insts]) }]
    set y [expr { $y + $inst_y / double([llength $insts]) }]
  }
  return [list [expr { round($x) }] [expr { round($y) }]]
}

# A new cell starts at the centre of the released cells that it connects to,
# and the legalizer then moves it into the nearest gap.
set ::added {}
proc add_cell { master name anchors } {
  set cell [[ord::get_db] findMaster $master]
  if { $cell eq "NULL" } {
    utl::error FLW 962 "no master $master"
  }
  if { [$::block findInst $name] ne "NULL" } {
    utl::error FLW 963 "$name exists in the released layout"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  $inst setLocation {*}[centre $anchors]
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

proc connect { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { [$iterm getNet] ne "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched_nets $net
}

# A gate with its inputs and a new output net
proc add_gate { master name anchors inputs } {
  set inst [add_cell $master eco_class_change_$name $anchors]
  foreach { pin net } $inputs {
    connect $inst $pin $net
  }
  set output [odb::dbNet_create $::block eco_class_change_${name}_net]
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      connect $inst [[$iterm getMTerm] getName] $output
    }
  }
  return $output
}

# A released net with little setup slack that the change loads far from its
# driver is taken through a buffer beside the driver, so that its released
# paths see one small pin and not a new wire. On the first trial the read
# data path from the command address, the release's worst at +0.350 ns, fell
# to +0.134 ns when two gates 140 um away joined the address bit's net.
set ::tap_distance 40
set ::tap_slack 1.0
set ::taps [dict create]
proc released { net consumers } {
  set driver NULL
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
      set driver_pin [get_pins -quiet "[$driver getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if { $driver eq "NULL" } {
    return $net
  }
  if { [llength $driver_pin] != 1 } {
    utl::error FLW 968 "no timing pin for the driver of [$net getName]"
  }
  if { [get_property $driver_pin slack_max] >= $::tap_slack } {
    return $net
  }
  lassign [$driver getLocation] x y
  lassign [centre $consumers] consumer_x consumer_y
  if { abs($x - $consumer_x) + abs($y - $consumer_y) <= $::tap_distance * $::units } {
    return $net
  }
  if { ![dict exists $::taps [$net getName]] } {
    set index [dict size $::taps]
    dict set ::taps [$net getName] [add_gate sg13g2_buf_1 tap_$index [list $driver] [list A $net]]
  }
  return [dict get $::taps [$net getName]]
}

# RELEASED REGISTERS
# Some registers are named after the port that they drive: the command's write
# bit is host_bank_we and its data is host_bank_wdata.
set act      [register {u_core/u_regs/stage_q\[2\]$_DFF_PN0_}]
set stage5   [register {u_core/u_regs/stage_q\[5\]$_DFF_PN0_}]
set hit      [register {u_core/u_regs/hit_register_q$_DFFE_PN0P_}]
set write    [register {u_core/u_regs/host_bank_we$_DFF_PN0_}]
set wdata4   [register {u_core/u_regs/host_bank_wdata\[4\]$_DFF_PN0_}]
set valid    [register {u_core/u_regs/class_valid_q$_DFFE_PN0P_}]
set irq      [register {u_core/u_regs/irq$_DFF_PN0_}]
set rdata4   [register {u_core/u_regs/reg_rdata\[4\]$_DFF_PN0_}]
set sweep    [register {u_core/u_readout/sweep_done$_DFF_PN0_}]
set address  {}
set status   {}
set enable   {}
set best     {}
set class    {}
foreach bit { 0 1 2 3 } {
  lappend address [register "u_core/u_regs/command_address_q\\\[$bit\\\]\$_DFF_PN0_"]
  lappend status  [register "u_core/u_regs/irq_status_q\\\[$bit\\\]\$_DFF_PN0_"]
  lappend enable  [register "u_core/u_regs/irq_enable_q\\\[$bit\\\]\$_DFFE_PN0P_"]
  lappend best    [register "u_core/u_readout/best_index_q\\\[$bit\\\]\$_DFFE_PN0P_"]
  lappend class   [register "u_core/u_readout/class_id\\\[$bit\\\]\$_DFFE_PN0P_"]
}
set step_done [$::block findNet u_core/step_done]
if { $step_done eq "NULL" } {
  utl::error FLW 960 "the released layout has no net u_core/step_done"
}

# The new registers take the names that synthesis gives them in the changed
# RTL, so that the equivalence check pairs them.
set flag_name   {u_core/u_readout/class_change$_DFFE_PN0P_}
set status_name {u_core/u_regs/irq_status_q\[4\]$_DFF_PN0_}
set enable_name {u_core/u_regs/irq_enable_q\[4\]$_DFFE_PN0P_}
set synthesis [open $::env(RESULTS_DIR)/1_2_yosys.v]
set netlist [read $synthesis]
close $synthesis
foreach name [list $flag_name $status_name $enable_name] {
  set verilog_name "\\[string map {"\\\[" "\[" "\\\]" "\]"} [file tail $name]] "
  if { [string first $verilog_name $netlist] < 0 } {
    utl::error FLW 964 "the changed RTL's synthesis has no register named $verilog_name"
  }
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental -allow_congestion
remove_fillers
set ::touched_nets {}

# CLASS CHANGE FLAG (readout, group 3)
set flag [add_cell sg13g2_sdfrbpq_1 $flag_name $class]
set flag_q [odb::dbNet_create $::block u_core/u_readout/class_change]
connect $flag Q $flag_q
set differs {}
foreach bit { 0 1 2 3 } {
  lappend differs [add_gate sg13g2_xor2_1 differ_$bit [list [lindex $best $bit] [lindex $class $bit]] \
    [list A [released [pin_net [lindex $best $bit] Q] [list [lindex $best $bit] [lindex $class $bit]]] \
      B [released [pin_net [lindex $class $bit] Q] [list [lindex $best $bit] [lindex $class $bit]]]]]
}
set changed [add_gate sg13g2_or4_1 changed $class \
  [list A [lindex $differs 0] B [lindex $differs 1] C [lindex $differs 2] D [lindex $differs 3]]]
# sweep_done's next state is the readout's class load (the sweep's end, outside an engine reset)
set flag_next [add_gate sg13g2_mux2_1 flag_next [list $flag $sweep] \
  [list A0 $flag_q A1 $changed S [released [pin_net $sweep D] [list $flag $sweep]]]]
connect $flag D $flag_next

# STATUS AND ENABLE BITS (registers, group 0)
set status4 [add_cell sg13g2_sdfrbpq_1 $status_name $status]
set status4_q [odb::dbNet_create $::block {u_core/u_regs/irq_status_q\[4\]}]
connect $status4 Q $status4_q
set enable4 [add_cell sg13g2_sdfrbpq_1 $enable_name $enable]
set enable4_q [odb::dbNet_create $::block {u_core/u_regs/irq_enable_q\[4\]}]
connect $enable4 Q $enable4_q

set near_status [concat $status $enable]
set a0 [released [pin_net [lindex $address 0] Q] $near_status]
set a1 [released [pin_net [lindex $address 1] Q] $near_status]
set a2 [released [pin_net [lindex $address 2] Q] $near_status]
set a3 [released [pin_net [lindex $address 3] Q] $near_status]
set act_q   [released [pin_net $act Q] $near_status]
set hit_q   [released [pin_net $hit Q] $near_status]
set write_q [released [pin_net $write Q] $near_status]
set data_q  [released [pin_net $wdata4 Q] $near_status]
set valid_q [released [pin_net $valid Q] $near_status]
set step_q  [released $step_done $near_status]
set active     [add_gate sg13g2_and2_1 active $near_status [list A $act_q B $hit_q]]
set written    [add_gate sg13g2_and2_1 written $near_status [list A $active B $write_q]]
set high_low   [add_gate sg13g2_nor2_1 index_high_low $near_status [list A $a3 B $a2]]
set index3     [add_gate sg13g2_and3_1 index_3 $near_status [list A $high_low B $a1 C $a0]]
set low_low    [add_gate sg13g2_nor3_1 index_low_low $near_status [list A $a3 B $a1 C $a0]]
set index4     [add_gate sg13g2_and2_1 index_4 $near_status [list A $low_low B $a2]]
set clear      [add_gate sg13g2_and3_1 clear $near_status [list A $written B $index3 C $data_q]]
set load       [add_gate sg13g2_and2_1 enable_load $near_status [list A $written B $index4]]
set new_class  [add_gate sg13g2_nand2b_1 new_class $near_status [list A_N $flag_q B $valid_q]]
set set_bit    [add_gate sg13g2_and2_1 set $near_status [list A $step_q B $new_class]]
set kept       [add_gate sg13g2_nor2b_1 kept $near_status [list A $clear B_N $status4_q]]
set status_next [add_gate sg13g2_or2_1 status_next $near_status [list A $set_bit B $kept]]
connect $status4 D $status_next
set enable_next [add_gate sg13g2_mux2_1 enable_next $near_status \
  [list A0 $enable4_q A1 $data_q S $load]]
connect $enable4 D $enable_next

# PATCHED NEXT STATES
# Gates in front of the released D pins, so that no released cell goes.
# irq: the held level rises on bit 4 with its enable as on any other source.
set irq_before [pin_net $irq D]
set irq_next [add_gate sg13g2_a21o_1 irq_next [list $irq] [list A1 $status4_q A2 $enable4_q B1 $irq_before]]
connect $irq D $irq_next
# Read data bit 4: a register read of IRQ_STATUS or IRQ_ENABLE outside a memory read's return.
set rdata_before [pin_net $rdata4 D]
set no_memory  [add_gate sg13g2_nor2_1 register_read_idle [list $rdata4] [list A $write_q B [released [pin_net $stage5 Q] [list $rdata4]]]]
set read       [add_gate sg13g2_and2_1 register_read [list $rdata4] [list A $active B $no_memory]]
set unselected [add_gate sg13g2_a22oi_1 read_unselected [list $rdata4] \
  [list A1 $index3 A2 $status4_q B1 $index4 B2 $enable4_q]]
set read_bit   [add_gate sg13g2_nor2b_1 read_bit [list $rdata4] [list A $unselected B_N $read]]
set rdata_next [add_gate sg13g2_or2_1 read_data [list $rdata4] [list A $rdata_before B $read_bit]]
connect $rdata4 D $rdata_next
lappend ::touched_nets $irq_before $rdata_before

# PLACEMENT
legalize_changed $before

# CLOCK, RESET AND SCAN ENABLE
# Each new register joins a released net of its kind beside it that has room
# under the fanout limit of 8: a clock leaf of its group, the reset branch of
# its unit, and a scan enable branch.
proc distance { inst other } {
  lassign [$inst getLocation] x y
  lassign [$other getLocation] other_x other_y
  return [expr { (abs($x - $other_x) + abs($y - $other_y)) / double($::units) }]
}

proc nearest_with_room { inst pin pattern } {
  set best_net NULL
  set best_distance 1e9
  foreach other [$::block getInsts] {
    if { $other eq $inst || ![string match $pattern [$other getName]] } {
      continue
    }
    set iterm [$other findITerm $pin]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    set net [$iterm getNet]
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 8 } {
      continue
    }
    set other_distance [distance $inst $other]
    if { $other_distance < $best_distance } {
      set best_net $net
      set best_distance $other_distance
    }
  }
  if { $best_net eq "NULL" } {
    utl::error FLW 965 "no $pin net with room for [$inst getName] among $pattern"
  }
  return $best_net
}

proc clock_leaf { inst group } {
  set best_net NULL
  set best_distance 1e9
  foreach net [$::block getNets] {
    if { ![string match "clknet_leaf_*clk_group${group}_regs" [$net getName]]
         || [llength [$net getITerms]] > 8 } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set other_distance [distance $inst [$iterm getInst]]
      if { $other_distance < $best_distance } {
        set best_net $net
        set best_distance $other_distance
      }
    }
  }
  if { $best_net eq "NULL" } {
    utl::error FLW 965 "no clock leaf of group $group with room for [$inst getName]"
  }
  return $best_net
}

foreach { inst unit group } [list $flag u_readout 3 $status4 u_regs 0 $enable4 u_regs 0] {
  connect $inst CLK [clock_leaf $inst $group]
  connect $inst RESET_B [nearest_with_room $inst RESET_B "u_core/$unit/*"]
  connect $inst SCE [nearest_with_room $inst SCE "*"]
}

# SCAN STITCHING
# Each new register joins one chain of its own group, where it adds the least
# wire between two neighbours, so the chains stay within one flop of each
# other (443 and 444 before) and no chain's tail changes.
set report_path $::env(REPORTS_DIR)/scan_chains.rpt
set source [open $::env(ECO_START_CHAINS)]
set chains {}
set heads {}
while { [gets $source line] >= 0 } {
  if { [regexp {^chain (\d+) length (\d+) groups \{([^\}]*)\} tail_group (\d+) head (\S+) tail (\S+)$} $line \
          -> chain length groups tail_group head tail] } {
    dict set heads $chain [list $groups $tail_group]
    dict set chains $chain {}
  } elseif { [regexp {^  (\d+) (\S+)$} $line -> phase name] } {
    dict lappend chains $chain [list $phase $name]
  } else {
    utl::error FLW 966 "unparsed line in the released stitching report: $line"
  }
}
close $source

proc best_place { members inst phase } {
  set best [list -1 1e9]
  for { set position 1 } { $position < [llength $members] } { incr position } {
    lassign [lindex $members [expr { $position - 1 }]] previous_phase previous_name
    lassign [lindex $members $position] next_phase next_name
    if { $previous_phase < $phase || $next_phase > $phase } {
      continue
    }
    set previous [$::block findInst $previous_name]
    set next [$::block findInst $next_name]
    set cost [expr { [distance $previous $inst] + [distance $inst $next] - [distance $previous $next] }]
    if { $cost < [lindex $best 1] } {
      set best [list $position $cost]
    }
  }
  return $best
}

# The flag must go to chain 7, the only chain one flop short. The two group 0
# registers take the pair of chains with a group 0 stretch that costs least.
set group0_choice {}
set group0_cost 1e9
foreach status_chain { 0 1 5 } {
  foreach enable_chain { 0 1 5 } {
    if { $status_chain == $enable_chain } {
      continue
    }
    set cost [expr { [lindex [best_place [dict get $chains $status_chain] $status4 0] 1]
                     + [lindex [best_place [dict get $chains $enable_chain] $enable4 0] 1] }]
    if { $cost < $group0_cost } {
      set group0_choice [list $status_chain $enable_chain]
      set group0_cost $cost
    }
  }
}
lassign $group0_choice status_chain enable_chain

foreach { inst chain phase } [list $flag 7 30 $status4 $status_chain 0 $enable4 $enable_chain 0] {
  set members [dict get $chains $chain]
  lassign [best_place $members $inst $phase] position cost
  if { $position < 0 } {
    utl::error FLW 967 "chain $chain has no place for phase $phase"
  }
  set next [$::block findInst [lindex $members $position 1]]
  set scan_net [pin_net $next SCD]
  connect $inst SCD $scan_net
  connect $next SCD [pin_net $inst Q]
  dict set chains $chain [linsert $members $position [list $phase [$inst getName]]]
  puts [format "ECO class change: %s joins chain %d at position %d, before %s (%.1f um more wire)" \
    [$inst getName] $chain $position [$next getName] $cost]
}

set target [open $report_path w]
dict for {chain members} $chains {
  lassign [dict get $heads $chain] groups tail_group
  puts $target "chain $chain length [llength $members] groups {$groups} tail_group $tail_group\
head [lindex $members 0 1] tail [lindex $members end 1]"
  foreach member $members {
    puts $target "  [lindex $member 0] [lindex $member 1]"
  }
}
close $target

# ROUTING
# Only the nets whose pins changed lose their wires.
set rerouted [lsort -unique $::touched_nets]
foreach net $rerouted {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion -congestion_iterations 50 -verbose
route_and_repair_antennas
filler_placement $::env(FILL_CELLS)
global_connect

# The antenna repair's diodes are legalized too, so released cells are
# counted as moved only here, after the last placement.
set moved 0
set removed 0
dict for {name location} $start_places {
  set inst [$::block findInst $name]
  if { [lsearch -exact $::env(FILL_CELLS) [dict get $before $name]] >= 0 } {
    continue
  }
  if { $inst eq "NULL" } {
    puts "ECO class change: released cell $name removed"
    incr removed
  } elseif { [$inst getLocation] ne $location } {
    puts "ECO class change: released cell $name moved"
    incr moved
  }
}

set summary [open $::env(REPORTS_DIR)/class_change.rpt w]
puts $summary "cells added [llength $::added]"
foreach inst $::added {
  lassign [$inst getLocation] x y
  puts $summary [format "  %s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr { $x / double($::units) }] [expr { $y / double($::units) }]]
}
puts $summary "released cells moved $moved"
puts $summary "released cells removed $removed"
puts $summary "nets rerouted [llength $rerouted]"
foreach net $rerouted {
  puts $summary "  [$net getName]"
}
close $summary

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
extract_and_load $::env(RESULTS_DIR)/eco_output.spef
report_timing_state "class change after"
write_round_status $::env(RESULTS_DIR)/eco_touchup.status
