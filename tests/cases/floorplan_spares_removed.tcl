# The placed design with the spare groups of channel C4 taken out, and the scan input of one spare flop
# elsewhere cut from its tie cell.
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
source [file join [file dirname [info script]] .. .. flow spare_regions.tcl]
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
puts "Removed $removed spare groups from C4, cut [$cut getName]/SCD from its tie"
write_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE)_spares_removed.odb
