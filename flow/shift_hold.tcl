source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SHIFT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/route.tcl

# SHIFT CONSTRAINTS
# A session of its own, since the shift mode's clock and case analysis
# replace the functional ones. The scan outputs and every chain hop are
# timed against scan_clk through the same trees as in functional mode.
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/../constraints/shift.sdc
set_dont_use $::env(DONT_USE_CELLS)

# scan_en stays at 1 here, and OpenSTA passes no clock edge through an ICG
# whose SE is held at 1, so flops behind a regional gate are not timed in
# this session. A shift repair with scan_en left free on run r04's routed
# layout put about 230 ps of buffers on the APB to core crossings into
# gated control flops, and their functional 941 ps bound then missed by up
# to 126 ps.
if {[info exists ::env(SHIFT_SPEF)]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(SHIFT_SPEF)
  }
} else {
  estimate_parasitics -placement
}
report_worst_slack -min
report_tns -min

# HOLD REPAIR
# Only hold is repaired here: shift has a 10 ns period, and the buffers
# land on chain hops and on the scan outputs, which functional timing
# does not read. The functional margins are checked again after this stage.
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose
if {![info exists ::env(SHIFT_SPEF)]} {
  estimate_parasitics -placement
}
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 3 -digits 1
write_db $::env(SHIFT_OUTPUT)
