proc fail { message } {
  puts "FAIL: $message"
  exit 1
}

# A register is given by its flat name without the suffix that synthesis adds, for example
# u_core/u_regs/irq_status_q[4]. Synthesis keeps one module for each unit, named after its place.
set registers [lassign $argv netlist]
if { ![file readable $netlist] } {
  fail "no netlist $netlist"
}
set found [dict create]
foreach register $registers {
  dict set found $register {}
}

set source [open $netlist]
set module ""
while { [gets $source line] >= 0 } {
  if { [regexp {^module \\?([^ (]+)} $line -> module] } {
    continue
  }
  if { ![regexp {^  (sg13g2_\w+) \\?(\S+) +\($} $line -> master instance] } {
    continue
  }
  foreach register $registers {
    set unit [file dirname $register]
    if { [string match "*\$hearthstone.[string map {/ .} $unit]" $module]
         && [string first "[file tail $register]\$" $instance] == 0 } {
      dict lappend found $register "$unit/$instance ($master)"
    }
  }
}
close $source

set failures 0
dict for { register instances } $found {
  if { [llength $instances] != 1 } {
    puts "FAIL: [llength $instances] flops of $register in $netlist"
    incr failures
  } else {
    puts "register $register: [lindex $instances 0]"
  }
}
if { $failures } {
  exit 1
}
