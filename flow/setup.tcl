# FLOORPLAN PLAN
# Fractions of the core width and height, so that the plan follows the
# outline that synthesis sizes.
set ::plan(utilization)   0.53
set ::plan(aspect)        2.0        ;# width over height, long edge north
set ::plan(margin_y)      2.16       ;# die to core, a common multiple of the row and M4 pitches
set ::plan(margin_x)      4.32       ;# twice margin_y keeps die and core both 2:1
set ::plan(macro_channel) 6.0        ;# um of channel on each macro pin side

# POWER COLUMNS
# Every vertical strap below M8 (M3 and M7) stands in a column, a VDD and a
# VSS strap side by side, one column every column_pitch um across the core.
# The north pins keep off the columns, so that the grid reaches the north
# edge while the pins' M5 and M7 wires come straight down between them.
set ::plan(column_pitch)  10.8       ;# um, one VDD and one VSS strap
set ::plan(column_offset) 3.05       ;# um from the core's west edge to the first column, centring the 18 columns
set ::plan(column_strap)  0.288      ;# um, M7 strap width
set ::plan(column_m3)      0.234      ;# um, M3 strap width, on M3's width grid
set ::plan(column_gap)    0.352      ;# um between the VDD and VSS strap of a column
set ::plan(column_keep)   0.3        ;# um kept free of pins on each side of a column

# BUMPS
# The chip's bump array as the IR analysis assumes it, in um from the die's
# lower left corner: one bump a rail every pitch in x and y, each a square
# pad on the kit's bump layer (Pad) above M9, joined by V9 to the M9 straps
# of its own rail only. The VSS array is offset from the VDD array.
set ::plan(bump_pitch)    40.0
set ::plan(bump_pad)      16.0
set ::plan(bump_vdd)      {20.0 20.0}
set ::plan(bump_vss)      {30.0 40.0}

# The chip places its copies in orientation R0 at this pitch, a multiple of
# the bump pitch in x and in y, so that every copy sees the one bump phase
# that the IR analysis covers.
set ::plan(copy_pitch)    {240.0 160.0}

# Macro pair centres, west to east
set ::plan(macro_pairs) {
  cache_a 0.20
  tag_a   0.40
  tag_b   0.60
  cache_b 0.80
}

# CLOCK TRUNK TAPS
# The trunk runs from the core clock mux under the core_clk pin at the
# north centre to the block centre and branches there. Each regional gate sits at its tap, inside its
# region, and the clock stage places the trunk buffers at these points. The
# two ungated taps in the north band drive the free-running leaves (input,
# enable and synchronizer registers) of their half, each through one buffer
# that stands in for a gate.
set ::plan(trunk_taps) {
  trunk_north   0.50 0.97
  trunk_centre  0.50 0.50
  decode_a      0.25 0.55
  decode_b      0.75 0.55
  tag           0.50 0.30
  record        0.50 0.82
  control       0.07 0.50
  ungated_a     0.25 0.88
  ungated_b     0.75 0.88
}
set ::plan(clock_root) {0.50 0.99 u_core_clock_mux}
set ::plan(trunk_gates) {
  decode_a u_gate_decode_a
  decode_b u_gate_decode_b
  tag      u_gate_tag
  record   u_gate_record
  control  u_gate_control
}

# REGION GUIDES
# Boxes as {x0 y0 x1 y1} fractions of the core, and the hierarchy that each
# one guides. Later entries win where an instance matches several.
set ::plan(regions) {
  direction_a {0.00 0.00 0.50 1.00} {u_direction_a/*}
  direction_b {0.50 0.00 1.00 1.00} {u_direction_b/*}
  tag         {0.30 0.00 0.70 0.50} {u_tag/*}
  record      {0.25 0.65 0.75 1.00} {u_direction_a/u_format/* u_direction_b/u_format/* u_latency/*}
  control     {0.00 0.15 0.18 0.85} {u_control/* u_ts_sync/*}
}

# SHARED QUERIES
proc plan_core {} {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
            [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
}

proc plan_point {fx fy} {
  lassign [plan_core] x0 y0 x1 y1
  return [list [expr {$x0 + $fx * ($x1 - $x0)}] [expr {$y0 + $fy * ($y1 - $y0)}]]
}

proc plan_box {box} {
  lassign $box fx0 fy0 fx1 fy1
  return [concat [plan_point $fx0 $fy0] [plan_point $fx1 $fy1]]
}

# Follows a clock net up through buffers, inverters and clock gates to the
# clock mux that drives it. Gives the domain, named by that mux, and the
# regional gate passed on the way, if any.
proc clock_root {net} {
  set gate ""
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[regexp {^u_(\w+)_clock_mux/} [$inst getName] -> domain]} {
      return [list $domain $gate]
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {[regexp {^(u_gate_\w+)/} [$inst getName] -> region_gate]} {
        set gate $region_gate
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [list none $gate]
}
