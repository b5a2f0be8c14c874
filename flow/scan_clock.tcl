namespace eval scan {
  variable trace_cache [dict create]

  # Follows a clock pin back to its clock mux and counts the inversions on the
  # way; returns {group inverted domain}, the domain being clk, evt or spi.
  proc clock_group { iterm } {
    variable trace_cache
    set net [$iterm getNet]
    set inverted 0
    set visited {}
    while { 1 } {
      if { $net eq "NULL" } {
        utl::error FLW 930 "Clock pin of [[$iterm getInst] getName] is not connected"
      }
      set net_name [$net getName]
      if { [dict exists $trace_cache $net_name] } {
        lassign [dict get $trace_cache $net_name] group net_inverted domain
        set result [list $group [expr { $inverted ^ $net_inverted }] $domain]
        break
      }
      lappend visited [list $net_name $inverted]
      set driver ""
      foreach net_iterm [$net getITerms] {
        if { [$net_iterm isOutputSignal] } {
          set driver $net_iterm
        }
      }
      if { $driver eq "" } {
        utl::error FLW 931 "Clock net $net_name of [[$iterm getInst] getName] has no driving cell"
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {u_clock_mux_(clk_([0-3])|evt|spi)[./]u_cell$} [$inst getName] -> source group] } {
        if { $group eq "" } {
          set group 0
        }
        set result [list $group $inverted [lindex [split $source _] 0]]
        break
      }
      if { [string match sg13g2_inv_* $master] } {
        set inverted [expr { !$inverted }]
        set input A
      } elseif { [string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] } {
        set input A
      } elseif { [string match sg13g2_*lgcp_* $master] } {
        set input CLK
      } else {
        utl::error FLW 932 "Clock of [[$iterm getInst] getName] passes [$inst getName] ($master)"
      }
      set net [[$inst findITerm $input] getNet]
    }
    lassign $result group final_inverted domain
    foreach step $visited {
      lassign $step net_name step_inverted
      dict set trace_cache $net_name [list $group [expr { $final_inverted ^ $step_inverted }] $domain]
    }
    return $result
  }
}
