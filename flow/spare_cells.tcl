source [file join [file dirname [info script]] spare_regions.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix [spare::prefix]

# GROUP MIX
# Sized from the class-change interrupt mapped onto spare types (kind, master, count).
set mix {
  flop  sg13g2_sdfrbpq_1 2
  inv   sg13g2_inv_2     4
  nor2  sg13g2_nor2_2    3
  or2   sg13g2_or2_2     2
  xor2  sg13g2_xor2_1    2
  mux2  sg13g2_mux2_1    1
  buf4  sg13g2_buf_4     2
  aoi21 sg13g2_a21oi_1   1
  oai21 sg13g2_o21ai_1   1
  nand2 sg13g2_nand2_2   3
  and2  sg13g2_and2_2    2
  diode sg13g2_antennanp 1
}

# Spare flops must be of the scan type that scan_replace.tcl gave the design.
set flop_master [lindex $mix 1]
set design_flops 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $flop_master } {
    incr design_flops
  }
}
if { $design_flops == 0 } {
  utl::error FLW 973 "The design has no $flop_master, so spare flops of that type would not match it"
}

# TIE LEVELS
# Flop data, scan and reset pins are low, so the spare flops hold 0. Gate inputs rest where the gate still works
# with one input left on its tie: high on NAND2 and AND2, low on NOR2, OR2, XOR2 and MUX2, and on AOI21 and OAI21
# such that either serves as a NAND2 or a NOR2.
set high_pins { nand2/A nand2/B and2/A and2/B aoi21/A1 aoi21/A2 oai21/B1 }

# Sign-off holds every net to the kit's fanout limit of 8, tie nets too, and a group ties 47 input pins. A group
# therefore has as many tie cells as that needs (five TIELO and two TIEHI), not one of each.
set tie_fanout 8

# GROUP TEMPLATE
# Cells in row order, each tie cell just ahead of its first load.
set template {}
set ties {}
set tie_loads [dict create lo 0 hi 0]
foreach { kind master_name count } $mix {
  set master [$db findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 974 "Spare cell master $master_name is not in the library"
  }
  set separator [expr { [string is digit [string index $kind end]] ? "_" : "" }]
  for { set index 0 } { $index < $count } { incr index } {
    set name $kind$separator$index
    foreach mterm [$master getMTerms] {
      set pin [$mterm getName]
      if { $kind eq "diode" || $pin eq "CLK" || [$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT" } {
        continue
      }
      set level [expr { "$kind/$pin" in $high_pins ? "hi" : "lo" }]
      set tie_index [expr { [dict get $tie_loads $level] / $tie_fanout }]
      if { [dict get $tie_loads $level] % $tie_fanout == 0 } {
        lappend template [list tie$level$tie_index sg13g2_tie$level]
      }
      lappend ties [list $name $pin $level$tie_index]
      dict incr tie_loads $level
    }
    lappend template [list $name $master_name]
  }
}
set group_width 0
foreach cell $template {
  incr group_width [[$db findMaster [lindex $cell 1]] getWidth]
}
set group_area [expr { double($group_width) * [[$db findMaster $flop_master] getHeight] / $dbu / $dbu }]

# FREE ROW SPANS
# Rows are already cut at the macro halos and the keep-out. Spans also stop at the soft blockages of the
# channel mouths. The grid, built in the next step, adds no placement obstruction.
set spans [dict create]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set site [[$row getSite] getWidth]
  set free [list [list [$row_box xMin] [$row_box xMax]]]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if { [$box yMin] >= [$row_box yMax] || [$box yMax] <= [$row_box yMin] } {
      continue
    }
    set cut {}
    foreach span $free {
      lassign $span low high
      if { [$box xMax] <= $low || [$box xMin] >= $high } {
        lappend cut $span
        continue
      }
      set left [expr { [$row_box xMin] + (([$box xMin] - [$row_box xMin]) / $site) * $site }]
      set right [expr { [$row_box xMin] + (([$box xMax] - [$row_box xMin] + $site - 1) / $site) * $site }]
      if { $left > $low } {
        lappend cut [list $low $left]
      }
      if { $right < $high } {
        lappend cut [list $right $high]
      }
    }
    set free $cut
  }
  dict set spans $row $free
}

# GROUP SITES
# Each band gets lines of groups at most spare::pitch apart along it and across it. A group takes the free
# row span nearest to its target point, within half a pitch of it in both directions, so that a target with
# no row near it (beside a macro) is dropped rather than crowding its neighbours. A shift along the band
# counts double, since it widens the pitch.
set pitch [expr { round($spare::pitch * $dbu) }]
set half_pitch [expr { $pitch / 2 }]
set sites {}
foreach region [spare::regions] {
  lassign $region region_name axis box line
  lassign $box x1 y1 x2 y2
  set band_rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box yMin] >= $y1 && [$row_box yMax] <= $y2 && [$row_box xMax] > $x1 && [$row_box xMin] < $x2 } {
      lappend band_rows $row
    }
  }
  if { [llength $band_rows] == 0 } {
    utl::error FLW 975 "Spare region $region_name has no rows"
  }
  set rows_x1 [expr { max($x1, [tcl::mathfunc::min {*}[lmap row $band_rows { [$row getBBox] xMin }]]) }]
  set rows_x2 [expr { min($x2, [tcl::mathfunc::max {*}[lmap row $band_rows { [$row getBBox] xMax }]]) }]
  set rows_y1 [tcl::mathfunc::min {*}[lmap row $band_rows { [$row getBBox] yMin }]]
  set rows_y2 [tcl::mathfunc::max {*}[lmap row $band_rows { [$row getBBox] yMax }]]
  set row_height [[[lindex $band_rows 0] getBBox] dy]
  if { $axis eq "x" } {
    set along [expr { $rows_x2 - $rows_x1 }]
    set across [expr { $rows_y2 - $rows_y1 - $row_height }]
  } else {
    set along [expr { $rows_y2 - $rows_y1 }]
    set across [expr { $rows_x2 - $rows_x1 - $group_width }]
  }
  # Targets stand a row height closer than the pitch, which leaves room for snapping to rows.
  set spacing [expr { $pitch - $row_height }]
  set count_along [expr { max(1, int(ceil(double($along) / $spacing))) }]
  set count_across [expr { max(1, int(ceil(double($across) / $spacing))) }]

  for { set line_index 0 } { $line_index < $count_across } { incr line_index } {
    for { set step 0 } { $step < $count_along } { incr step } {
      set position_along [expr { ($step + 0.5) / $count_along }]
      set position_across [expr { ($line_index + 0.5) / $count_across }]
      if { $count_across == 1 && $line eq "south" } {
        set position_across 0.0
      }
      if { $axis eq "x" } {
        set target_x [expr { $rows_x1 + $position_along * ($rows_x2 - $rows_x1) }]
        set target_y [expr { $rows_y1 + $position_across * ($rows_y2 - $rows_y1) }]
      } else {
        set target_x [expr { $rows_x1 + $position_across * ($rows_x2 - $rows_x1) }]
        set target_y [expr { $rows_y1 + $position_along * ($rows_y2 - $rows_y1) }]
      }

      set best ""
      foreach row $band_rows {
        set row_box [$row getBBox]
        set offset_y [expr { abs(([$row_box yMin] + [$row_box yMax]) / 2.0 - $target_y) }]
        if { $offset_y > $half_pitch } {
          continue
        }
        set origin [$row_box xMin]
        set site [[$row getSite] getWidth]
        foreach span [dict get $spans $row] {
          lassign $span low high
          set low [expr { $origin + ((max($low, $x1) - $origin + $site - 1) / $site) * $site }]
          set high [expr { min($high, $x2) }]
          if { $high - $low < $group_width } {
            continue
          }
          set x [expr { $origin + round(($target_x - $group_width / 2.0 - $origin) / $site) * $site }]
          set x [expr { max($low, min($x, $origin + (($high - $group_width - $origin) / $site) * $site)) }]
          set offset_x [expr { abs($x + $group_width / 2.0 - $target_x) }]
          if { $offset_x > $half_pitch } {
            continue
          }
          if { $axis eq "x" } {
            set cost [expr { 2 * $offset_x + $offset_y }]
          } else {
            set cost [expr { $offset_x + 2 * $offset_y }]
          }
          if { $best eq "" || $cost < [lindex $best 0] } {
            set best [list $cost $row $x]
          }
        }
      }
      if { $best eq "" } {
        continue
      }
      lassign $best cost row x
      set taken {}
      foreach span [dict get $spans $row] {
        lassign $span low high
        if { $x >= $low && $x + $group_width <= $high } {
          if { $x > $low } {
            lappend taken [list $low $x]
          }
          if { $x + $group_width < $high } {
            lappend taken [list [expr { $x + $group_width }] $high]
          }
        } else {
          lappend taken $span
        }
      }
      dict set spans $row $taken
      lappend sites [list $region_name $row $x]
    }
  }
}

# GROUPS
# Cells abut on their row, FIRM so that placement and legalization leave them. The gates and tie cells are
# dont_touch, so that buffer removal and repair leave them whole. The flops are not, because the tree
# builder stops on a dont_touch sink (ODB-0370); their clocks are joined after global placement.
# global_connect skips dont_touch cells, so the supplies are joined here.
foreach { type net_name } { POWER VDD GROUND VSS } {
  set supply($type) [$block findNet $net_name]
  if { $supply($type) eq "NULL" } {
    utl::error FLW 981 "Supply net $net_name is missing"
  }
}
set number 0
set table {}
foreach site $sites {
  lassign $site region_name row x
  set group [format "g%02d" $number]
  set orient [$row getOrient]
  set y [[$row getBBox] yMin]
  set start_x $x
  foreach cell $template {
    lassign $cell name master_name
    set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}${group}_$name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
  }
  foreach cell $template {
    lassign $cell name master_name
    if { [regexp {^tie(lo|hi)(\d+)$} $name -> level index] } {
      set net [odb::dbNet_create $block ${prefix}${group}_$level$index]
      [[$block findInst ${prefix}${group}_$name] findITerm [expr { $level eq "lo" ? "L_LO" : "L_HI" }]] connect $net
    }
  }
  foreach tie $ties {
    lassign $tie name pin net_name
    [[$block findInst ${prefix}${group}_$name] findITerm $pin] connect [$block findNet ${prefix}${group}_$net_name]
  }
  foreach cell $template {
    lassign $cell name master_name
    set inst [$block findInst ${prefix}${group}_$name]
    foreach iterm [$inst getITerms] {
      switch [[$iterm getMTerm] getSigType] {
        POWER { $iterm connect $supply(POWER) }
        GROUND { $iterm connect $supply(GROUND) }
      }
    }
    if { $master_name ne $flop_master } {
      $inst setDoNotTouch 1
    }
  }
  lappend table [list $prefix$group $region_name [expr { ($start_x + $group_width / 2.0) / $dbu }] \
    [expr { ([[$row getBBox] yMin] + [[$row getBBox] yMax]) / 2.0 / $dbu }]]
  incr number
}

puts "Spare cells: [llength $table] groups of [llength $template] cells ([format %.1f [expr { double($group_width) / $dbu }]] um,\
 [format %.0f $group_area] um2), [format %.0f [expr { $group_area * [llength $table] }]] um2 in all"
puts [format "%-12s %-11s %10s %10s" group region x y]
foreach entry $table {
  lassign $entry group region_name x y
  puts [format "%-12s %-11s %10.2f %10.2f" $group $region_name $x $y]
}
foreach region [spare::regions] {
  set region_name [lindex $region 0]
  set count [llength [lsearch -all -index 1 $table $region_name]]
  puts "Spare cells: $region_name has $count groups"
  if { $count == 0 } {
    utl::error FLW 976 "Spare region $region_name has no group"
  }
}
