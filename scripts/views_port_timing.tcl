read_db $::env(VIEWS_ODB)
set corner $::env(VIEWS_CORNER)
foreach file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $file
}
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# MODEL CONDITIONS
# The timing model carries neither clock uncertainty nor derates, which the
# chip level applies itself, so the reference is timed without them too.
set_clock_uncertainty 0 [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach cell [get_lib_cells -quiet */fakeregfile_128x64] {
  set_timing_derate -early -cell_delay 1.0 $cell
  set_timing_derate -late -cell_delay 1.0 $cell
}

set out [open $::env(VIEWS_REFERENCE) w]
puts $out "mode $::env(VIEWS_MODE)"
puts $out "corner $corner"
proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

# CLOCK INSERTION
# Earliest and latest rising arrival at the clock pins of registers and
# macros, for each clock.
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set earliest [dict create]
set latest [dict create]
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
    set time [$path arrival]
    if {$side eq "min"} {
      if {![dict exists $earliest $clock] || $time < [dict get $earliest $clock]} {
        dict set earliest $clock $time
      }
    } elseif {![dict exists $latest $clock] || $time > [dict get $latest $clock]} {
      dict set latest $clock $time
    }
  }
}
dict for {clock time} $earliest {
  puts $out "insertion $clock min [ps $time]"
}
dict for {clock time} $latest {
  puts $out "insertion $clock max [ps $time]"
}

# PORT ARCS
# Inputs: the setup and hold requirement at the port against the clock edge
# at the clock pin, from the worst path of each data edge. Outputs: the
# arrival after the launching edge. Ends of set_max_delay paths (resets,
# crossings) are listed but have no arc to match.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  foreach edge {rise fall} {
    foreach end [find_timing_paths -${edge}_from $port -path_delay min_max] {
      set path [$end path]
      set delay [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
      set clock [get_name [$end target_clk]]
      if {[$end is_path_delay]} {
        set kind max_delay
        set value $delay
      } elseif {[$end min_max] eq "max"} {
        set kind setup
        set value [expr {$delay + [$end margin] - [$end target_clk_delay]}]
      } else {
        set kind hold
        set value [expr {[$end target_clk_delay] + [$end margin] - $delay}]
      }
      puts $out "arc $name $kind $edge $clock [ps $value]"
    }
  }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  puts $out "load $name [format %.4f [expr {[sta::port_ext_pin_cap $port max] * 1e15}]]"
  foreach edge {rise fall} {
    foreach end [find_timing_paths -${edge}_to $port -path_delay min_max] {
      if {![$end is_output_delay]} continue
      set kind [expr {[$end min_max] eq "max" ? "latest" : "earliest"}]
      puts $out "arc $name $kind $edge [get_name [$end target_clk]] [ps [$end data_arrival_time]]"
    }
  }
}
puts $out "end"
close $out
