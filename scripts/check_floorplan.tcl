# RESULTS
set counts [dict create PASS 0 FAIL 0 PENDING 0]

proc result {verdict name figure {reason ""}} {
  dict incr ::counts $verdict
  puts [string trimright "$verdict $name $figure $reason"]
}

proc hold {name ok figure reason} {
  if {$ok} {
    result PASS $name $figure
  } else {
    result FAIL $name $figure $reason
  }
}

proc finish {} {
  set passed [dict get $::counts PASS]
  set failed [dict get $::counts FAIL]
  set pending [dict get $::counts PENDING]
  if {$failed} {
    set verdict FAIL
  } elseif {$pending} {
    set verdict "NOT PASSED"
  } else {
    set verdict PASS
  }
  puts "SUMMARY $verdict: $passed passed, $failed failed, $pending pending (pending counts as not passed)"
  exit [expr {$failed ? 1 : ($pending ? 2 : 0)}]
}

proc env_value {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc lookup {values key default} {
  if {[dict exists $values $key]} {
    return [dict get $values $key]
  }
  return $default
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Reads a database of its own, so that two can be open at once
proc open_block {path} {
  if {$path eq "" || ![file readable $path]} {
    return ""
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path}] || [$db getChip] eq "NULL"} {
    return ""
  }
  return [[$db getChip] getBlock]
}

# Standard cells without well taps and fillers, and macros
proc cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [$master isFiller]} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

# INPUTS
# STAGE says whether the chains should be stitched yet: floorplan and
# placed_unstitched precede stitching, placed follows it.
set odb_path [env_value ODB]
set floorplan_path [env_value FLOORPLAN_ODB]
set config [env_value FLOW_CONFIG]
set stage [env_value STAGE placed]
hold stage [expr {$stage in {floorplan placed_unstitched placed}}] $stage "not one of floorplan, placed_unstitched, placed"
if {$stage ni {floorplan placed_unstitched}} {
  set stage placed
}
if {$stage eq "floorplan" && $floorplan_path eq ""} {
  set floorplan_path $odb_path
}

set block [open_block $odb_path]
if {$block eq ""} {
  result FAIL database "'$odb_path'" "missing or unreadable (set ODB)"
  finish
}
result PASS database "$odb_path ([llength [$block getInsts]] instances, stage $stage)"
set tech [[$block getDataBase] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# FLOW SETTINGS
# The routing layers are read as ORFS resolves them from the flow's
# configuration, platform defaults included, and the floorplan plan from
# the flow's own setup script.
set settings [dict create]
if {$config eq "" || ![file readable $config] || ![info exists ::env(FLOW_HOME)]} {
  result FAIL settings "'$config'" "flow configuration or FLOW_HOME missing (set FLOW_CONFIG)"
} elseif {[catch {exec make --no-print-directory -C $::env(FLOW_HOME) DESIGN_CONFIG=[file normalize $config] \
            WORK_HOME=[file normalize [env_value CHECKS_DIR build/checks]] \
            print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER print-FLOW_DIR} output]} {
  result FAIL settings $config "ORFS cannot read it: [lindex [split $output \n] 0]"
} else {
  foreach line [split $output \n] {
    if {[regexp {^(\w+): (.*)$} $line -> name value]} {
      dict set settings $name [string trim $value]
    }
  }
  result PASS settings "$config read through ORFS"
}

array unset ::plan
set setup_path [file join [lookup $settings FLOW_DIR ""] setup.tcl]
hold settings_plan [expr {[file readable $setup_path] && ![catch {source $setup_path}]}] "'$setup_path'" \
  "the flow's setup script is missing or fails"

proc plan_value {name} {
  if {![info exists ::plan($name)] || ![string is double -strict [lindex $::plan($name) 0]]} {
    return ""
  }
  return $::plan($name)
}

# Signals on M1 to M7, and M7 itself for the north pins
set levels {}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  set layer [$tech findLayer [lookup $settings $name ""]]
  lappend levels [expr {$layer eq "NULL" ? 0 : [$layer getRoutingLevel]}]
}
lassign $levels min_level max_level
hold settings_routing_layers [expr {$min_level >= 1 && $min_level <= $max_level && $max_level == 7}] \
  "[lookup $settings MIN_ROUTING_LAYER unset]..[lookup $settings MAX_ROUTING_LAYER unset] target M1..M7 with M7 top" \
  "signals must stay on M1 to M7, and the north pins need M7"

set value [plan_value utilization]
hold settings_utilization [expr {$value ne "" && abs($value - 0.53) < 1e-6}] "'$value' target 0.53" "not the starting utilization"
set value [plan_value aspect]
hold settings_aspect [expr {$value ne "" && abs($value - 2.0) < 1e-6}] "'$value' target 2.0" "not a 2:1 outline"
set value [plan_value macro_channel]
hold settings_macro_channel [expr {$value ne "" && $value >= 6.0}] "'$value' um target >= 6.0" "channel too narrow"
set value [plan_value column_keep]
hold settings_column_keep [expr {$value ne "" && $value >= 0.2}] "'$value' um target >= 0.2" \
  "north pins too close to the power columns"
set value [expr {[info exists ::plan(macro_pairs)] ? [join $::plan(macro_pairs) " "] : ""}]
set ok [expr {[llength $value] == 8}]
foreach {name fraction} $value {group target} {cache_a 0.2 tag_a 0.4 tag_b 0.6 cache_b 0.8} {
  if {$name ne $group || ![string is double -strict $fraction] || abs($fraction - $target) > 1e-6} {
    set ok 0
  }
}
hold settings_macro_pairs $ok "{$value} target cache_a 0.2 tag_a 0.4 tag_b 0.6 cache_b 0.8" "pair order or position differs"

# ROUTING LAYERS
set levels [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer]]
hold routing_layers_database [expr {[lindex $levels 0] == $min_level && [lindex $levels 1] == $max_level && $max_level}] \
  "M[lindex $levels 0]..M[lindex $levels 1] target the settings' M$min_level..M$max_level" "database disagrees with the settings"

# M8 and M9 carry power only
set power_shapes 0
set signal_shapes {}
foreach net [$block getNets] {
  set power [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getRoutingLevel] < 8} continue
      if {$power} {
        incr power_shapes
      } else {
        lappend signal_shapes [$net getName]
      }
    }
  }
  # A routed database's signal wires are read shape by shape
  set wire [$net getWire]
  if {!$power && $wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set layer [odb::dbWirePathShape_layer_get $path_shape]
        if {[$layer getRoutingLevel] >= 8 || ([$layer getType] eq "CUT" && [$layer getName] in {V7 V8 V9})} {
          lappend signal_shapes "[$net getName] on [$layer getName]"
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level < 1 || $level > 7} {
        lappend signal_shapes "[$bterm getName] pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
hold routing_m8_m9 [expr {$power_shapes > 0 && ![llength $signal_shapes]}] \
  "$power_shapes supply shapes, [llength $signal_shapes] signal shapes or pins above M7, target 0" \
  "[lrange $signal_shapes 0 2]"

# OUTLINE
foreach {name box} [list die $die core $core] {
  set ratio [expr {[$box dx] / double([$box dy])}]
  hold outline_$name [expr {abs($ratio / 2.0 - 1) <= 0.01}] \
    [format "%.2f x %.2f um, ratio %.4f target 2.0 +-1%%" [um [$box dx]] [um [$box dy]] $ratio] \
    "not a 2:1 rectangle with its long edge north"
}

# UTILIZATION
# Cells and macros over the core, held at the floorplan, where the outline
# was sized from them. One point either way takes in the flow's rounding up
# to whole rows and the sizing and tie repair of the floorplan stage
# (about 2% of the cell area).
set floorplan_block [expr {$floorplan_path eq $odb_path ? $block : [open_block $floorplan_path]}]
if {$floorplan_block eq ""} {
  result FAIL utilization_floorplan "'$floorplan_path'" "no floorplan database (set FLOORPLAN_ODB)"
} else {
  set box [$floorplan_block getCoreArea]
  set percent [expr {100 * [cell_area $floorplan_block] / ([um [$box dx]] * [um [$box dy]])}]
  hold utilization_floorplan [expr {abs($percent - 53) <= 1.0}] [format "%.2f%% target 53 +-1" $percent] \
    "off the starting utilization"
}
set percent [expr {100 * [cell_area $block] / ([um [$core dx]] * [um [$core dy]])}]
puts [format "INFO utilization_database %.2f%% (reported, not held)" $percent]

# MACROS
set macros {}
set others {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend macros $inst
  } else {
    lappend others [$inst getName]
  }
}
hold macro_count [expr {[llength $macros] == 8 && ![llength $others]}] \
  "[llength $macros] fakeregfile_128x64, [llength $others] other blocks, target 8 and 0" "wrong macro set"

# The pin side is the macro edge nearest the middle of its signal pins, as
# placed, so every orientation is read the same way.
set outside {}
set lifted {}
set turned {}
set facing [dict create]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend outside $name
  }
  if {[$box yMin] != [$core yMin]} {
    lappend lifted "$name at [format %.3f [um [expr {[$box yMin] - [$core yMin]}]]] um"
  }
  if {[$inst getOrient] ni {R0 MY} || [$box getDY] <= [$box getDX]} {
    lappend turned "$name [$inst getOrient]"
  }
  set x 0.0
  set y 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set pin [$iterm getBBox]
    set x [expr {$x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set y [expr {$y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr pins
  }
  set x [expr {$x / max($pins, 1)}]
  set y [expr {$y / max($pins, 1)}]
  set sides [list west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
               south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  dict set facing $name [lindex [lsort -real -stride 2 -index 1 $sides] 0]
}
hold macro_inside_core [expr {[llength $macros] && ![llength $outside]}] "[llength $outside] outside, target 0" "$outside"
hold macro_south_flush [expr {[llength $macros] && ![llength $lifted]}] "[llength $lifted] off the south core edge, target 0" \
  "[lrange $lifted 0 1]"
hold macro_upright [expr {[llength $macros] && ![llength $turned]}] "[llength $turned] not R0 or MY with the long side vertical, target 0" \
  "[lrange $turned 0 1]"

# Pairs west to east: back to back within one site, pins outward
set ordered [lsort -integer -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
set pair_faults {}
set fractions {}
set members {}
foreach {west east} $ordered {
  if {$east eq ""} break
  set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  set sides "[dict get $facing [$west getName]] [dict get $facing [$east getName]]"
  if {$gap < 0 || $gap > 0.054 || $sides ne "west east"} {
    lappend pair_faults [format "%s: gap %.3f um, pins %s" [$west getName] $gap $sides]
  }
  set centre [expr {([[$west getBBox] xMin] + [[$east getBBox] xMax]) / 2.0}]
  lappend fractions [format %.3f [expr {($centre - [$core xMin]) / [$core dx]}]]
  lappend members [list [string map {\\ ""} [$west getName]] [string map {\\ ""} [$east getName]]]
}
hold macro_pairs [expr {[llength $fractions] == 4 && ![llength $pair_faults]}] \
  "[llength $fractions] pairs, [llength $pair_faults] not back to back with pins facing west and east, target 4 and 0" \
  "[lrange $pair_faults 0 1]"

# One percent of the width is about 2 um, a fifth of the logic between
# neighbouring channels.
set worst 0.0
foreach fraction $fractions target {0.2 0.4 0.6 0.8} {
  if {$fraction eq "" || $target eq ""} {
    set worst 1.0
    continue
  }
  set worst [expr {max($worst, abs($fraction - $target))}]
}
hold macro_pair_centres [expr {$worst <= 0.01}] "{$fractions} of the core width, target 0.2 0.4 0.6 0.8 +-0.01" \
  "a pair is off its position"

# Cache A west, tag tables A then B in the middle, cache B east; table
# index 0 of the tag tracker is table A.
set misplaced {}
foreach pair $members pattern {u_direction_a/* u_tag/g_table?0?.* u_tag/g_table?1?.* u_direction_b/*} {
  foreach name $pair {
    if {$pattern eq "" || ![string match $pattern $name]} {
      lappend misplaced "$name in the pair for $pattern"
    }
  }
}
hold macro_assignment [expr {[llength $members] == 4 && ![llength $misplaced]}] \
  "[llength $misplaced] macros in the wrong pair, target 0" "[lrange $misplaced 0 1]"

# KEEP-OUTS
# The channel on each pin side must be covered, over the macro's height,
# by a placement blockage or the macro's halo, and hold no other macro.
set narrowest 1e9
set channel_faults {}
foreach inst $macros {
  set box [$inst getBBox]
  set side [dict get $facing [$inst getName]]
  if {$side ni {west east}} {
    lappend channel_faults "[$inst getName] pins face $side"
    continue
  }
  set edge [expr {$side eq "west" ? [$box xMin] : [$box xMax]}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set keep [$blockage getBBox]
    if {[$keep yMin] > [$box yMin] || [$keep yMax] < [$box yMax] || [$keep xMin] > $edge || [$keep xMax] < $edge} continue
    set covered [expr {max($covered, $side eq "west" ? $edge - [$keep xMin] : [$keep xMax] - $edge)}]
  }
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set covered [expr {max($covered, $side eq "west" ? [$halo xMin] : [$halo xMax])}]
  }
  set free [expr {$side eq "west" ? $edge - [$core xMin] : [$core xMax] - $edge}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
    if {$side eq "west" && [$other_box xMax] <= $edge} {
      set free [expr {min($free, $edge - [$other_box xMax])}]
    } elseif {$side eq "east" && [$other_box xMin] >= $edge} {
      set free [expr {min($free, [$other_box xMin] - $edge)}]
    }
  }
  set width [um [expr {min($covered, $free)}]]
  set narrowest [expr {min($narrowest, $width)}]
  if {$width < 6.0 - 1e-3} {
    lappend channel_faults [format "%s %s side: kept out %.3f um, free %.3f um" [$inst getName] $side [um $covered] [um $free]]
  }
}
hold keepout_macro_channels [expr {[llength $macros] && ![llength $channel_faults]}] \
  [format "narrowest %.3f um, target >= 6.0" $narrowest] "[lrange $channel_faults 0 1]"

# North pins against the grid: within 14 um of the north edge, no M5 or M7
# supply strap may lie under a north pin, so that each pin's wire comes
# straight down
set band_bottom [expr {[$die yMax] - 14.0 * $::dbu}]
set north_pins {}
foreach bterm [$block getBTerms] {
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq "" || ![llength [$bpin getBoxes]]} continue
  set box [lindex [$bpin getBoxes] 0]
  if {[$box yMax] >= [$die yMax]} {
    lappend north_pins [list [$bterm getName] [$box xMin] [$box xMax]]
  }
}
set blocked {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni {M5 M7} || [$box yMax] <= $band_bottom} continue
      foreach pin $north_pins {
        lassign $pin name x0 x1
        if {$x0 < [$box xMax] + 0.2 * $::dbu && $x1 > [$box xMin] - 0.2 * $::dbu} {
          lappend blocked $name
        }
      }
    }
  }
}
hold keepout_north_pins [expr {[llength $north_pins] && ![llength $blocked]}] \
  "[llength [lsort -unique $blocked]] of [llength $north_pins] north pins over an M5 or M7 strap, target 0" \
  "a strap lies under [lrange [lsort -unique $blocked] 0 2]"

# PINS
# Every signal port has a placed pin on the west or north die edge.
set edge_of [dict create]
set layer_of [dict create]
set x_of [dict create]
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq "" || [$bpin getPlacementStatus] eq "NONE" || ![llength [$bpin getBoxes]]} {
    lappend unplaced $name
    continue
  }
  set box [lindex [$bpin getBoxes] 0]
  if {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } else {
    set edge inside
  }
  dict set edge_of $name $edge
  dict set layer_of $name [[$box getTechLayer] getName]
  dict set x_of $name [expr {([$box xMin] + [$box xMax]) / 2}]
}
set tally [dict create north 0 west 0]
dict for {name edge} $edge_of {
  dict incr tally $edge
}
hold pins_placed [expr {![llength $unplaced] && [dict size $edge_of]}] "[llength $unplaced] unplaced, target 0" \
  "[lrange $unplaced 0 2]"
hold pins_edges [expr {[dict size $tally] == 2}] "$tally, target north and west only" "another edge is used"

set west_groups {apb_* ts_* *_rst_n scan_*}
set north_groups {flit_a_data flit_a_valid flit_a_first rec_a_data rec_a_valid lat_data lat_valid
  rec_b_data rec_b_valid flit_b_data flit_b_valid flit_b_first}
set west_total 0
set west_off {}
dict for {name edge} $edge_of {
  foreach pattern $west_groups {
    if {[string match $pattern $name]} {
      incr west_total
      if {$edge ne "west"} {
        lappend west_off "$name on $edge"
      }
      break
    }
  }
}
hold pins_west [expr {$west_total > 0 && ![llength $west_off]}] \
  "[expr {$west_total - [llength $west_off]}] of $west_total APB, timestamp, reset and scan pins on the west edge" \
  "[lrange $west_off 0 2]"

# North edge: the group sequence from west to east, every bit of a group
# present, and within a bus the highest bit at the west end, as the
# integration notes give the order. core_clk is held on its own.
set north {}
set group_size [dict create]
set wrong_layer {}
dict for {name edge} $edge_of {
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> group bit
  if {$group in $north_groups} {
    dict incr group_size $group
  }
  if {$edge ne "north"} continue
  if {[dict get $layer_of $name] ni {M5 M7}} {
    lappend wrong_layer "$name on [dict get $layer_of $name]"
  }
  if {$name ne "core_clk"} {
    lappend north [list [dict get $x_of $name] $group [expr {$bit eq "" ? -1 : $bit}]]
  }
}
hold pins_north_layers [expr {[llength $north] && ![llength $wrong_layer]}] \
  "[llength $wrong_layer] of [expr {[llength $north] + 1}] north pins off M5 and M7, target 0" "[lrange $wrong_layer 0 2]"

set runs {}
set seen [dict create]
set order_faults {}
set previous {"" -1}
foreach pin [lsort -integer -index 0 $north] {
  lassign $pin x group bit
  if {$group ne [lindex $runs end]} {
    lappend runs $group
    dict set seen $group 0
  } elseif {$bit >= [lindex $previous 1]} {
    lappend order_faults "$group\[$bit\] east of $group\[[lindex $previous 1]\]"
  }
  dict incr seen $group
  set previous [list $group $bit]
}
foreach group $north_groups {
  if {[lookup $seen $group 0] != [lookup $group_size $group 0]} {
    lappend order_faults "$group: [lookup $seen $group 0] of [lookup $group_size $group 0] pins on the north edge"
  }
}
if {[join $runs] ne [join $north_groups]} {
  lappend order_faults "groups west to east: $runs"
}
hold pins_north_order [expr {![llength $order_faults]}] \
  "[llength $runs] groups, [llength $north] pins, [llength $order_faults] faults, target 12 groups in order and 0" \
  "[lrange $order_faults 0 1]"

# Within four pin pitches of the centre
set offset [expr {[dict exists $x_of core_clk] ? [um [expr {[dict get $x_of core_clk] - ([$die xMin] + [$die xMax]) / 2.0}]] : 1e9}]
hold pins_core_clk [expr {[lookup $edge_of core_clk ""] eq "north" && abs($offset) <= 0.5}] \
  [format "%s edge, %.3f um from the centre, target north within 0.5 um" [lookup $edge_of core_clk none] $offset] \
  "core_clk is not at the centre of the north edge"

# SCAN
# Full scan: the plan allows no flop outside the chains.
set scan_flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
hold scan_flops [expr {[llength $scan_flops] && ![llength $plain]}] \
  "[llength $scan_flops] SDFH, [llength $plain] other flops or latches, target 0" "[lrange $plain 0 1]"

set missing {}
foreach name {scan_clk scan_mode scan_en} {
  if {[$block findBTerm $name] eq "NULL"} {
    lappend missing $name
  }
}
for {set index 0} {$index < 16} {incr index} {
  foreach name [list "scan_in\[$index\]" "scan_out\[$index\]"] {
    if {[$block findBTerm $name] eq "NULL"} {
      lappend missing $name
    }
  }
}
hold scan_ports [expr {![llength $missing]}] "[llength $missing] of 35 missing, target 0" "$missing"

# CHAINS
# Follows a chain net through buffers and inverters to the next scan input
# or scan output port; a chain step must reach exactly one.
proc chain_step {net} {
  set found {}
  set nets [list $net]
  # After the tree and hold repair a hop can pass 20 or more buffers
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [$bterm getName]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found $inst
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# Clock domain: the clock mux that the flop's clock comes from, up through
# buffers, inverters and clock gates
proc clock_domain {net} {
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {[dict exists $::domain_of_net $net]} {
      return [dict get $::domain_of_net $net]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return unknown
    }
    if {[regexp {^u_(\w+)_clock_mux/} [$driver getName] -> domain]} {
      return $domain
    }
    set clock [$driver findITerm CLK]
    if {$clock eq "NULL"} {
      set clock [$driver findITerm A]
    }
    if {$clock eq "NULL"} {
      return unknown
    }
    set net [$clock getNet]
  }
  return unknown
}

set stitched 0
foreach inst $scan_flops {
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    incr stitched
  }
}
if {!$stitched} {
  if {$stage eq "placed"} {
    result FAIL scan_chains "0 of [llength $scan_flops] scan inputs connected" "not stitched"
  } else {
    result PENDING scan_chains "not stitched at stage $stage: 16 chains of at most 1000 flops not yet checked"
  }
} else {
  set first_stages [dict create]
  foreach inst $scan_flops {
    if {[string match */metastable* [$inst getName]] || [string match */released* [$inst getName]]} {
      dict set first_stages $inst 1
    }
  }
  set domain_of_net [dict create]
  set on_chain [dict create]
  set chain_faults {}
  set lengths {}
  set mixed {}
  set tails {}
  set domains [dict create]
  for {set index 0} {$index < 16} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set chain {}
    set end ""
    while {$net ne "NULL" && [llength $chain] <= [llength $scan_flops]} {
      set found [chain_step $net]
      if {[llength $found] != 1} {
        set end "[llength $found] successors after [llength $chain] flops"
        break
      }
      set next [lindex $found 0]
      if {[string match scan_out* $next]} {
        set end $next
        break
      }
      if {[dict exists $on_chain $next]} {
        set end "[$next getName] already on a chain"
        break
      }
      dict set on_chain $next $index
      lappend chain $next
      set net [[$next findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$index\]"} {
      lappend chain_faults "chain $index: ends at '$end'"
    }
    lappend lengths [llength $chain]
    set chain_domains [lsort -unique [lmap inst $chain {
      set net [[$inst findITerm CLK] getNet]
      if {![dict exists $domain_of_net $net]} {
        dict set domain_of_net $net [clock_domain $net]
      }
      dict get $domain_of_net $net
    }]]
    if {[llength $chain_domains] > 1 || $chain_domains eq "unknown"} {
      lappend mixed "chain $index: $chain_domains"
    }
    if {[llength $chain_domains]} {
      dict incr domains [join $chain_domains +]
    }
    if {[llength $chain] && [dict exists $first_stages [lindex $chain end]]} {
      lappend tails "chain $index: [[lindex $chain end] getName]"
    }
  }
  set lengths [lsort -integer $lengths]
  hold scan_chains [expr {![llength $chain_faults]}] \
    "16 chains traced from scan_in to scan_out, [llength $chain_faults] broken, target 0" "[lrange $chain_faults 0 1]"
  hold scan_chain_coverage [expr {[dict size $on_chain] == [llength $scan_flops]}] \
    "[dict size $on_chain] of [llength $scan_flops] scan flops on a chain" "flops left off the chains"
  hold scan_chain_lengths [expr {[lindex $lengths 0] > 0 && [lindex $lengths end] <= 1000}] \
    "[lindex $lengths 0] to [lindex $lengths end] flops, target 1 to 1000" "a chain is empty or too long"
  hold scan_chain_domains [expr {![llength $mixed]}] "chains per domain {$domains}, [llength $mixed] mixed, target 0" \
    "[lrange $mixed 0 1]"
  hold scan_chain_tails [expr {[dict size $first_stages] && ![llength $tails]}] \
    "[llength $tails] chains end on one of [dict size $first_stages] synchronizer first stages, target 0" \
    "[expr {[dict size $first_stages] ? [lrange $tails 0 1] : {no synchronizer first stage found}}]"
}

finish
