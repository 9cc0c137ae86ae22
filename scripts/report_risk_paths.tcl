# Setup slack at SS of the paths that the design review named as risks, on a
# sign-off run's layout and extracted parasitics (env SIGNOFF_OUT).
set out $::env(SIGNOFF_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# VIEWS
suppress_message STA 1212
foreach lib [glob $platform/asap7sc7p5t_*_SS_nldm_*.lib*] {
  if {![string match *SRAM* $lib] && ![string match *FAKE* $lib]} {
    read_liberty $lib
  }
}
read_liberty $platform/fakeregfile_128x64.lib
read_db $out/layout/final.odb
read_spef $out/parasitics/SS.spef

# CONSTRAINTS
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# RISK PATHS
proc worst {title args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    puts "FAIL $title: no path"
    exit 1
  }
  foreach path $paths {
    puts [format "%-38s %7.1f ps  %s" $title [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
  }
}
worst "same-flit resolve, direction A" -to [get_pins -hierarchical {u_direction_a/u_restore/restored_upper*/D}]
worst "same-flit resolve, direction B" -to [get_pins -hierarchical {u_direction_b/u_restore/restored_upper*/D}]
worst "response B across to the tracker" -from [get_pins -hierarchical {u_direction_b/*/CLK}] -to [get_pins -hierarchical {u_tag/event_*/D}]
worst "response A across to the tracker" -from [get_pins -hierarchical {u_direction_a/*/CLK}] -to [get_pins -hierarchical {u_tag/event_*/D}]
worst "latency result to the lat register" -to [get_pins -hierarchical {u_latency/*/D}]
worst "lat_data output" -to [get_ports {lat_*}]
worst "decode enable A to its gate" -to [get_pins u_gate_decode_a/u_icg/ENA]
worst "decode enable B to its gate" -to [get_pins u_gate_decode_b/u_icg/ENA]
