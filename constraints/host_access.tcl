# Synthesis names the write data and write enable registers (command_wdata_q, command_write_q) after the
# bank port outputs that they drive.
set host_command_registers [get_cells {u_core/u_regs/command_address_q* u_core/u_regs/host_bank_we*
  u_core/u_regs/host_bank_wdata* u_core/u_regs/staging_q*}]
# The command registers load when a host request is synchronized and hold until its acknowledge. A host
# access reaches an SRAM at the second clk edge after they load at the earliest (weight RAMs, the others at
# the third), so their paths into the macros get two cycles, with hold kept on the launch edge. The
# assertion host_command_held in hs_regs fails if a command register loads in the cycle before a host access.
set_multicycle_path 2 -setup -from $host_command_registers -to [get_cells u_core/*/u_macro]
set_multicycle_path 1 -hold -from $host_command_registers -to [get_cells u_core/*/u_macro]
