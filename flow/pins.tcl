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

# POWER COLUMNS
# x ranges of the north edge that pins keep off, so that the grid's M3 and
# M7 columns reach the north edge between the pins' wires
set column_width [expr {2 * $::plan(column_strap) + $::plan(column_gap)}]
lassign [plan_core] core_x0 core_y0 core_x1 core_y1
set ::keepouts {}
for {set left [expr {$core_x0 + $::plan(column_offset)}]} {$left < $core_x1} \
    {set left [expr {$left + $::plan(column_pitch)}]} {
  lappend ::keepouts [list [expr {$left - $::plan(column_keep)}] \
    [expr {$left + $column_width + $::plan(column_keep)}]]
}

# Length of the edge from x0 to x1 that lies outside every column
proc free_length {x0 x1} {
  set length [expr {$x1 - $x0}]
  foreach keepout $::keepouts {
    lassign $keepout k0 k1
    set length [expr {$length - max(0.0, min($x1, $k1) - max($x0, $k0))}]
  }
  return $length
}

# Point reached from x by a free length, west (-1) or east (+1), passing
# over the columns
proc free_step {x length direction} {
  while {1} {
    set next ""
    foreach keepout $::keepouts {
      lassign $keepout k0 k1
      if {$direction > 0 && $k1 > $x} {
        set next [list [expr {max($x, $k0)}] $k1]
        break
      }
      if {$direction < 0 && $k0 < $x} {
        set next [list [expr {min($x, $k1)}] $k0]
      }
    }
    if {$next eq ""} {
      return [expr {$x + $direction * $length}]
    }
    lassign $next near far
    set gap [expr {abs($near - $x)}]
    if {$gap >= $length} {
      return [expr {$x + $direction * $length}]
    }
    set length [expr {$length - $gap}]
    set x $far
  }
}

# Places north pins outward from the centre, alternating two layers, one
# pitch of free edge apart
proc place_north {names layers centre pitch direction} {
  set x $centre
  set index 0
  foreach name $names {
    set x [free_step $x $pitch $direction]
    set layer [lindex $layers [expr {$index % 2}]]
    set position [on_track $layer $x]
    set width [lindex $::track($layer) 2]
    place_pin -pin_name $name -layer $layer -location [list $position $::die_height] \
      -pin_size [list $width 0.288] -force_to_die_boundary
    incr index
  }
}

# Places pins one after another from a start point, alternating two layers
proc place_west {names layers start step} {
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % 2}]]
    set position [on_track $layer [expr {$start + $index * $step}]]
    set width [lindex $::track($layer) 2]
    place_pin -pin_name $name -layer $layer -location [list 0 $position] \
      -pin_size [list 0.288 $width] -force_to_die_boundary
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
if {[free_length [expr {$centre - 0.1}] [expr {$centre + 0.1}]] < 0.2 - 1e-6} {
  utl::error FLW 924 "the core_clk pin at the centre falls on a power column"
}
set corner 2.0
set free [expr {min([free_length $corner $centre], [free_length $centre [expr {$::die_width - $corner}]])}]
set pitch [expr {$free / ([llength $east_side] + 1)}]
place_pin -pin_name core_clk -layer M7 -location [list [on_track M7 $centre] $::die_height] \
  -pin_size {0.032 0.288} -force_to_die_boundary
place_north [lreverse $west_side] {M5 M7} $centre $pitch -1
place_north $east_side {M5 M7} $centre $pitch 1
utl::info FLW 921 [format "North edge: %d pins at a pitch of %.3f um of free edge." \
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
place_west $west_edge {M4 M6} $top [expr {-$step}]
utl::info FLW 922 [format "West edge: %d pins at a pitch of %.3f um." [llength $west_edge] $step]

# Every port must be placed by now
foreach bterm [$block getBTerms] {
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    utl::error FLW 923 "port [$bterm getName] has no place"
  }
}
