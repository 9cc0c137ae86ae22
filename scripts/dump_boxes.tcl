read_db $::env(ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(BOXES) w]

# DIE AND MACROS
set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"

# CELLS BY UNIT
set units {u_direction_a.u_unpack u_direction_a.u_format u_direction_a u_direction_b.u_unpack u_direction_b.u_format u_direction_b u_tag u_latency u_control u_ts_sync u_enable}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set name [$inst getName]
  set unit other
  if {[$master isBlock]} {
    set unit macro
  } else {
    foreach candidate $units {
      if {[string first "$candidate." [string map {/ .} $name]] == 0} {
        set unit $candidate
        break
      }
    }
  }
  set box [$inst getBBox]
  puts $out "$unit [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $out
