# The last two flops of chain 0 move to the end of chain 1, which leaves chains of 442 and 446 flops.
set block [ord::get_db_block]
set length [llength $members(0)]
set moved_head [[$block findInst [lindex $members(0) [expr { $length - 2 }]]] findITerm SCD]
set gate_0 [[$block findInst u_scan_out_gate_0] findITerm A]
set gate_1 [[$block findInst u_scan_out_gate_1] findITerm A]
set before_moved [$moved_head getNet]
set end_0 [$gate_0 getNet]
set end_1 [$gate_1 getNet]
foreach pin [list $moved_head $gate_0 $gate_1] {
  $pin disconnect
}
$gate_0 connect $before_moved
$moved_head connect $end_1
$gate_1 connect $end_0
