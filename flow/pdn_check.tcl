source $::env(FLOW_DIR)/setup.tcl

# COLUMNS
# Every M3, M5 and M7 supply shape of the core grid must lie in a power
# column, where the north pins leave room for it. The register file grid's
# M5 straps lie over the macros, away from the pins.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [plan_core] core_x0 core_y0 core_x1 core_y1
set column_width [expr {2 * $::plan(column_strap) + $::plan(column_gap)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $dbu}] [expr {[$box yMin] - $dbu}] \
      [expr {[$box xMax] + $dbu}] [expr {[$box yMax] + $dbu}]]
  }
}
set stray 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      set layer [expr {[$box isVia] ? "" : [[$box getTechLayer] getName]}]
      if {$layer ni {M3 M5 M7}} continue
      set over_macro 0
      foreach macro $macro_boxes {
        lassign $macro mx0 my0 mx1 my1
        if {[$box xMin] >= $mx0 && [$box xMax] <= $mx1 && [$box yMin] >= $my0 && [$box yMax] <= $my1} {
          set over_macro 1
        }
      }
      if {$over_macro} continue
      set x0 [expr {[$box xMin] / double($dbu) - $core_x0 - $::plan(column_offset)}]
      set x1 [expr {[$box xMax] / double($dbu) - $core_x0 - $::plan(column_offset)}]
      set column [expr {floor(($x0 + 1e-3) / $::plan(column_pitch))}]
      set left [expr {$column * $::plan(column_pitch)}]
      if {$x0 < $left - 1e-3 || $x1 > $left + $column_width + 1e-3} {
        incr stray
        if {$stray <= 5} {
          utl::warn FLW 952 [format "%s %s shape at x %.3f to %.3f lies outside the power columns" \
            $net $layer [expr {$x0 + $core_x0 + $::plan(column_offset)}] [expr {$x1 + $core_x0 + $::plan(column_offset)}]]
        }
      }
    }
  }
}
if {$stray} {
  utl::error FLW 953 "$stray supply shapes on M3, M5 or M7 lie outside the power columns"
}

# The platform gives M8 and M9 no resistance, which stops the grid
# analysis: these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# SUPPLY CHECKS
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      utl::warn FLW 950 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      incr unconnected
    }
  }
}
if {$unconnected} {
  utl::error FLW 951 "$unconnected supply pins are unconnected"
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
