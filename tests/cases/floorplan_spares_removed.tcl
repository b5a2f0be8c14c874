# The placed design with the spare groups of channel C4 taken out, the other spare flops of scan group 3
# moved to group 2's clock, and the scan input of one spare flop cut from its tie cell.
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
source [file join [file dirname [info script]] .. .. flow spare_regions.tcl]
source [file join [file dirname [info script]] .. .. flow scan_clock.tcl]
set block [ord::get_db_block]
set regions [spare::regions]
set removed 0
set cut ""
dict for { group insts } [spare::groups] {
  lassign [spare::center $insts] x y
  if { [spare::region_of $x $y $regions] ne "C4" } {
    if { $cut eq "" } {
      set cut [$block findInst [spare::prefix]${group}_flop0]
      [$cut findITerm SCD] disconnect
    }
    continue
  }
  foreach inst $insts {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  incr removed
}
foreach net [$block getNets] {
  if { [string match [spare::prefix]* [$net getName]] && [llength [$net getITerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}
if { $removed == 0 } {
  utl::error FLW 980 "No spare group in C4 to remove"
}

set group_2_clock [[[$block findInst u_core/u_clock_mux_clk_2/u_cell] findITerm X] getNet]
set moved 0
dict for { group insts } [spare::groups] {
  foreach inst $insts {
    set clock [$inst findITerm CLK]
    if { $clock ne "NULL" && [lindex [scan::clock_group $clock] 0] == 3 } {
      $clock disconnect
      $clock connect $group_2_clock
      incr moved
    }
  }
}
puts "Removed $removed spare groups from C4, moved $moved group 3 spare flops to group 2,\
 cut [$cut getName]/SCD from its tie"
write_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE)_spares_removed.odb
