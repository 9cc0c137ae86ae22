source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/route.tcl
set block [ord::get_db_block]

# The flow's list of barred cells holds here too: without it the repair of
# run r04 used HB4xp67 delay cells and an ICGx5.
set_dont_use $::env(DONT_USE_CELLS)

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
# no estimate is loaded, which is expected here). The flow's slew margin
# holds here too: without it a repair on run r04's routed database saw one
# slew miss where sign-off found 33, up to 2.6% over the limit.
repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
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
# again. Further nets can be named in ECO_REROUTE.
set nets [dict create]
foreach name [dict keys $changed] {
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
set cleared_cells {}
if {[file exists $::env(ECO_CLEAR_FILE)]} {
  set channel [open $::env(ECO_CLEAR_FILE)]
  set cleared_cells [split [string trim [read $channel]] "\n"]
  close $channel
}
foreach name $cleared_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 1201 "[dict size $changed] cells changed, [llength $cleared_cells] cells cleared, [dict size $nets] nets rerouted"
global_route -end_incremental

# DETAILED ROUTING
# The router can stop on a pin without an access point (DRT-1231) of a cell
# that no change touches (the SE pin of an input flop in run r04). It has
# taken every wire off the database by then, so a second call in this
# session routes the whole design again. The cell is written to the clear
# file instead, and make runs the round again, this time with the cell's
# nets cleared before routing.
utl::teeStringBegin
set failed [catch {detailed_route -verbose 1 -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt} message]
set output [utl::teeStringEnd]
if {$failed} {
  if {[regexp {Pin (\S+) does not have access point} $output -> pin]} {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    if {[$block findInst $name] ne "NULL" && $name ni $cleared_cells} {
      set channel [open $::env(ECO_CLEAR_FILE) a]
      puts $channel $name
      close $channel
      utl::warn FLW 1202 "DRT-1231 on $pin: $name joins the clear file"
    }
  }
  error $message
}
filler_placement $::env(FILL_CELLS)

# SUPPLIES
# global_connect passes over dont-touch cells, so the scan clock route's
# buffers, made dont-touch by the tree step, reached run r06's sign-off
# with no supply net. Their flag is lifted while the rules are applied.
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
      utl::error FLW 1204 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
check_placement
write_db $::env(ECO_OUTPUT)
