proc fail { message } {
  puts "SCAN FAIL: $message"
  exit 1
}

set work $::env(SIM_WORK)
file mkdir $work
set activity_file [expr { [info exists ::env(SIM_ACTIVITY)] ? $::env(SIM_ACTIVITY) : "" }]
if { $activity_file ne "" } {
  file delete $activity_file
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
if { ![info exists ::env(SPARE_PREFIX)] || $::env(SPARE_PREFIX) eq "" } {
  fail "SPARE_PREFIX names no spare-cell prefix"
}
source [file join [file dirname [info script]] spare_cells.tcl]

# CHAIN DESCRIPTION
# The stitching step lists each chain from scan_in to scan_out with every flop's phase.
if { ![file readable $::env(SIM_CHAINS)] } {
  fail "no chain description $::env(SIM_CHAINS)"
}
set report [open $::env(SIM_CHAINS)]
set chain -1
while { [gets $report line] >= 0 } {
  if { [regexp {^chain (\d+) length (\d+) } $line -> chain stated] } {
    set length($chain) $stated
    set members($chain) {}
    set phases($chain) {}
  } elseif { $chain >= 0 && [regexp {^  (\d+) (\S+)$} $line -> phase name] } {
    lappend members($chain) $name
    lappend phases($chain) $phase
  } else {
    fail "unparsed line in $::env(SIM_CHAINS): $line"
  }
}
close $report
if { [lsort -integer [array names length]] ne {0 1 2 3 4 5 6 7} } {
  fail "the chain description lists chains [lsort -integer [array names length]]"
}
set described 0
foreach chain [lsort -integer [array names length]] {
  if { [llength $members($chain)] != $length($chain) } {
    fail "chain $chain is given $length($chain) flops but lists [llength $members($chain)]"
  }
  incr described $length($chain)
}

# DATABASE
read_db $::env(SIM_DATABASE)
set block [ord::get_db_block]

# Spare flops that no chain lists are left out here and checked once any bad input has been applied.
set chained [dict create]
foreach chain [lsort -integer [array names members]] {
  foreach name $members($chain) {
    dict set chained $name $chain
  }
}
set spares [spare_flops $block $::env(SPARE_PREFIX)]
set unused_spares {}
foreach inst $spares {
  if { ![dict exists $chained [$inst getName]] } {
    lappend unused_spares $inst
  }
}

set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
incr scan_flops -[llength $unused_spares]
foreach chain [lsort -integer [array names members]] {
  foreach name $members($chain) {
    set inst [$block findInst $name]
    if { $inst eq "NULL" || ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
      fail "chain $chain member $name is not a scan flop of the database"
    }
  }
}
if { $scan_flops != $described } {
  fail "the database has $scan_flops scan flops and the chains hold $described"
}
puts "Scan: $scan_flops scan flops in 8 chains of [lmap chain {0 1 2 3 4 5 6 7} { set length($chain) }],\
  [expr { [llength $spares] - [llength $unused_spares] }] of them spare, [llength $unused_spares] spare flops in no chain"

# CAPTURE EXPECTATIONS
# Taken from the netlist before any bad input edits it. Every flop behind a clock gate is checked against
# the enable that its gate's latch takes at the gate's own clock edge, which the bench samples in the
# simulation, so an enable may be logic on flops of any group. A gate whose enable is the Q of a scan flop
# that clocks no earlier than the flops behind it also has that flop's loaded bit as its expected enable,
# and the first pattern loads such flops with 0. Flops on an ungated clock are checked where the pattern
# fixes their value:
# - copied: D wired through buffers to another flop's Q, which still holds its loaded bit when this flop
#   clocks because it clocks no earlier, or else sits behind a gate, so its new value is predicted
# - tied: D on a tie cell (the first stage of a reset synchronizer)
proc first_driver { net passed } {
  while { $net ne "NULL" } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" || ![regexp "^sg13g2_($passed)" [[[$driver getInst] getMaster] getName]] } {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# The clock gate that drives a clock pin through buffers, inverters and delay cells, or ""
proc clock_gate { pin } {
  set driver [first_driver [$pin getNet] {buf_|dlygate|inv_}]
  if { $driver ne "" && [[[$driver getInst] getMaster] getName] eq "sg13g2_slgcp_1" } {
    return [$driver getInst]
  }
  return ""
}

set place [dict create]
foreach chain [lsort -integer [array names members]] {
  set position 0
  foreach name $members($chain) phase $phases($chain) {
    dict set place $name [list $chain $position $phase]
    incr position
  }
}

# Clock gates in front of chain flops, with the gates above them
set gates [dict create]
set gated [dict create]
set ungated {}
foreach name [dict keys $place] {
  set gate [clock_gate [[$block findInst $name] findITerm CLK]]
  if { $gate eq "" } {
    lappend ungated $name
    continue
  }
  dict set gated $name [$gate getName]
  set phase [lindex [dict get $place $name] 2]
  while { $gate ne "" } {
    set gate_name [$gate getName]
    set parent [clock_gate [$gate findITerm CLK]]
    if { ![dict exists $gates $gate_name] } {
      dict set gates $gate_name [dict create parent [expr { $parent eq "" ? "" : [$parent getName] }] \
        flops {} phase $phase enable {}]
    } elseif { $phase > [dict get $gates $gate_name phase] } {
      dict set gates $gate_name phase $phase
    }
    set gate $parent
  }
  dict set gates [dict get $gated $name] flops [concat [dict get $gates [dict get $gated $name] flops] [list $name]]
}

# The latch follows its enable until the gate's clock rises, so an enable flop that clocks earlier in the
# cycle than the flops behind the gate gives no expected enable.
set predicted 0
dict for { name gate } $gates {
  set enable [first_driver [[[$block findInst $name] findITerm GATE] getNet] {buf_|dlygate}]
  if { $enable eq "" || [[$enable getMTerm] getName] ne "Q" || ![dict exists $place [[$enable getInst] getName]] } {
    continue
  }
  lassign [dict get $place [[$enable getInst] getName]] enable_chain enable_position enable_phase
  if { $enable_phase >= [dict get $gate phase] } {
    dict set gates $name enable [list $enable_chain $enable_position]
    incr predicted
  }
}

set checks {}
foreach name $ungated {
  lassign [dict get $place $name] chain position phase
  set data [first_driver [[[$block findInst $name] findITerm D] getNet] {buf_|dlygate}]
  if { $data eq "" } {
    continue
  }
  set source [[$data getInst] getName]
  set source_master [[[$data getInst] getMaster] getName]
  if { $source_master in {sg13g2_tiehi sg13g2_tielo} } {
    lappend checks [list tied $chain $position -1 0 [expr { $source_master eq "sg13g2_tiehi" }] $name]
  } elseif { [dict exists $place $source] && [[$data getMTerm] getName] eq "Q" } {
    lassign [dict get $place $source] source_chain source_position source_phase
    if { $source_phase >= $phase } {
      lappend checks [list copied $chain $position $source_chain $source_position 0 $name]
    } elseif { [dict exists $gated $source] } {
      lappend checks [list copied $chain $position $source_chain $source_position 1 $name $source]
    }
  }
}
if { [dict size $gates] == 0 || [llength $checks] == 0 } {
  fail "no flop with a known captured value: [dict size $gates] clock gates, [llength $checks] ungated flops"
}
foreach kind {copied tied} {
  set count($kind) [llength [lsearch -all -index 0 $checks $kind]]
}
puts "Scan: capture checks [dict size $gated] flops behind [dict size $gates] clock gates ($predicted with a flop's Q\
  as enable), $count(copied) copied and $count(tied) tied flops"

set group_clocks {}
foreach group {0 1 2 3} {
  set mux [$block findInst u_core/u_clock_mux_clk_$group/u_cell]
  if { $mux eq "NULL" } {
    fail "no clock mux for group $group"
  }
  lappend group_clocks [string map {\\ ""} [[[$mux findITerm X] getNet] getName]]
}

# BAD INPUT
if { [info exists ::env(SIM_CASE)] && $::env(SIM_CASE) ne "" } {
  puts "Scan: editing the netlist with $::env(SIM_CASE)"
  source $::env(SIM_CASE)
}

# SPARE FLOPS
foreach inst $unused_spares {
  set untied [spare_untied $inst]
  if { [llength $untied] } {
    fail "spare flop [$inst getName] is in no chain and not tied off: [join $untied {, }]"
  }
}

# GATE COUNT
# Each clock gate is followed down its clock net, through buffers, inverters, delay cells and the gates
# below it. Every gate that reaches a scan flop's clock pin this way must have a prediction.
set scan_flop_names [dict create]
foreach inst [$block getInsts] {
  if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    dict set scan_flop_names [$inst getName] 1
  }
}
foreach inst $unused_spares {
  dict unset scan_flop_names [$inst getName]
}

proc drives_scan_flop { gate scan_flop_names } {
  set nets [list [[$gate findITerm GCLK] getNet]]
  set visited [dict create]
  while { [llength $nets] } {
    set nets [lassign $nets net]
    if { $net eq "NULL" || [dict exists $visited [$net getName]] } {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { $pin eq "CLK" && [dict exists $scan_flop_names [$inst getName]] } {
        return 1
      }
      if { ($pin eq "A" && [regexp {^sg13g2_(buf_|dlygate|inv_)} $master]) || \
           ($pin eq "CLK" && $master eq "sg13g2_slgcp_1") } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] } {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return 0
}

set all_gates 0
set counted {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "sg13g2_slgcp_1" } {
    incr all_gates
    if { [drives_scan_flop $inst $scan_flop_names] } {
      lappend counted [$inst getName]
    }
  }
}
foreach name $counted {
  if { ![dict exists $gates $name] } {
    fail "clock gate $name drives scan flops and has no capture prediction"
  }
}
foreach name [dict keys $gates] {
  if { $name ni $counted } {
    fail "clock gate $name is predicted but drives no scan flop"
  }
}
puts "Scan: [llength $counted] of $all_gates clock gates drive scan flops, every one predicted"

# NETLIST
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isFiller] || [$master getType] in {PAD_SPACER COVER COVER_BUMP CORE_SPACER CORE_WELLTAP} } {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $work/hearthstone.v

set sram_models {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    lappend sram_models $kit/sg13g2_sram/verilog/[[$inst getMaster] getName].v
  }
}
set sram_models [lsort -unique $sram_models]

# CELL MODELS
source [file join [file dirname [info script]] cell_models.tcl]
write_q_delay_models $kit $work

# EXPECTED CHAINS
set include [open $work/chains.svh w]
puts $include "function automatic int chain_length(int k);"
puts $include "  case (k)"
foreach chain {0 1 2 3 4 5 6 7} {
  puts $include "    $chain: return $length($chain);"
}
puts $include "    default: return 0;"
puts $include "  endcase"
puts $include "endfunction"
puts $include ""
puts $include "function automatic int head_phase(int k);"
puts $include "  case (k)"
foreach chain {0 1 2 3 4 5 6 7} {
  puts $include "    $chain: return [lindex $phases($chain) 0];"
}
puts $include "    default: return 0;"
puts $include "  endcase"
puts $include "endfunction"
puts $include ""
puts $include "function automatic int tail_phase(int k);"
puts $include "  case (k)"
foreach chain {0 1 2 3 4 5 6 7} {
  puts $include "    $chain: return [lindex $phases($chain) end];"
}
puts $include "    default: return 0;"
puts $include "  endcase"
puts $include "endfunction"
puts $include ""
foreach group {0 1 2 3} {
  puts $include "wire group_clock_$group = dut.\\[lindex $group_clocks $group] ;"
}
puts $include ""
# A gate comes after the gate above it, so the bench can settle each gate from its parent.
set depths {}
foreach name [lsort [dict keys $gates]] {
  set depth 0
  set above $name
  while { [dict exists $gates $above] && [dict get $gates $above parent] ne "" } {
    set above [dict get $gates $above parent]
    incr depth
  }
  lappend depths [list $depth $name]
}
set gate_order [lmap entry [lsort -integer -index 0 $depths] { lindex $entry 1 }]
set gate_index [dict create]
foreach name $gate_order {
  dict set gate_index $name [dict size $gate_index]
}

puts $include "localparam int GATES = [dict size $gate_index];"
puts $include "localparam int GATED_FLOPS = [llength [concat {*}[lmap name $gate_order { dict get $gates $name flops }]]];"
puts $include ""
puts $include "task automatic capture_table();"
foreach name $gate_order {
  set parent [dict get $gates $name parent]
  lassign [concat [dict get $gates $name enable] -1 0] enable_chain enable_position
  puts $include "  clock_gate([expr { [dict exists $gate_index $parent] ? [dict get $gate_index $parent] : -1 }],\
    [dict get $gates $name phase], $enable_chain, $enable_position, \"[string map {\\ ""} $name]\");"
}
foreach name $gate_order {
  foreach flop [dict get $gates $name flops] {
    lassign [dict get $place $flop] chain position
    puts $include "  gated_flop($chain, $position, [dict get $gate_index $name], \"[string map {\\ ""} $flop]\");"
  }
}
foreach check $checks {
  lassign $check kind chain position source_chain source_position value name source
  if { $kind eq "copied" && $value && ![dict exists $gate_index [dict get $gated $source]] } {
    continue
  }
  puts $include "  expect_capture([string toupper $kind], $chain, $position, $source_chain, $source_position, 1'b$value,\
    \"[string map {\\ ""} $name]\");"
}
puts $include "endtask"
puts $include ""

# The latch takes GATE at the rising edge of its clock pin, and each flop its D at its own.
foreach name $gate_order {
  set cell "dut.\\[string map {\\ ""} $name] "
  puts $include "always @(posedge $cell.CLK) sample_gate([dict get $gate_index $name], $cell.GATE);"
}
set flop_index 0
foreach name $gate_order {
  foreach flop [dict get $gates $name flops] {
    set cell "dut.\\[string map {\\ ""} $flop] "
    puts $include "always @(posedge $cell.CLK) sample_flop($flop_index, $cell.D);"
    incr flop_index
  }
}
close $include

# SIMULATION
set bench [file join [file dirname [info script]] scan_shift_sim.sv]
set started [clock seconds]
if { [catch { exec iverilog -g2012 -DFUNCTIONAL -I $work -o $work/scan_shift_sim.vvp -s scan_shift_sim_tb \
    $bench $work/hearthstone.v $work/sg13g2_stdcell_q_delay.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $kit/sg13g2_io/verilog/sg13g2_io.v {*}$sram_models \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v >& $work/compile.log } ] } {
  catch { exec grep -i -m 10 -e error -e missing -e referenced $work/compile.log } errors
  fail "iverilog failed, see $work/compile.log\n$errors"
}
set seed [expr { [info exists ::env(SIM_SEED)] ? $::env(SIM_SEED) : 1 }]
if { ![info exists capture_scan_en] } {
  set capture_scan_en 0
}
set patterns [expr { [info exists ::env(SIM_PATTERNS)] ? $::env(SIM_PATTERNS) : 32 }]
if { [catch { exec vvp -n $work/scan_shift_sim.vvp +seed=$seed +capture_scan_en=$capture_scan_en \
    +patterns=$patterns >& $work/scan_shift_sim.log } ] } {
  fail "vvp failed, see $work/scan_shift_sim.log"
}
set seconds [expr { [clock seconds] - $started }]

# RESULT
set log [open $work/scan_shift_sim.log]
set passed 0
set failed 0
while { [gets $log line] >= 0 } {
  if { [regexp {^(CHAIN|CAPTURE|GATE|FAIL)} $line] } {
    puts $line
  }
  if { [regexp {^SCAN PASS} $line] } {
    set passed 1
    set result $line
  } elseif { [regexp {^(SCAN FAIL|FAIL|ERROR)} $line] } {
    incr failed
  }
}
close $log
if { !$passed || $failed } {
  fail "see $work/scan_shift_sim.log ($seconds s)"
}
puts "$result ($seconds s, netlist of $::env(SIM_DATABASE))"

# SHIFT ACTIVITY
# A second run records every cell pin while all chains shift random data, for the power of the shift mode.
if { $activity_file ne "" } {
  if { [catch { exec vvp -n $work/scan_shift_sim.vvp +seed=$seed +activity_file=$activity_file.part \
      >& $work/shift_activity.log } ] || [catch { exec grep "^ACTIVITY" $work/shift_activity.log } window] } {
    fail "the activity run failed, see $work/shift_activity.log"
  }
  file rename -force $activity_file.part $activity_file
  puts "$window, written to $activity_file"
}
exit 0
