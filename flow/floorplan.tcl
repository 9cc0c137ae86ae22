source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan_flops.tcl

# CLOCK CELLS
# The clock muxes and clock gates are kit cells instantiated in the RTL.
# Synthesis must have kept every one of them.
foreach pattern {u_*_clock_mux/* u_gate_*/* */u_read_gate/* */u_write_gate/*} {
  if {![llength [get_cells -quiet $pattern]]} {
    utl::error FLW 910 "no cell matches $pattern"
  }
}

# OUTLINE
# The core holds every cell and macro, scan flops included, at the starting
# utilization, and is exactly twice as wide as it is tall: ten sites of
# 0.054 um for every row of 0.27 um.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
set core_area [expr {$cell_area / $::plan(utilization)}]
set rows [expr {int(ceil(sqrt($core_area / $::plan(aspect)) / 0.27))}]
set core_height [expr {$rows * 0.27}]
set core_width [expr {$rows * 10 * 0.054}]

set margin_x $::plan(margin_x)
set margin_y $::plan(margin_y)
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)
utl::info FLW 912 [format "Cells and macros %.0f um2, core %.3f x %.3f um (%d rows), die %.3f x %.3f um." \
  $cell_area $core_width $core_height $rows $die_width $die_height]
