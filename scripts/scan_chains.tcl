proc fail {text} {
  puts "FAIL scan-chains: $text"
  exit 1
}

read_db $::env(ODB)
set block [ord::get_db_block]
set out $::env(OUT)
file mkdir $out

# CHAIN ORDER
# From the flow's report: a line "chain INDEX DOMAIN LENGTH inverting",
# then one flop name per line, scan_in first.
set chains {}
if {![file readable $::env(REPORT)]} {
  fail "no scan chain report $::env(REPORT)"
}
set report [open $::env(REPORT)]
while {[gets $report line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\d+) (\S+)$} $line -> index domain length inversion]} {
    lappend chains [dict create index $index domain $domain length $length inversion $inversion flops {}]
  } elseif {[regexp {^  (\S+)$} $line -> name] && [llength $chains]} {
    set last [lindex $chains end]
    dict lappend last flops $name
    lset chains end $last
  } elseif {[string trim $line] ne ""} {
    close $report
    fail "scan chain report: line not understood: $line"
  }
}
close $report
if {![llength $chains]} {
  fail "scan chain report lists no chain"
}
foreach chain $chains {
  if {[llength [dict get $chain flops]] != [dict get $chain length]} {
    fail "chain [dict get $chain index] lists [llength [dict get $chain flops]] flops, not [dict get $chain length]"
  }
  if {[dict get $chain inversion] ni {inverting noninverting}} {
    fail "chain [dict get $chain index]: unknown inversion [dict get $chain inversion]"
  }
  foreach name [dict get $chain flops] {
    if {[$block findInst $name] eq "NULL"} {
      fail "chain [dict get $chain index]: no instance $name"
    }
  }
}

# FAULTS
# FAULT=cut leaves one flop's SI open, FAULT=swap exchanges two neighbours'
# places in the chain without touching their functional nets.
proc flop_of {chains chain_index position} {
  set chain [lindex $chains $chain_index]
  return [$::block findInst [lindex [dict get $chain flops] $position]]
}

set fault [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]
if {$fault eq "cut"} {
  set flop [flop_of $chains 5 300]
  [$flop findITerm SI] disconnect
  puts "FAULT SI of [$flop getName] left open"
} elseif {$fault eq "swap"} {
  set first [flop_of $chains 5 300]
  set second [flop_of $chains 5 301]
  set after [flop_of $chains 5 302]
  set into_first [[$first findITerm SI] getNet]
  set from_first [[$first findITerm QN] getNet]
  set from_second [[$second findITerm QN] getNet]
  [$second findITerm SI] connect $into_first
  [$first findITerm SI] connect $from_second
  [$after findITerm SI] connect $from_first
  puts "FAULT [$first getName] and [$second getName] swapped in chain 5"
} elseif {$fault ne ""} {
  fail "unknown fault $fault"
}

# Fill and decap cells of the routed database have no logic model
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    dict set physical $name 1
  }
}
write_verilog -remove_cells [dict keys $physical] $out/netlist.v

# SIMULATION TABLE
set design_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr design_flops
  }
}
set table [open $out/scan_chains.svh w]
set lengths [lmap chain $chains {dict get $chain length}]
set inverting [lmap chain $chains {expr {[dict get $chain inversion] eq "inverting"}}]
set ports [lmap chain $chains {dict get $chain index}]
puts $table "localparam int CHAINS = [llength $chains];"
puts $table "localparam int DESIGN_FLOPS = $design_flops;"
puts $table "localparam int LONGEST = [tcl::mathfunc::max {*}$lengths];"
puts $table "int PORT \[CHAINS\];"
puts $table "int LENGTH \[CHAINS\];"
puts $table "bit STAGE_INVERTS \[CHAINS\];"
puts $table ""
puts $table "task automatic load_table;"
set row 0
foreach port $ports length $lengths inverts $inverting {
  puts $table "  PORT\[$row\] = $port;"
  puts $table "  LENGTH\[$row\] = $length;"
  puts $table "  STAGE_INVERTS\[$row\] = $inverts;"
  incr row
}
puts $table "endtask"
puts $table ""
puts $table "task automatic check_flops(input int cycle);"
set chain_index 0
# write_verilog drops the escapes in front of bus brackets
foreach chain $chains {
  set position 1
  foreach name [dict get $chain flops] {
    set verilog_name [string map {"\\\[" "\[" "\\\]" "\]"} $name]
    puts $table "  check_flop(cycle, $chain_index, $position, dut.\\$verilog_name .QN);"
    incr position
  }
  incr chain_index
}
puts $table "endtask"
close $table
puts "CHAINS [llength $chains], [tcl::mathop::+ {*}$lengths] flops listed, $design_flops in the design"
