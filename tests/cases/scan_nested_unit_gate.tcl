# A unit clock gate in front of the crossbar's tree, above the crossbar's own gates and any ungated flops of
# the crossbar, with an enable from flops of three other groups: the engine reset (group 0), the sweep start
# (group 2) and the fetch's read flag (group 3). The edited database goes to NESTED_DATABASE for the scan
# simulation, which must predict the new gate and the gates below it without any edit of its own.
read_db $::env(SIM_DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]

proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# Topmost tree buffer above the transport gate
set transport [$block findInst u_core/u_xbar/u_transport_gate/u_cell]
if { $transport eq "NULL" } {
  error "no transport gate in the crossbar"
}
set load [$transport findITerm CLK]
set net [$load getNet]
while { [set buffer [driver $net]] ne "" && [string match clkbuf* [$buffer getName]] } {
  set load [$buffer findITerm A]
  set net [$load getNet]
}

# Enable terms
# Found by register name, since synthesis appends the flop type.
set terms {}
foreach register {u_core/u_regs/control_q\\[1\\] u_core/u_sequencer/sweep_start u_core/u_fetch/read_valid} {
  set found ""
  foreach inst [$block getInsts] {
    if { [string first "$register\$" [$inst getName]] == 0 } {
      set found $inst
    }
  }
  if { $found eq "" } {
    error "no flop for $register"
  }
  lappend terms [[$found findITerm Q] getNet]
}

# Gate and its enable
set enable [odb::dbNet_create $block scan_case_unit_enable]
set gated_clock [odb::dbNet_create $block scan_case_unit_clock]
set or3 [odb::dbInst_create $block [$db findMaster sg13g2_or3_1] scan_case_unit_enable_or]
foreach pin {A B C} term $terms {
  [$or3 findITerm $pin] connect $term
}
[$or3 findITerm X] connect $enable
set gate [odb::dbInst_create $block [$db findMaster sg13g2_slgcp_1] scan_case_unit_gate]
[$gate findITerm GATE] connect $enable
[$gate findITerm SCE] connect [[$transport findITerm SCE] getNet]
[$gate findITerm CLK] connect $net
[$gate findITerm GCLK] connect $gated_clock
$load disconnect
$load connect $gated_clock

# Ungated crossbar flops move onto the gate's output
set moved 0
foreach inst [$block getInsts] {
  if { ![string match u_core/u_xbar/* [$inst getName]] || ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    continue
  }
  set source [driver [[$inst findITerm CLK] getNet]]
  while { $source ne "" && [regexp {^sg13g2_(buf_|dlygate|inv_)} [[$source getMaster] getName]] } {
    set source [driver [[$source findITerm A] getNet]]
  }
  if { $source ne "" && [[$source getMaster] getName] ne "sg13g2_slgcp_1" } {
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $gated_clock
    incr moved
  }
}
puts "scan_case_unit_gate inserted between [$net getName] and [[$load getInst] getName], with $moved crossbar flops"
write_db $::env(NESTED_DATABASE)
