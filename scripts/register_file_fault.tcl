read_db $::env(FAULT_ODB)
set block [ord::get_db_block]

# CACHE READ PORT GATE
# The first cache register file of direction A by name. Its read port gate
# goes back to the x1 cell of the wrapper, which the clock stage replaces.
set files {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [string match u_direction_a/u_restore/* [$inst getName]]} {
    lappend files [$inst getName]
  }
}
if {![llength $files]} {
  puts "no cache register file under u_direction_a/u_restore"
  exit 1
}
set file [$block findInst [lindex [lsort $files] 0]]
set gate ""
foreach iterm [[[$file findITerm rclk] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set gate [$iterm getInst]
  }
}
if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
  puts "no port gate drives [$file getName]/rclk"
  exit 1
}
$gate swapMaster [[ord::get_db] findMaster ICGx1_ASAP7_75t_R]
puts "swapped [$gate getName] to [[$gate getMaster] getName] before [$file getName]/rclk"
write_db $::env(FAULT_OUTPUT)
