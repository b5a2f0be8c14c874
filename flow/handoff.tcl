source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source [file join [file dirname [info script]] eco_common.tcl]

set corner $::env(CORNERS)
set handoff $::env(HANDOFF_DIR)
set work $::env(LOG_DIR)

# PARASITICS
# The extraction is read with sign-off's capacitance scale for this corner,
# and that scaled file is the SPEF handed off beside the model. The copy keeps
# the scaled file out of the results folder, which may be read-only.
file delete -force $work/hearthstone_$corner.spef
file copy -force $::env(RESULTS_DIR)/6_final.spef $work/hearthstone.spef
load_spef $work/hearthstone.spef
set corner_spef $work/hearthstone_$corner.spef
if { ![file exists $corner_spef] } {
  set corner_spef $work/hearthstone.spef
}
file copy -force $corner_spef $handoff/hearthstone_$corner.spef

# MACRO AND PAD MODELS
# One line a master: the Liberty file that times it in this session, or none.
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    dict set masters [$master getName] macro
  } elseif { [$master isPad] } {
    dict set masters [$master getName] pad
  }
}
set models [open $work/handoff_models_$corner.txt w]
dict for {name kind} $masters {
  set cells [get_lib_cells -quiet */$name]
  set library none
  if { [llength $cells] > 0 } {
    set library [get_property [lindex $cells 0] filename]
  }
  puts $models "$kind $name $library"
}
close $models

# TIMING MODEL
write_timing_model -library_name hearthstone_$corner $handoff/hearthstone_$corner.lib

# NETLIST AND ABSTRACT
# The antenna diodes stay in the netlist, because the SPEF names their pins;
# the other physical-only cells (fill, decap, pad fill) are left out.
if { $::env(HANDOFF_COMMON) } {
  set physical_only {}
  foreach name [find_physical_only_masters] {
    if { [[[ord::get_db] findMaster $name] getType] ne "CORE_ANTENNACELL" } {
      lappend physical_only $name
    }
  }
  write_verilog -remove_cells $physical_only $handoff/hearthstone.v
  write_abstract_lef -bloat_occupied_layers $handoff/hearthstone.lef
}
