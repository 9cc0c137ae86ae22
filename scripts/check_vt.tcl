set limit_percent 28.0

set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : ""}]
if {$database eq "" || ![file readable $database]} {
  puts "FAIL vt_share: no readable database '$database' (ODB)"
  exit 1
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL vt_share: $database holds no block"
  exit 1
}

# COUNT BY FLAVOUR
# Fill, tap and decap cells carry no logic and are left out, as are the
# macros. Tie cells are counted.
set counts [dict create R 0 L 0 SL 0]
set skipped [dict create]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {$type eq "BLOCK" || [string match BLOCK_* $type]} {
    dict incr skipped macro
    continue
  }
  if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]
      || [regexp {^(TAPCELL|FILLER|FILL|DECAP)} $name]} {
    dict incr skipped [lindex [split $name _] 0]
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    lappend unknown $name
    continue
  }
  dict incr counts $flavour
}
if {[llength $unknown]} {
  puts "FAIL vt_share: [llength $unknown] cells of no known flavour, first [lindex $unknown 0], on $database"
  exit 1
}

# SHARE
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts "FAIL vt_share: no standard cells in $database"
  exit 1
}
foreach flavour {R L SL} {
  puts [format "%-3s %7d  %5.1f%%" $flavour [dict get $counts $flavour] \
    [expr {100.0 * [dict get $counts $flavour] / $total}]]
}
dict for {kind count} $skipped {
  puts "left out: $count $kind"
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
set verdict [expr {$share <= $limit_percent ? "PASS" : "FAIL"}]
puts [format "%s vt_share: SLVT %d of %d standard cells (%.1f%%), limit %.0f%%, on %s" \
  $verdict [dict get $counts SL] $total $share $limit_percent $database]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
