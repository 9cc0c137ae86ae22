source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/route.tcl
set block [ord::get_db_block]

# PARASITICS
# The routed database's own extraction, read once for each corner.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# STARTING STATE
# Masters and places of every instance, to find the nets that the repair
# touches.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
# Only new and resized cells may move: the rest stays locked through
# legalization.
remove_fillers
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# Slew and capacitance first, on the extracted wires (EST-0027 warns that
# no estimate is loaded, which is expected here)
repair_design -verbose
repair_timing -setup -hold -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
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
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    dict set changed $name 1
  }
}

# REROUTE
# Every net on a new, resized or moved cell loses its wires and is routed
# again, and so does every net of the cells that touch one. A new cell
# beside an old one can leave the old cell's pin without an access point
# for its old wires, and the router then stops (DRT-1231 on the SE pin of
# an untouched input flop in run r04). Further nets can be named in
# ECO_REROUTE.
set touching [dict create]
set changed_boxes {}
foreach name [dict keys $changed] {
  dict set touching $name 1
  set box [[$block findInst $name] getBBox]
  lappend changed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} continue
  set box [$inst getBBox]
  foreach other $changed_boxes {
    lassign $other x0 y0 x1 y1
    if {[$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0} {
      dict set touching [$inst getName] 1
      break
    }
  }
}
set nets [dict create]
foreach name [dict keys $touching] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
if {[info exists ::env(ECO_REROUTE)]} {
  foreach name $::env(ECO_REROUTE) {
    dict set nets $name [$block findNet $name]
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 1201 "[dict size $changed] cells changed, [dict size $touching] cells touched, [dict size $nets] nets rerouted"
global_route -end_incremental
detailed_route -verbose 1 -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUTPUT)
