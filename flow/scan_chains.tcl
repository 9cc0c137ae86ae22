source $::env(FLOW_DIR)/setup.tcl

# SCAN CHAINS
# Sixteen chains, each inside one clock domain, stitched in placement order
# after global placement. A chain never ends on a synchronizer's first
# stage. Every SDFH stage inverts, and the chain list with its order is
# written for the shift simulation.
set ::scan_block [ord::get_db_block]
set block $::scan_block
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set db [ord::get_db]
set chain_count 16
set chain_limit 1000
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

proc input_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  if {[llength [$net getBTerms]]} {
    return port
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

# DOMAINS
set flops {}
set ::scan_domain_of [dict create]
set domain_cache [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set key [$clock_net getName]
  if {![dict exists $domain_cache $key]} {
    dict set domain_cache $key [lindex [clock_root $clock_net] 0]
  }
  set domain [dict get $domain_cache $key]
  if {$domain eq "none"} {
    utl::error FLW 970 "[$inst getName] is clocked by no clock mux"
  }
  dict set ::scan_domain_of [$inst getName] $domain
  dict lappend flops $domain $inst
}

# A first synchronizer stage takes its D from a port or from a flop of
# another domain, directly or through buffers and inverters.
proc first_stage {inst} {
  set iterm [$inst findITerm D]
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver [input_driver $iterm]
    if {$driver eq "port"} {
      return 1
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match SDF* $master]} {
      set domain_of $::scan_domain_of
      return [expr {[dict get $domain_of [$driver getName]] ne [dict get $domain_of [$inst getName]]}]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return 0
    }
    set iterm [$driver findITerm A]
  }
  return 0
}

# CHAIN COUNTS
# Small domains get one chain each and the core domain the rest, so every
# chain stays under the limit.
set chains_of [dict create]
set spare $chain_count
dict for {domain members} $flops {
  if {$domain ne "core"} {
    dict set chains_of $domain 1
    incr spare -1
  }
}
dict set chains_of core $spare
dict for {domain members} $flops {
  set count [dict get $chains_of $domain]
  if {[llength $members] > $count * $chain_limit} {
    utl::error FLW 971 "$domain has [llength $members] flops, more than $count chains of $chain_limit"
  }
}

# ORDER
# Rows of flops 5.4 um tall are read in alternating directions, and each
# domain's sequence is cut into chains of equal length.
set chains {}
foreach domain [lsort [dict keys $flops]] {
  set ordered {}
  foreach inst [dict get $flops $domain] {
    lassign [$inst getLocation] x y
    set band [expr {int($y / (5.4 * $dbu))}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend ordered [list $band $key $inst]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] {lindex $item 2}]
  set count [dict get $chains_of $domain]
  set length [expr {int(ceil([llength $ordered] / double($count)))}]
  for {set index 0} {$index < $count} {incr index} {
    set chain [lrange $ordered [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
    if {![llength $chain]} continue
    # Move a first synchronizer stage away from the end of the chain
    set last [expr {[llength $chain] - 1}]
    set position $last
    while {$position > 0 && [first_stage [lindex $chain $position]]} {
      incr position -1
    }
    if {$position != $last} {
      set tail [lindex $chain $position]
      set chain [concat [lreplace $chain $position $position] [list $tail]]
    }
    lappend chains [list $domain $chain]
  }
}
if {[llength $chains] > $chain_count} {
  utl::error FLW 972 "[llength $chains] chains for $chain_count scan ports"
}

# STITCHING
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::scan_block "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

proc place_near {new_inst x y} {
  $new_inst setLocation $x $y
  $new_inst setPlacementStatus PLACED
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach entry $chains {
  lassign $entry domain chain

  # Head: scan_in through a port buffer
  set port [$block findBTerm "scan_in\[$index\]"]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $port connect $port_net
  }
  set head_net [odb::dbNet_create $block "scan_chain_${index}_head"]
  set head_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  [$head_buffer findITerm A] connect $port_net
  [$head_buffer findITerm Y] connect $head_net
  lassign [[lindex $chain 0] getLocation] x y
  place_near $head_buffer $x $y
  [[lindex $chain 0] findITerm SI] connect $head_net

  # Body
  for {set k 1} {$k < [llength $chain]} {incr k} {
    [[lindex $chain $k] findITerm SI] connect [output_net [lindex $chain [expr {$k - 1}]]]
  }

  # Tail: the RTL ties scan_out low, so the tie, and a port buffer behind
  # it, give way to a new port buffer
  set port [$block findBTerm "scan_out\[$index\]"]
  set port_net [$port getNet]
  set drivers [lmap iterm [$port_net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
  while {[llength $drivers]} {
    set driver [lindex $drivers 0]
    set drivers [lrange $drivers 1 end]
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach net $inputs {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {![llength $loads] && ![llength [$net getBTerms]]} {
        foreach iterm [$net getITerms] {
          lappend drivers [$iterm getInst]
        }
        odb::dbNet_destroy $net
      }
    }
  }
  set tail [lindex $chain end]
  set tail_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$tail_buffer findITerm A] connect [output_net $tail]
  [$tail_buffer findITerm Y] connect $port_net
  lassign [$tail getLocation] x y
  place_near $tail_buffer $x $y

  puts $report "chain $index $domain [llength $chain] inverting"
  foreach inst $chain {
    puts $report "  [$inst getName]"
  }
  utl::info FLW 973 "Chain $index: $domain, [llength $chain] flops"
  incr index
}
close $report

# Unused scan ports keep their RTL ties
if {$index < $chain_count} {
  utl::warn FLW 974 "[expr {$chain_count - $index}] scan ports are unused"
}
