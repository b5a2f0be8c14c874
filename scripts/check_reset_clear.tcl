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
if { [info exists ::env(CHECK_EXTRA_SDC)] } {
  foreach extra_sdc $::env(CHECK_EXTRA_SDC) {
    read_sdc $extra_sdc
  }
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

# RESET ORDER BETWEEN THE SYNCHRONIZERS
# The clk synchronizer's later stages take the evt_clk domain's reset as a clear, so they must have fallen
# at their own third clk edge before it reaches them. That edge comes at most three clk periods after
# stage1_q's low output meets stage2_q's setup. The evt_clk domain's reset falls at its third edge, at least
# two evt_clk periods after rst_n clears its stage1_q, since the first edge may come at once. Latest figures
# are max paths and earliest figures min paths of this corner, measured from the rst_n port, which has no
# input delay. The clear path is taken from the evt synchronizer's outputs, which leaves out its clock-to-Q.
proc path_span { min_max args } {
  set spans {}
  foreach path [find_timing_paths -path_delay $min_max -unconstrained -group_path_count 100 \
    -endpoint_path_count 8 {*}$args] {
    set points [get_property $path points]
    set first [get_property [lindex $points 0] arrival]
    set last [get_property [lindex $points end] arrival]
    if { ![string is double -strict $first] || ![string is double -strict $last] } {
      return ""
    }
    lappend spans [expr { $last - $first }]
  }
  if { [llength $spans] == 0 } {
    return ""
  }
  return [tcl::mathfunc::$min_max {*}$spans]
}

set clk_first [get_pins -quiet u_core/u_reset_sync_clk/stage1_q*/RESET_B]
set clk_second [get_pins -quiet u_core/u_reset_sync_clk/stage2_q*/D]
set clk_clears [get_pins -quiet -of_objects [get_cells -quiet {u_core/u_reset_sync_clk/stage2_q*
  u_core/u_reset_sync_clk/stage3_q* u_core/u_reset_sync_clk/assert_q* u_core/u_reset_sync_clk/access_enable*}] \
  -filter "lib_pin_name == RESET_B"]
set evt_first [get_pins -quiet u_core/u_reset_sync_evt/stage1_q*/RESET_B]
set evt_outputs [get_cells -quiet {u_core/u_reset_sync_evt/stage2_q* u_core/u_reset_sync_evt/assert_q*}]
set order_objects [list "clk stage1_q clear" $clk_first 1 "clk stage2_q data" $clk_second 1 \
  "clk synchronizer clears" $clk_clears 4 "evt stage1_q clear" $evt_first 1 "evt stage2_q and assert_q" $evt_outputs 2]
set failures_before $failures
foreach { description objects expected } $order_objects {
  if { [llength $objects] != $expected } {
    fail "[llength $objects] $description found, $expected expected"
  }
}
if { $failures > $failures_before } {
  finish
}

set clk_period [get_property [get_clocks clk] period]
set evt_period [get_property [get_clocks evt_clk] period]
set clk_first_latest [path_span max -from [get_ports rst_n] -fall_to $clk_first]
set clk_second_latest [path_span max -from [get_ports rst_n] -through $clk_first -fall_to $clk_second]
set clk_setup ""
foreach edge [get_timing_edges -from [get_pins -of_objects [get_cells -of_objects $clk_second] \
  -filter "lib_pin_name == CLK"] -to $clk_second] {
  if { [$edge role] eq "setup" } {
    set clk_setup [get_property $edge delay_max_fall]
  }
}
set clear_earliest [path_span min -from $evt_outputs -fall_to $clk_clears]

# The hold false path on rst_n removes its min paths, so it is lifted for the earliest arrival.
unset_path_exceptions -hold -from [get_ports rst_n]
set evt_first_earliest [path_span min -from [get_ports rst_n] -fall_to $evt_first]

set order_figures [list "clk period" $clk_period "evt_clk period" $evt_period \
  "latest rst_n fall at the clk stage1_q clear" $clk_first_latest \
  "latest rst_n fall at the clk stage2_q data" $clk_second_latest "clk stage2_q setup" $clk_setup \
  "earliest rst_n fall at the evt stage1_q clear" $evt_first_earliest \
  "earliest evt reset fall at the clk synchronizer clears" $clear_earliest]
foreach { description value } $order_figures {
  if { ![string is double -strict $value] } {
    fail "$description at $timing_corner cannot be read ('$value')"
  }
}
if { $failures > $failures_before } {
  finish
}

set clk_in_reset [expr { $clk_second_latest + $clk_setup + 3 * $clk_period }]
set evt_clear [expr { $evt_first_earliest + 2 * $evt_period + $clear_earliest }]
set order_margin [expr { $evt_clear - $clk_in_reset }]
puts [format "Reset order at %s: clk domain in reset by %.3f ns (stage1_q clear %.3f, stage2_q data %.3f + setup\
  %.3f + 3 x %.3f), evt_clk reset clears it from %.3f ns (stage1_q clear %.3f + 2 x %.3f + clear path %.3f),\
  margin %.3f ns" $timing_corner $clk_in_reset $clk_first_latest $clk_second_latest $clk_setup $clk_period \
  $evt_clear $evt_first_earliest $evt_period $clear_earliest $order_margin]
if { $order_margin < 0 } {
  fail [format "reset order at %s: the evt_clk reset clears the clk synchronizer %.3f ns before the clk domain\
    is in reset" $timing_corner [expr { -$order_margin }]]
}
finish
