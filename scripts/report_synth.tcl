source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc
source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/synth_units.txt w]
proc say {line} {
  puts $line
  puts $::report $line
}

# CELLS PER UNIT
# A unit is a top-level instance, and inside each direction its submodule,
# with the header decoders counted together.
set cells [dict create]
set area [dict create]
set vt [dict create]
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set path [split [$inst getName] /]
  if {[llength $path] == 1} {
    set unit (top)
  } elseif {[string match u_direction_* [lindex $path 0]] && [llength $path] > 2} {
    regsub -all {\\\[[0-9]+\\\]} [join [lrange $path 0 1] /] {[*]} unit
  } else {
    set unit [lindex $path 0]
  }
  dict incr cells $unit
  dict set area $unit [expr {[dict exists $area $unit] ? [dict get $area $unit] : 0.0}]
  dict set area $unit [expr {[dict get $area $unit] + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {![$master isBlock]} {
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
    dict incr vt $flavour
    incr total
  }
}
say [format "%-44s %8s %10s" unit cells area_um2]
foreach unit [lsort -dictionary [dict keys $cells]] {
  say [format "%-44s %8d %10.1f" $unit [dict get $cells $unit] [dict get $area $unit]]
}
say [format "%-44s %8d" "standard cells" $total]

# VT MIX
dict for {flavour count} $vt {
  say [format "Vt %-4s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}

# FLOPS BY DOMAIN AND GATE
set flops [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
  lassign [clock_root [[$inst findITerm CLK] getNet]] domain gate
  set key [expr {$gate eq "" ? "$domain ungated" : "$domain $gate"}]
  dict incr flops $key
}
set core_gated 0
set core_all 0
foreach key [lsort [dict keys $flops]] {
  say [format "flops %-30s %6d" $key [dict get $flops $key]]
  if {[lindex $key 0] eq "core"} {
    incr core_all [dict get $flops $key]
    if {[lindex $key 1] ne "ungated"} {
      incr core_gated [dict get $flops $key]
    }
  }
}
say [format "core flops %d, behind a regional gate %d (%.1f%%), ungated %d" \
  $core_all $core_gated [expr {100.0 * $core_gated / max($core_all, 1)}] [expr {$core_all - $core_gated}]]
close $report
