source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# TARGETS
set window_limit    30.0   ;# ps, trunk arrival over the five regional gates
set insertion_limit 350.0  ;# ps, core_clk at the registers
set skew_limit      80.0   ;# ps, core_clk at the registers
set register_file_pins 16  ;# rclk and wclk of the eight register files

# A register file takes its address and data from registers of its own
# module and returns its read data to them, all behind one regional gate.
# Each clock pin must lie within half the skew limit of the mean of that
# tree's flops, so that its skew to them stays within the limit while the
# flops keep to the other half (their spread is in the tree table).
set register_file_limit [expr {$skew_limit / 2}]

set lines {}
set failures 0
proc say {text} {
  lappend ::lines $text
  puts $text
}

proc verdict {name passed text} {
  if {$passed} {
    say "PASS $name $text on $::database"
  } else {
    say "FAIL $name $text on $::database"
    incr ::failures
  }
}

proc finish {} {
  if {[info exists ::env(TRUNK_OUT)]} {
    set file [open $::env(TRUNK_OUT) w]
    puts $file [join $::lines \n]
    close $file
  }
  exit [expr {$::failures ? 1 : 0}]
}

# INPUTS
# One corner per session (CORNERS), so that the SDC's mean clock arrival
# and every arrival read below belong to that corner alone.
set database [expr {[info exists ::env(TRUNK_ODB)] ? $::env(TRUNK_ODB) : ""}]
set parasitics [expr {[info exists ::env(TRUNK_SPEF)] ? $::env(TRUNK_SPEF) : ""}]
set corner $::env(CORNERS)
if {![dict exists {slow SS fast FF} $corner]} {
  verdict corner 0 "'$corner' is not one of slow, fast"
  finish
}
set label [dict get {slow SS fast FF} $corner]
set side [expr {$corner eq "slow" ? "late" : "early"}]
say "core_clk trunk at $label ($corner corner, $side arrivals, derates of the SDC)"
say "database   $database"
say "parasitics $parasitics"
if {$database eq "" || ![file readable $database]} {
  verdict database 0 "no readable database (TRUNK_ODB)"
  finish
}
if {$parasitics eq "" || ![file readable $parasitics]} {
  verdict parasitics 0 "no readable SPEF '$parasitics' (TRUNK_SPEF)"
  finish
}

read_db $database
source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set ::clock_tree_built 1
source $::env(FLOW_SDC)
if {[catch {read_spef -corner $corner $parasitics} message]} {
  verdict parasitics 0 "read_spef stopped with $message, see the session log"
  finish
}

proc arrival {pin} {
  set property [expr {$::corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
  set time [get_property $pin $property]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    return ""
  }
  return $time
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# CLOCK NETS WITHOUT PARASITICS
# Every net from the core clock mux to a flop, a register file or a
# regional gate must be in the SPEF, or the arrivals below would rest on
# pin loads alone.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [dict create]
foreach line [lrange [split [sta::redirect_string_end] \n] 1 end] {
  if {[string trim $line] ne ""} {
    dict set unannotated [string trim $line] 1
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Walks up from a net to the clock mux, through buffers, inverters and
# clock gates, and notes each net that the SPEF left out.
set walked [dict create]
set missing {}
proc walk_up {net} {
  while {$net ne "NULL" && ![dict exists $::walked [$net getName]]} {
    dict set ::walked [$net getName] 1
    set driver [net_driver $net]
    if {$driver eq ""} {
      return
    }
    set inst [$driver getInst]
    if {[dict exists $::unannotated "[$inst getName]/[[$driver getMTerm] getName]"]} {
      lappend ::missing [$net getName]
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return
    }
  }
}

# ROUTED LENGTH
# The net's wire is taken as a graph of its path points, with vias joining
# the layers at one point. Gives the length in um of the shortest way along
# it between two pins, or nothing where the wire does not reach both.
proc routed_length {net from to} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set segments {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    set point [$path cget -point]
    set previous [list [$point getX] [$point getY]]
    lappend segments [list $previous $previous]
    while {[$iterator getNextShape $shape]} {
      set point [$shape cget -point]
      set node [list [$point getX] [$point getY]]
      if {$node eq $previous} continue
      lappend segments [list $previous $node]
      set previous $node
    }
  }

  # A branch of the wire can start inside another path's segment (a T
  # junction, as the ECO round's router leaves them), so every segment is
  # split at each path point that lies on it.
  set nodes [dict create]
  foreach segment $segments {
    foreach node $segment {
      dict set nodes $node 1
    }
  }
  set links [dict create]
  foreach node [dict keys $nodes] {
    dict set links $node {}
  }
  foreach segment $segments {
    lassign $segment first last
    if {$first eq $last} continue
    lassign $first x1 y1
    lassign $last x2 y2
    set inner [list $first $last]
    foreach node [dict keys $nodes] {
      lassign $node x y
      if {$node eq $first || $node eq $last} continue
      if {($x1 == $x2 && $x == $x1 && $y > min($y1, $y2) && $y < max($y1, $y2))
          || ($y1 == $y2 && $y == $y1 && $x > min($x1, $x2) && $x < max($x1, $x2))} {
        lappend inner $node
      }
    }
    set inner [lsort -unique [lmap node $inner {
      format "%020.0f %s" [expr {abs([lindex $node 0] - $x1) + abs([lindex $node 1] - $y1)}] $node
    }]]
    set chain [lmap item $inner {lrange $item 1 2}]
    for {set index 1} {$index < [llength $chain]} {incr index} {
      set a [lindex $chain [expr {$index - 1}]]
      set b [lindex $chain $index]
      set length [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
      dict lappend links $a $b $length
      dict lappend links $b $a $length
    }
  }

  # Wire ends on the two pins, within 1 um
  set ends {}
  foreach iterm [list $from $to] {
    set box [$iterm getBBox]
    set nearest ""
    dict for {node -} $links {
      lassign $node x y
      set distance [expr {max(0, [$box xMin] - $x, $x - [$box xMax]) + max(0, [$box yMin] - $y, $y - [$box yMax])}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $node
        set best $distance
      }
    }
    if {$nearest eq "" || $best > $::dbu} {
      return ""
    }
    lappend ends $nearest
  }

  lassign $ends start end
  set reach [dict create $start 0]
  set queue [list $start]
  while {[llength $queue]} {
    set node [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach {next length} [dict get $links $node] {
      set total [expr {[dict get $reach $node] + $length}]
      if {![dict exists $reach $next] || $total < [dict get $reach $next]} {
        dict set reach $next $total
        lappend queue $next
      }
    }
  }
  if {![dict exists $reach $end]} {
    return ""
  }
  return [expr {[dict get $reach $end] / double($::dbu)}]
}

# REGIONAL GATES AND THEIR BRANCHES
# A branch runs from the centre trunk buffer's output over the shared
# centre net to its branch buffer, then on a net of its own to the gate.
# Everything above the centre buffer's output is common to the five gates,
# so the window is spread in the branches alone.
set centre [$block findInst clock_trunk_centre_buffer]
if {$centre eq "NULL"} {
  verdict branches 0 "no clock_trunk_centre_buffer"
  finish
}
set centre_output [$centre findITerm Y]
set centre_time [arrival [get_pins clock_trunk_centre_buffer/Y]]
walk_up [$centre_output getNet]

say ""
say "Each branch runs from the centre trunk buffer output over wire 1 to its"
say "branch buffer, and over wire 2 to the gate. Lengths are routed, and the"
say "branch delay is the gate arrival less the centre buffer output arrival."
say [format "%-10s %-28s %9s %9s %9s %9s %9s %9s" region "gate clock pin" "branch um" "wire 1 ps" \
  "buffer ps" "wire 2 ps" "branch ps" "$label ps"]
set gate_times {}
set gate_arrival [dict create]
set lengths {}
set branch_delays {}
set unmeasured {}
foreach {tap gate} $::plan(trunk_gates) {
  set pins [get_pins -quiet $gate/*/CLK]
  if {[llength $pins] != 1} {
    verdict trunk_gate_$tap 0 "$gate has [llength $pins] clock gate pins"
    continue
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $pins]]]
  set gate_input [$inst findITerm CLK]
  walk_up [$gate_input getNet]
  set time [arrival $pins]
  if {$time eq ""} {
    verdict trunk_gate_$tap 0 "no core_clk arrival at [get_full_name $pins]"
    continue
  }
  lappend gate_times $time
  dict set gate_arrival $gate $time

  set buffer [$block findInst clock_branch_${tap}_buffer]
  if {$buffer eq "NULL" || $centre_time eq ""} {
    lappend unmeasured $tap
    say [format "%-10s %-28s %9s %9s %9s %9s %9s %9.1f" $tap [get_full_name $pins] - - - - - $time]
    continue
  }
  set first [routed_length [$centre_output getNet] $centre_output [$buffer findITerm A]]
  set second [routed_length [$gate_input getNet] [$buffer findITerm Y] $gate_input]
  set buffer_input [arrival [get_pins clock_branch_${tap}_buffer/A]]
  set buffer_output [arrival [get_pins clock_branch_${tap}_buffer/Y]]
  if {$first eq "" || $second eq "" || $buffer_input eq "" || $buffer_output eq ""} {
    lappend unmeasured $tap
    say [format "%-10s %-28s %9s %9s %9s %9s %9s %9.1f" $tap [get_full_name $pins] - - - - - $time]
    continue
  }
  set length [expr {$first + $second}]
  lappend lengths $length
  lappend branch_delays [expr {$time - $centre_time}]
  say [format "%-10s %-28s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $tap [get_full_name $pins] $length \
    [expr {$buffer_input - $centre_time}] [expr {$buffer_output - $buffer_input}] \
    [expr {$time - $buffer_output}] [expr {$time - $centre_time}] $time]
}
if {$centre_time ne ""} {
  say [format "Centre trunk buffer output at %.1f ps, common to the five gates." $centre_time]
}

# Least-squares slope of branch delay against branch length
if {[llength $lengths] == 5} {
  set length_mean [mean $lengths]
  set delay_mean [mean $branch_delays]
  set products 0.0
  set squares 0.0
  foreach length $lengths delay $branch_delays {
    set products [expr {$products + ($length - $length_mean) * ($delay - $delay_mean)}]
    set squares [expr {$squares + ($length - $length_mean) ** 2}]
  }
  set slope [expr {$squares > 0 ? $products / $squares : 0.0}]
  set residual 0.0
  foreach length $lengths delay $branch_delays {
    set residual [expr {max($residual, abs($delay - $delay_mean - $slope * ($length - $length_mean)))}]
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  say [format "Branches of %.1f to %.1f um at %.2f ps/um (least squares), so branch length spreads the gates by %.1f ps" \
    $shortest $longest $slope [expr {$slope * ($longest - $shortest)}]]
  say [format "of the %.0f ps window. No gate lies more than %.1f ps off the fitted line." $window_limit $residual]
}

# CORE CLOCK SINKS
# Each flop and register file clock pin is traced up its clock net to the
# core clock mux. The regional gate passed on the way names its tree.
set trees [dict create]
set root_of [dict create]
proc tree_of {net} {
  set key [$net getName]
  if {![dict exists $::root_of $key]} {
    dict set ::root_of $key [clock_root $net]
  }
  lassign [dict get $::root_of $key] domain gate
  if {$domain ne "core"} {
    return ""
  }
  return [expr {$gate eq "" ? "free-running" : $gate}]
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master] && ![string match DFF* $master]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  set tree [tree_of $net]
  if {$tree eq ""} continue
  walk_up $net
  dict lappend trees $tree [$inst getName]/CLK
}

# Register file clock pins, each behind its own port gate
set register_pins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  foreach pin_name {rclk wclk} {
    set net [[$inst findITerm $pin_name] getNet]
    set tree [expr {$net eq "NULL" ? "" : [tree_of $net]}]
    if {$tree eq ""} {
      verdict register_file_[$inst getName]/$pin_name 0 "not clocked from the core clock mux"
      continue
    }
    walk_up $net
    dict set register_pins [$inst getName]/$pin_name $tree
  }
}

# REGISTER TREES
say ""
say "Minimum, insertion and skew cover the flops and register file clock pins"
say "of a tree, the mean its flops alone."
say [format "%-16s %6s %9s %9s %9s %9s %12s %9s" tree flops "file pins" "gate ps" "min ps" "mean ps" \
  "insertion ps" "skew ps"]
set every {}
set flop_mean [dict create]
set tree_pins [dict create]
dict for {pin tree} $register_pins {
  dict lappend tree_pins $tree $pin
}
foreach tree [concat [lmap {tap gate} $::plan(trunk_gates) {set gate}] free-running] {
  if {![dict exists $trees $tree]} {
    verdict tree_$tree 0 "no core flop below $tree"
    continue
  }
  set flop_times {}
  set pin_times {}
  set unknown 0
  foreach pin [dict get $trees $tree] {
    set time [arrival [get_pins $pin]]
    if {$time eq ""} {
      incr unknown
    } else {
      lappend flop_times $time
    }
  }
  set files [expr {[dict exists $tree_pins $tree] ? [dict get $tree_pins $tree] : {}}]
  foreach pin $files {
    set time [arrival [get_pins $pin]]
    if {$time eq ""} {
      incr unknown
    } else {
      lappend pin_times $time
    }
  }
  set count [expr {[llength [dict get $trees $tree]] + [llength $files]}]
  if {$unknown} {
    verdict tree_$tree 0 "no core_clk arrival at $unknown of $count clock pins"
    continue
  }
  set times [concat $flop_times $pin_times]
  lappend every {*}$times
  dict set flop_mean $tree [mean $flop_times]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  set gate_text [expr {[dict exists $gate_arrival $tree] ? [format %.1f [dict get $gate_arrival $tree]] : "-"}]
  say [format "%-16s %6d %9d %9s %9.1f %9.1f %12.1f %9.1f" $tree [llength $flop_times] [llength $pin_times] \
    $gate_text $earliest [dict get $flop_mean $tree] $latest [expr {$latest - $earliest}]]
}
if {[llength $every]} {
  set earliest [tcl::mathfunc::min {*}$every]
  set latest [tcl::mathfunc::max {*}$every]
  say [format "%-16s %16d %9s %9.1f %9s %12.1f %9.1f" "all core sinks" [llength $every] - $earliest - \
    $latest [expr {$latest - $earliest}]]
}

# REGISTER FILE CLOCK PINS
say ""
say [format "%-56s %-16s %9s %9s %9s  %s" "register file clock pin" tree "$label ps" "mean ps" "offset ps" \
  "within [format %.0f $register_file_limit] ps of the tree's flop mean"]
set outside {}
set worst ""
dict for {pin tree} $register_pins {
  set time [arrival [get_pins $pin]]
  set name [string map {\\ ""} $pin]
  if {$time eq "" || ![dict exists $flop_mean $tree]} {
    lappend outside $name
    say [format "%-56s %-16s %9s %9s %9s  %s" $name $tree - - - "no arrival"]
    continue
  }
  set offset [expr {$time - [dict get $flop_mean $tree]}]
  set within [expr {abs($offset) <= $register_file_limit}]
  if {!$within} {
    lappend outside $name
  }
  if {$worst eq "" || abs($offset) > abs([lindex $worst 1])} {
    set worst [list $name $offset]
  }
  say [format "%-56s %-16s %9.1f %9.1f %9.1f  %s" $name $tree $time [dict get $flop_mean $tree] $offset \
    [expr {$within ? "yes" : "no"}]]
}

# VERDICTS
say ""
if {[llength $missing]} {
  verdict parasitics 0 "[llength $missing] core_clk nets not in the SPEF, first [lindex $missing 0]"
} else {
  verdict parasitics 1 "[dict size $walked] core_clk nets annotated"
}
if {[llength $unmeasured]} {
  verdict branches_$corner 0 "no routed length or arrival for the branch of [join $unmeasured {, }]"
} else {
  verdict branches_$corner 1 "routed length and arrival known for the five branches"
}
if {[llength $gate_times] == 5} {
  set window [expr {[tcl::mathfunc::max {*}$gate_times] - [tcl::mathfunc::min {*}$gate_times]}]
  verdict trunk_window_$corner [expr {$window <= $window_limit}] [format "%.1f ps at %s (limit %.0f)" $window $label $window_limit]
} else {
  verdict trunk_window_$corner 0 "arrival known at [llength $gate_times] of 5 gates"
}
if {[llength $every]} {
  verdict insertion_$corner [expr {$latest <= $insertion_limit}] \
    [format "%.1f ps at %s over %d core sinks (limit %.0f)" $latest $label [llength $every] $insertion_limit]
  verdict skew_$corner [expr {$latest - $earliest <= $skew_limit}] \
    [format "%.1f ps at %s over %d core sinks (limit %.0f)" [expr {$latest - $earliest}] $label [llength $every] $skew_limit]
} else {
  verdict skew_$corner 0 "no core sink with an arrival"
}
if {[dict size $register_pins] != $register_file_pins} {
  verdict register_files_$corner 0 "[dict size $register_pins] of $register_file_pins register file clock pins found"
} elseif {[llength $outside]} {
  verdict register_files_$corner 0 [format "%d of %d clock pins not within %.0f ps of their tree's flop mean, first %s" \
    [llength $outside] $register_file_pins $register_file_limit [lindex $outside 0]]
} else {
  verdict register_files_$corner 1 [format "%d clock pins within %.0f ps of their tree's flop mean, largest offset %.1f ps at %s" \
    $register_file_pins $register_file_limit [lindex $worst 1] [lindex $worst 0]]
}
finish
