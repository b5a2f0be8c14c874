# Buffers that the placement repair strung on a reset synchronizer's output
# are mostly sg13g2_buf_1 with eight loads each, so the release reaches the far
# flops 3 to 4 ns after the synchronizer. Timing repair leaves recovery checks
# alone, so every buffer of those trees is sized up to sg13g2_buf_4 here.
set reset_buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set reset_buffer_count 0
foreach sync { u_core/u_reset_sync_clk u_core/u_reset_sync_evt } {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $sync/* [$inst getName]] && [[$inst getMaster] getType] eq "CORE" } {
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![regexp {^sg13g2_buf_(\d+)$} [[$inst getMaster] getName] -> drive] } {
        continue
      }
      if { $drive < 4 } {
        $inst swapMaster $reset_buffer_master
        incr reset_buffer_count
      }
      lappend nets [[$inst findITerm X] getNet]
    }
  }
}
puts "Reset trees: $reset_buffer_count buffers sized up to sg13g2_buf_4"
