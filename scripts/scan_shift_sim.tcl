proc fail { message } {
  puts "SCAN FAIL: $message"
  exit 1
}

set work $::env(SIM_WORK)
file mkdir $work
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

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

set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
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
puts "Scan: $scan_flops scan flops in 8 chains of [lmap chain {0 1 2 3 4 5 6 7} { set length($chain) }]"

# BAD INPUT
if { [info exists ::env(SIM_CASE)] && $::env(SIM_CASE) ne "" } {
  puts "Scan: editing the netlist with $::env(SIM_CASE)"
  source $::env(SIM_CASE)
}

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
# Icarus evaluates the kit's flop primitives in the active region, so a flop behind more gates on
# its clock path would take data that has already changed. A 0.1 ns delay on Q removes the race.
set source [open $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v]
set target [open $work/sg13g2_stdcell_q_delay.v w]
set delayed 0
set flop 0
while { [gets $source line] >= 0 } {
  if { [string match "module *" $line] } {
    set flop 0
  } elseif { [string match *ihp_dff* $line] } {
    set flop 1
  } elseif { $flop && [regsub {^\tbuf \((Q|Q_N), } $line "\tbuf #(0.1) (\\1, " line] } {
    incr delayed
  }
  puts $target $line
}
close $source
close $target
if { $delayed == 0 } {
  fail "no flop output found in the kit's cell models"
}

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
if { [catch { exec vvp -n $work/scan_shift_sim.vvp +seed=$seed >& $work/scan_shift_sim.log } ] } {
  fail "vvp failed, see $work/scan_shift_sim.log"
}
set seconds [expr { [clock seconds] - $started }]

# RESULT
set log [open $work/scan_shift_sim.log]
set passed 0
set failed 0
while { [gets $log line] >= 0 } {
  if { [string match CHAIN* $line] || [string match FAIL* $line] } {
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
exit 0
