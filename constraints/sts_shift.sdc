source /opt/signoff/sdc.tcl

# clocks
# Every clock shifts its own chains at 25 MHz.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_sample -period 40.0 [get_ports clk_sample]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]

# uncertainty
foreach clock {clk_core clk_sample clk_reg} {
  set_clock_uncertainty -setup 1.2 [get_clocks $clock]
  set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# shift mode
# scan_en selects the scan data of every flop, and scan_mode bypasses the
# reset synchronizers so that the reset ports reach the flops directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {code_ready reg_ack reg_rdata[*]}]

# clk_core ports
# Chains 0 to 5 and the code and result streams. Every port has a quarter
# of the shift period.
set core_inputs [get_ports {code_data[*] code_valid res_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_outputs [get_ports {code_ready res_data[*] res_valid res_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 10.0 $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max 10.0 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# clk_sample ports
# chain 6 and the sample stream
set sample_inputs [get_ports {smp_data[*] smp_valid smp_first smp_last scan_in[6]}]
set outside [at_mean_arrival clk_sample]
set_input_delay {*}$outside -max 10.0 $sample_inputs
set_input_delay {*}$outside -min 0.0 $sample_inputs
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[6]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[6]}]

# clk_reg ports
# chain 7 and the register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[7]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[7]}]
set outside [at_mean_arrival clk_reg]
set_input_delay {*}$outside -max 10.0 $register_inputs
set_input_delay {*}$outside -min 0.0 $register_inputs
set_output_delay {*}$outside -max 10.0 $register_outputs
set_output_delay {*}$outside -min 0.0 $register_outputs

# test controls
# scan_en and scan_mode reach registers of every domain.
set test_inputs [get_ports {scan_en scan_mode}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 10.0 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set outside [at_mean_arrival clk_sample]
set_input_delay {*}$outside -add_delay -max 10.0 $test_inputs
set_input_delay {*}$outside -add_delay -min 0.0 $test_inputs
set outside [at_mean_arrival clk_reg]
set_input_delay {*}$outside -add_delay -max 10.0 $test_inputs
set_input_delay {*}$outside -add_delay -min 0.0 $test_inputs

# resets
# With scan_mode at 1 each reset port reaches its flops directly. Release is
# bounded by one shift period, and the asynchronous assertion has no hold check.
set outside [at_mean_arrival clk_sample]
set_input_delay {*}$outside -max 10.0 [get_ports rst_sample_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_sample_n]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_sample_n]
# asynchronous assertion, see above
set_false_path -hold -from [get_ports rst_sample_n]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 10.0 [get_ports rst_core_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_core_n]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_core_n]
# asynchronous assertion, see above
set_false_path -hold -from [get_ports rst_core_n]
set outside [at_mean_arrival clk_reg]
set_input_delay {*}$outside -max 10.0 [get_ports rst_reg_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_reg_n]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_reg_n]
# asynchronous assertion, see above
set_false_path -hold -from [get_ports rst_reg_n]

# crossings
# No chain changes clock. The functional crossings (segment handshake, bank
# write to read, register handshake) keep the bound of one period that they
# have in the functional mode.
# clk_sample to clk_core: segment_ready synchronizer and held payload
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_sample] -to [get_clocks clk_core]
# asynchronous clocks, bounded above
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_core]
# clk_core to clk_sample: capture_arm synchronizer
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_sample]
# asynchronous clocks, bounded above
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_sample]
# clk_reg to clk_core: request synchronizer and held address and write data
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# asynchronous clocks, bounded above
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# clk_core to clk_reg: acknowledge synchronizer and held read data
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# asynchronous clocks, bounded above
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
