namespace eval spare {
  variable pitch 150.0

  proc prefix { } {
    if { ![info exists ::env(SPARE_PREFIX)] || $::env(SPARE_PREFIX) eq "" } {
      utl::error FLW 970 "SPARE_PREFIX is not set"
    }
    return $::env(SPARE_PREFIX)
  }

  # Bands that carry rows of spare groups, as {name axis {x1 y1 x2 y2} line} in
  # DBU, found from the placed macros and the keep-out. Groups follow the axis.
  # A band with one line of groups has it in the middle, except the north-west
  # band: the pointer RAM's pins face it from the north and its capture
  # registers take the rows beside them, so the line keeps to the south edge.
  proc regions { } {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getType] ne "BLOCK" } {
        continue
      }
      set name [$inst getName]
      if { [regexp {u_weight_ram_([0-3])[./]u_macro$} $name -> index] } {
        set weight($index) [$inst getBBox]
      } elseif { [regexp {u_bank_ram_([0-3])[./]u_macro$} $name -> index] } {
        set bank($index) [$inst getBBox]
      }
    }
    if { [array size weight] != 4 || [array size bank] != 4 } {
      utl::error FLW 971 "Spare regions need four weight and four bank SRAMs"
    }
    set keepout ""
    foreach blockage [$block getBlockages] {
      if { ![$blockage isSoft] } {
        set keepout [$blockage getBBox]
      }
    }
    if { $keepout eq "" } {
      utl::error FLW 972 "Spare regions need the keep-out's placement blockage"
    }

    set core [$block getCoreArea]
    set weight_west [tcl::mathfunc::min {*}[lmap index {0 1 2 3} { $weight($index) xMin }]]
    set weight_east [tcl::mathfunc::max {*}[lmap index {0 1 2 3} { $weight($index) xMax }]]
    set bank_west [tcl::mathfunc::min {*}[lmap index {0 1 2 3} { $bank($index) xMin }]]
    set bank_east [tcl::mathfunc::max {*}[lmap index {0 1 2 3} { $bank($index) xMax }]]
    return [list \
      [list C1 x [list $weight_west [$weight(0) yMax] $weight_east [$weight(1) yMin]] middle] \
      [list C2 x [list $weight_west [$weight(2) yMax] $weight_east [$weight(3) yMin]] middle] \
      [list C3 x [list $bank_west [$bank(0) yMax] $bank_east [$bank(1) yMin]] middle] \
      [list C4 x [list $bank_west [$bank(2) yMax] $bank_east [$bank(3) yMin]] middle] \
      [list strip y [list $weight_east [$core yMin] $bank_west [$core yMax]] middle] \
      [list north-west x [list [$core xMin] [$weight(3) yMax] $weight_east [$core yMax]] south] \
      [list north-east x [list $bank_west [$bank(3) yMax] [$keepout xMin] [$core yMax]] middle]]
  }

  proc region_of { x y regions } {
    foreach region $regions {
      lassign $region name axis box
      lassign $box x1 y1 x2 y2
      if { $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2 } {
        return $name
      }
    }
    return other
  }

  # Spare instances by group: a dict of group name to instances.
  proc groups { } {
    set prefix [prefix]
    set groups [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      if { [regexp "^[string map {. \\.} $prefix](g\\d+)_" [$inst getName] -> group] } {
        dict lappend groups $group $inst
      }
    }
    return $groups
  }

  proc center { insts } {
    set x1 ""
    foreach inst $insts {
      set box [$inst getBBox]
      if { $x1 eq "" } {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      }
      set x1 [expr { min($x1, [$box xMin]) }]
      set y1 [expr { min($y1, [$box yMin]) }]
      set x2 [expr { max($x2, [$box xMax]) }]
      set y2 [expr { max($y2, [$box yMax]) }]
    }
    return [list [expr { ($x1 + $x2) / 2 }] [expr { ($y1 + $y2) / 2 }]]
  }
}
