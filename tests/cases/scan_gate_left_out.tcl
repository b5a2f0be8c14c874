# The first clock gate with a logic enable and no gate below it is left out of the capture prediction, as
# the earlier rule left out every gate whose enable was not a flop's Q, so its flops would go unchecked.
set left_out ""
foreach name [lsort [dict keys $gates]] {
  set parents [lmap other [dict keys $gates] { dict get $gates $other parent }]
  if { [dict get $gates $name enable] eq {} && $name ni $parents } {
    set left_out $name
    break
  }
}
if { $left_out eq "" } {
  error "no clock gate with a logic enable and no gate below it"
}
puts "Scan: clock gate $left_out and its [llength [dict get $gates $left_out flops]] flops left out of the prediction"
dict unset gates $left_out
