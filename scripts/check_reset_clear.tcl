source $::env(SCRIPTS_DIR)/util.tcl

set check_name check_reset_clear
source [file join [file dirname [info script]] check_common.tcl]

# INPUTS
set stage $::env(CHECK_STAGE)
set timing_corner $::env(CORNERS)
if { [llength $timing_corner] != 1 } {
  fail "load exactly one corner (CORNERS is '$timing_corner')"
  finish
}
set odb_file $::env(RESULTS_DIR)/$stage.odb
set sdc_file [file join [file dirname [info script]] .. constraints func.sdc]
foreach file [list $odb_file $sdc_file] {
  if { ![file exists $file] } {
    fail "$file does not exist"
  }
}
if { $failures } {
  finish
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb_file
read_sdc $sdc_file
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
source [file join [file dirname [info script]] load_parasitics.tcl]
if { [info exists ::env(CHECK_EXTRA_SDC)] && $::env(CHECK_EXTRA_SDC) ne "" } {
  read_sdc $::env(CHECK_EXTRA_SDC)
}

# CLEAR ARCS
# The timer leaves the clear-to-Q arcs out by default, so without them no path passes a RESET_B pin and
# the macros' hold checks never see the clear that the reset edge sends through the reset tree.
set ::sta_preset_clear_arcs_enabled 1
if { ![sta::preset_clr_arcs_enabled] } {
  fail "the timer does not take the preset and clear arcs"
  finish
}

# SYNCHRONIZER AND CLEAR PINS
set sync_flops [get_cells -quiet {u_core/u_reset_sync_clk/stage2_q* u_core/u_reset_sync_clk/assert_q*}]
if { [llength $sync_flops] != 2 } {
  fail "[llength $sync_flops] stage2_q and assert_q flops found in u_core/u_reset_sync_clk, 2 expected"
}
set clear_pins [concat [get_pins -quiet -hierarchical */RESET_B] [get_pins -quiet -hierarchical */SET_B]]
if { [llength $clear_pins] == 0 } {
  fail "no asynchronous clear or preset pin in the design"
}

# MACRO PINS
# Every input but the clocks and the enables, which fall at the reset edge from a flop of their own.
set macros [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *]
if { [llength $macros] != 10 } {
  fail "[llength $macros] SRAM macros found, 10 expected"
}
set macro_pins {}
foreach macro $macros {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    set pin_name [get_property $pin lib_pin_name]
    if { [string match *CLK $pin_name] || [string match *MEN $pin_name] } {
      continue
    }
    lappend macro_pins $pin
  }
}
if { $failures } {
  finish
}

proc pin_group { pin_name } {
  regsub {\[\d+\]$} $pin_name {} group
  return $group
}

proc is_clear_pin { pin } {
  return [expr { [get_property $pin lib_pin_name] in { RESET_B SET_B } }]
}

# EARLIEST CLEAR PATHS
# -from keeps to the two flops whose fall takes the clk domain into reset, and -through to the paths that
# pass a clear pin. -from alone would also take the synchronizer's plain data paths, which the ordinary
# hold checks cover, and -through alone the clears from rst_n and the other domains.
set paths [find_timing_paths -path_delay min -from $sync_flops -through $clear_pins -to $macro_pins \
  -group_path_count [llength $macro_pins] -endpoint_path_count 1]
set timed [dict create]
foreach path $paths {
  set endpoint [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if { ![string is double -strict $slack] } {
    fail "the clear path to $endpoint has no slack that can be read ($slack)"
    continue
  }
  set cleared ""
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    if { [is_clear_pin $point_pin] } {
      set cleared [get_full_name [get_cells -of_objects $point_pin]]
      break
    }
  }
  if { $cleared eq "" } {
    fail "the path to $endpoint passes no clear pin"
    continue
  }
  if { ![dict exists $timed $endpoint] || $slack < [lindex [dict get $timed $endpoint] 0] } {
    dict set timed $endpoint [list $slack $cleared]
  }
}

# UNTIMED PINS
# A pin without a clear path must be tied, have no hold check in the macro's library, or be driven by
# registers without an asynchronous clear. Any other pin has a clear path that the search missed.
proc untimed_cause { pin } {
  if { [sta::pin_sim_logic_value $pin] in { 0 1 } } {
    return tied
  }
  set hold 0
  foreach edge [get_timing_edges -to $pin] {
    if { [$edge role] eq "hold" } {
      set hold 1
    }
  }
  if { !$hold } {
    return "no hold check"
  }
  set registers 0
  foreach start [get_fanin -to $pin -startpoints_only -only_cells -flat -trace_arcs enabled] {
    if { [string match RM_IHPSG13_* [get_property $start ref_name]] } {
      continue
    }
    incr registers
    foreach start_pin [get_pins -of_objects $start -filter "direction == input"] {
      if { [is_clear_pin $start_pin] } {
        return "registers with a clear"
      }
    }
  }
  return [expr { $registers ? "registers without clear" : "no driving register" }]
}

set groups [dict create]
set untimed [dict create tied 0 "no hold check" 0 "registers without clear" 0]
foreach pin $macro_pins {
  set name [get_full_name $pin]
  set key [list [get_full_name [get_cells -of_objects $pin]] [pin_group [get_property $pin lib_pin_name]]]
  if { ![dict exists $groups $key] } {
    dict set groups $key [dict create group_pins 0 group_timed 0 group_negative 0 group_worst "" group_endpoint "" \
      group_cleared "" group_causes {}]
  }
  dict with groups $key {
    incr group_pins
    if { [dict exists $timed $name] } {
      lassign [dict get $timed $name] slack flop
      incr group_timed
      if { $slack < 0 } {
        incr group_negative
      }
      if { $group_worst eq "" || $slack < $group_worst } {
        set group_worst $slack
        set group_endpoint $name
        set group_cleared $flop
      }
    } else {
      set cause [untimed_cause $pin]
      if { [dict exists $untimed $cause] } {
        dict incr untimed $cause
      } else {
        fail "$name at $timing_corner has no clear path from the synchronizer ($cause)"
      }
      lappend group_causes $cause
    }
  }
}

# REPORT
puts "Reset clear paths at the $timing_corner corner on $stage, parasitics $parasitics"
puts "From [join [lmap flop $sync_flops { get_full_name $flop }] " and "] through [llength $clear_pins] clear pins"
puts [format "%-6s %-28s %-12s %5s %5s %9s  %-44s %s" corner macro group pins timed slack_ns endpoint \
  "cleared flop or cause"]
set worst_slack ""
set worst_endpoint ""
set negative_count 0
foreach key [lsort -dictionary [dict keys $groups]] {
  lassign $key macro group
  dict with groups $key {
    if { $group_timed } {
      puts [format "%-6s %-28s %-12s %5d %5d %9.3f  %-44s %s" $timing_corner $macro $group $group_pins \
        $group_timed $group_worst $group_endpoint $group_cleared]
      if { $worst_slack eq "" || $group_worst < $worst_slack } {
        set worst_slack $group_worst
        set worst_endpoint $group_endpoint
      }
      incr negative_count $group_negative
    } else {
      puts [format "%-6s %-28s %-12s %5d %5d %9s  %-44s %s" $timing_corner $macro $group $group_pins 0 - - \
        [join [lsort -unique $group_causes] ", "]]
    }
  }
}
set timed_count [dict size $timed]
if { $timed_count } {
  puts [format "Reset clear summary at %s: %d clear paths timed at %d of %d macro input pins, worst slack %.3f ns\
    at %s, %d negative, untimed pins %d tied, %d without a hold check, %d driven by registers without a clear" \
    $timing_corner $timed_count $timed_count [llength $macro_pins] $worst_slack $worst_endpoint $negative_count \
    [dict get $untimed tied] [dict get $untimed "no hold check"] [dict get $untimed "registers without clear"]]
} else {
  fail "no clear path from the synchronizer reaches a macro pin at $timing_corner"
}
foreach key [lsort -dictionary [dict keys $groups]] {
  lassign $key macro group
  dict with groups $key {
    if { $group_negative } {
      fail [format "%s %s at %s: %d of %d clear paths miss hold, worst slack %.3f ns at %s" $macro $group \
        $timing_corner $group_negative $group_timed $group_worst $group_endpoint]
    }
  }
}
finish
