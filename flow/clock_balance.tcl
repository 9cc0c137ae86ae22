source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SHIFT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/route.tcl

# SHIFT CONSTRAINTS
# The shift mode's clock and case analysis replace the functional ones, so
# this is a session of its own. SHIFT_SDC is the mode's SDC without the case
# analysis of scan_en: OpenSTA passes no clock edge through an ICG whose SE
# is held at 1, and with the case the flops behind the regional gates
# would be untimed here while the sign-off command times them (run r04).
# Their arrivals also count in the mean from which the port delays are
# taken, as in sign-off's timing.
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# CLOCK BALANCE
# scan_clk enters at the west edge, beside the APB and timestamp clock
# muxes, and reaches the core clock mux at the north centre about 150 ps
# later at SS. Behind the trunk and a regional gate, the core registers are
# then clocked about 290 ps after the APB and timestamp registers that feed
# them. Hold buffers on those paths cannot serve both modes, because the
# APB and timestamp crossings into core_clk carry a 941 ps functional bound
# (run r04). A chain of buffers at the root of each short tree delays its
# registers to the mean arrival of the core registers that they feed. The
# chain's delay scales differently from the trunk's between SS and FF, so
# its length is chosen for the smaller of the two corners' residuals. The
# functional crossing bounds ignore clock latency and the port delays
# count from each clock's mean arrival, so func does not pay for the chain.
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

source [file join [file dirname [info script]] shift_domains.tcl]

# Keyed by the database's instance names, which escape brackets; the timing
# instances go into ::timing_instances under the same names.
proc scan_clk_latencies {} {
  set latencies {}
  dict for {pin corners} [lindex [::clock_arrival::measure scan_clk] 1] {
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    dict set latencies $name $corners
    dict set ::timing_instances $name [$pin instance]
  }
  return $latencies
}

# {corner ps}: mean latency of the core registers that the domain's
# registers feed, less that of the domain's registers
proc domain_offsets {domain} {
  estimate_parasitics -placement
  set own [domain_sinks $domain]
  set latencies [scan_clk_latencies]
  set starts {}
  dict for {name -} $own {
    if {[dict exists $::timing_instances $name]} {
      lappend starts [dict get $::timing_instances $name]
    }
  }
  set fed {}
  foreach path [find_timing_paths -path_delay min -from $starts \
      -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    if {![dict exists $own $name] && [dict exists $latencies $name]} {
      dict set fed $name 1
    }
  }
  set offsets {}
  foreach corner $::env(CORNERS) {
    set own_sum 0.0
    set own_count 0
    dict for {name -} $own {
      if {[dict exists $latencies $name]} {
        set own_sum [expr {$own_sum + [dict get $latencies $name $corner]}]
        incr own_count
      }
    }
    set fed_sum 0.0
    dict for {name -} $fed {
      set fed_sum [expr {$fed_sum + [dict get $latencies $name $corner]}]
    }
    if {!$own_count || ![dict size $fed]} {
      utl::error FLW 1013 "no registers of $domain or none fed from them"
    }
    set own_mean [expr {$own_sum / $own_count * 1e12}]
    set fed_mean [expr {$fed_sum / [dict size $fed] * 1e12}]
    utl::info FLW 1014 [format "%s at %s: %d registers at %.1f ps, %d registers fed at %.1f ps" \
      $domain $corner $own_count $own_mean [dict size $fed] $fed_mean]
    dict set offsets $corner [expr {$fed_mean - $own_mean}]
  }
  return $offsets
}

# Adds count buffers between the mux and its loads
proc extend_root {domain master count} {
  set block [ord::get_db_block]
  set mux_output [mux_output $domain]
  set net [$mux_output getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  lassign [[$mux_output getInst] getLocation] x y
  for {set step 0} {$step < $count} {incr step} {
    set index [incr ::delay_buffers($domain)]
    set inst [odb::dbInst_create $block $master clock_${domain}_delay_${index}_buffer]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block clock_${domain}_delay_$index]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  detailed_placement
}

# A short first chain gives one buffer's delay at each corner.
set trial 2
foreach domain {apb ts} {
  set ::delay_buffers($domain) 0
  set before [domain_offsets $domain]
  extend_root $domain $delay_master $trial
  set after [domain_offsets $domain]
  set best_count $trial
  set best_residual ""
  for {set count $trial} {$count <= 40} {incr count} {
    set residual 0.0
    foreach corner $::env(CORNERS) {
      set step [expr {([dict get $before $corner] - [dict get $after $corner]) / $trial}]
      set residual [expr {max($residual, abs([dict get $before $corner] - $count * $step))}]
    }
    if {$best_residual eq "" || $residual < $best_residual} {
      set best_count $count
      set best_residual $residual
    }
  }
  extend_root $domain $delay_master [expr {$best_count - $trial}]
  set final [domain_offsets $domain]
  utl::info FLW 1015 "$domain root: $best_count buffers, offsets before [dict map {corner value} $before {format %.1f $value}], after [dict map {corner value} $final {format %.1f $value}]"
}
report_worst_slack -min
report_tns -min

detailed_placement
check_placement -verbose
write_db $::env(SHIFT_OUTPUT)
