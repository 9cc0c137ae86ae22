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
# The APB and timestamp registers get more hold uncertainty here, because
# their paths lost 10 to 19 ps of hold slack at SS between placement
# parasitics and global routing in a trial on run r05's placed database
# (timestamp port paths and core-to-APB reads), and ended at -4.0 ps there.
source [file join [file dirname [info script]] shift_domains.tcl]
set block [ord::get_db_block]
set west_clock_pins {}
foreach domain {apb ts} {
  foreach name [dict keys [domain_sinks $domain]] {
    set clock_pin [[$block findInst $name] findITerm CLK]
    if {$clock_pin ne "NULL"} {
      lappend west_clock_pins [get_pins [$clock_pin getName]]
    }
  }
}
utl::info FLW 1031 "[llength $west_clock_pins] APB and timestamp registers get $::env(SHIFT_WEST_HOLD_MARGIN) ps more hold uncertainty"
set_clock_uncertainty -hold [expr {8 + $::env(SHIFT_WEST_HOLD_MARGIN)}] $west_clock_pins

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}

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

# BUFFER LIST
# Names of the cells that this repair added, for the count of their area
# and power on the signed-off layout
set file [open $::env(SHIFT_BUFFERS) w]
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    puts $file [$inst getName]
  }
}
close $file
