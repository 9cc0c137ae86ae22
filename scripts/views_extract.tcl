read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set stem $::env(VIEWS_DIR)/[$block getName]

# PARASITICS
# The flow's own SPEF was extracted before the ECO round, so the database
# of record is extracted again here. ASAP7 has a single rule set, and its
# one SPEF serves both timing corners. Estimated parasitics are only for
# trying the views out on a database that is not routed yet.
if {$::env(VIEWS_PARASITICS) eq "extracted"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $stem.spef
} elseif {$::env(VIEWS_PARASITICS) eq "estimated"} {
  foreach file $::env(SLOW_LIB_FILES) {
    read_liberty $file
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $stem.spef
} else {
  utl::error FLW 1301 "VIEWS_PARASITICS is $::env(VIEWS_PARASITICS), not extracted or estimated"
}

# ABSTRACT
# Each layer that holds shapes becomes one obstruction over the block.
write_abstract_lef -bloat_occupied_layers $stem.lef

# NETLISTS
# The logic netlist leaves out cells without signal pins (taps, fill and
# decap); the one with supply pins keeps every cell, for LVS.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK ANALOG}} {
        incr signal_pins
      }
    }
    if {!$signal_pins} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $stem.v
write_verilog -include_pwr_gnd $stem\_pg.v
