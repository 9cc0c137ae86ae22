# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift: every clock mux selects scan_clk, every clock gate is open
# and every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The scan flop's Liberty states its D checks under !SE and once more
# without a condition, so the functional D inputs stay endpoints in shift
# despite the case analysis of scan_en. Hold between trees that share
# scan_clk only in this mode (ts_clk captures into the core synchronizers)
# is therefore repaired in shift by the flow's shift hold stage.

# ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register file has a typical view only, so its own delays carry 10%.
set register_file [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 $register_file
set_timing_derate -late -cell_delay 1.10 $register_file

# Its setup and hold checks carry the largest change of the kit's flop
# checks from TT to the loaded corner. The factors are chosen from the
# loaded Liberty, because a derate cannot name a corner. With both corners
# loaded, as in the flow, setup takes SS's factor and hold FF's, and the
# macro inputs' hold at SS is left to sign-off, which loads one corner.
set register_setup 1.00
set register_hold 1.00
if {[llength [get_libs -quiet *_SS_*]]} {
  set register_setup 1.69
  set register_hold 1.75
}
if {[llength [get_libs -quiet *_FF_*]]} {
  set register_setup [expr {max($register_setup, 1.13)}]
  set register_hold 1.00
}
set_timing_derate -late -cell_check $register_setup $register_file
set_timing_derate -early -cell_check $register_hold $register_file

source /opt/signoff/sdc.tcl

# SCAN PORTS (scan_clk)
set scan [at_mean_arrival scan_clk]
set_input_delay {*}$scan -max 4500 [get_ports scan_in*]
set_input_delay {*}$scan -min 0 [get_ports scan_in*]
set_output_delay {*}$scan -max 4500 [get_ports scan_out*]
set_output_delay {*}$scan -min 0 [get_ports scan_out*]

# FUNCTIONAL PORTS (scan_clk)
# Every register runs on scan_clk in shift, so the functional ports are
# timed against it with the scan budget.
set data_inputs [get_ports {flit_a_* flit_b_* apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* ts_gray*}]
set_input_delay {*}$scan -max 4500 $data_inputs
set_input_delay {*}$scan -min 0 $data_inputs
set data_outputs [get_ports {rec_a_* rec_b_* lat_* apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$scan -max 4500 $data_outputs
set_output_delay {*}$scan -min 0 $data_outputs

# RESETS
# core_rst_n and apb_rst_n are asynchronous and reach only the reset
# synchronizers, bounded to one scan_clk period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]
