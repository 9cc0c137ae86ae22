# GLOBAL ROUTE VERDICT
# Global routing has already stopped the stage on any overflow. Detailed
# routing, the longest step, starts only while timing after the global
# route repair is nearly met: detailed routing has gained 20 to 45 ps of
# setup on this kit, and hold must be met within a few picoseconds.
set setup_floor -30.0   ;# ps
set hold_floor  -5.0    ;# ps

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
report_tns
report_worst_slack -max
report_worst_slack -min
utl::info FLW 1101 [format "Global route: setup WNS %.1f ps, hold WNS %.1f ps" $setup $hold]
if {$setup < $setup_floor || $hold < $hold_floor} {
  utl::error FLW 1102 [format "timing too far off for detailed routing (setup %.1f, hold %.1f ps)" $setup $hold]
}
