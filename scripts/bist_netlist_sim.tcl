proc fail { message } {
  puts "BIST FAIL: $message"
  exit 1
}

set work $::env(SIM_WORK)
file mkdir $work
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# DATABASE
read_db $::env(SIM_DATABASE)
set block [ord::get_db_block]

# BAD INPUT
if { [info exists ::env(SIM_CASE)] && $::env(SIM_CASE) ne "" } {
  puts "BIST: editing the netlist with $::env(SIM_CASE)"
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
source [file join [file dirname [info script]] cell_models.tcl]
write_q_delay_models $kit $work

# SIMULATION
set bench [file join [file dirname [info script]] bist_netlist_sim.sv]
set started [clock seconds]
if { [catch { exec iverilog -g2012 -DFUNCTIONAL -I [file dirname $bench] -o $work/bist_netlist_sim.vvp \
    -s bist_netlist_sim_tb $bench $work/hearthstone.v $work/sg13g2_stdcell_q_delay.v \
    $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_io/verilog/sg13g2_io.v {*}$sram_models \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v >& $work/compile.log } ] } {
  catch { exec grep -i -m 10 -e error -e missing -e referenced $work/compile.log } errors
  fail "iverilog failed, see $work/compile.log\n$errors"
}
if { [catch { exec vvp -n $work/bist_netlist_sim.vvp >& $work/bist_netlist_sim.log } ] } {
  fail "vvp failed, see $work/bist_netlist_sim.log"
}
set seconds [expr { [clock seconds] - $started }]

# RESULT
set log [open $work/bist_netlist_sim.log]
set passed 0
set failed 0
while { [gets $log line] >= 0 } {
  if { [string match "BIST run*" $line] || [string match FAIL* $line] } {
    puts $line
  }
  if { [regexp {^BIST PASS} $line] } {
    set passed 1
    set result $line
  } elseif { [regexp {^(BIST FAIL|FAIL|ERROR)} $line] } {
    incr failed
  }
}
close $log
if { !$passed || $failed } {
  fail "see $work/bist_netlist_sim.log ($seconds s)"
}
puts "$result ($seconds s, netlist of $::env(SIM_DATABASE))"
exit 0
