source [file join [file dirname [info script]] scan_clock.tcl]
source [file join [file dirname [info script]] spare_regions.tcl]

# SPARE FLOP CLOCKS
# Each spare flop becomes a sink of the core clock tree of the scan group that
# holds the placed scan flops around it: the majority of its nearest neighbours,
# and of tied groups the one with the nearest flop. It joins that group's mux
# output ahead of the tree, so that a metal-only change needs no clock edit.
# Only core clock flops vote. The event FIFO is placed in channel C2 on the
# event clock (scan group 0), and would otherwise take C2's spares off the
# weight tower's group 1.
set block [ord::get_db_block]
set prefix [spare::prefix]
set neighbours 16

set flops {}
set spare_flops {}
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    continue
  }
  if { [string match $prefix* [$inst getName]] } {
    lappend spare_flops $inst
    continue
  }
  lassign [scan::clock_group [$inst findITerm CLK]] group clock_inverted domain
  if { $domain ne "clk" } {
    continue
  }
  lassign [spare::center [list $inst]] x y
  lappend flops [list $x $y $group]
}
if { [llength $spare_flops] == 0 } {
  utl::error FLW 977 "No spare flop with the prefix $prefix was found"
}

foreach group {0 1 2 3} {
  set mux [$block findInst u_core/u_clock_mux_clk_$group/u_cell]
  if { $mux eq "NULL" || [[$mux findITerm X] getNet] eq "NULL" } {
    utl::error FLW 978 "Clock mux of group $group has no output net"
  }
  set group_clock($group) [[$mux findITerm X] getNet]
  set joined($group) 0
}

foreach spare $spare_flops {
  lassign [spare::center [list $spare]] spare_x spare_y
  set ranked [lsort -real -index 0 [lmap flop $flops {
    lassign $flop x y group
    list [expr { hypot($x - $spare_x, $y - $spare_y) }] $group
  }]]
  set nearest [lrange $ranked 0 [expr { $neighbours - 1 }]]
  set votes [dict create 0 0 1 0 2 0 3 0]
  foreach item $nearest {
    dict incr votes [lindex $item 1]
  }
  set most [tcl::mathfunc::max {*}[dict values $votes]]
  foreach item $nearest {
    if { [dict get $votes [lindex $item 1]] == $most } {
      set chosen [lindex $item 1]
      break
    }
  }
  set clock_pin [$spare findITerm CLK]
  if { [$clock_pin getNet] ne "NULL" } {
    utl::error FLW 979 "Spare flop [$spare getName] already has a clock"
  }
  $clock_pin connect $group_clock($chosen)
  incr joined($chosen)
}
puts "Spare flops: [llength $spare_flops] on the core clock, by scan group\
 0: $joined(0), 1: $joined(1), 2: $joined(2), 3: $joined(3)"
