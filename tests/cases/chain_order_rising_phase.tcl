# The flop after the first phase step in the first chain that has one moves up by one place, so the
# chain's phase rises there.
set chain ""
foreach candidate { 0 1 2 3 4 5 6 7 } {
  for { set index 0 } { $index + 2 < [llength $phases($candidate)] } { incr index } {
    if { [lindex $phases($candidate) $index] > [lindex $phases($candidate) [expr { $index + 1 }]] } {
      set chain $candidate
      break
    }
  }
  if { $chain ne "" } {
    break
  }
}
if { $chain eq "" } {
  error "no chain has a phase step"
}
set block [ord::get_db_block]
set first [[$block findInst [lindex $members($chain) $index]] findITerm SCD]
set second [[$block findInst [lindex $members($chain) [expr { $index + 1 }]]] findITerm SCD]
set third [[$block findInst [lindex $members($chain) [expr { $index + 2 }]]] findITerm SCD]
set into_first [$first getNet]
set into_second [$second getNet]
set into_third [$third getNet]
foreach pin [list $first $second $third] {
  $pin disconnect
}
$second connect $into_first
$first connect $into_third
$third connect $into_second
puts "Scan order: chain $chain positions $index and [expr { $index + 1 }] traded"
