# The first chain that ends on a flop of a lower group is described as ending on its own group, so the
# bench samples its scan_out at its group's edge instead of the edge of its last flop.
set chain ""
foreach candidate { 0 1 2 3 4 5 6 7 } {
  if { [lindex $phases($candidate) end] != 10 * ($candidate / 2) } {
    set chain $candidate
    break
  }
}
if { $chain eq "" } {
  error "no chain ends on a flop of another group"
}
puts "Scan: chain $chain described as ending on phase [expr { 10 * ($chain / 2) }]"
lset phases($chain) end [expr { 10 * ($chain / 2) }]
