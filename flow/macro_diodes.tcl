# SRAM PIN DIODES
# The flow's antenna check sees an SRAM pin only as its LEF states it. In the
# GDS the macro's own wire behind each input adds up to about 40% of the ratio
# limit, and a net whose route joins its driver only on a higher metal can
# then break the rule unseen. Every SRAM input and every gate that an SRAM
# output drives therefore gets an sg13g2_antennanp beside it before global
# routing. Each diode records the pin that it guards, so that a repair which
# puts a buffer in front of that pin can hang the diode on the pin's new net.

proc guarded_pins { block } {
  set pins {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] ne "BLOCK" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] } {
        continue
      }
      if { [$iterm isInputSignal] } {
        lappend pins $iterm
      } elseif { [$iterm isOutputSignal] } {
        foreach load [$net getITerms] {
          set master [[$load getInst] getMaster]
          if { [$load isInputSignal] && [$master getType] ne "BLOCK"
               && ![string match sg13g2_antenna* [$master getName]] } {
            lappend pins $load
          }
        }
      }
    }
  }
  return $pins
}

proc place_macro_diodes { } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set core [$block getCoreArea]
  set index 0
  foreach iterm [guarded_pins $block] {
    lassign [$iterm getAvgXY] found pin_x pin_y
    if { !$found } {
      set box [[$iterm getInst] getBBox]
      set pin_x [$box xCenter]
      set pin_y [$box yCenter]
    }
    set x [expr { min(max($pin_x, [$core xMin]), [$core xMax] - [$master getWidth]) }]
    set y [expr { min(max($pin_y, [$core yMin]), [$core yMax] - [$master getHeight]) }]
    set diode [odb::dbInst_create $block $master macro_diode_$index]
    odb::dbStringProperty_create $diode guarded_inst [[$iterm getInst] getName]
    odb::dbStringProperty_create $diode guarded_pin [[$iterm getMTerm] getName]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    incr index
  }
  puts "SRAM pin diodes: $index placed"
}

# Moves each SRAM pin diode onto the net of the pin that it guards, and
# returns the nets that lost or gained a diode. A diode whose pin's cell was
# removed stays where it is. repair_design counts diodes as loads and can put
# a fanout buffer in front of diodes alone, which then drives nothing once
# they move, and the detailed router stops on its output (DRT-0222). Such
# buffers are removed, down every chain that drove only them.
proc reattach_macro_diodes { } {
  set block [ord::get_db_block]
  set changed {}
  set lost {}
  set moved 0
  set orphans 0
  foreach diode [$block getInsts] {
    if { ![string match macro_diode_* [$diode getName]] } {
      continue
    }
    set inst_property [odb::dbStringProperty_find $diode guarded_inst]
    set pin_property [odb::dbStringProperty_find $diode guarded_pin]
    if { $inst_property eq "NULL" || $pin_property eq "NULL" } {
      utl::error FLW 990 "SRAM pin diode [$diode getName] has no guarded pin"
    }
    set pin_name [$pin_property getValue]
    set inst [$block findInst [$inst_property getValue]]
    if { $inst eq "NULL" } {
      incr orphans
      continue
    }
    set target [[$inst findITerm $pin_name] getNet]
    set iterm [$diode findITerm A]
    set net [$iterm getNet]
    if { $target eq "NULL" || $target eq $net } {
      continue
    }
    if { $net ne "NULL" } {
      $iterm disconnect
      lappend changed [$net getName]
      lappend lost [$net getName]
    }
    $iterm connect $target
    lappend changed [$target getName]
    incr moved
  }

  # BUFFERS LEFT WITHOUT LOADS
  # Only the nets that lost a diode are looked at, and then the input net of
  # each buffer removed.
  set removed 0
  set queue [lsort -unique $lost]
  while { [llength $queue] } {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if { $net eq "NULL" || [llength [$net getBTerms]] } {
      continue
    }
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      } elseif { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $loads || $driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] } {
      continue
    }
    set input [$driver findITerm A]
    set input_net [$input getNet]
    $input disconnect
    [$driver findITerm X] disconnect
    odb::dbInst_destroy $driver
    if { [llength [$net getITerms]] == 0 } {
      odb::dbNet_destroy $net
    }
    incr removed
    if { $input_net ne "NULL" } {
      lappend changed [$input_net getName]
      lappend queue [$input_net getName]
    }
  }
  puts "SRAM pin diodes: $moved moved to their pins' nets, $orphans left without their pin,\
    $removed buffers that drove only diodes removed"

  set nets {}
  foreach name [lsort -unique $changed] {
    set net [$block findNet $name]
    if { $net ne "NULL" } {
      lappend nets $net
    }
  }
  return $nets
}
