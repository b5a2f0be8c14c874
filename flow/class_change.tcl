source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set ::flow_dir [file dirname [info script]]
source [file join $::flow_dir eco_common.tcl]
source [file join $::flow_dir scan_clock.tcl]
set ::block [ord::get_db_block]
set ::units [$::block getDbUnitsPerMicron]
set ::prefix $::env(SPARE_PREFIX)

load_spef $::env(RESULTS_DIR)/eco_start.spef
report_timing_state "class change before"
set start_masters [cell_masters]
set start_places [dict create]
foreach inst [$::block getInsts] {
  dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}

proc register { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 970 "the base layout has no register $name"
  }
  return $inst
}

proc pin_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net eq "NULL" } {
    utl::error FLW 971 "[$inst getName]/$pin is not connected"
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
  return [list $x $y]
}

proc distance { inst other } {
  lassign [$inst getLocation] x y
  lassign [$other getLocation] other_x other_y
  return [expr { (abs($x - $other_x) + abs($y - $other_y)) / double($::units) }]
}

# SPARE POOL
# A spare is free by the rule that the spare-group table uses too (spare_free). Its kind is the master's
# function without the drive strength.
source [file join $::flow_dir .. scripts spare_cells.tcl]

set ::free [dict create]
set ::spare_count [dict create]
foreach inst [$::block getInsts] {
  if { ![string match $::prefix* [$inst getName]] } {
    continue
  }
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_tie* $master] } {
    continue
  }
  regsub {^sg13g2_} $master {} kind
  regsub {_[0-9]+$} $kind {} kind
  dict incr ::spare_count $kind
  if { [spare_free $inst] } {
    dict lappend ::free $kind $inst
  }
}
dict for {kind insts} $::spare_count {
  puts [format "ECO class change: %d spare %s, %d free" $insts $kind \
    [expr { [dict exists $::free $kind] ? [llength [dict get $::free $kind]] : 0 }]]
}

# The nearest free spare of a kind to a point; a flop must also be clocked
# by the given scan group.
proc take { kind point { group -1 } } {
  lassign $point x y
  set best NULL
  set best_distance 1e18
  set candidates [expr { [dict exists $::free $kind] ? [dict get $::free $kind] : {} }]
  foreach inst $candidates {
    if { $group >= 0 && [lindex [scan::clock_group [$inst findITerm CLK]] 0] != $group } {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set inst_distance [expr { abs($inst_x - $x) + abs($inst_y - $y) }]
    if { $inst_distance < $best_distance } {
      set best $inst
      set best_distance $inst_distance
    }
  }
  if { $best eq "NULL" } {
    utl::error FLW 972 "no free spare $kind [expr { $group >= 0 ? "of scan group $group " : "" }]is left"
  }
  # The base keeps its spare gates dont_touch, so that repairs leave them whole.
  $best setDoNotTouch 0
  dict set ::free $kind [lsearch -all -inline -not -exact $candidates $best]
  lappend ::used $best
  return $best
}

proc connect { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    utl::error FLW 973 "[[$inst getMaster] getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    $iterm disconnect
    lappend ::touched_nets $old
  }
  $iterm connect $net
  lappend ::touched_nets $net
}

proc pin_anchor { net } {
  set driver [driver_inst $net]
  if { $driver eq "NULL" } {
    return {}
  }
  return [list $driver]
}

# A spare gate takes the change's gate that its input nets call for: the
# nearest free one of its kind to the centre of the cells that drive its
# inputs, and a new output net.
set ::used {}
set ::created {}
set ::scan_inputs {}
set ::touched_nets {}
proc gate { kind name inputs { anchors {} } { anchors_only 0 } } {
  set points $anchors
  if { !$anchors_only } {
    foreach { pin net } $inputs {
      set points [concat $points [pin_anchor $net]]
    }
  }
  set inst [take $kind [centre $points]]
  foreach { pin net } $inputs {
    connect $inst $pin $net
  }
  set output [odb::dbNet_create $::block eco_class_change_$name]
  lappend ::created [$output getName]
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      connect $inst [[$iterm getMTerm] getName] $output
    }
  }
  puts [format "ECO class change: %-22s on %s" $name [$inst getName]]
  return $output
}

# A base signal is taken from its own net when the new loads lie within 40 um
# of it, or when its driver, measured on the base's extraction, takes the new
# pins and wire with setup slack to spare and its load under 90% of
# Liberty's limit. The cost is the driver's resistance times the added load,
# and the wire counts twice its Manhattan length, since the routed base's
# long nets ran 1.8 to 3.8 times theirs round the bank tower. Otherwise the
# signal is taken from a strong base buffer after it, within 80 um of the new
# loads, or through a spare buffer beside the driver, which then drives the
# long wire. A base signal feeds at most three of the change's gates, so a
# tap keeps room for three loads. Every decision and its figures go to the
# stage's report.
set ::tap_distance 40
set ::tap_margin 0.3
set ::tap_room 3
set ::tap_detour 2.0
set ::tap_pin_cap 0.005
set ::tap_cap_share 0.9
set ::taps [dict create]
set ::tap_lines {}
set ::slow_scene [sta::find_scene slow]
set ::wire_cap_per_um [expr { [est::wire_signal_capacitance $::slow_scene] * 1e6 }]
if { $::wire_cap_per_um <= 0 } {
  utl::error FLW 975 "no signal wire capacitance is set for the slow corner"
}

# Liberty's capacitance limits of output pins at the slow corner, by cell/pin
set ::cap_limits [dict create]
foreach slow_liberty $::env(LIB_FILES) {
  set liberty [open $slow_liberty]
  set lib_cell ""
  set lib_pin ""
  while { [gets $liberty line] >= 0 } {
    if { [regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> lib_cell] } {
      set lib_pin ""
    } elseif { [regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> lib_pin] } {
    } elseif { [regexp {^\s*max_capacitance\s*:\s*([0-9.]+)} $line -> limit] && $lib_cell ne "" && $lib_pin ne "" } {
      dict set ::cap_limits $lib_cell/$lib_pin $limit
    }
  }
  close $liberty
}
if { ![dict exists $::cap_limits sg13g2_sdfrbpq_1/Q] } {
  utl::error FLW 977 "no capacitance limit of sg13g2_sdfrbpq_1/Q in $::env(LIB_FILES)"
}

proc input_count { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}

proc driver_pin { net } {
  set iterm [clock_repeater::driver $net]
  if { $iterm eq "NULL" } {
    return ""
  }
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if { [llength $pin] != 1 } {
    utl::error FLW 974 "no timing pin for the driver of [$net getName]"
  }
  return $pin
}

proc driver_slack { net } {
  set pin [driver_pin $net]
  if { $pin eq "" } {
    return 1e9
  }
  return [get_property $pin slack_max]
}

# Load (pF), slew (ns) and resistance (kohm) of a net's driver at the slow corner
proc driver_load { net } {
  set pin [driver_pin $net]
  set sta_net [get_nets -of_objects $pin]
  set load [expr { [$sta_net capacitance $::slow_scene max] * 1e12 }]
  set resistance [get_property [$pin liberty_port] drive_resistance]
  return [list $load [get_property $pin slew_max] $resistance]
}

# The net and the nets of the buffers that it drives, three levels deep
proc buffer_tree { net } {
  set tree [list $net]
  set level [list $net]
  for { set depth 0 } { $depth < 3 } { incr depth } {
    set next {}
    foreach member $level {
      foreach iterm [$member getITerms] {
        set inst [$iterm getInst]
        if { [$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]
             && ![string match $::prefix* [$inst getName]] } {
          set output [[$inst findITerm X] getNet]
          if { $output ne "NULL" } {
            lappend next $output
          }
        }
      }
    }
    set tree [concat $tree $next]
    set level $next
  }
  return $tree
}

proc net_distance { net point } {
  lassign $point x y
  set best 1e18
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    set best [expr { min($best, abs($inst_x - $x) + abs($inst_y - $y)) }]
  }
  return $best
}

# Whether a net's driver takes new pins count at distance (um) from the net:
# {ok reason}.
proc takes_load { net count distance } {
  if { [input_count $net] + $::tap_room > 8 } {
    return [list 0 "fanout [input_count $net] leaves no room for $::tap_room loads"]
  }
  if { $distance <= $::tap_distance } {
    return [list 1 [format "new loads %.0f um from the net" $distance]]
  }
  lassign [driver_load $net] load slew resistance
  set driver [driver_inst $net]
  set key [[$driver getMaster] getName]/[[[clock_repeater::driver $net] getMTerm] getName]
  if { ![dict exists $::cap_limits $key] } {
    utl::error FLW 978 "no capacitance limit for $key"
  }
  set cap_limit [dict get $::cap_limits $key]
  set added [expr { $count * $::tap_pin_cap + $::tap_detour * $distance * $::wire_cap_per_um }]
  set cost [expr { $resistance * $added }]
  set slack [driver_slack $net]
  set new_slew [expr { $slew * ($load + $added) / max($load, 1e-4) }]
  set figures [format "load %.3f + %.3f pF, slack %.3f ns, cost %.3f ns, slew %.2f to %.2f ns" \
    $load $added $slack $cost $slew $new_slew]
  if { $slack - $cost < $::tap_margin } {
    return [list 0 "$figures: under $::tap_margin ns of slack left"]
  }
  if { $load + $added > $::tap_cap_share * $cap_limit } {
    return [list 0 [format "%s: over %.0f%% of the %.3f pF limit" $figures [expr { 100 * $::tap_cap_share }] $cap_limit]]
  }
  if { $new_slew > $::env(ECO_NET_SLEW_LIMIT) } {
    return [list 0 "$figures: slew over $::env(ECO_NET_SLEW_LIMIT) ns"]
  }
  return [list 1 $figures]
}

proc base_signal { net consumers } {
  set driver [driver_inst $net]
  if { $driver eq "NULL" } {
    return $net
  }
  set point [centre $consumers]
  set distance [expr { [net_distance $net $point] / double($::units) }]
  lassign [takes_load $net $::tap_room $distance] direct reason
  set line [format "%-48s %-18s" [$net getName] [[$driver getMaster] getName]]
  if { $direct } {
    lappend ::tap_lines "$line direct: $reason"
    return $net
  }
  if { [dict exists $::taps [$net getName]] } {
    return [dict get $::taps [$net getName]]
  }
  set best NULL
  set best_distance [expr { 2 * $::tap_distance * $::units }]
  foreach candidate [lrange [buffer_tree $net] 1 end] {
    if { [regexp {_1$} [[[driver_inst $candidate] getMaster] getName]] } {
      continue
    }
    set candidate_distance [net_distance $candidate $point]
    if { $candidate_distance < $best_distance
         && [lindex [takes_load $candidate $::tap_room [expr { $candidate_distance / double($::units) }]] 0] } {
      set best $candidate
      set best_distance $candidate_distance
    }
  }
  if { $best eq "NULL" } {
    set index [dict size $::taps]
    set best [gate buf tap_$index [list A $net] [list $driver] 1]
    # The tap's input is one more load. Where that takes the net over the
    # fanout limit of 8 (the step-done flag on the unit-gated base), a scan
    # data pin on the net moves behind the tap: the shift path only gains
    # delay, which hold welcomes, and the functional loads keep their timing.
    if { [input_count $net] > 8 } {
      set moved NULL
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD" } {
          set moved $iterm
          break
        }
      }
      if { $moved eq "NULL" } {
        utl::error FLW 989 "[$net getName] has [input_count $net] loads with the tap and no scan data load to move behind it"
      }
      set moved_inst [$moved getInst]
      connect $moved_inst SCD $best
      append reason ", scan data load [$moved_inst getName] moved behind the tap"
    }
    lappend ::tap_lines "$line spare buffer tap_$index: $reason"
  } else {
    puts [format "ECO class change: %s taken from %s" [$net getName] [$best getName]]
    lappend ::tap_lines "$line base buffer net [$best getName]: $reason"
  }
  dict set ::taps [$net getName] $best
  return $best
}

# BASE REGISTERS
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
  utl::error FLW 970 "the base layout has no net u_core/step_done"
}

# The changed RTL's synthesis names the new registers. The spare flops keep
# their own names, since a renamed cell counts as removed and added, and
# equivalence pairs registers by function.
set flag_name   {u_core/u_readout/class_change$_DFFE_PN0P_}
set status_name {u_core/u_regs/irq_status_q\[4\]$_DFF_PN0_}
set enable_name {u_core/u_regs/irq_enable_q\[4\]$_DFFE_PN0P_}
set synthesis [open $::env(RESULTS_DIR)/1_2_yosys.v]
set netlist [read $synthesis]
close $synthesis
foreach name [list $flag_name $status_name $enable_name] {
  set verilog_name "\\[string map {"\\\[" "\[" "\\\]" "\]"} [file tail $name]] "
  if { [string first $verilog_name $netlist] < 0 } {
    utl::error FLW 975 "the changed RTL's synthesis has no register named $verilog_name"
  }
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental -allow_congestion

# NEW REGISTERS
# The flag is clocked by scan group 3 (the readout's) and the two interrupt
# bits by group 0 (the registers'), so each can join a chain stretch of its
# own group.
proc new_register { name group anchors } {
  set inst [take sdfrbpq [centre $anchors] $group]
  puts [format "ECO class change: %-22s on %s" [file tail $name] [$inst getName]]
  set output [odb::dbNet_create $::block [string map {"$_DFF_PN0_" "" "$_DFFE_PN0P_" ""} $name]]
  lappend ::created [$output getName]
  connect $inst Q $output
  return $inst
}
set flag    [new_register $flag_name 3 $class]
set status4 [new_register $status_name 0 $status]
set enable4 [new_register $enable_name 0 $enable]
set flag_q    [pin_net $flag Q]
set status4_q [pin_net $status4 Q]
set enable4_q [pin_net $enable4 Q]

# CLASS CHANGE FLAG
# changed = OR of the four bit differences, as NAND of two NORs
set differs {}
foreach bit { 0 1 2 3 } {
  set pair [list [lindex $best $bit] [lindex $class $bit]]
  lappend differs [gate xor2 differ_$bit [list A [base_signal [pin_net [lindex $best $bit] Q] $pair] \
    B [base_signal [pin_net [lindex $class $bit] Q] $pair]]]
}
set low_same  [gate nor2 low_same [list A [lindex $differs 0] B [lindex $differs 1]]]
set high_same [gate nor2 high_same [list A [lindex $differs 2] B [lindex $differs 3]]]
set changed   [gate nand2 changed [list A $low_same B $high_same]]
# sweep_done's next state is the readout's class load (the sweep's end, outside an engine reset)
set flag_next [gate mux2 flag_next [list A0 $flag_q A1 $changed S [base_signal [pin_net $sweep D] [list $flag $sweep]]]]
connect $flag D $flag_next

# STATUS AND ENABLE BITS
set near_status [concat $status $enable]
set a0      [base_signal [pin_net [lindex $address 0] Q] $near_status]
set a1      [base_signal [pin_net [lindex $address 1] Q] $near_status]
set a2      [base_signal [pin_net [lindex $address 2] Q] $near_status]
set a3      [base_signal [pin_net [lindex $address 3] Q] $near_status]
set act_q   [base_signal [pin_net $act Q] $near_status]
set hit_q   [base_signal [pin_net $hit Q] $near_status]
set write_q [base_signal [pin_net $write Q] $near_status]
set data_q  [base_signal [pin_net $wdata4 Q] $near_status]
set valid_q [base_signal [pin_net $valid Q] $near_status]
set step_q  [base_signal $step_done $near_status]

set active       [gate and2 active [list A $act_q B $hit_q]]
set written      [gate and2 written [list A $active B $write_q]]
# index 3 = ~a3 & ~a2 & a1 & a0
set high_any     [gate or2 index_high_any [list A $a3 B $a2]]
set low_both_n   [gate nand2 index_low_both_n [list A $a1 B $a0]]
set index3       [gate nor2 index_3 [list A $high_any B $low_both_n]]
# index 4 = ~a3 & a2 & ~a1 & ~a0
set a2_n         [gate inv address_2_n [list A $a2]]
set odd_none     [gate nor2 index_odd_none [list A $a3 B $a1]]
set two_only     [gate nor2 index_two_only [list A $a0 B $a2_n]]
set index4       [gate and2 index_4 [list A $odd_none B $two_only]]
# clear = written & index3 & data; kept = ~clear & status
set written_one  [gate and2 written_one [list A $written B $data_q]]
set clear_n      [gate nand2 clear_n [list A $written_one B $index3]]
set kept         [gate and2 kept [list A $clear_n B $status4_q]]
# set = step_done & (flag | ~valid); status_next = set | kept
set flag_n       [gate inv flag_n [list A $flag_q]]
set new_class    [gate nand2 new_class [list A $flag_n B $valid_q]]
set status_hold_n [gate a21oi status_next_n [list A1 $step_q A2 $new_class B1 $kept]]
set status_next  [gate inv status_next [list A $status_hold_n]]
connect $status4 D $status_next
set load         [gate and2 enable_load [list A $written B $index4]]
set enable_next  [gate mux2 enable_next [list A0 $enable4_q A1 $data_q S $load]]
connect $enable4 D $enable_next

# PATCHED NEXT STATES
# Spare gates in front of the base's D pins, so that no base cell changes.
# irq: the held level rises on bit 4 with its enable as on any other source.
set irq_before   [pin_net $irq D]
set irq_next_n   [gate a21oi irq_next_n [list A1 $status4_q A2 $enable4_q B1 $irq_before] [list $irq]]
set irq_next     [gate inv irq_next [list A $irq_next_n] [list $irq]]
connect $irq D $irq_next
# Read data bit 4: a register read of IRQ_STATUS or IRQ_ENABLE outside a memory read's return.
set rdata_before [pin_net $rdata4 D]
set no_memory    [gate nor2 register_read_idle [list A $write_q B [base_signal [pin_net $stage5 Q] [list $rdata4]]] [list $rdata4]]
set read         [gate and2 register_read [list A $active B $no_memory] [list $rdata4]]
set status_read_n [gate nand2 status_read_n [list A $index3 B $status4_q] [list $rdata4]]
set enable_read_n [gate nand2 enable_read_n [list A $index4 B $enable4_q] [list $rdata4]]
set selected     [gate nand2 read_selected [list A $status_read_n B $enable_read_n] [list $rdata4]]
set read_bit     [gate and2 read_bit [list A $selected B $read] [list $rdata4]]
# The base path into reg_rdata[4] is the release's worst (+0.35 ns), so its
# one new gate sits between that path's last cell and the flop.
set rdata_next   [gate or2 read_data [list A $rdata_before B $read_bit] \
  [list [driver_inst $rdata_before] $rdata4] 1]
connect $rdata4 D $rdata_next

# RESET AND SCAN ENABLE
# The clock pin stays on its spare's branch. Reset and scan enable join a
# base net of their kind beside the flop that has room under the fanout
# limit of 8.
proc nearest_with_room { inst pin pattern } {
  set best_net NULL
  set best_distance 1e9
  foreach other [$::block getInsts] {
    if { $other eq $inst || [string match $::prefix* [$other getName]] || ![string match $pattern [$other getName]] } {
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
    utl::error FLW 976 "no $pin net with room for [$inst getName] among $pattern"
  }
  return $best_net
}
foreach { inst unit } [list $flag u_readout $status4 u_regs $enable4 u_regs] {
  connect $inst RESET_B [nearest_with_room $inst RESET_B "u_core/$unit/*"]
  connect $inst SCE [nearest_with_room $inst SCE "*"]
}

# SCAN STITCHING
# Each new register joins one chain of its own group where it adds the least
# wire, so the chains stay within one flop of each other and no tail changes.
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
    utl::error FLW 977 "unparsed line in the base's stitching report: $line"
  }
}
close $source

# The previous flop's output net is routed again, so a flop whose output
# runs far (a trial took a register that drives bank 0 from the register
# file, and its new route broke the antenna rule 600 um away) is passed over.
# Both neighbours must hang on the new flop's own clock mux: the event and
# SPI domains' trees meet group 0's only through the test clock balance, and
# a trial stitch before an SPI register read -0.171 ns of shift hold.
set ::stitch_span 100
proc net_span { net } {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::units) }]
}

# The clock mux that drives a flop, through the tree's buffers, inverters
# and clock gates
proc clock_mux { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { $net ne "NULL" } {
    set driver [driver_inst $net]
    if { $driver eq "NULL" } {
      break
    }
    if { [string match *u_clock_mux_* [$driver getName]] } {
      return [$driver getName]
    }
    set master [[$driver getMaster] getName]
    set input [expr { [string match sg13g2_*lgcp_* $master] ? "CLK" : "A" }]
    if { [$driver findITerm $input] eq "NULL" } {
      break
    }
    set net [[$driver findITerm $input] getNet]
  }
  utl::error FLW 980 "no clock mux drives [$inst getName]"
}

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
    if { [net_span [pin_net $previous Q]] > $::stitch_span
         || [clock_mux $previous] ne [clock_mux $inst] || [clock_mux $next] ne [clock_mux $inst] } {
      continue
    }
    set cost [expr { [distance $previous $inst] + [distance $inst $next] - [distance $previous $next] }]
    if { $cost < [lindex $best 1] } {
      set best [list $position $cost]
    }
  }
  return $best
}

# The flag goes to chain 7, the only chain one flop short. The two group 0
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
    utl::error FLW 978 "chain $chain has no place for phase $phase"
  }
  set next [$::block findInst [lindex $members $position 1]]
  connect $inst SCD [pin_net $next SCD]
  connect $next SCD [pin_net $inst Q]
  lappend ::scan_inputs $inst $next
  dict set chains $chain [linsert $members $position [list $phase [$inst getName]]]
  puts [format "ECO class change: %s joins chain %d at position %d, before %s (%.1f um more wire)" \
    [$inst getName] $chain $position [$next getName] $cost]
}

# SHIFT HOLD
# A new flop's scan neighbours can hang on another leaf of the group's tree,
# and the base's hold buffers are not on the new scan wires. Each scan input
# that the change wired is measured in shift and capture mode, with no wire
# on the new nets, and one under 0.1 ns takes spare buffers in front of it
# (a trial stitch read -0.108 ns in shift mode).
set ::hold_target 0.1
set hold_buffers 0
set scan_pins {}
foreach inst $::scan_inputs {
  lappend scan_pins "[$inst getName]/SCD"
}
for { set round 1 } { $round <= 3 } { incr round } {
  set ::test_hold_modes { shift capture }
  set ::shift_hold_estimate 0
  set ::test_hold_repair 0
  set ::test_hold_pins $scan_pins
  uplevel #0 [list source [file join $::flow_dir shift_hold.tcl]]
  set short {}
  foreach pin $scan_pins {
    set slack [expr { min($::test_hold_pin_slack(shift,$pin), $::test_hold_pin_slack(capture,$pin)) }]
    puts [format "ECO class change: shift hold at %s %.3f ns" $pin $slack]
    if { $slack < $::hold_target } {
      lappend short $pin
    }
  }
  if { [llength $short] == 0 } {
    break
  }
  foreach pin $short {
    set inst [$::block findInst [file dirname $pin]]
    set net [pin_net $inst SCD]
    set delayed [gate buf scan_hold_$hold_buffers [list A $net] [list $inst] 1]
    connect $inst SCD $delayed
    incr hold_buffers
  }
}
unset ::test_hold_pins

set target [open $::env(REPORTS_DIR)/scan_chains.rpt w]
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
# Only the nets whose pins changed lose their wires: the new nets, the base
# nets that gained a load and the tie nets that lost one.
set rerouted [lsort -unique $::touched_nets]
foreach net $rerouted {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion -congestion_iterations 50 -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

# An antenna violation can't take a new diode. The router first lifts the
# net's long runs to a higher layer through jumpers, and a net that still
# breaks the rule takes a free spare diode, if one stands within 50 um of the
# gate that collects the charge. A diode further away joins by the upper
# layers only and protects nothing below them (a trial diode 150 um away left
# the violation and cost 0.2 ns of setup).
set ::diode_distance 50
proc antenna_nets { nets } {
  set violating {}
  foreach net $nets {
    if { [$net getWire] ne "NULL" && [check_antennas -net [$net getName]] > 0 } {
      lappend violating $net
    }
  }
  return $violating
}

proc nearest_diode { net } {
  set best NULL
  set best_distance 1e18
  foreach diode [expr { [dict exists $::free antennanp] ? [dict get $::free antennanp] : {} }] {
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set diode_distance [distance $diode [$iterm getInst]]
      if { $diode_distance < $best_distance } {
        set best $diode
        set best_distance $diode_distance
      }
    }
  }
  if { $best_distance > $::diode_distance } {
    return NULL
  }
  return $best
}

set diodes 0
set jumpers 0
for { set round 1 } { $round <= 3 } { incr round } {
  set violating [antenna_nets $rerouted]
  puts "ECO class change: [llength $violating] nets with antenna violations after routing round $round\
    [lmap net $violating { $net getName }]"
  if { [llength $violating] == 0 } {
    break
  }
  if { !$jumpers } {
    repair_antennas -jumper_only -allow_congestion
    set jumpers 1
  } else {
    set protected 0
    global_route -start_incremental -allow_congestion
    foreach net $violating {
      set diode [nearest_diode $net]
      if { $diode eq "NULL" } {
        puts "ECO class change: no free spare diode within $::diode_distance um of [$net getName]"
        continue
      }
      dict set ::free antennanp [lsearch -all -inline -not -exact [dict get $::free antennanp] $diode]
      $diode setDoNotTouch 0
      lappend ::used $diode
      connect $diode A $net
      puts "ECO class change: [$diode getName] protects [$net getName]"
      incr diodes
      incr protected
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental -allow_congestion -congestion_iterations 50 -verbose
    if { !$protected } {
      break
    }
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
}
set rerouted [lsort -unique $::touched_nets]
set antenna_count [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
set ::antenna_violations $antenna_count

set open_nets {}
foreach net $rerouted {
  if { ![$net isSpecial] && [$net getWire] eq "NULL"
       && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    lappend open_nets [$net getName]
  }
}
if { [llength $open_nets] } {
  utl::error FLW 979 "[llength $open_nets] nets left without wires, such as [lindex $open_nets 0]"
}

# NOTHING MOVED
set moved 0
set removed 0
set resized 0
dict for {name place} $start_places {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    puts "ECO class change: base cell $name removed"
    incr removed
  } elseif { [list [$inst getLocation] [$inst getOrient]] ne $place } {
    puts "ECO class change: base cell $name moved"
    incr moved
  } elseif { [[$inst getMaster] getName] ne [dict get $start_masters $name] } {
    puts "ECO class change: base cell $name resized"
    incr resized
  }
}
set added [expr { [llength [$::block getInsts]] - [dict size $start_places] + $removed }]

set new_nets {}
foreach net $rerouted {
  if { [$net getWire] ne "NULL" } {
    lappend new_nets [$net getName]
  }
}
report_wire_length -net $new_nets -detailed_route -file $::env(REPORTS_DIR)/class_change_wires.csv
set longest_net ""
set longest 0.0
set wires [open $::env(REPORTS_DIR)/class_change_wires.csv]
while { [gets $wires line] >= 0 } {
  if { [regexp {^drt: (\S+) ([0-9.]+) \d+} $line -> net length] && $length > $longest
       && [lsearch -exact $::created $net] >= 0 } {
    set longest_net $net
    set longest $length
  }
}
close $wires


orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
extract_and_load $::env(RESULTS_DIR)/eco_output.spef
report_timing_state "class change after"

# Slew and delay of the longest new wire at the slow corner, from its driver
# to its farthest load
set longest_slew 0.0
set longest_delay 0.0
if { $longest_net ne "" } {
  set driver_pin [driver_pin [$::block findNet $longest_net]]
  set driver_arrival [get_property $driver_pin arrival_max_rise]
  foreach iterm [[$::block findNet $longest_net] getITerms] {
    if { [$iterm isInputSignal] } {
      set load_pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set load_arrival [get_property $load_pin arrival_max_rise]
      if { ![string is double -strict $driver_arrival] || ![string is double -strict $load_arrival] } {
        utl::error FLW 976 "no arrival at the ends of $longest_net"
      }
      set longest_slew [expr { max($longest_slew, [get_property $load_pin slew_max]) }]
      set longest_delay [expr { max($longest_delay, $load_arrival - $driver_arrival) }]
    }
  }
}

set summary [open $::env(REPORTS_DIR)/class_change.rpt w]
puts $summary "cells added $added"
puts $summary "base cells moved $moved"
puts $summary "base cells removed $removed"
puts $summary "base cells resized $resized"
puts $summary "spares used [llength $::used]"
foreach inst $::used {
  lassign [$inst getLocation] x y
  puts $summary [format "  %s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr { $x / double($::units) }] [expr { $y / double($::units) }]]
}
puts $summary "spares left"
dict for {kind insts} $::spare_count {
  puts $summary "  $kind [expr { [dict exists $::free $kind] ? [llength [dict get $::free $kind]] : 0 }] of $insts"
}
puts $summary "nets rerouted [llength $rerouted]"
foreach net $rerouted {
  puts $summary "  [$net getName]"
}
puts $summary "spare buffers for shift hold $hold_buffers"
puts $summary "spare diodes connected $diodes"
puts $summary "antenna violations $antenna_count"
puts $summary [format "longest new wire %s %.1f slew %.3f delay %.3f" $longest_net $longest $longest_slew $longest_delay]
puts $summary "taps [llength $::tap_lines]"
foreach line $::tap_lines {
  puts $summary "  $line"
}
close $summary
write_round_status $::env(RESULTS_DIR)/eco_touchup.status
