source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# MACRO PIN CHANNELS
# Global placement keeps the channel beside each macro's pin edge free, so
# that the pin wires and the later hold buffers on the macro inputs have
# room. The blockage is soft: legalization and repair may still use it.
set channel $::plan(macro_channel)
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] eq "R0"} {
    create_blockage -region [list [expr {$x0 - $channel}] $y0 $x0 $y1] -soft
  } else {
    create_blockage -region [list $x1 $y0 [expr {$x1 + $channel}] $y1] -soft
  }
}

# CLOCK TRUNK TAPS
# A small hard blockage keeps each trunk tap free for its buffer. The taps
# at the branch ends hold their regional gate instead.
foreach {tap fx fy} $::plan(trunk_taps) {
  lassign [plan_point $fx $fy] x y
  set x [expr {round($x / 0.054) * 0.054}]
  set y [expr {round($y / 0.27) * 0.27}]
  utl::info FLW 940 [format "Trunk tap %s at (%.3f, %.3f)" $tap $x $y]
  if {[dict exists $::plan(trunk_gates) $tap]} continue
  create_blockage -region [list [expr {$x - 1.08}] $y [expr {$x + 1.08}] [expr {$y + 0.54}]]
}

# CLOCK ROOT
# The core clock mux stands under the core_clk pin, where the trunk starts,
# so that the functional clock does not detour to the scan clock pin.
lassign $::plan(clock_root) fx fy mux
lassign [plan_point $fx $fy] x y
set row_y [expr {round($y / 0.27) * 0.27}]
set x [expr {round($x / 0.054) * 0.054}]
foreach cell [get_cells $mux/*] {
  set inst [$block findInst [get_full_name $cell]]
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == round($row_y * $dbu)} {
      $inst setOrient [$row getOrient]
    }
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($row_y * $dbu)}]
  $inst setPlacementStatus FIRM
  utl::info FLW 943 [format "%s fixed at (%.3f, %.3f)" [$inst getName] $x $row_y]
  set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu)}]
}

# REGIONAL CLOCK GATES
# Each regional gate stands at its tap through global placement, so that
# placement times its enable path over the distance the trunk gives it.
# Legalization may then shift it by a few sites.
foreach {tap gate} $::plan(trunk_gates) {
  set cells [get_cells -quiet $gate/*]
  if {[llength $cells] != 1} {
    utl::error FLW 941 "$gate should hold one clock gate cell, not [llength $cells]"
  }
  set inst [$block findInst [get_full_name $cells]]
  lassign [plan_point {*}[lrange [lsearch -inline -exact -index 0 [lmap {name fx fy} $::plan(trunk_taps) {list $name $fx $fy}] $tap] 1 2]] x y
  set row_y [expr {round($y / 0.27) * 0.27}]
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == round($row_y * $dbu)} {
      $inst setOrient [$row getOrient]
    }
  }
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set x [expr {round(($x - $width / 2) / 0.054) * 0.054}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($row_y * $dbu)}]
  $inst setPlacementStatus FIRM
  utl::info FLW 942 [format "%s fixed at (%.3f, %.3f)" [$inst getName] $x $row_y]
}
