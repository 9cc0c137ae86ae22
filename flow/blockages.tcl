source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# ROWS UNDER MACROS
# The floorplan's rows are cut at each macro with its halo here, ahead of
# the tap cells. The tap cell step's own cut has left a full-width row
# across the macros (run r03), and that row's rails then shorted to the
# macros' obstructions.
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set blocked {}
  foreach macro $macro_boxes {
    lassign $macro mx0 my0 mx1 my1
    if {$my0 < [$box yMax] && $my1 > [$box yMin] && $mx0 < [$box xMax] && $mx1 > [$box xMin]} {
      lappend blocked [list $mx0 $mx1]
    }
  }
  if {![llength $blocked]} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set x [$box xMin]
  set pieces {}
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span bx0 bx1
    lappend pieces [list $x $bx0]
    set x [expr {max($x, $bx1)}]
  }
  lappend pieces [list $x [$box xMax]]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  set row_x0 [$box xMin]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece x0 x1
    set x0 [expr {$row_x0 + int(ceil(($x0 - $row_x0) / double($site_width))) * $site_width}]
    set sites [expr {int(floor(($x1 - $x0) / double($site_width)))}]
    if {$sites < 1} continue
    odb::dbRow_create $block ${name}_cut[incr index] $site $x0 $y $orient HORIZONTAL $sites $site_width
  }
  incr cut
}
utl::info FLW 944 "$cut rows cut at the macros' halo"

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
