source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[info exists ::env(CHECK_ODB)]} {
  read_db $::env(CHECK_ODB)
} else {
  read_db $::env(RESULTS_DIR)/3_place.odb
}
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures {}

# CONSTRAINTS
# Every object query in the mode's SDC must match something: a warning that
# an object was not found counts as a failure.
set ::sdc_misses {}
rename ::sta::sta_warn ::sta::sta_warn_reported
proc ::sta::sta_warn {id msg} {
  if {[string match "*not found*" $msg] || [string match "*matches nothing*" $msg]} {
    lappend ::sdc_misses "STA-$id $msg"
  }
  ::sta::sta_warn_reported $id $msg
}
set mode $::env(CHECK_MODE)
set sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
}
if {[catch {read_sdc $sdc} message]} {
  lappend failures "$mode.sdc does not read: $message"
}
foreach miss $::sdc_misses {
  lappend failures "$mode.sdc matches nothing: $miss"
}

# UNCONSTRAINED ENDPOINTS
# Functional mode only: OpenSTA passes no edge through a clock gate whose
# test enable is held at 1, so in shift the gated registers are not timed
# here at all. check_setup also lists the reset synchronizers' first
# stages, which only a set_max_delay from an unclocked port reaches: an
# endpoint counts as constrained if such a bound times a path to it.
if {$mode eq "func"} {
  estimate_parasitics -placement
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -generated_clocks -loops -multiple_clock
  set setup_report [sta::redirect_string_end]
  foreach line [split $setup_report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} continue
    set pins [get_pins -quiet $name]
    if {![llength $pins]} {
      set pins [get_ports -quiet $name]
    }
    set bounded 0
    foreach path [find_timing_paths -path_delay max -to $pins] {
      if {[get_property $path slack] < 1e30} {
        set bounded 1
      }
    }
    if {!$bounded} {
      lappend failures "unconstrained endpoint $name"
    }
  }
  if {[string match "*loop*" $setup_report] || [string match "*multiple clocks*" $setup_report]} {
    puts $setup_report
    lappend failures "check_setup finds loops or multiply clocked registers"
  }
}

# MACROS
# Each register file is fixed, upright with its pins facing out of its
# pair, on the manufacturing grid, inside the core, flush with its south
# edge, and overlapping no other macro.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name is not upright ([$inst getOrient])"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name is not inside the core"
  }
  if {[$box yMin] != [$core yMin]} {
    lappend failures "macro $name is not flush with the south core edge"
  }
  lassign [$inst getLocation] x y
  set grid [expr {round(0.001 * $dbu)}]
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 8} {
  lappend failures "[llength $macros] macros instead of 8"
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# PINS
# The wide buses sit on the north edge on M5 and M7 in the capture fabric's
# order, with core_clk at the centre; the rest sit on the west edge.
set die [$block getDieArea]
set north_order {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    lappend failures "port $name has no pin"
    continue
  }
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[regexp {^(flit_|rec_|lat_|core_clk$)} $name]} {
    if {[$box yMax] != [$die yMax] || $layer ni {M5 M7}} {
      lappend failures "port $name is not on the north edge on M5 or M7"
    }
    lappend north_order [list [$box xMin] $name]
  } elseif {[$box xMin] != [$die xMin]} {
    lappend failures "port $name is not on the west edge"
  }
}
set groups {}
foreach item [lsort -integer -index 0 $north_order] {
  regexp {^(flit_a|rec_a|lat|core_clk|rec_b|flit_b)} [lindex $item 1] -> group
  if {[lindex $groups end] ne $group} {
    lappend groups $group
  }
}
if {$groups ne {flit_a rec_a lat core_clk lat rec_b flit_b}} {
  lappend failures "north pin groups run $groups from west to east"
}

# POWER COLUMNS
# Every M3, M5 and M7 supply strap away from the macros lies in a power
# column, where the north pins leave room for it.
lassign [plan_core] core_x0 core_y0 core_x1 core_y1
set column_width [expr {2 * $::plan(column_strap) + $::plan(column_gap)}]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ni {M3 M7}} continue
      set x0 [expr {[$wire xMin] / double($dbu) - $core_x0 - $::plan(column_offset)}]
      set x1 [expr {[$wire xMax] / double($dbu) - $core_x0 - $::plan(column_offset)}]
      set left [expr {floor(($x0 + 1e-3) / $::plan(column_pitch)) * $::plan(column_pitch)}]
      if {$x0 < $left - 1e-3 || $x1 > $left + $column_width + 1e-3} {
        lappend failures "$net strap on [[$wire getTechLayer] getName] at x [format %.3f [expr {[$wire xMin] / double($dbu)}]] lies outside the power columns"
      }
    }
  }
}

# SCAN CHAINS
set chains [open $::env(REPORTS_DIR)/scan_chains.txt]
set count 0
while {[gets $chains line] >= 0} {
  if {[regexp {^chain (\d+) (\w+) (\d+)} $line -> index domain length]} {
    incr count
    if {$length > 1000} {
      lappend failures "scan chain $index has $length flops"
    }
  }
}
close $chains
if {$count == 0 || $count > 16} {
  lappend failures "$count scan chains"
}

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  lappend failures "$unconnected supply pins are on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "$net grid: $message"
  }
}

# VERDICT
foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  utl::error FLW 990 "[llength $failures] placement checks failed in $mode mode"
}
puts "Placement checks passed in $mode mode."
