set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
# The scan flops shift only in test mode. A scan_en left high in normal
# operation would otherwise shift functional state, which the RTL, having no
# scan flops, never shows.
set pad_scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
set test_mode [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]
set scan_enable_gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_2] scan_enable_gate]
set scan_enable [odb::dbNet_create $block scan_enable_gated]
[$scan_enable_gate findITerm A] connect $pad_scan_enable
[$scan_enable_gate findITerm B] connect $test_mode
[$scan_enable_gate findITerm X] connect $scan_enable

# SCAN TWINS
# The test clock divider runs the shift clocks and keeps its plain flops.
# SCE joins the gated scan enable here; SCD stays open until the chains are stitched after
# global placement.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![regexp {^sg13g2_(df\w+)$} [$master getName] -> base] } {
    continue
  }
  set name [$inst getName]
  if { [regexp {^u_core/u_test_clocks[./]} $name] } {
    lappend kept $name
    continue
  }
  set twin [$db findMaster sg13g2_s$base]
  if { $twin eq "NULL" } {
    utl::error FLW 910 "No scan twin for [$master getName] ($name)"
  }

  set scan_inst [odb::dbInst_create $block $twin ${name}_scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

puts "Scan: $swapped flops swapped to scan twins, [llength $kept] kept in the test clock divider"
if { $swapped == 0 } {
  utl::error FLW 911 "No flop was swapped to a scan twin"
}

# HOST ACCESS EXCEPTIONS
# The host access multicycle paths start at flops that the swap has just
# replaced, and an exception left without its startpoints is written back as
# an empty -from that the next stage cannot read. They are set again on the
# scan twins, which took the old names.
unset_path_exceptions -setup -to [get_cells u_core/*/u_macro]
unset_path_exceptions -hold -to [get_cells u_core/*/u_macro]
source [file join [file dirname $::env(FLOW_SDC)] host_access.tcl]
