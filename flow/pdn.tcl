source $::env(FLOW_DIR)/setup.tcl

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP POSITIONS
# pdngen counts a strap's offset from the core's lower left corner to its
# centre, and each pair starts with VDD. The M8 and M9 straps of each rail
# stand 6 um apart, 1.4 um from the other rail's (the wide-metal spacing of
# the kit is 1.0 um), and the M9 straps start from the VDD bump column, so
# that each 16 um bump pad covers two or three straps of its own rail.
lassign [plan_core] core_x0 core_y0
set m7_offset [expr {$::plan(column_offset) + $::plan(column_strap) / 2}]
set m3_offset [expr {$::plan(column_offset) + $::plan(column_m3) / 2}]
set m3_gap [expr {$::plan(column_strap) + $::plan(column_gap) - $::plan(column_m3)}]
set top_width 1.6
set top_pitch 6.0
set top_spacing [expr {$top_pitch / 2 - $top_width}]
set vdd_x [lindex $::plan(bump_vdd) 0]
set m9_offset [expr {fmod($vdd_x - $core_x0 + 10 * $top_pitch, $top_pitch)}]

# CORE GRID
# Rails on M1 and M2, the column straps on M3 and M7, M6 straps every 2.7 um
# between them, and the M8 and M9 mesh on top. The columns run to the north
# edge of the core, between the north pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M3 -width $::plan(column_m3) -spacing $m3_gap \
  -pitch $::plan(column_pitch) -offset $m3_offset -starts_with POWER
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 0.513 -starts_with POWER
add_pdn_stripe -grid core -layer M7 -width $::plan(column_strap) -spacing $::plan(column_gap) \
  -pitch $::plan(column_pitch) -offset $m7_offset -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset 2.0 -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset $m9_offset -starts_with POWER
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
