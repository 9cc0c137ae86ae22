# CLEARED PINS
# Detailed routing can stop on a pin without an access point (DRT-1231) of
# a cell that the ECO does not change, once it has ripped up that pin's net
# as a neighbour. The pin is then written to the clear file and make runs
# the session again with that net taken off before routing, as the frozen
# flow's ECO round does for a cell. Every stop of run r11 was on the D pin
# of an SDFHx1 flop at x = 16.794 um, so the same pin of every cell of the
# same master in the same column is cleared with it.
proc cleared_pins {} {
  if {![file exists $::env(ECO_CLEAR_FILE)]} {
    return {}
  }
  set channel [open $::env(ECO_CLEAR_FILE)]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  return [lsearch -all -inline -not -exact $lines ""]
}

proc cleared_nets {} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach pin [cleared_pins] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set terminal [string range $pin [expr {$slash + 1}] end]
    if {$inst eq "NULL"} {
      utl::error FLW 1324 "the clear file names $pin, whose cell is not in the database"
    }
    set master [$inst getMaster]
    set x [[$inst getBBox] xMin]
    foreach other [$block getInsts] {
      if {[$other getMaster] ne $master || [[$other getBBox] xMin] != $x} {
        continue
      }
      set net [[$other findITerm $terminal] getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

proc route_or_clear {report} {
  set block [ord::get_db_block]
  utl::teeStringBegin
  set failed [catch {detailed_route -verbose 1 -output_drc $report} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  if {[regexp {Pin (\S+) does not have access point} $output -> pin]} {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    if {[$block findInst $name] ne "NULL" && $pin ni [cleared_pins]} {
      set channel [open $::env(ECO_CLEAR_FILE) a]
      puts $channel $pin
      close $channel
      utl::warn FLW 1323 "DRT-1231 on $pin: the pin joins the clear file"
    }
  }
  error $message
}
