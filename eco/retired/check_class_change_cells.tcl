# Release 1.3's check of its class change report (cells added, none moved or removed). Kept for
# reference, outside the build and CI: it runs at commit 74124bb, as eco/check_class_change.tcl of that
# commit, by make signoff on a clean checkout.
package require json

set failures 0
proc fail { message } {
  puts "FAIL: $message"
  incr ::failures
}

proc give_up { message } {
  puts "FAIL: $message"
  exit 1
}

set registers [lassign $argv report_file signoff_file]
set gate_limit 40

# FLOW REPORT
if { ![file readable $report_file] } {
  give_up "no report $report_file"
}
set source [open $report_file]
set section ""
set added {}
set nets {}
while { [gets $source line] >= 0 } {
  if { [regexp {^cells added (\d+)$} $line -> stated_added] } {
    set section cells
  } elseif { [regexp {^released cells moved (\d+)$} $line -> moved] } {
    set section moved
  } elseif { [regexp {^released cells removed (\d+)$} $line -> removed] } {
    set section removed
  } elseif { [regexp {^nets rerouted (\d+)$} $line -> stated_nets] } {
    set section nets
  } elseif { $section eq "cells" && [regexp {^  (\S+) (\S+) [-0-9.]+ [-0-9.]+$} $line -> name master] } {
    lappend added [list [string map {\\ ""} $name] $master]
  } elseif { $section eq "nets" && [regexp {^  (\S+)$} $line -> net] } {
    lappend nets $net
  } else {
    give_up "unparsed line in $report_file: $line"
  }
}
close $source
foreach { variable heading } { stated_added "cells added" moved "released cells moved"
                               removed "released cells removed" stated_nets "nets rerouted" } {
  if { ![info exists $variable] } {
    give_up "$report_file has no line '$heading'"
  }
}
if { [llength $added] != $stated_added } {
  fail "$report_file gives $stated_added cells added and lists [llength $added]"
}
if { [llength $nets] != $stated_nets } {
  fail "$report_file gives $stated_nets nets rerouted and lists [llength $nets]"
}

# TARGETS
set gates 0
set found 0
foreach register $registers {
  set flops($register) {}
}
foreach cell $added {
  lassign $cell name master
  set flop 0
  foreach register $registers {
    if { [string first "$register\$" $name] == 0 } {
      lappend flops($register) $name
      incr found
      set flop 1
      if { ![string match sg13g2_sdf* $master] } {
        fail "$name is a $master, not a scan flop"
      }
    }
  }
  if { !$flop } {
    incr gates
  }
}
foreach register $registers {
  if { [llength $flops($register)] != 1 } {
    fail "the change added [llength $flops($register)] flops of $register"
  }
}
if { $gates > $gate_limit } {
  fail "the change added $gates gates and buffers, more than $gate_limit"
}
if { $moved != 0 } {
  fail "the change moved $moved released cells"
}
if { $removed != 0 } {
  fail "the change removed $removed released cells"
}
if { $stated_nets == 0 } {
  fail "the change rerouted no net"
}

# SIGN-OFF FIGURES
# The frozen comparison counts the antenna diodes and the touch-up rounds' repairs as well, so it can only
# count more cells than the flow added.
if { ![file readable $signoff_file] } {
  give_up "no sign-off report $signoff_file"
}
set channel [open $signoff_file]
set signoff [json::json2dict [read $channel]]
close $channel
set figures [expr { [dict exists $signoff figures] ? [dict get $signoff figures] : {} }]
foreach figure { cells_added cells_removed cells_moved nets_rerouted } {
  if { ![dict exists $figures $figure] } {
    give_up "$signoff_file has no figure $figure: the frozen comparison did not run"
  }
}
if { [dict get $figures cells_added] < $stated_added } {
  fail "sign-off counts [dict get $figures cells_added] cells added, fewer than the $stated_added that the change\
    added: the final layout is not the change's"
}

puts "class change: $stated_added cells added ($found flops, $gates gates and buffers, at most\
  $gate_limit), $moved released cells moved, $removed removed, $stated_nets nets rerouted; sign-off counts\
  [dict get $figures cells_added] cells added, [dict get $figures cells_removed] removed,\
  [dict get $figures cells_moved] moved and [dict get $figures nets_rerouted] nets rerouted"
if { $failures } {
  puts "check_class_change: FAILED with $failures failures"
  exit 1
}
puts "check_class_change: passed"
