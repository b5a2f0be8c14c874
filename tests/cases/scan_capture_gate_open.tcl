# The queue RAM's read data gate takes test_mode as its enable instead of the read flag, so it stays open
# in the capture cycle and the read data register takes the macro's output instead of keeping its bit.
set block [ord::get_db_block]
set gate [$block findInst u_core/u_queue_ram/u_capture_gate_a/u_cell]
if { $gate eq "NULL" } {
  error "no read data gate in the queue RAM wrapper"
}
set enable_pin [$gate findITerm GATE]
$enable_pin disconnect
$enable_pin connect [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]
