# RETIRED: the ECO stage's repair and reroute of every signal wire, kept outside
# the build and CI. It is flow/eco.tcl at commit abe8cb4, where make eco runs
# it. From a6cd3cf the stage keeps the routed wires and only extracts them
# (flow/eco.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set ::flow_dir [file dirname [info script]]
source [file join $::flow_dir eco_common.tcl]
set block [ord::get_db_block]

# REPAIR AND REROUTE
# Repair on the routed layout's parasitics, then route every signal wire again,
# without spacing rules, as after the tree. With the other wires kept, the
# detailed router refused some that it reads back as not orthogonal (DRT-1010)
# after an extraction in the same session, and without that extraction it lost
# access to SRAM pins (DRT-1231). A net that the resizer buffers loses its
# parasitics and the reroute lengthens others, so setup is repaired with a
# margin and slew and capacitance with margins too.
extract_and_load $::env(RESULTS_DIR)/eco_input.spef
report_timing_state "before"
set before [cell_masters]
remove_fillers
redrive_macro_clock_detours
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 20 -cap_margin 20
repair_all_modes
reattach_macro_diodes
report_timing_state "before routing"
legalize_changed $before

foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  $net setNonDefaultRule NULL
}
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_iterations 50 -verbose
route_and_repair_antennas
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
extract_and_load $::env(RESULTS_DIR)/eco_output.spef
report_timing_state "after"
clock_repeater::routed_detours detailed 1.5 200
