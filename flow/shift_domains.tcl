proc mux_output {domain} {
  set block [ord::get_db_block]
  foreach cell [get_cells u_${domain}_clock_mux/*] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match AO22* [[$inst getMaster] getName]]} {
      return [$inst findITerm Y]
    }
  }
  utl::error FLW 1012 "no clock select cell under u_${domain}_clock_mux"
}

# Instances clocked through the buffers below the domain's mux
proc domain_sinks {domain} {
  set sinks {}
  set nets [list [[mux_output $domain] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL"} {
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } else {
        dict set sinks [$inst getName] 1
      }
    }
  }
  return $sinks
}
