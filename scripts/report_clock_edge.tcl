source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# INPUTS
# One mode and one corner per session (CORNERS)
foreach name {EDGE_ODB EDGE_SPEF EDGE_SDC EDGE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 1401 "$name is not set"
  }
}
foreach name {EDGE_ODB EDGE_SPEF EDGE_SDC} {
  if {![file readable $::env($name)]} {
    utl::error FLW 1402 "$name names no readable file: $::env($name)"
  }
}
set corner $::env(CORNERS)
if {![dict exists {slow SS fast FF} $corner]} {
  utl::error FLW 1403 "'$corner' is not one of slow, fast"
}
set label [dict get {slow SS fast FF} $corner]
set mode [file rootname [file tail $::env(EDGE_SDC)]]

read_db $::env(EDGE_ODB)
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
source $::env(EDGE_SDC)
read_spef -corner $corner $::env(EDGE_SPEF)

set clock_ports [get_ports -quiet {core_clk scan_clk apb_clk ts_clk}]
if {[llength $clock_ports] != 4} {
  utl::error FLW 1404 "found [llength $clock_ports] of the 4 clock ports"
}
set clock_pins [all_registers -clock_pins]

proc ps {seconds} {
  return [format %+.2f [expr {$seconds * 1e12}]]
}

proc arrivals {pins property} {
  set times {}
  foreach pin $pins {
    set time [get_property $pin $property]
    if {[string is double -strict $time] && abs($time) < 1e6} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    utl::error FLW 1405 "no register clock pin has a $property"
  }
  return $times
}

# TRANSITIONS
# The clock ports keep the SDC's driving cell, with its own input edge
# slowed in steps. The first row is the SDC as written, which the sign-off
# command times. The arrivals are the earliest and latest at any register
# or macro clock pin, of any clock, with the SDC's derates.
set file [open $::env(EDGE_OUT) w]
puts $file [format "%-6s %-3s %-10s %9s %9s %10s %10s" mode cnr "edge ps" "setup ps" "hold ps" "earliest" "latest"]
foreach transition {sdc 0 20 50 80 120} {
  if {$transition ne "sdc"} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R \
      -input_transition_rise $transition -input_transition_fall $transition $clock_ports
  }
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set first [tcl::mathfunc::min {*}[arrivals $clock_pins arrival_min_rise]]
  set last [tcl::mathfunc::max {*}[arrivals $clock_pins arrival_max_rise]]
  puts $file [format "%-6s %-3s %-10s %9s %9s %10.1f %10.1f" $mode $label $transition \
    [ps $setup] [ps $hold] $first $last]
}
close $file
