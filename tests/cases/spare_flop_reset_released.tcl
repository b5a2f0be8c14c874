# The first spare flop outside the chains has its reset on the reset net of chain 0's head, so it would
# leave reset with the design.
set block [ord::get_db_block]
set listed [concat {*}[lmap chain [array names members] { set members($chain) }]]
set spare [unlisted_spare $block $::env(SPARE_PREFIX) $listed]
set reset [[[$block findInst [lindex $members(0) 0]] findITerm RESET_B] getNet]
[$spare findITerm RESET_B] disconnect
[$spare findITerm RESET_B] connect $reset
puts "[$spare getName] RESET_B moved to [$reset getName]"
