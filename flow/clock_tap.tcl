namespace eval clock_tap {
  # Tap window (ns, slow corner): mean arrival at the registers that launch
  # into a macro less the arrival at its clock pin. It is the upper part of
  # the specification's 0.85 to 1.1 ns, so that the fast corner keeps 0.4 ns.
  variable tap_low 0.95
  variable tap_high 1.06
  variable balance_tolerance 0.06

  proc block { } {
    return [ord::get_db_block]
  }

  proc dbu { } {
    return [[block] getDbUnitsPerMicron]
  }

  proc output_iterm { inst } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        return $iterm
      }
    }
    return NULL
  }

  proc place_near { inst x y } {
    set core [[block] getCoreArea]
    set x [expr { min(max($x, [$core xMin]), [$core xMax] - 20 * [dbu]) }]
    set y [expr { min(max($y, [$core yMin]), [$core yMax] - 20 * [dbu]) }]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }

  proc center { object } {
    set box [$object getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }

  # Puts a new buffer between a net and the given loads on it; returns the buffer.
  proc insert_buffer { net loads master_name name x y } {
    set master [[ord::get_db] findMaster $master_name]
    set buffer [odb::dbInst_create [block] $master $name]
    set output [odb::dbNet_create [block] ${name}_net]
    $output setSigType CLOCK
    foreach load $loads {
      $load disconnect
      $load connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    place_near $buffer $x $y
    return $buffer
  }

  # Register clock pins below a net, through buffers, inverters and clock gates.
  proc register_pins { net } {
    set pins {}
    set nets [list $net]
    while { [llength $nets] } {
      set nets [lassign $nets current]
      # The builder's dummy loads leave buffer outputs open.
      if { $current eq "NULL" } {
        continue
      }
      foreach iterm [$current getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if { [regexp {^sg13g2_(buf|inv|dlygate\w*)_\d+$} $master] } {
          lappend nets [[output_iterm $inst] getNet]
        } elseif { [regexp {^sg13g2_s?lgcp_\d+$} $master] && [[$iterm getMTerm] getName] eq "CLK" } {
          lappend nets [[$inst findITerm GCLK] getNet]
        } else {
          set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
          if { $pin ne "" && [get_property $pin is_register_clock] } {
            lappend pins $pin
          }
        }
      }
    }
    return $pins
  }

  proc mean_arrival { pins } {
    set sum 0.0
    foreach pin $pins {
      set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
    }
    return [expr { $sum / [llength $pins] }]
  }

  proc clock_names { pin } {
    return [lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]]
  }

  # Clock pins of the registers on the macro clock pin's own clock that
  # launch into the inputs that it captures.
  proc launching_registers { inst_name clock_pin_name } {
    set inst [[block] findInst $inst_name]
    set port [string index $clock_pin_name 0]
    set bist [string match *_BIST_* $clock_pin_name]
    set data_pins {}
    foreach mterm [[$inst getMaster] getMTerms] {
      set pin_name [$mterm getName]
      if { [$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL" || [string match *CLK $pin_name] } {
        continue
      }
      if { ![string match ${port}_* $pin_name] || [string match ${port}_BIST_* $pin_name] != $bist } {
        continue
      }
      set pin [get_pins -quiet $inst_name/$pin_name]
      if { $pin ne "" } {
        lappend data_pins $pin
      }
    }
    set clocks [clock_names [get_pins $inst_name/$clock_pin_name]]
    set clock_pins {}
    foreach start [get_fanin -to $data_pins -startpoints_only -only_cells -flat -trace_arcs enabled] {
      if { [[[sta::sta_to_db_inst $start] getMaster] getType] eq "BLOCK" } {
        continue
      }
      foreach pin [get_pins -quiet -of_objects $start] {
        if { [get_property $pin direction] eq "input" && [get_property $pin is_register_clock]
             && [clock_names $pin] eq $clocks } {
          lappend clock_pins $pin
        }
      }
    }
    return $clock_pins
  }
}
