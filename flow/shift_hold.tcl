source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SHIFT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/route.tcl

# SHIFT CONSTRAINTS
# The shift mode's clock and case analysis replace the functional ones, so
# this is a session of its own. SHIFT_SDC is the mode's SDC without the case
# analysis of scan_en: OpenSTA passes no clock edge through an ICG whose SE
# is held at 1, and with the case the flops behind the regional gates
# would be untimed here while the sign-off command times them (run r04).
# Their arrivals also count in the mean from which the port delays are
# taken, as in sign-off's timing.
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
report_worst_slack -min
report_tns -min

# HOLD REPAIR
# Only hold is repaired here: shift has a 10 ns period, and the buffers
# land on chain hops, crossings and ports, which functional timing reads
# with its own margins after this stage. The first pass holds scan_en at 1
# with the full margin, which leaves the flops behind the regional gates
# unclocked. The second frees scan_en and uses a small margin, so that it
# mends the few gated endpoints left after the clock balance without
# buffering every gated chain hop again, which the functional repair
# already holds to its own margin.
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -verbose
detailed_placement
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
report_worst_slack -min
report_tns -min
repair_timing -hold -hold_margin $::env(SHIFT_GATED_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 3 -digits 1
write_db $::env(SHIFT_OUTPUT)
