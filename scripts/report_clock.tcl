source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[info exists ::env(CLOCK_ODB)]} {
  set database $::env(CLOCK_ODB)
} else {
  set database $::env(RESULTS_DIR)/4_cts.odb
}
if {![file exists $database]} {
  puts "FAIL database: $database does not exist"
  exit 1
}
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/setup.tcl

# TARGETS
set window_limit    30.0    ;# ps, trunk arrival over the five regional gates
set insertion_limit 350.0   ;# ps, core_clk at the registers
set skew_limit      80.0    ;# ps, core_clk at the registers
set gated_limit     85.0    ;# percent of core flops behind a regional gate
set register_file_pins 16   ;# rclk and wclk of the eight register files

# A register file takes its address and data from registers of its own
# module and returns its read data to them, all behind one regional gate.
# Each clock pin must lie within half the skew limit of the mean of that
# region's flops, so that its skew to them stays within the limit while the
# flops keep to the other half.
set register_file_limit [expr {$skew_limit / 2}]

set block [ord::get_db_block]
set failures 0
proc verdict {name passed text} {
  if {$passed} {
    puts "PASS $name $text on $::inputs"
  } else {
    puts "FAIL $name $text on $::inputs"
    incr ::failures
  }
}

# PARASITICS
# Extracted ones where a SPEF is given, else placement estimates with the
# clock wires on M5 as the tree was built.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
if {[info exists ::env(CLOCK_SPEF)]} {
  if {![file readable $::env(CLOCK_SPEF)]} {
    puts "FAIL parasitics: $::env(CLOCK_SPEF) does not exist, for $database"
    exit 1
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(CLOCK_SPEF)
  }
  set inputs "$database with $::env(CLOCK_SPEF)"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set inputs "$database with placement estimates"
}

# Arrivals are read late at the slow corner and early at the fast one,
# with the SDC's derates.
proc arrival {pin corner} {
  if {$corner eq "slow"} {
    return [get_property $pin arrival_max_rise]
  }
  return [get_property $pin arrival_min_rise]
}

# TRUNK ARRIVAL AT THE REGIONAL GATES
puts "\nTrunk arrival at the regional gate clock pins (ps)"
puts [format "%-18s %-26s %8s %8s" region gate SS FF]
set gate_times [dict create slow {} fast {}]
foreach {tap gate} $::plan(trunk_gates) {
  set pins [get_pins -quiet $gate/*/CLK]
  if {[llength $pins] != 1} {
    verdict trunk_gates 0 "$gate has [llength $pins] clock pins"
    continue
  }
  set slow [arrival $pins slow]
  set fast [arrival $pins fast]
  dict lappend gate_times slow $slow
  dict lappend gate_times fast $fast
  puts [format "%-18s %-26s %8.1f %8.1f" $tap [get_full_name $pins] $slow $fast]
}
foreach corner {slow fast} {
  set times [dict get $gate_times $corner]
  if {[llength $times] != 5} {
    verdict trunk_window_$corner 0 "arrival known at [llength $times] of 5 gates"
    continue
  }
  set window [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  verdict trunk_window_$corner [expr {$window <= $window_limit}] \
    [format "%.1f ps (limit %.0f)" $window $window_limit]
}

# REGISTERS OF THE CORE CLOCK
# Each flop is traced up its clock net to the clock mux, through the
# trunk, the trees and any regional gate.
set root_of [dict create]
set core_flops {}
set gated 0
set by_region [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] && ![string match DFF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    verdict clock_pins 0 "[$inst getName] has no clock"
    continue
  }
  set key [$net getName]
  if {![dict exists $root_of $key]} {
    dict set root_of $key [clock_root $net]
  }
  lassign [dict get $root_of $key] domain gate
  if {$domain ne "core"} continue
  lappend core_flops $inst
  if {$gate ne ""} {
    incr gated
  } else {
    set gate ungated
  }
  dict lappend by_region $gate $inst
}
if {![llength $core_flops]} {
  verdict core_flops 0 "no flop traces back to the core clock mux"
  exit 1
}

# Register file clock pins, each behind its own port gate
set file_pins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  foreach pin_name {rclk wclk} {
    set net [[$inst findITerm $pin_name] getNet]
    set root [expr {$net eq "NULL" ? "none" : [clock_root $net]}]
    lassign $root domain gate
    if {$domain ne "core"} {
      verdict register_files 0 "[$inst getName]/$pin_name is not clocked from the core clock mux"
      continue
    }
    dict lappend file_pins [expr {$gate eq "" ? "ungated" : $gate}] [$inst getName]/$pin_name
  }
}

# Minimum, maximum and skew cover the flops and register file clock pins,
# the mean the flops alone.
puts "\ncore_clk at the registers (ps)"
puts [format "%-18s %6s %5s %8s %8s %8s %8s %8s %8s" region flops files "SS min" "SS mean" "SS max" "FF min" "FF mean" "FF max"]
set all [dict create slow {} fast {}]
set flop_mean [dict create]
dict for {region members} $by_region {
  set files [expr {[dict exists $file_pins $region] ? [dict get $file_pins $region] : {}}]
  set line [format "%-18s %6d %5d" $region [llength $members] [llength $files]]
  foreach corner {slow fast} {
    set times {}
    foreach inst $members {
      lappend times [arrival [get_pins [$inst getName]/CLK] $corner]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set flop_mean $region $corner $mean
    foreach pin $files {
      lappend times [arrival [get_pins $pin] $corner]
    }
    dict set all $corner [concat [dict get $all $corner] $times]
    append line [format " %8.1f %8.1f %8.1f" [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
  }
  puts $line
}
set sinks [llength [dict get $all slow]]
foreach corner {slow fast} {
  set times [dict get $all $corner]
  set latest [tcl::mathfunc::max {*}$times]
  set skew [expr {$latest - [tcl::mathfunc::min {*}$times]}]
  set label [expr {$corner eq "slow" ? "SS" : "FF"}]
  if {$corner eq "slow"} {
    verdict insertion_delay [expr {$latest <= $insertion_limit}] \
      [format "%.1f ps at SS over %d core sinks (limit %.0f)" $latest $sinks $insertion_limit]
  }
  verdict skew_$corner [expr {$skew <= $skew_limit}] \
    [format "%.1f ps at %s over %d core sinks (limit %.0f)" $skew $label $sinks $skew_limit]
}

# REGISTER FILE CLOCK PINS
puts "\nRegister file clock pins against their region's flop mean (ps)"
puts [format "%-58s %-16s %8s %8s %8s %8s" pin region "SS" "offset" "FF" "offset"]
set found 0
set outside [dict create slow {} fast {}]
set largest [dict create slow 0.0 fast 0.0]
dict for {region pins} $file_pins {
  foreach pin $pins {
    if {![dict exists $flop_mean $region]} {
      verdict register_files 0 "$pin is in $region, which has no core flop"
      continue
    }
    incr found
    set line [format "%-58s %-16s" [string map {\\ ""} $pin] $region]
    foreach corner {slow fast} {
      set time [arrival [get_pins $pin] $corner]
      set offset [expr {$time - [dict get $flop_mean $region $corner]}]
      append line [format " %8.1f %8.1f" $time $offset]
      if {abs($offset) > $register_file_limit} {
        dict lappend outside $corner [string map {\\ ""} $pin]
      }
      if {abs($offset) > abs([dict get $largest $corner])} {
        dict set largest $corner $offset
      }
    }
    puts $line
  }
}
verdict register_files [expr {$found == $register_file_pins}] \
  "$found of $register_file_pins clock pins traced to the core clock mux"
foreach corner {slow fast} {
  set label [expr {$corner eq "slow" ? "SS" : "FF"}]
  set pins [dict get $outside $corner]
  verdict register_files_$corner [expr {![llength $pins]}] [format \
    "%d of %d clock pins more than %.0f ps off their region's flop mean at %s, largest offset %.1f ps%s" \
    [llength $pins] $found $register_file_limit $label [dict get $largest $corner] \
    [expr {[llength $pins] ? ", first [lindex $pins 0]" : ""}]]
}

# GATED SHARE
set share [expr {100.0 * $gated / [llength $core_flops]}]
verdict gated_share [expr {$share >= $gated_limit}] \
  [format "%.1f%% of %d core flops behind a regional gate (limit %.0f%%)" $share [llength $core_flops] $gated_limit]

# DECODE ENABLES
# The known risk: enable registers on the free-running leaves to the
# gates at their taps, whose clock arrives ahead of the leaves.
set enable_pins [get_pins -of_objects [get_cells {u_gate_decode_a/* u_gate_decode_b/*}] -filter "name == ENA"]
foreach side {max min} {
  set paths [find_timing_paths -path_delay $side -to $enable_pins -group_path_count 2]
  foreach path $paths {
    puts [format "Decode enable %s: %s -> %s slack %.1f ps" $side [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}

if {$failures} {
  puts "$failures clock targets missed"
  exit 1
}
puts "Clock targets met."
