source $::env(FLOW_DIR)/setup.tcl

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# NORTH BAND
# Temporary M5 and M7 obstructions over the north band stop the straps below
# it, so that the north pins' wires keep both layers. The band's rails are
# fed through the M3 straps from the first M6 strap below it. The obstructions
# are removed once the grid is built.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set band_bottom [expr {[$die yMax] - round($::plan(north_band) * $dbu)}]
set ::band_obstructions {}
foreach layer {M5 M7} {
  lappend ::band_obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [$die xMin] $band_bottom [$die xMax] [$die yMax]]
}

# CORE GRID
# Rails step up through M3 straps to M6, then M7 below the band, and the M8
# and M9 mesh on top. Each rail has an M9 strap every 20 um, so one lies
# under each of its bumps at their 40 um pitch.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.09 -spacing 0.486 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.352 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M3 M6}
# pdngen's via arrays above M6 break the cut spacing rules of V6 and V8:
# these pitches keep them legal.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# REGISTER FILE GRID
# The macros' supply pins are M4 bars across their width; M5 straps over
# each macro join them to the M6 straps of the core grid.
define_pdn_grid -name register_files -voltage_domains CORE -macro \
  -cells fakeregfile_128x64 -orient {R0 MY} -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.36 -pitch 2.16 -offset 0.6
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
