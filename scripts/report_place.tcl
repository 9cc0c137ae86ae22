source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FLOW_DIR)/setup.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# AREA AND VT
report_design_area
set vt [dict create]
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
  dict incr vt $flavour
  incr total
}
dict for {flavour count} $vt {
  puts [format "Vt %-4s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}

# REGION GUIDES
lassign [plan_core] core_x0 core_y0 core_x1 core_y1
foreach {region box patterns} $::plan(regions) {
  lassign [plan_box $box] x0 y0 x1 y1
  set inside 0
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lassign [$inst getLocation] x y
        incr count
        if {$x >= $x0 * $dbu && $x <= $x1 * $dbu && $y >= $y0 * $dbu && $y <= $y1 * $dbu} {
          incr inside
        }
        break
      }
    }
  }
  puts [format "Region %-12s %6d cells, %5.1f%% inside its guide" $region $count [expr {100.0 * $inside / max($count, 1)}]]
}

# SETUP AT SS
puts "\nSetup at the slow corner, placement parasitics"
report_wns
report_tns
foreach clock {core_clk apb_clk ts_clk} {
  report_checks -path_delay max -group_path_count 1 -format summary -to [all_registers -clock $clock -edge_triggered -data_pins]
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format summary
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1

# Worst slack by the unit of the endpoint
set worst [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set parts [lrange [split $endpoint /] 0 end-1]
  if {![llength $parts]} {
    set unit (ports)
  } elseif {[string match u_direction_* [lindex $parts 0]] && [llength $parts] > 2} {
    regsub -all {\\?\[[0-9]+\\?\]} [join [lrange $parts 0 1] /] {[*]} unit
  } else {
    set unit [lindex $parts 0]
  }
  if {![dict exists $worst $unit]} {
    dict set worst $unit [list [get_property $path slack] [get_full_name [get_property $path startpoint]] $endpoint]
  }
}
puts "\nWorst setup slack by the unit of the endpoint"
dict for {unit entry} $worst {
  lassign $entry slack start end
  puts [format "%-32s %8.1f  %s -> %s" $unit $slack $start $end]
}

# North inputs to the decode enables
report_checks -path_delay max -from [get_ports {flit_a_valid flit_b_valid}] -group_path_count 2 -format summary
foreach {tap gate} $::plan(trunk_gates) {
  set cell [get_full_name [get_cells $gate/*]]
  lassign [[[ord::get_db_block] findInst $cell] getLocation] x y
  puts [format "%s at (%.1f, %.1f)" $cell [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
foreach register [get_cells u_enable/*enable*] {
  lassign [[[ord::get_db_block] findInst [get_full_name $register]] getLocation] x y
  puts [format "%s at (%.1f, %.1f)" [get_full_name $register] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# DECODE ENABLES TO THEIR GATES
# The trunk gives a regional gate its clock about 130 ps before the leaves
# that launch its enable, which ideal clocks do not show. The second report
# delays the launch by that much.
set enable_pins [get_pins -of_objects [get_cells {u_gate_decode_a/* u_gate_decode_b/*}] -filter "name == ENA"]
puts "\nDecode enable to gate, ideal clocks"
report_checks -path_delay max -to $enable_pins -group_path_count 2 -fields {cap fanout} -digits 1
set launch {}
foreach path [find_timing_paths -path_delay max -to $enable_pins -group_path_count 10 -endpoint_path_count 10] {
  set register [get_cells -of_objects [get_property $path startpoint]]
  lappend launch [get_pins -of_objects $register -filter "name == CLK"]
}
set_clock_latency 130 $launch
puts "\nDecode enable to gate, launch 130 ps late"
report_checks -path_delay max -to $enable_pins -group_path_count 2 -format summary
unset_clock_latency $launch

# CONGESTION
# A trial global route on the placed database, not saved.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_iterations 30 -verbose
