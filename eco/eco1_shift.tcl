source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)

source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/route.tcl
source [file join [file dirname [file normalize [info script]]] route_clear.tcl]
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# SHIFT CONSTRAINTS
# The functional repair of eco1.tcl cannot see the paths that only shift
# times: the core to APB crossings, which share scan_clk there. This round
# reads the shift SDC without the case analysis of scan_en, as the frozen
# flow's shift sessions do, with the extraction of the ECO's routed wires.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set_propagated_clock [all_clocks]
report_worst_slack -min
report_tns -min

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# HOLD REPAIR
# Old cells stay locked, so only the repair's buffers are placed. The
# margin is small because the wires here are extracted: a larger one would
# buffer chain hops of the frozen layout that sign-off passes (shift hold
# of release 1.2.1 is +4.3 ps at SS).
remove_fillers
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
repair_timing -hold -hold_margin $::env(ECO_SHIFT_HOLD_MARGIN) -verbose
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    dict set changed $name 1
  }
}
detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
report_worst_slack -min
report_tns -min

# REROUTE
set nets [dict create]
foreach name [dict keys $changed] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
set cleared [cleared_nets]
foreach net $cleared {
  dict set nets [$net getName] $net
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 1321 "[dict size $changed] cells added or resized for shift hold, [llength $cleared] cleared, [dict size $nets] nets rerouted"
set channel [open $::env(ECO_CELLS) w]
foreach name [lsort [dict keys $changed]] {
  puts $channel "changed $name"
}
close $channel
global_route -end_incremental
if {[dict size $nets] > 0} {
  route_or_clear $::env(REPORTS_DIR)/eco1_shift_route_drc.rpt
}
filler_placement $::env(FILL_CELLS)

# SUPPLIES
set untouchable {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend untouchable $inst
  }
}
global_connect
foreach inst $untouchable {
  $inst setDoNotTouch 1
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 1322 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
check_placement
write_db $::env(ECO_OUTPUT)
