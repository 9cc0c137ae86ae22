source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [plan_core] core_x0 core_y0 core_x1 core_y1

# MACRO GROUPS
# The register files are found by master and hierarchy. Each direction's
# two cache banks lie under its address restore, and the four tag tables
# under the tag tracker, table A before table B by name.
set caches_a {}
set caches_b {}
set tags {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set name [$inst getName]
  switch -glob -- $name {
    u_direction_a/u_restore/* { lappend caches_a $name }
    u_direction_b/u_restore/* { lappend caches_b $name }
    u_tag/*                   { lappend tags $name }
    default { utl::error FLW 930 "register file $name belongs to no macro group" }
  }
}
set tags [lsort -dictionary $tags]
set groups [dict create \
  cache_a [lsort -dictionary $caches_a] \
  tag_a [lrange $tags 0 1] \
  tag_b [lrange $tags 2 3] \
  cache_b [lsort -dictionary $caches_b]]

# PAIRS ON THE SOUTH EDGE
# Each pair stands upright and flush with the south core edge, back to back:
# the west macro keeps its pins (west edge of the master) outward as R0, the
# east one is mirrored (MY) to face east. Origins fall on the site grid.
foreach {group fraction} $::plan(macro_pairs) {
  set pair [dict get $groups $group]
  if {[llength $pair] != 2} {
    utl::error FLW 931 "macro group $group has [llength $pair] register files, not 2"
  }
  set master [[$block findInst [lindex $pair 0]] getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set centre [expr {$core_x0 + $fraction * ($core_x1 - $core_x0)}]
  set west_x [expr {$core_x0 + round(($centre - $width - $core_x0) / 0.054) * 0.054}]
  set east_x [expr {$west_x + $width}]

  place_macro -macro_name [lindex $pair 0] -location [list $west_x $core_y0] -orientation R0
  place_macro -macro_name [lindex $pair 1] -location [list $east_x $core_y0] -orientation MY
  foreach name $pair {
    [$block findInst $name] setPlacementStatus LOCKED
  }
  utl::info FLW 932 [format "%s at x = %.3f um: %s (R0), %s (MY)" $group $west_x {*}$pair]
}
