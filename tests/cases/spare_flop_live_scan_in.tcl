# The first spare flop outside the chains takes its scan input from the data net of a chain 0 flop that a
# logic gate drives, and no chain lists it. A net behind a buffer can be a chain net, which the chain trace
# would report first.
set block [ord::get_db_block]
set listed [concat {*}[lmap chain [array names members] { set members($chain) }]]
set spare [unlisted_spare $block $::env(SPARE_PREFIX) $listed]
set live ""
foreach name $members(0) {
  set net [[[$block findInst $name] findITerm D] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && ![regexp {^sg13g2_(buf|dlygate|sdf|tie)} [[[$iterm getInst] getMaster] getName]] } {
      set live $net
    }
  }
  if { $live ne "" } {
    break
  }
}
if { $live eq "" } {
  error "no data net of chain 0 is driven by a logic gate"
}
[$spare findITerm SCD] disconnect
[$spare findITerm SCD] connect $live
puts "[$spare getName] SCD moved to [$live getName]"
