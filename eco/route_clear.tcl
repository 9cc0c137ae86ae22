# CLEARED CELLS
# Detailed routing can stop on a pin without an access point (DRT-1231) of
# a cell that the ECO does not change, once it has ripped up that cell's
# nets as neighbours. The cell is then written to the clear file and make
# runs the session again with the cell's nets taken off before routing, as
# the frozen flow's ECO round does.
proc cleared_cells {} {
  if {![file exists $::env(ECO_CLEAR_FILE)]} {
    return {}
  }
  set channel [open $::env(ECO_CLEAR_FILE)]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  return [lsearch -all -inline -not -exact $names ""]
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
    if {[$block findInst $name] ne "NULL" && $name ni [cleared_cells]} {
      set channel [open $::env(ECO_CLEAR_FILE) a]
      puts $channel $name
      close $channel
      utl::warn FLW 1323 "DRT-1231 on $pin: $name joins the clear file"
    }
  }
  error $message
}
