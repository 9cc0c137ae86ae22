source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set window_limit 30.0   ;# ps, trunk arrival over the five regional gates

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

# CLOCK NETS WITHOUT PARASITICS
# Every net from the core clock mux to a flop or a regional gate must be in
# the SPEF, or the arrivals below would rest on pin loads alone.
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

# REGIONAL GATES
say ""
say [format "%-10s %-28s %10s" region "gate clock pin" "$label ps"]
set gate_times {}
set gate_arrival [dict create]
foreach {tap gate} $::plan(trunk_gates) {
  set pins [get_pins -quiet $gate/*/CLK]
  if {[llength $pins] != 1} {
    verdict trunk_gate_$tap 0 "$gate has [llength $pins] clock gate pins"
    continue
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $pins]]]
  walk_up [[$inst findITerm CLK] getNet]
  set time [arrival $pins]
  if {$time eq ""} {
    verdict trunk_gate_$tap 0 "no core_clk arrival at [get_full_name $pins]"
    continue
  }
  lappend gate_times $time
  dict set gate_arrival $gate $time
  say [format "%-10s %-28s %10.1f" $tap [get_full_name $pins] $time]
}

# REGISTER TREES
# Each flop is traced up its clock net to the core clock mux; the regional
# gate passed on the way names its tree.
set trees [dict create]
set root_of [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master] && ![string match DFF* $master]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  set key [$net getName]
  if {![dict exists $root_of $key]} {
    dict set root_of $key [clock_root $net]
  }
  lassign [dict get $root_of $key] domain gate
  if {$domain ne "core"} continue
  walk_up $net
  dict lappend trees [expr {$gate eq "" ? "free-running" : $gate}] $inst
}

say ""
say [format "%-16s %6s %9s %9s %9s %12s %9s" tree flops "gate ps" "min ps" "mean ps" "insertion ps" "skew ps"]
set every {}
foreach tree [concat [lmap {tap gate} $::plan(trunk_gates) {set gate}] free-running] {
  if {![dict exists $trees $tree]} {
    verdict tree_$tree 0 "no core flop below $tree"
    continue
  }
  set times {}
  set unknown 0
  foreach inst [dict get $trees $tree] {
    set time [arrival [get_pins [$inst getName]/CLK]]
    if {$time eq ""} {
      incr unknown
    } else {
      lappend times $time
    }
  }
  if {$unknown} {
    verdict tree_$tree 0 "no core_clk arrival at $unknown of [llength [dict get $trees $tree]] flops"
    continue
  }
  lappend every {*}$times
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  set gate_text [expr {[dict exists $gate_arrival $tree] ? [format %.1f [dict get $gate_arrival $tree]] : "-"}]
  say [format "%-16s %6d %9s %9.1f %9.1f %12.1f %9.1f" $tree [llength $times] $gate_text $earliest \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $latest [expr {$latest - $earliest}]]
}
if {[llength $every]} {
  set earliest [tcl::mathfunc::min {*}$every]
  set latest [tcl::mathfunc::max {*}$every]
  say [format "%-16s %6d %9s %9.1f %9.1f %12.1f %9.1f" "all core flops" [llength $every] - $earliest \
    [expr {[tcl::mathop::+ {*}$every] / [llength $every]}] $latest [expr {$latest - $earliest}]]
}

# VERDICTS
say ""
if {[llength $missing]} {
  verdict parasitics 0 "[llength $missing] core_clk nets not in the SPEF, first [lindex $missing 0]"
} else {
  verdict parasitics 1 "[dict size $walked] core_clk nets annotated"
}
if {[llength $gate_times] == 5} {
  set window [expr {[tcl::mathfunc::max {*}$gate_times] - [tcl::mathfunc::min {*}$gate_times]}]
  verdict trunk_window_$corner [expr {$window <= $window_limit}] [format "%.1f ps at %s (limit %.0f)" $window $label $window_limit]
} else {
  verdict trunk_window_$corner 0 "arrival known at [llength $gate_times] of 5 gates"
}
finish
