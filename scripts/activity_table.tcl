# Sets the activity of a table written by ir_activity.py (RTL path, transitions a ns, duty) on every cell
# output named after an RTL signal: a register by its own name, a macro or pad pin by its path, anything
# else by its net. The timer propagates it through the rest. Returns the annotated cells' full names as
# dict keys.
proc annotate_activity { block file } {
  set activity [dict create]
  set channel [open $file]
  set number 0
  while { [gets $channel line] >= 0 } {
    incr number
    if { [llength $line] != 3 || ![string is double [lindex $line 1]] || ![string is double [lindex $line 2]] } {
      fail "$file:$number can't be read: $line"
      break
    }
    dict set activity [lindex $line 0] [lrange $line 1 2]
  }
  close $channel

  set annotated [dict create]
  foreach inst [$block getInsts] {
    set outputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        lappend outputs $iterm
      }
    }
    set inst_key [string map { \\ "" . / } [regsub {\$.*$} [$inst getName] ""]]
    foreach iterm $outputs {
      set pin_name [[$iterm getMTerm] getName]
      set keys [list $inst_key/$pin_name [string map { \\ "" . / } [[$iterm getNet] getName]]]
      if { [llength $outputs] == 1 } {
        set keys [linsert $keys 0 $inst_key]
      }
      foreach key $keys {
        if { [dict exists $activity $key] } {
          lassign [dict get $activity $key] density duty
          set pin [get_pins [$inst getName]/$pin_name]
          set_power_activity -pins $pin -density $density -duty $duty
          dict set annotated [get_full_name [get_cells -of_objects $pin]] 1
          break
        }
      }
    }
  }
  return $annotated
}
