# TIMING BY CORNER
# The stock report reads the extracted parasitics once, which leaves the
# fast corner a few picoseconds off. Each corner reads them again here.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
foreach corner $::env(CORNERS) {
  puts "\nCorner $corner"
  report_checks -scenes $corner -path_delay max -group_path_count 3 -format summary
  report_checks -scenes $corner -path_delay min -group_path_count 3 -format summary
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
set enable_pins [get_pins -of_objects [get_cells {u_gate_decode_a/* u_gate_decode_b/*}] -filter "name == ENA"]
report_checks -path_delay min_max -to $enable_pins -group_path_count 2 -format summary
