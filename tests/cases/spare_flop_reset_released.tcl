# The first spare flop outside the chains has its reset on the reset net of chain 0's head, so it would
# leave reset with the design.
set block [ord::get_db_block]
set listed [concat {*}[lmap chain [array names members] { set members($chain) }]]
set spare ""
foreach inst [spare_flops $block $::env(SPARE_PREFIX)] {
  if { [$inst getName] ni $listed } {
    set spare $inst
    break
  }
}
if { $spare eq "" } {
  error "no spare flop outside the chains"
}
set reset [[[$block findInst [lindex $members(0) 0]] findITerm RESET_B] getNet]
[$spare findITerm RESET_B] disconnect
[$spare findITerm RESET_B] connect $reset
puts "[$spare getName] RESET_B moved to [$reset getName]"
