source [file join [file dirname [info script]] .. flow scan_clock.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]

set problems 0

proc problem { message } {
  global problems
  incr problems
  puts "FAIL: $message"
}

proc give_up { message } {
  puts "FAIL: $message"
  puts "SCAN ORDER FAIL"
  exit 1
}

# Collects the scan inputs and scan-out gates that a net reaches, through any buffers and delay cells that
# repair placed on the chain.
proc scan_loads { net } {
  set loads {}
  set pending [list $net]
  set seen {}
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    if { $net eq "NULL" || [$net getName] in $seen } {
      continue
    }
    lappend seen [$net getName]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [string match sg13g2_sdf* $master] && $pin eq "SCD" } {
        lappend loads $inst
      } elseif { [string match u_scan_out_gate_* [$inst getName]] && $pin eq "A" } {
        lappend loads $inst
      } elseif { [string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] } {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return $loads
}

if { ![info exists ::env(SPARE_PREFIX)] || $::env(SPARE_PREFIX) eq "" } {
  give_up "SPARE_PREFIX names no spare-cell prefix"
}
set chains {0 1 2 3 4 5 6 7}
set out $::env(ORDER_OUT)
file mkdir $out
set csv_file [file join $out scan_chains.csv]
set table_file [file join $out scan_chains_table.rst]
file delete -force $csv_file $table_file

# STITCHING REPORT
set report_file $::env(ORDER_REPORT)
if { ![file readable $report_file] } {
  give_up "no stitching report $report_file"
}
set report [open $report_file]
set chain -1
while { [gets $report line] >= 0 } {
  if { [regexp {^chain (\d+) length (\d+) .* tail_group (\d+) } $line -> chain stated tail_group] } {
    set reported_length($chain) $stated
    set reported_tail_group($chain) $tail_group
    set members($chain) {}
    set phases($chain) {}
  } elseif { $chain >= 0 && [regexp {^  (\d+) (\S+)$} $line -> phase name] } {
    lappend members($chain) $name
    lappend phases($chain) $phase
  } else {
    give_up "unparsed line in $report_file: $line"
  }
}
close $report
if { [lsort -integer [array names members]] ne $chains } {
  give_up "the stitching report lists chains [lsort -integer [array names members]]"
}

# DATABASE
if { ![file readable $::env(ORDER_DATABASE)] } {
  give_up "no database $::env(ORDER_DATABASE)"
}
read_db $::env(ORDER_DATABASE)
set block [ord::get_db_block]

# BAD INPUT
if { [info exists ::env(ORDER_CASE)] && $::env(ORDER_CASE) ne "" } {
  puts "Scan order: editing the database with $::env(ORDER_CASE)"
  source $::env(ORDER_CASE)
}

# CHAINS
# Each chain is followed from its scan-in pad through the scan inputs to its scan-out gate, so the order
# is the one in the layout, after every repair and ECO.
set placed {}
foreach chain $chains {
  set order($chain) {}
  set pad [$block findInst u_pad_scan_in_$chain]
  if { $pad eq "NULL" } {
    problem "chain $chain: no scan-in pad u_pad_scan_in_$chain"
    continue
  }
  set net [[$pad findITerm p2c] getNet]
  set ended 0
  while { !$ended } {
    set loads [scan_loads $net]
    set previous [expr { [llength $order($chain)] ? [[lindex $order($chain) end] getName] : "scan_in\[$chain\]" }]
    if { [llength $loads] != 1 } {
      problem "chain $chain: $previous reaches [llength $loads] scan inputs, not one"
      break
    }
    set load [lindex $loads 0]
    if { [string match u_scan_out_gate_* [$load getName]] } {
      if { [$load getName] ne "u_scan_out_gate_$chain" } {
        problem "chain $chain ends at [$load getName]"
      }
      set ended 1
    } elseif { [dict exists $placed [$load getName]] } {
      problem "chain $chain reaches [$load getName] of chain [dict get $placed [$load getName]] again"
      break
    } else {
      dict set placed [$load getName] $chain
      lappend order($chain) $load
      set net [[$load findITerm Q] getNet]
    }
  }
}

# SPARE FLOPS
# A spare flop that no chain reaches is left out of the count, and it must be unused.
set unused_spares 0
foreach inst [spare_flops $block $::env(SPARE_PREFIX)] {
  if { [dict exists $placed [$inst getName]] } {
    continue
  }
  incr unused_spares
  set untied [spare_untied $inst]
  if { [llength $untied] } {
    problem "spare flop [$inst getName] is in no chain and not tied off: [join $untied {, }]"
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
incr scan_flops -$unused_spares

# PHASES
# A flop clocks at its group's rising edge, 10 ns apart in the 40 ns shift cycle, and 20 ns later on an
# inverted clock.
foreach chain $chains {
  set rows($chain) {}
  foreach inst $order($chain) {
    if { [catch { scan::clock_group [$inst findITerm CLK] } traced] } {
      problem "chain $chain: no shift clock found for [$inst getName] ($traced)"
      lassign {0 0} group inverted
    } else {
      lassign $traced group inverted
    }
    lappend rows($chain) [list [$inst getName] $group [expr { $inverted ? "fall" : "rise" }] \
      [expr { 10 * $group + 20 * $inverted }]]
  }
}

# CHECKS
set lengths [lmap chain $chains { llength $order($chain) }]
set chained [tcl::mathop::+ {*}$lengths]
if { $chained != $scan_flops } {
  problem "the chains hold $chained flops and the database has $scan_flops scan flops"
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if { $longest - $shortest > 1 } {
  problem "chain lengths $shortest to $longest differ by more than one flop ($lengths)"
}
foreach chain $chains {
  set previous ""
  set position 0
  foreach row $rows($chain) {
    lassign $row name group edge phase
    if { $previous ne "" && $phase > $previous } {
      problem "chain $chain: the phase rises from $previous ns to $phase ns at position $position ($name)"
    }
    set previous $phase
    incr position
  }
  if { [llength $rows($chain)] == 0 } {
    continue
  }
  lassign [lindex $rows($chain) end] name group edge phase
  if { $edge ne "rise" } {
    problem "chain $chain ends on $name, which clocks on a falling edge"
  }
  if { [regexp {stage1_q} $name] } {
    problem "chain $chain ends on a synchronizer's first stage ($name)"
  }
}

# The stitching report must describe the same chains, since the netlist simulation and the
# scan_out constraints rely on it.
foreach chain $chains {
  set names [lmap row $rows($chain) { lindex $row 0 }]
  set traced_phases [lmap row $rows($chain) { lindex $row 3 }]
  if { $names ne $members($chain) } {
    set position 0
    while { [lindex $names $position] eq [lindex $members($chain) $position] } {
      incr position
    }
    set in_database [expr { $position < [llength $names] ? [lindex $names $position] : "its end" }]
    set in_report [expr { $position < [llength $members($chain)] ? [lindex $members($chain) $position] : "its end" }]
    problem "chain $chain differs from the stitching report from position $position\
      ($in_database in the database, $in_report in the report)"
  } elseif { $traced_phases ne $phases($chain) } {
    problem "chain $chain: the flops' clocks differ from the phases in the stitching report"
  }
  if { [llength $rows($chain)] > 0 && [lindex $rows($chain) end 1] != $reported_tail_group($chain) } {
    problem "chain $chain ends on group [lindex $rows($chain) end 1], the stitching report says $reported_tail_group($chain)"
  }
}

if { $problems > 0 } {
  puts "SCAN ORDER FAIL: $problems problems"
  exit 1
}

# CHAIN ORDER
# Position 0 is the head, next to scan_in.
set csv [open $csv_file.part w]
puts $csv "chain,position,instance,group,edge,phase_ns"
foreach chain $chains {
  set position 0
  foreach row $rows($chain) {
    lassign $row name group edge phase
    puts $csv "$chain,$position,$name,$group,$edge,$phase"
    incr position
  }
}
close $csv
file rename -force $csv_file.part $csv_file

# SUMMARY
# scan_in[k] settles within 10 ns of its group's edge. A head on that edge takes the bit one cycle later,
# a head that clocks later in the cycle takes it in the same cycle, and scan_out shows the bit one cycle
# after the tail took it.
set table [open $table_file.part w]
puts $table ".. list-table::"
puts $table "   :header-rows: 1"
puts $table ""
foreach heading {chain group flops head {head phase} tail {tail clock} latency} {
  puts $table [format "   %s %s" [expr { $heading eq "chain" ? "* -" : "  -" }] $heading]
}
foreach chain $chains {
  set group [expr { $chain / 2 }]
  set length [llength $rows($chain)]
  lassign [lindex $rows($chain) 0] head head_group head_edge head_phase
  lassign [lindex $rows($chain) end] tail tail_group tail_edge tail_phase
  set latency [expr { $head_phase > 10 * $group ? $length : $length + 1 }]
  puts $table "   * - $chain"
  puts $table "     - $group"
  puts $table "     - $length"
  puts $table "     - ``$head``"
  puts $table "     - $head_phase ns"
  puts $table "     - ``$tail``"
  puts $table "     - ``shift_clk$tail_group`` ($tail_phase ns)"
  puts $table "     - $latency"
  puts "chain $chain group $group length $length head $head at $head_phase ns tail $tail on shift_clk$tail_group\
    latency $latency"
}
close $table
file rename -force $table_file.part $table_file

puts "SCAN ORDER PASS: $chained flops in chains of $lengths, $unused_spares unused spare flops, written to $csv_file"
exit 0
