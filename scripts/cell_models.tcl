# Icarus evaluates the kit's flop primitives in the active region, so a flop behind more gates on
# its clock path would take data that has already changed. A 0.1 ns delay on Q removes the race.
# Writes the delayed copy of the kit's cell models into the folder and returns its path.
proc write_q_delay_models { kit work } {
  set source [open $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v]
  set path $work/sg13g2_stdcell_q_delay.v
  set target [open $path w]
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
  return $path
}
