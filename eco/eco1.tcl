source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/route.tcl
source [file join [file dirname [file normalize [info script]]] route_clear.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use $::env(DONT_USE_CELLS)

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# REGISTERS BY RTL NAME
# The table names a register by its RTL name, without the escapes and the
# mapped suffix that the database name carries.
proc rtl_name {name} {
  set plain [string map {\\ {}} $name]
  return [lindex [split $plain $] 0]
}

set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict set registers [rtl_name [$inst getName]] $inst
  }
}

# The flat database keeps the synthesized hierarchy as empty module
# instances, and the SPEF reader finds an instance through them. A new
# register below a new instance (u_control/u_freeze_sync) gets its module
# instance, made as the frozen ones are.
proc module_scope {name} {
  set block [ord::get_db_block]
  set parent [$block getTopModule]
  set path {}
  foreach level [lrange [split $name /] 0 end-1] {
    lappend path $level
    set hierarchical [join $path /]
    set found NULL
    foreach modinst [$block getModInsts] {
      if {[$modinst getHierarchicalName] eq $hierarchical} {
        set found $modinst
      }
    }
    if {$found eq "NULL"} {
      global scopes
      set module [odb::dbModule_create $block [dict get $scopes $hierarchical]]
      set found [odb::dbModInst_create $parent $module $level]
      utl::info FLW 1311 "module instance $hierarchical added"
    }
    set parent [$found getMaster]
  }
}

proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    utl::error FLW 1301 "register $name of the patch table is not in the database"
  }
  return [dict get $registers $name]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# PATCH TABLE
set channel [open $::env(ECO_TABLE)]
set table [split [string trim [read $channel]] "\n"]
close $channel

remove_fillers
global_route -start_incremental

set nets [dict create]
set touched [dict create]
set added {}
set anchors [dict create]
set peers [dict create]
set clock_of [dict create]
set drives {}
set scopes [dict create]
set reclocked {}
set constants [dict create]
set tie_users [dict create]
set ties 0

proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] $net
  }
}

foreach line $table {
  set fields [split $line " "]
  set kind [lindex $fields 0]
  switch $kind {
    leaf_register {
      lassign $fields kind reference name pin
      set net [[[register $name] findITerm $pin] getNet]
      dict set nets $reference $net
    }
    leaf_net {
      set reference [lindex $fields 1]
      set found NULL
      set names [lrange $fields 2 end]
      set readers [lsearch -all -inline -glob $names pin:*]
      foreach name [concat $readers [lsearch -all -inline -not -glob $names pin:*]] {
        if {$found ne "NULL"} {
          break
        }
        if {[regexp {^pin:(.*):(\w+)$} $name -> cell pin]} {
          foreach candidate [list $cell [string map {[ \\[ ] \\]} $cell]] {
            set inst [$block findInst $candidate]
            if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL" && $found eq "NULL"} {
              set found [[$inst findITerm $pin] getNet]
            }
          }
          continue
        }
        foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
          if {$found eq "NULL"} {
            set found [$block findNet $candidate]
          }
        }
      }
      if {$found eq "NULL"} {
        utl::error FLW 1302 "no net of the database is named or read as [lrange $fields 2 end]"
      }
      dict set nets $reference $found
    }
    leaf_constant {
      # A constant that another instance ties inside: the copied gates
      # get a tie cell of their own, as the frozen netlist has one per use.
      lassign $fields kind reference value
      dict set constants $reference $value
    }
    net {
      set reference [lindex $fields 1]
      dict set nets $reference [odb::dbNet_create $block [string range $reference 4 end]]
    }
    cell {
      lassign $fields kind name master
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      lappend added $inst
    }
    register {
      # Synthesis maps to DFFHQN, which has no scan input: the scan flop
      # of the same drive and Vt takes its place, as in the frozen flow.
      lassign $fields kind name master clock
      module_scope $name
      regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt
      set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
      lappend added $inst
      dict set clock_of $name $clock
    }
    pin {
      lassign $fields kind name pin reference
      if {[dict exists $constants $reference]} {
        incr ties
        set tie [odb::dbInst_create $block [$db findMaster [expr {[dict get $constants $reference] ? \
          "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]] "u_control/eco1_tie$ties"]
        set net [odb::dbNet_create $block "u_control/eco1_tie_net$ties"]
        [lindex [$tie getITerms] [lsearch -exact [lmap iterm [$tie getITerms] {$iterm isOutputSignal}] 1]] connect $net
        lappend added $tie
        dict set tie_users [$tie getName] $name
      } else {
        set net [dict get $nets $reference]
      }
      [[$block findInst $name] findITerm $pin] connect $net
      touch $net
    }
    anchor {
      dict set anchors [lindex $fields 1] [lrange $fields 2 end]
    }
    scope {
      lassign $fields kind path module
      dict set scopes $path $module
    }
    peer {
      lassign $fields kind clock name
      dict lappend peers $clock $name
    }
    drive {
      lassign $fields kind name reference
      lappend drives [register $name] [dict get $nets $reference]
    }
    clock {
      lassign $fields kind name clock
      lappend reclocked [register $name] $clock
    }
    default {
      utl::error FLW 1303 "unknown line in the patch table: $line"
    }
  }
}

# CHANGED REGISTERS
# Each changed register takes its new cone, and the old cone goes once it
# drives nothing.
set old_nets {}
foreach {inst net} $drives {
  set iterm [$inst findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
  lappend old_nets $old
}

proc has_loads {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return [expr {[llength [$net getBTerms]] > 0}]
}

set removed {}
set queue $old_nets
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[has_loads $net]} {
    touch $net
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [[$driver getMaster] isSequential] || [$driver isDoNotTouch]} {
    touch $net
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL" && ![$input isSpecial]} {
      lappend queue $input
    }
  }
  lappend removed [$driver getName]
  dict unset touched [$net getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
foreach {name net} $touched {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}

# PLACEMENT
# A new cell starts at the centre of the registers that its cone serves,
# or, where it serves only new registers, of the registers that it reads.
proc centre {names} {
  set x 0
  set y 0
  set count 0
  foreach name $names {
    set box [[register $name] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set start [dict create]
foreach inst $added {
  set name [$inst getName]
  set anchor_name $name
  if {[dict exists $tie_users $name]} {
    set anchor_name [dict get $tie_users $name]
  }
  set place [centre [dict get $anchors $anchor_name]]
  if {$place eq {}} {
    utl::error FLW 1304 "$name has no register to be placed by"
  }
  dict set start $name $place
}

# CLOCK AND SCAN ENABLE
# A new flop takes the clock leaf and the scan enable net of the nearest
# flop of its clock in the instance, so it joins that flop's region gate.
set chain_file $::env(ECO_SCAN_IN)
set channel [open $chain_file]
set chains [split [string trim [read $channel]] "\n"]
close $channel

set order {}
set lengths [dict create]
set chain_of [dict create]
foreach line $chains {
  if {[regexp {^chain (\d+) (\S+) (\d+) (\S+)$} $line -> number name length mode]} {
    set current $number
    dict set lengths $number [list $name $length $mode]
    continue
  }
  set flop [string trim $line]
  dict lappend order $current $flop
  dict set chain_of $flop $current
}
set tails {}
dict for {number flops} $order {
  lappend tails [rtl_name [lindex $flops end]]
}

# A flop that ends a chain is no neighbour, so that no new flop (a
# synchronizer's first stage, say) ends a chain.
proc nearest_peer {clock x y {skip {}}} {
  global peers
  set best NULL
  set best_distance 0
  foreach peer [dict get $peers $clock] {
    if {$peer in $skip} {
      continue
    }
    set candidate [register $peer]
    set location [$candidate getLocation]
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

set neighbours [dict create]
foreach inst $added {
  set name [$inst getName]
  if {![dict exists $clock_of $name]} {
    continue
  }
  lassign [dict get $start $name] x y
  set best [nearest_peer [dict get $clock_of $name] $x $y $tails]
  foreach pin {CLK SE} {
    set net [[$best findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  dict set neighbours $name $best
}

# A register whose clock changes moves to the nearest leaf of its new clock
foreach {inst clock} $reclocked {
  lassign [$inst getLocation] x y
  set iterm [$inst findITerm CLK]
  touch [$iterm getNet]
  $iterm disconnect
  set net [[[nearest_peer $clock $x $y] findITerm CLK] getNet]
  $iterm connect $net
  touch $net
  utl::info FLW 1310 "[$inst getName] moves to clock net [$net getName]"
}

foreach inst $added {
  lassign [dict get $start [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# SCAN CHAINS
# A new flop follows its clock neighbour in that neighbour's chain, and the
# chain file is written again with the new order and length.

dict for {name neighbour} $neighbours {
  set previous [$neighbour getName]
  if {![dict exists $chain_of $previous]} {
    utl::error FLW 1305 "$previous, the neighbour of $name, is in no scan chain"
  }
  set number [dict get $chain_of $previous]
  set flops [dict get $order $number]
  set index [lsearch -exact $flops $previous]
  set inst [$block findInst $name]
  if {$index == [llength $flops] - 1} {
    utl::error FLW 1306 "$previous ends chain $number: a new flop is not placed at a chain end"
  }
  set next [$block findInst [lindex $flops [expr {$index + 1}]]]
  set input [[$next findITerm SI] getNet]
  [$inst findITerm SI] connect $input
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect [[$inst findITerm QN] getNet]
  touch $input
  touch [[$inst findITerm QN] getNet]
  dict set order $number [linsert $flops [expr {$index + 1}] $name]
  dict set chain_of $name $number
  lassign [dict get $lengths $number] chain_name length mode
  dict set lengths $number [list $chain_name [expr {$length + 1}] $mode]
  utl::info FLW 1307 "$name joins chain $number ($chain_name) after $previous, length [expr {$length + 1}]"
}

set channel [open $::env(ECO_SCAN_OUT) w]
foreach number [lsort -integer [dict keys $lengths]] {
  lassign [dict get $lengths $number] chain_name length mode
  puts $channel "chain $number $chain_name $length $mode"
  foreach flop [dict get $order $number] {
    puts $channel "  $flop"
  }
}
close $channel

# REPAIR
# Slew, capacitance, setup and hold, with the frozen flow's margins. The
# old cells stay locked, so only new and repair cells move.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
  }
}
repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
repair_timing -setup -hold -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    dict set changed $name 1
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    dict set changed $name 1
  }
}

# REROUTE
# Every net with an added, removed or moved pin loses its wires and is
# routed again, and so does every net that the clear file names. No other
# net is touched.
foreach name [dict keys $changed] {
  foreach iterm [[$block findInst $name] getITerms] {
    touch [$iterm getNet]
  }
}
set cleared [cleared_nets]
foreach net $cleared {
  touch $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set resized 0
set moved 0
set new_cells 0
dict for {name flag} $changed {
  if {![dict exists $before $name]} {
    incr new_cells
  } elseif {[lindex [dict get $before $name] 0] ne [[[$block findInst $name] getMaster] getName]} {
    incr resized
  } else {
    incr moved
  }
}
utl::info FLW 1308 "[expr {[llength $drives] / 2}] registers take new cones, [llength $removed] cells removed, $new_cells cells added, $resized resized, $moved moved, [llength $cleared] cleared, [dict size $touched] nets rerouted"
set channel [open $::env(ECO_CELLS) w]
foreach name [lsort $removed] {
  puts $channel "removed $name"
}
foreach name [lsort [dict keys $changed]] {
  puts $channel "changed $name"
}
close $channel
global_route -end_incremental
route_or_clear $::env(REPORTS_DIR)/eco1_route_drc.rpt
filler_placement $::env(FILL_CELLS)

# SUPPLIES
# global_connect passes over dont-touch cells: their flag is lifted while
# the rules are applied, as in the frozen flow's ECO round.
set untouchable {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend untouchable $inst
  }
}
global_connect
foreach inst $untouchable {
  $inst setDoNotTouch 1
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 1309 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
check_placement
write_db $::env(ECO_OUTPUT)
