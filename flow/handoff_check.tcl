set handoff $::env(HANDOFF_DIR)
set corners $::env(HANDOFF_CORNERS)
set failures 0

proc fail { message } {
  puts "FAIL: $message"
  incr ::failures
}

# The corners that the flow itself loads, for the manifest
set record [open $::env(LOG_DIR)/handoff_flow_corners.txt w]
puts $record $::env(CORNERS)
close $record

# ABSTRACT
set db [ord::get_db]
if { [catch { read_lef $::env(TECH_LEF) ; read_lef $handoff/hearthstone.lef } message] } {
  fail "hearthstone.lef does not parse: $message"
}
set abstract [$db findMaster hearthstone]
if { $abstract eq "NULL" } {
  fail "hearthstone.lef has no macro hearthstone"
} else {
  puts [format "lef: hearthstone.lef parses, macro hearthstone %.2f x %.2f um with %d pins" \
    [expr { [$abstract getWidth] / double([$db getDbuPerMicron]) }] \
    [expr { [$abstract getHeight] / double([$db getDbuPerMicron]) }] [llength [$abstract getMTerms]]]
}

# NETLIST
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
# The kit's cells are read at the first corner only: a corner whose SRAM
# models are missing gives an estimated view, which the manifest marks.
foreach file $::env([string toupper [lindex $corners 0]]_LIB_FILES) {
  read_liberty $file
}
if { [catch { read_verilog $handoff/hearthstone.v ; link_design hearthstone } message] } {
  fail "hearthstone.v does not link: $message"
  exit 1
}
set block [ord::get_db_block]
puts "netlist: hearthstone.v links, [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports"

# PARASITICS
# Each corner's file carries sign-off's capacitance scale and reads onto the
# netlist, one after another.
set scales $::env(WIRE_CAPACITANCE_SCALE)
foreach corner $corners {
  set file $handoff/hearthstone_$corner.spef
  set scale [expr { [dict exists $scales $corner] ? [dict get $scales $corner] : 1 }]
  set unit ""
  set channel [open $file]
  while { [gets $channel line] >= 0 } {
    if { [regexp {^\*C_UNIT\s+(\S+)\s+PF} $line -> unit] } {
      break
    }
  }
  close $channel
  if { $unit eq "" || $unit != $scale } {
    fail "hearthstone_$corner.spef has C_UNIT '$unit PF', expected $scale PF"
  }
  if { [catch { read_spef $file } message] } {
    fail "hearthstone_$corner.spef does not read: $message"
  } else {
    puts "spef: hearthstone_$corner.spef reads, C_UNIT $unit PF"
  }
}

# TIMING MODELS
# Read after the netlist is linked, since each holds a cell named as its top.
set models {}
foreach corner $corners {
  set file $handoff/hearthstone_$corner.lib
  if { [catch { read_liberty $file } message] } {
    fail "hearthstone_$corner.lib does not read: $message"
    continue
  }
  set library [sta::find_liberty hearthstone_$corner]
  if { $library eq "NULL" || [get_property $library filename] ne $file } {
    fail "hearthstone_$corner.lib does not hold library hearthstone_$corner"
    continue
  }
  set cell [$library find_liberty_cell hearthstone]
  if { $cell eq "NULL" } {
    fail "hearthstone_$corner.lib has no cell hearthstone"
    continue
  }
  set arc_sets [llength [$cell timing_arc_sets]]
  if { $arc_sets == 0 } {
    fail "hearthstone_$corner.lib has no timing arcs"
  }
  puts "liberty: hearthstone_$corner.lib reads, $arc_sets timing arc sets"
  dict set models $corner $cell
}

# Every port must appear in the abstract and in each timing model, and the
# reverse. The netlist has no supply ports, so supply pins are taken from the
# abstract.
set ports [lmap bterm [$block getBTerms] { $bterm getName }]
set supplies {}
if { $abstract ne "NULL" } {
  foreach mterm [$abstract getMTerms] {
    if { [$mterm getSigType] in { POWER GROUND } } {
      lappend supplies [$mterm getName]
    }
  }
}
foreach port $ports {
  if { $abstract ne "NULL" && [$abstract findMTerm $port] eq "NULL" } {
    fail "port $port is missing from hearthstone.lef"
  }
  dict for {corner cell} $models {
    if { [$cell find_liberty_port $port] eq "NULL" } {
      fail "port $port is missing from hearthstone_$corner.lib"
    }
  }
}
if { $abstract ne "NULL" } {
  foreach mterm [$abstract getMTerms] {
    if { [lsearch -exact [concat $ports $supplies] [$mterm getName]] < 0 } {
      fail "hearthstone.lef pin [$mterm getName] is not a port of the netlist"
    }
  }
}
dict for {corner cell} $models {
  set iterator [$cell liberty_port_iterator]
  while { [$iterator has_next] } {
    set name [get_property [$iterator next] name]
    if { [lsearch -exact [concat $ports $supplies] $name] < 0 && [lsearch -glob $ports "$name\\\[*"] < 0 } {
      fail "hearthstone_$corner.lib port $name is not a port of the netlist"
    }
  }
  $iterator finish
}

if { $failures > 0 } {
  puts "FAIL: the hand-off views do not read back"
  exit 1
}
puts "hand-off views read back"
