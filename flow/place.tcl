source $::env(FLOW_DIR)/setup.tcl

# GLOBAL PLACEMENT
# The stock step forces a centred start, which would undo the region
# guides, so it runs with its placement skipped and the placement runs here
# from the seeded regions.
source $::env(FLOW_DIR)/regions.tcl
global_placement -skip_initial_place -timing_driven -routability_driven \
  -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
estimate_parasitics -placement

# The clock root and the regional gates, fixed for global placement, are
# legalized with the rest.
foreach hierarchy [concat [lindex $::plan(clock_root) 2] [dict values $::plan(trunk_gates)]] {
  foreach cell [get_cells $hierarchy/*] {
    [[ord::get_db_block] findInst [get_full_name $cell]] setPlacementStatus PLACED
  }
}

source $::env(FLOW_DIR)/scan_chains.tcl
