source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set db [ord::get_db]

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the trunk and the
# trees run mostly on M5 at 19 ohm/um.
set_wire_rc -clock -layer M5

# SCAN ENABLE AND SCAN MODE
# Case analysis holds scan_en and scan_mode in both modes, so placement
# repair skipped both nets. scan_en would keep its 10,000 scan flop and
# clock gate pins on the port, and the scan_mode wire from the west edge to
# the core clock mux broke the slew limit at the mux select (runs r03 and
# r04). Buffers inserted on these nets before global placement are removed
# there with the rest, so their trees are built here, with the case lifted
# for the repair alone.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# TRUNK CELLS
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set branch_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set ungated_master [$db findMaster BUFx4_ASAP7_75t_SL]

proc tap_xy {tap} {
  foreach {name fx fy} $::plan(trunk_taps) {
    if {$name eq $tap} {
      lassign [plan_point $fx $fy] x y
      return [list [expr {round($x / 0.054) * 0.054}] [expr {round($y / 0.27) * 0.27}]]
    }
  }
  utl::error FLW 1001 "no trunk tap $tap in the plan"
}

# Creates a buffer centred on a point of a row, with its input on one net
# and its output on a new net. The buffer's name adds _buffer to the net's,
# because a net and an instance of one name make SPEF nodes ambiguous.
proc trunk_buffer {name master x y status input_net} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {[$master getWidth] / double($dbu)}]
  set x [expr {round(($x - $width / 2) / 0.054) * 0.054}]
  set y [expr {round($y / 0.27) * 0.27}]
  set inst [odb::dbInst_create $block $master ${name}_buffer]
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == round($y * $dbu)} {
      $inst setOrient [$row getOrient]
    }
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus $status

  # The tap's reservation has served once its buffer stands there
  set box [$inst getBBox]
  foreach blockage [$block getBlockages] {
    set reserved [$blockage getBBox]
    if {![$blockage isSoft] && [$reserved xMin] < [$box xMax] && [$box xMin] < [$reserved xMax] &&
        [$reserved yMin] < [$box yMax] && [$box yMin] < [$reserved yMax]} {
      odb::dbBlockage_destroy $blockage
    }
  }
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block $name]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  utl::info FLW 1002 [format "%s (%s) at (%.3f, %.3f)" [$inst getName] [$master getName] $x $y]
  return $output_net
}

# CLOCK ROOT
lassign $::plan(clock_root) root_fx root_fy mux
set root_net ""
foreach cell [get_cells $mux/*] {
  set inst [$block findInst [get_full_name $cell]]
  if {[string match AO22* [[$inst getMaster] getName]]} {
    set root_net [[$inst findITerm Y] getNet]
  }
}
if {$root_net eq ""} {
  utl::error FLW 1003 "no clock select cell under $mux"
}
set root_loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend root_loads $iterm
  }
}

# SCAN CLOCK ROUTE
# scan_clk enters on the west edge, and placement buffered its way to the
# core clock mux at the north centre as data: two BUFx2 cells and a slow
# edge at the mux, 111 ps at FF (run r05). In shift that stretch is common
# to every core register, but the port delays' reference register gets no
# reconvergence credit over it, so its derated spread counted against hold
# at every port and put about three more buffers on each flit input. Three
# branch cells now carry it, evenly spaced from the APB clock mux, which
# shares the port's net, to the core clock mux.
set mux_cell [$block findInst [get_full_name [get_cells $mux/u_select]]]
set apb_cell [$block findInst [get_full_name [get_cells u_apb_clock_mux/u_select]]]
set scan_input [$mux_cell findITerm B1]
set scan_source [[$apb_cell findITerm B1] getNet]
set old_net [$scan_input getNet]
$scan_input disconnect
lassign [$apb_cell getLocation] start_x start_y
lassign [$mux_cell getLocation] end_x end_y
set scan_net $scan_source
for {set step 1} {$step <= 3} {incr step} {
  set x [expr {($start_x + ($end_x - $start_x) * $step / 3.0) / $dbu - ($step == 3 ? 1.5 : 0)}]
  set y [expr {($start_y + ($end_y - $start_y) * $step / 3.0) / $dbu}]
  set inst [odb::dbInst_create $block $branch_master scan_clock_route_${step}_buffer]
  $inst setLocation [expr {round(round($x / 0.054) * 0.054 * $dbu)}] [expr {round(round($y / 0.27) * 0.27 * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $scan_net
  set scan_net [odb::dbNet_create $block scan_clock_route_$step]
  [$inst findITerm Y] connect $scan_net
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  $inst setDoNotTouch 1
}
$scan_input connect $scan_net

# Buffers that fed only the core clock mux's scan input go
while {$old_net ne "NULL" && $old_net ne $scan_source && [llength [$old_net getITerms]] == 1} {
  set driver [[lindex [$old_net getITerms] 0] getInst]
  set next [[$driver findITerm A] getNet]
  utl::info FLW 1008 "[$driver getName] removed from the scan clock route"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $old_net
  set old_net $next
}

# TRUNK
# Two buffers at the reserved taps carry the clock from the mux south to
# the block centre. Seven branch buffers, five to the regional gates and two
# to the ungated taps, stand at the middle of their branch, so that no
# branch wire is longer than about 41 um. The branches are not matched. They
# run 18 to 82 um from the centre, and the gate arrivals follow at about
# 0.26 ps/um at SS, which takes about 17 ps of the 30 ps window (trunk
# report). The tap positions of the plan bound the longest branch.
lassign [tap_xy trunk_north] x y
set north_net [trunk_buffer clock_trunk_north $trunk_master $x $y FIRM $root_net]
lassign [tap_xy trunk_centre] centre_x centre_y
set centre_net [trunk_buffer clock_trunk_centre $trunk_master $centre_x $centre_y FIRM $north_net]

set ungated_taps [lsearch -all -inline -glob [lmap {name fx fy} $::plan(trunk_taps) {set name}] ungated*]
set branch_nets [dict create]
foreach branch [concat [dict keys $::plan(trunk_gates)] $ungated_taps] {
  lassign [tap_xy $branch] x y
  set middle_x [expr {($centre_x + $x) / 2}]
  set middle_y [expr {($centre_y + $y) / 2}]
  dict set branch_nets $branch [trunk_buffer clock_branch_$branch $branch_master $middle_x $middle_y PLACED $centre_net]
}

# REGIONAL GATES
foreach {tap gate} $::plan(trunk_gates) {
  set cell [get_cells $gate/*]
  set inst [$block findInst [get_full_name $cell]]
  set clock_pin [$inst findITerm CLK]
  if {[$clock_pin getNet] ne $root_net} {
    utl::error FLW 1004 "$gate is not clocked from $mux"
  }
  $clock_pin disconnect
  $clock_pin connect [dict get $branch_nets $tap]
}

# UNGATED LEAVES
# Every other load of the mux moves behind the nearer ungated tap buffer.
set ungated_nets {}
foreach tap $ungated_taps {
  lassign [tap_xy $tap] x y
  lappend ungated_nets [list $x $y [trunk_buffer clock_$tap $ungated_master $x $y FIRM [dict get $branch_nets $tap]]]
}
foreach iterm $root_loads {
  if {[$iterm getNet] ne $root_net} continue
  if {[[$iterm getInst] getName] eq "clock_trunk_north_buffer"} continue
  lassign [[$iterm getInst] getLocation] x y
  set nearest ""
  foreach entry $ungated_nets {
    lassign $entry tap_x tap_y net
    set distance [expr {abs($x / double($dbu) - $tap_x) + abs($y / double($dbu) - $tap_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $net
      set best $distance
    }
  }
  $iterm disconnect
  $iterm connect $nearest
}
foreach entry $ungated_nets {
  set net [lindex $entry 2]
  utl::info FLW 1005 "[expr {[llength [$net getITerms]] - 1}] free-running clock pins on [$net getName]"
}

# REGISTER FILE PORT GATES
# The tree builder would put the register file port gates on a tree of
# their own, balanced apart from the flops. They leave their region's net
# here, and clock_timing.tcl hangs each one on the register tree.
set ::sram_port_gates {}
set port_gate_master [$db findMaster ICGx5_ASAP7_75t_R]
foreach {tap gate} $::plan(trunk_gates) {
  set inst [$block findInst [get_full_name [get_cells $gate/*]]]
  set region_net [[$inst findITerm GCLK] getNet]
  foreach iterm [$region_net getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match ICG* [[$load getMaster] getName]]} continue
    lappend ::sram_port_gates [$load getName] [$region_net getName]
    $iterm disconnect
    # A macro clock pin loads its gate with 25 fF, which the x1 gate of
    # the wrapper drives with a 400 ps edge.
    $load swapMaster $port_gate_master
  }
}
utl::info FLW 1007 "[expr {[llength $::sram_port_gates] / 2}] register file port gates held out of the trees"

# TREES
# A tree is built on each regional gate's output, on the ungated leaves
# and on the APB and timestamp clocks, and nowhere else: the trunk above
# stays as placed.
set tree_nets [lmap entry $ungated_nets {[lindex $entry 2] getName}]
foreach {tap gate} $::plan(trunk_gates) {
  set inst [$block findInst [get_full_name [get_cells $gate/*]]]
  lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
}
foreach domain {apb ts} {
  foreach cell [get_cells u_${domain}_clock_mux/*] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match AO22* [[$inst getMaster] getName]]} {
      lappend tree_nets [[[$inst findITerm Y] getNet] getName]
    }
  }
}
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -sink_clustering_enable \
  -buf_list $::env(CTS_BUF_LIST) -root_buf [lindex $::env(CTS_BUF_LIST) end]]
utl::info FLW 1006 "Clock trees on [join $tree_nets {, }]"
