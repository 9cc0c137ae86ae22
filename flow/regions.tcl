source $::env(FLOW_DIR)/setup.tcl

# REGION GUIDES
# Each unit's cells start global placement spread over their region, and
# global placement then runs without its own initial placement, so the
# regions guide the result without fencing it in. Cells that no region
# names start at the core centre.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [plan_core] core_x0 core_y0 core_x1 core_y1
expr {srand(1)}

set region_of [dict create]
foreach {region box patterns} $::plan(regions) {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        dict set region_of $name $region
        break
      }
    }
  }
}

set boxes [dict create]
foreach {region box patterns} $::plan(regions) {
  dict set boxes $region [plan_box $box]
}
set counts [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
  set name [$inst getName]
  if {[dict exists $region_of $name]} {
    set region [dict get $region_of $name]
    lassign [dict get $boxes $region] x0 y0 x1 y1
    set x [expr {$x0 + rand() * ($x1 - $x0)}]
    set y [expr {$y0 + rand() * ($y1 - $y0)}]
    dict incr counts $region
  } else {
    set x [expr {($core_x0 + $core_x1) / 2}]
    set y [expr {($core_y0 + $core_y1) / 2}]
    dict incr counts unguided
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}
dict for {region count} $counts {
  utl::info FLW 960 "Region $region: $count cells"
}
