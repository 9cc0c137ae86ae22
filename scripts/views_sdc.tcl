read_db $::env(VIEWS_ODB)
define_corners slow fast
foreach corner {slow fast} {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
  read_spef -corner $corner $::env(VIEWS_SPEF)
}

# MODE CONSTRAINTS
# Read on the routed layout, as sign-off reads them, and written out
# resolved: the port delays then name their reference register and every
# Tcl variable and sourced file is gone.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEWS_OUTPUT)
