# CLOCKS
create_clock -name core_clk -period 941.176 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
create_clock -name ts_clk -period 4000 [get_ports ts_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode: the clock muxes pass the functional clocks, every clock
# gate follows its enable and every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Outside test the tester holds the scan inputs low, so the chain heads
# carry no functional data.
set_case_analysis 0 [get_ports scan_in*]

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

# FLIT, RECORD AND LATENCY PORTS (core_clk)
set core [at_mean_arrival core_clk]
set flit_inputs [get_ports {flit_a_* flit_b_*}]
set_input_delay {*}$core -max 380 $flit_inputs
set_input_delay {*}$core -min 0 $flit_inputs
set record_outputs [get_ports {rec_a_* rec_b_* lat_*}]
set_output_delay {*}$core -max 400 $record_outputs
set_output_delay {*}$core -min 0 $record_outputs

# APB PORTS (apb_clk)
set apb [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb -max 4500 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 4500 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# TIMESTAMP PORT (ts_clk)
set ts [at_mean_arrival ts_clk]
set_input_delay {*}$ts -max 2000 [get_ports ts_gray*]
set_input_delay {*}$ts -min 0 [get_ports ts_gray*]

# SCAN OUTPUTS
# In functional mode the scan outputs show the last flop of each chain and
# nothing outside samples them. The output delay keeps them endpoints, and
# the paths to them are false.
set_output_delay {*}$core 0 [get_ports scan_out*]
set_false_path -to [get_ports scan_out*]

# CROSSINGS
# APB writes and counter reads cross by a four-phase handshake whose request
# and acknowledge pass two-flop synchronizers while address and data are
# held. The bound keeps every held bit within one destination period.
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Acknowledge and read data back to APB. The core side holds the read data
# from before the acknowledge until the request falls, so one apb_clk period
# bounds it. In release 1.2.1 a core reset during a read can reload it.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
# The Gray-coded timestamp is captured on ts_clk and each bit is synchronized
# into core_clk. One core period keeps the bits' skew far below a ts_clk
# period, so at most one bit changes between samples.
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks ts_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ts_clk] -to [get_clocks core_clk]

# RESETS
# core_rst_n and apb_rst_n are asynchronous and reach only their domain's
# reset synchronizer, bounded to one period of that domain.
set_max_delay 941.176 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]
