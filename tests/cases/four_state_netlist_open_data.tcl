# The interrupt flop's data pin is left open
set flop [$block findInst {u_core/u_regs/irq$_DFF_PN0_}]
if { $flop eq "NULL" } {
  fail "no interrupt flop u_core/u_regs/irq in the netlist"
}
[$flop findITerm D] disconnect
