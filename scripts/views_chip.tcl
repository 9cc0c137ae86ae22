# REFERENCE
# Mode, corner, output loads and the clocks of the port arcs
set file [open $::env(VIEWS_REFERENCE)]
set mode ""
set corner ""
set loads [dict create]
set inputs [dict create]
set outputs [dict create]
foreach line [split [read $file] "\n"] {
  switch -- [lindex $line 0] {
    mode { set mode [lindex $line 1] }
    corner { set corner [lindex $line 1] }
    load { dict set loads [lindex $line 1] [lindex $line 2] }
    arc {
      if {[lindex $line 2] in {latest earliest}} {
        dict set outputs [lindex $line 1] [lindex $line 4] 1
      } elseif {[lindex $line 2] in {setup hold}} {
        dict set inputs [lindex $line 1] [lindex $line 4] 1
      }
    }
  }
}
close $file

# CHIP TOP
# One instance of the block, each port wired to a top port of its name
set file [open $::env(VIEWS_NETLIST)]
set netlist [read $file]
close $file
if {![regexp {module\s+(\S+)\s*\(} $netlist -> module]} {
  error "$::env(VIEWS_NETLIST) has no module header"
}
set ports {}
set declarations {}
set connections {}
foreach {match direction range port} [regexp -all -inline {\n\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([\w$]+)\s*;} $netlist] {
  lappend ports $port
  lappend declarations "  $direction $range$port;"
  lappend connections "    .$port\($port\)"
}
if {![llength $connections]} {
  error "$::env(VIEWS_NETLIST) declares no ports"
}
set file [open $::env(VIEWS_TOP) w]
puts $file "module chip_top ([join $ports {, }]);"
puts $file [join $declarations "\n"]
puts $file "  $module block (\n[join $connections ",\n"]\n  );"
puts $file "endmodule"
close $file

# MODELS
# The late model for max paths and the early one for min paths, as a chip
# reads them
read_liberty -max $::env(VIEWS_LATE)
read_liberty -min $::env(VIEWS_EARLY)
read_verilog $::env(VIEWS_TOP)
link_design chip_top

# CONSTRAINTS
# The clocks must be propagated. OpenSTA adds the model's clock tree path
# to its clock pins only then, and with an ideal clock every output arrives
# early by the block's insertion.
set clocks {}
foreach port_clocks [list $inputs $outputs] {
  dict for {port clock_names} $port_clocks {
    foreach clock [dict keys $clock_names] {
      if {$clock ni $clocks} {
        lappend clocks $clock
        create_clock -name $clock -period 10000 [get_ports $clock]
      }
    }
  }
}
set_propagated_clock [all_clocks]
dict for {port clock_names} $outputs {
  foreach clock [dict keys $clock_names] {
    set_output_delay 0 -clock $clock -add_delay [get_ports $port]
  }
  set_load [dict get $loads $port] [get_ports $port]
}
dict for {port clock_names} $inputs {
  foreach clock [dict keys $clock_names] {
    set_input_delay 0 -clock $clock -add_delay [get_ports $port]
  }
}

# INPUT CONSTRAINTS
# Setup and hold at the port against the clock edge at the clock pin,
# reckoned as the reference timing reckons them
set out [open $::env(VIEWS_CHIP) w]
puts $out "mode $mode"
puts $out "corner $corner"
dict for {port clock_names} $inputs {
  foreach edge {rise fall} {
    foreach end [find_timing_paths -${edge}_to [get_pins block/$port] -path_delay min_max] {
      if {![$end is_check]} continue
      set delay [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
      if {[$end min_max] eq "max"} {
        set kind setup
        set value [expr {$delay + [$end margin] - [$end target_clk_delay]}]
      } else {
        set kind hold
        set value [expr {[$end target_clk_delay] + [$end margin] - $delay}]
      }
      puts $out "arc $port $kind $edge [get_name [$end target_clk]] [format %.3f [expr {$value * 1e12}]]"
    }
  }
}

# OUTPUT ARRIVALS
dict for {port clock_names} $outputs {
  foreach edge {rise fall} {
    foreach end [find_timing_paths -${edge}_to [get_ports $port] -path_delay min_max] {
      if {![$end is_output_delay]} continue
      set kind [expr {[$end min_max] eq "max" ? "latest" : "earliest"}]
      puts $out "arc $port $kind $edge [get_name [$end target_clk]] [format %.3f [expr {[$end data_arrival_time] * 1e12}]]"
    }
  }
}
puts $out "end"
close $out
