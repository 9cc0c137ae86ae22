source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# REGISTER FILE PORT GATES
# Each port gate goes back on its region's tree, two levels above the
# nearest leaf buffer, so that the gate's own delay takes the place of the
# leaf level. The macro clock pin then arrives with the flops around it
# rather than a gate delay after them, which keeps the hold buffers for
# the macro's 50 ps hold time on its inputs few.
proc tree_leaf_buffers {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      # The tree builder's dummy loads drive nothing
      if {$output eq "NULL"} continue
      set feeds_buffer 0
      foreach load [$output getITerms] {
        set load_inst [$load getInst]
        if {[$load isInputSignal] && [string match BUF* [[$load_inst getMaster] getName]] &&
            [[$load_inst findITerm Y] getNet] ne "NULL"} {
          set feeds_buffer 1
        }
      }
      if {$feeds_buffer} {
        lappend pending $output
      } else {
        lappend leaves $inst
      }
    }
  }
  return $leaves
}

foreach {name region_net_name} $::sram_port_gates {
  set gate [$block findInst $name]
  lassign [$gate getLocation] gate_x gate_y
  set nearest ""
  set best 0
  foreach leaf [tree_leaf_buffers [$block findNet $region_net_name]] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 1010 "no tree under $region_net_name for $name"
  }
  # Never the gate's own output, which a weak regional gate drives
  set feed [[$nearest findITerm A] getNet]
  foreach iterm [$feed getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]] &&
        [[$driver findITerm A] getNet] ne [$block findNet $region_net_name]} {
      set feed [[$driver findITerm A] getNet]
    }
  }
  [$gate findITerm CLK] connect $feed
  utl::info FLW 1011 [format "%s on %s, %.1f um from leaf buffer %s" $name [$feed getName] \
    [expr {$best / double($dbu)}] [$nearest getName]]
}

# TRUNK
# The trunk and branch buffers keep their places through every later
# legalization.
foreach inst [$block getInsts] {
  if {[string match clock_trunk_* [$inst getName]] || [string match clock_branch_* [$inst getName]] ||
      [string match clock_ungated* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# CONSTRAINTS WITH THE TREE
# The SDC is read again with the tree built, so that every port delay
# counts from its clock's mean arrival at the registers.
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# SHIFT PATHS
# Scan shift runs through the same trees, so the chains' hold is repaired
# here in the functional constraints: scan_en is left free, and the scan
# inputs get the shift mode's minimum delay against the core clock.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_in*]

# TIMING REPAIR
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_worst_slack -max
report_worst_slack -min
report_tns
set enable_pins [get_pins -of_objects [get_cells {u_gate_decode_a/* u_gate_decode_b/*}] -filter "name == ENA"]
puts "\nDecode enables to their gates"
report_checks -path_delay max -to $enable_pins -group_path_count 2 -fields {cap fanout} -digits 1
report_checks -path_delay min -to $enable_pins -group_path_count 2 -digits 1
