source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set ::die_width [expr {[$die xMax] / double($dbu)}]
set ::die_height [expr {[$die yMax] / double($dbu)}]

# Track grids as make_tracks sets them, and wire widths: offset, pitch, width
array set ::track {
  M4 {0.012 0.048 0.024}
  M5 {0.012 0.048 0.024}
  M6 {0.016 0.064 0.032}
  M7 {0.016 0.064 0.032}
}

proc port_bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  if {![llength $names]} {
    utl::error FLW 920 "no port matches $pattern"
  }
  # Highest bit first, as the buses are written
  return [lsort -decreasing -dictionary $names]
}

proc on_track {layer position} {
  lassign $::track($layer) offset pitch
  return [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
}

# Places pins one after another from a start point, alternating two layers.
proc place_row {names layers edge start step} {
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % 2}]]
    set position [on_track $layer [expr {$start + $index * $step}]]
    set width [lindex $::track($layer) 2]
    if {$edge eq "north"} {
      place_pin -pin_name $name -layer $layer -location [list $position $::die_height] \
        -pin_size [list $width 0.288] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list 0 $position] \
        -pin_size [list 0.288 $width] -force_to_die_boundary
    }
    incr index
  }
}

# NORTH EDGE
# Flit A, records A, latency, records B and flit B from west to east, with
# core_clk at the centre of the edge. The latency bus is split around the
# clock so that both sides hold the same number of pins.
set west_side [concat \
  [port_bits flit_a_data*] flit_a_valid flit_a_first \
  [port_bits rec_a_data*] rec_a_valid \
  [lrange [port_bits lat_data*] 0 63]]
set east_side [concat \
  [lrange [port_bits lat_data*] 64 end] lat_valid \
  [port_bits rec_b_data*] rec_b_valid \
  [port_bits flit_b_data*] flit_b_valid flit_b_first]

set centre [expr {$::die_width / 2}]
set corner 2.0
set pitch [expr {($centre - $corner) / ([llength $east_side] + 1)}]
place_pin -pin_name core_clk -layer M7 -location [list [on_track M7 $centre] $::die_height] \
  -pin_size {0.032 0.288} -force_to_die_boundary
place_row [lreverse $west_side] {M5 M7} north [expr {$centre - $pitch}] [expr {-$pitch}]
place_row $east_side {M5 M7} north [expr {$centre + $pitch}] $pitch
utl::info FLW 921 [format "North edge: %d pins at a pitch of %.3f um." \
  [expr {[llength $west_side] + [llength $east_side] + 1}] $pitch]

# WEST EDGE
# APB, timestamp, resets and scan from north to south, over the middle of
# the edge beside the control region.
set west_edge [concat \
  apb_clk apb_psel apb_penable apb_pwrite [port_bits apb_paddr*] [port_bits apb_pwdata*] \
  [port_bits apb_prdata*] apb_pready apb_pslverr \
  ts_clk [port_bits ts_gray*] \
  core_rst_n apb_rst_n \
  scan_clk scan_mode scan_en [port_bits scan_in*] [port_bits scan_out*]]
set top [expr {0.85 * $::die_height}]
set bottom [expr {0.15 * $::die_height}]
set step [expr {($top - $bottom) / ([llength $west_edge] - 1)}]
place_row $west_edge {M4 M6} west $top [expr {-$step}]
utl::info FLW 922 [format "West edge: %d pins at a pitch of %.3f um." [llength $west_edge] $step]

# Every port must be placed by now
foreach bterm [$block getBTerms] {
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    utl::error FLW 923 "port [$bterm getName] has no place"
  }
}
