read_db $::env(SHIFT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# POWER OF EACH INSTANCE
# The sign-off power run's table, in watts
set file [open $::env(SHIFT_POWER)]
set header [split [gets $file] "\t"]
set name_column [lsearch -exact $header instance]
set power_column [lsearch -exact $header total_w]
if {$name_column < 0 || $power_column < 0} {
  utl::error FLW 1401 "the power table has no instance or total_w column: $header"
}
set power [dict create]
while {[gets $file line] >= 0} {
  set fields [split $line "\t"]
  dict set power [lindex $fields $name_column] [lindex $fields $power_column]
}
close $file

# SHIFT HOLD BUFFERS
set file [open $::env(SHIFT_BUFFERS)]
set names [split [string trim [read $file]] "\n"]
close $file
if {![llength $names]} {
  utl::error FLW 1402 "the shift hold buffer list is empty"
}
set count 0
set area 0.0
set total_power 0.0
set masters [dict create]
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  incr count
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  dict incr masters [$master getName]
  if {![dict exists $power $name]} {
    utl::error FLW 1403 "$name has no row in the power table"
  }
  set total_power [expr {$total_power + [dict get $power $name]}]
}
set cells [llength [$block getInsts]]
set block_power 0.0
foreach value [dict values $power] {
  set block_power [expr {$block_power + $value}]
}

puts "shift hold buffers added: [llength $names], on the database: $count (of $cells instances, fill and taps included)"
puts [format "area: %.1f um2" $area]
puts [format "power: %.3f mW of %.3f mW in the power table, without the power added per macro (%.1f%%)" [expr {$total_power * 1e3}] \
  [expr {$block_power * 1e3}] [expr {100.0 * $total_power / $block_power}]]
foreach {master number} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
  puts "  $master $number"
}
