# INPUTS
set source_path $::env(ODB)
set fault_dir [file normalize [expr {[info exists ::env(FAULT_DIR)] ? $::env(FAULT_DIR) : "build/checks"}]]
set faults $::env(FAULTS)
file mkdir $fault_dir

proc open_copy {} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $::source_path
  set ::block [[$db getChip] getBlock]
  set ::tech [$db getTech]
  set ::dbu [$::block getDbUnitsPerMicron]
  return $db
}

proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc instance {pattern} {
  foreach inst [$::block getInsts] {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
      return $inst
    }
  }
  error "no instance matches $pattern"
}

proc pin_box {name} {
  set box [lindex [[lindex [[$::block findBTerm $name] getBPins] 0] getBoxes] 0]
  return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc move_pin {name layer x0 y0 x1 y1} {
  set bterm [$::block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$::tech findLayer $layer] $x0 $y0 $x1 $y1
  $bpin setPlacementStatus PLACED
}

proc move_macro {inst dx dy} {
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $inst setPlacementStatus LOCKED
}

proc turn_macro {inst orient} {
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setPlacementStatus LOCKED
}

proc replace_flop {inst master_name} {
  set name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $::block [[$::block getDataBase] findMaster $master_name] $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  $flop setLocation {*}$location
  $flop setPlacementStatus PLACED
}

# CHAINS
# A stitched chain runs from scan_in through a port buffer, then QN to SI
# from flop to flop, and through a port buffer to scan_out.
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [set inst [next_flop $output]] ne ""} {
        return $inst
      }
    }
  }
  return ""
}

proc chain {index} {
  set flops {}
  set inst [next_flop [[$::block findBTerm "scan_in\[$index\]"] getNet]]
  while {$inst ne "" && [llength $flops] < 100000} {
    lappend flops $inst
    set inst [next_flop [[$inst findITerm QN] getNet]]
  }
  if {![llength $flops]} {
    error "chain $index is not stitched"
  }
  return $flops
}

# The port buffer input behind a chain's last flop
proc tail_link {flop} {
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      foreach bterm [[[$inst findITerm Y] getNet] getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return $iterm
        }
      }
    }
  }
  error "no scan_out buffer behind [$flop getName]"
}

proc clock_mux {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[string match u_*_clock_mux/* [$driver getName]]} {
        return [$driver getName]
      }
      set input [$driver findITerm CLK]
      if {$input eq "NULL"} {
        set input [$driver findITerm A]
      }
      set net [$input getNet]
    }
  }
  error "no clock mux above [$flop getName]"
}

proc move_si {flop net} {
  set iterm [$flop findITerm SI]
  $iterm disconnect
  $iterm connect $net
}

# FAULTS
# Each fault is written to its own copy of the database, read afresh.
# The settings fault spoils the configuration and the plan instead.
if {"settings" in $faults} {
  set settings_dir $fault_dir/fault_settings
  file mkdir $settings_dir
  set file [open $settings_dir/config.mk w]
  puts $file "include [file normalize $::env(FLOW_CONFIG)]"
  puts $file "export MAX_ROUTING_LAYER = M9"
  puts $file "export FLOW_DIR := $settings_dir"
  close $file
  set file [open $settings_dir/setup.tcl w]
  puts $file "source [file normalize [file join [file dirname $::env(FLOW_CONFIG)] setup.tcl]]"
  puts $file "set ::plan(utilization) 0.60"
  puts $file "set ::plan(aspect) 1.5"
  puts $file "set ::plan(macro_channel) 4.0"
  puts $file "set ::plan(column_keep) 0.0"
  puts $file "set ::plan(macro_pairs) {tag_a 0.20 cache_a 0.40 tag_b 0.60 cache_b 0.80}"
  close $file
  set faults [lsearch -all -inline -not -exact $faults settings]
  puts "Fault settings written to $settings_dir"
}

foreach fault $faults {
  set db [open_copy]
  set die [$block getDieArea]
  switch -- $fault {
    macro_mirrored {
      turn_macro [instance u_direction_a/u_restore/g_bank?0?.u_cache/u_macro] MY
    }
    macro_rotated {
      turn_macro [instance u_tag/g_table?1?.g_bank?0?.u_sram/u_macro] R90
    }
    macro_lifted {
      move_macro [instance u_tag/g_table?0?.g_bank?1?.u_sram/u_macro] 0 [dbu 5.0]
    }
    macro_swapped {
      set cache [instance u_direction_a/u_restore/g_bank?0?.u_cache/u_macro]
      set table [instance u_tag/g_table?0?.g_bank?0?.u_sram/u_macro]
      lassign [$cache getLocation] cache_x
      lassign [$table getLocation] table_x
      move_macro $cache [expr {$table_x - $cache_x}] 0
      move_macro $table [expr {$cache_x - $table_x}] 0
    }
    pair_shifted {
      foreach bank {0 1} {
        move_macro [instance u_direction_b/u_restore/g_bank?$bank?.u_cache/u_macro] [dbu 4.0] 0
      }
    }
    channel_open {
      set blockages [lsort -integer -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
                       [lmap blockage [$block getBlockages] {expr {[$blockage isSoft] ? $blockage : [continue]}}]]
      odb::dbBlockage_destroy [lindex $blockages 0]
    }
    strap_in_band {
      set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
      odb::dbSBox_create $swire [$tech findLayer M7] [dbu 10.0] [expr {[$die yMax] - [dbu 5.0]}] \
        [dbu 50.0] [expr {[$die yMax] - [dbu 4.712]}] STRIPE
    }
    pins_swapped_bits {
      set first [pin_box {lat_data[100]}]
      move_pin {lat_data[100]} {*}[pin_box {lat_data[101]}]
      move_pin {lat_data[101]} {*}$first
    }
    pins_swapped_groups {
      set first [pin_box rec_a_valid]
      move_pin rec_a_valid {*}[pin_box rec_b_valid]
      move_pin rec_b_valid {*}$first
    }
    pin_west {
      move_pin flit_b_first M4 0 [dbu 10.0] [dbu 0.288] [dbu 10.024]
    }
    pin_m4 {
      lassign [pin_box {flit_a_data[7]}] layer x0 y0 x1 y1
      move_pin {flit_a_data[7]} M4 $x0 $y0 $x1 $y1
    }
    pin_south {
      move_pin apb_psel M5 [dbu 10.0] 0 [dbu 10.024] [dbu 0.288]
    }
    pin_m8 {
      lassign [pin_box {ts_gray[0]}] layer x0 y0 x1 y1
      move_pin {ts_gray[0]} M8 $x0 $y0 $x1 $y1
    }
    clock_off_centre {
      lassign [pin_box core_clk] layer x0 y0 x1 y1
      move_pin core_clk $layer [expr {$x0 - [dbu 2.0]}] $y0 [expr {$x1 - [dbu 2.0]}] $y1
    }
    layers_database {
      $block setMaxRoutingLayer 9
    }
    outline_wide {
      set core [$block getCoreArea]
      set grow [expr {[$core dx] / 10}]
      $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $grow}] [$die yMax]]
      $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] + $grow}] [$core yMax]]
    }
    flop_extra {
      set model [lindex [lmap inst [$block getInsts] {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}] 0]
      set flop [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_L] extra_flop]
      [$flop findITerm CLK] connect [[$model findITerm CLK] getNet]
      $flop setLocation {*}[$model getLocation]
      $flop setPlacementStatus PLACED
    }
    flop_nonscan {
      foreach inst [$block getInsts] {
        if {[regexp {^SDFHx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
          replace_flop $inst DFFHQNx${drive}_ASAP7_75t_$vt
          break
        }
      }
    }
    scan_port_missing {
      odb::dbBTerm_destroy [$block findBTerm {scan_out[15]}]
    }
    chain_broken {
      set flops [chain 2]
      [[lindex $flops [expr {[llength $flops] / 2}]] findITerm SI] disconnect
    }
    chain_joined {
      # The two longest chains become one
      set lengths {}
      for {set index 0} {$index < 16} {incr index} {
        lappend lengths [list $index [llength [chain $index]]]
      }
      lassign [lsort -integer -decreasing -index 1 $lengths] first second
      set tail [lindex [chain [lindex $first 0]] end]
      set link [tail_link $tail]
      set net [$link getNet]
      $link disconnect
      move_si [lindex [chain [lindex $second 0]] 0] $net
    }
    chain_mixed {
      # Two chains of different domains swap their flops from the third on
      set heads {}
      for {set index 0} {$index < 16} {incr index} {
        dict lappend heads [clock_mux [lindex [chain $index] 0]] $index
      }
      set chains [lmap {mux indices} $heads {lindex $indices 0}]
      set one [lindex [chain [lindex $chains 0]] 2]
      set other [lindex [chain [lindex $chains 1]] 2]
      set net [[$one findITerm SI] getNet]
      move_si $one [[$other findITerm SI] getNet]
      move_si $other $net
    }
    chain_sync_tail {
      # A first synchronizer stage is taken out of its chain and put at the end
      for {set index 0} {$index < 16} {incr index} {
        set flops [chain $index]
        set position [lsearch -glob [lmap inst $flops {$inst getName}] */metastable*]
        if {$position >= 0 && $position < [llength $flops] - 1} break
      }
      set stage [lindex $flops $position]
      set after [lindex $flops [expr {$position + 1}]]
      set link [tail_link [lindex $flops end]]
      set tail_net [$link getNet]
      move_si $after [[$stage findITerm SI] getNet]
      move_si $stage $tail_net
      $link disconnect
      $link connect [[$stage findITerm QN] getNet]
    }
    default {
      error "unknown fault $fault"
    }
  }
  odb::write_db $db $fault_dir/fault_$fault.odb
  odb::dbDatabase_destroy $db
  puts "Fault $fault written to $fault_dir/fault_$fault.odb"
}
