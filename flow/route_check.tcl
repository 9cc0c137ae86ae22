# GLOBAL ROUTE VERDICT
# Global routing has already stopped the stage on any overflow. Detailed
# routing, the longest step, starts only while timing after the global
# route repair is nearly met: detailed routing has gained 20 to 45 ps of
# setup on this kit, and hold must be met within a few picoseconds.
set setup_floor -30.0   ;# ps
set hold_floor  -5.0    ;# ps

# SETUP AFTER LEGALIZATION
# The stage's hold repair and the legalization after it can lengthen a path
# that its setup repair had met: in the run of commit c48653a a cell moved
# 28 um, and one endpoint went from met to -44 ps. Setup is then repaired
# once more, and the global routes of the nets that it touches renewed.
if {[sta::worst_slack -max] < 0} {
  report_checks -path_delay max -digits 1 -fields {cap slew fanout}
  global_route -start_incremental
  repair_timing -setup -setup_margin 10 -verbose
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
report_tns
report_worst_slack -max
report_worst_slack -min
utl::info FLW 1101 [format "Global route: setup WNS %.1f ps, hold WNS %.1f ps" $setup $hold]
if {$setup < $setup_floor || $hold < $hold_floor} {
  utl::error FLW 1102 [format "timing too far off for detailed routing (setup %.1f, hold %.1f ps)" $setup $hold]
}
