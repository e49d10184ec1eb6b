source /opt/signoff/sdc.tcl

# clk_core
# The base revision runs at 120 MHz. The late change sets CORE_PERIOD to 8.0128 (124.8 MHz).
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
} else {
  set core_period 8.3333
}
create_clock -name clk_core -period $core_period [get_ports clk_core]

# clk_sample
create_clock -name clk_sample -period 8.0128 [get_ports clk_sample]

# clk_reg
create_clock -name clk_reg -period 25.0 [get_ports clk_reg]

# uncertainty
# Setup uncertainty is 3% of the period, rounded up to the next picosecond.
# clk_core keeps the 0.25 ns of 120 MHz at the late change's period too.
foreach clock {clk_core clk_sample clk_reg} {
  set period [get_property [get_clocks $clock] period]
  set uncertainty [expr {ceil(30.0 * $period) / 1000.0}]
  if {$clock eq "clk_core"} {
    set uncertainty [expr {max($uncertainty, 0.25)}]
  }
  set_clock_uncertainty -setup $uncertainty [get_clocks $clock]
  set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test mode off
# Functional mode holds scan shift and the reset bypass off. The flow removes
# this case analysis so that the enable tree is built and shift paths are timed.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {code_ready reg_ack reg_rdata[*]}]

# sample stream
set sample_inputs [get_ports {smp_data[*] smp_valid smp_first smp_last}]
set outside [at_mean_arrival clk_sample]
set_input_delay {*}$outside -max 3.2 $sample_inputs
set_input_delay {*}$outside -min 0.0 $sample_inputs

# code stream and result stream
set core_inputs [get_ports {code_data[*] code_valid res_ready}]
set code_outputs [get_ports code_ready]
set result_outputs [get_ports {res_data[*] res_valid res_last}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 4.0 [get_ports {code_data[*] code_valid}]
set_input_delay {*}$outside -max 3.2 [get_ports res_ready]
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max 4.0 $code_outputs
set_output_delay {*}$outside -min 0.0 $code_outputs
set_output_delay {*}$outside -max 3.2 $result_outputs
set_output_delay {*}$outside -min 0.0 $result_outputs

# register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set outside [at_mean_arrival clk_reg]
set_input_delay {*}$outside -max 11.0 $register_inputs
set_input_delay {*}$outside -min 0.0 $register_inputs
set_output_delay {*}$outside -max 11.0 $register_outputs
set_output_delay {*}$outside -min 0.0 $register_outputs

# test ports
# Chains 0 to 5 shift on clk_core, chain 6 on clk_sample and chain 7 on clk_reg.
# scan_en and scan_mode are timed from clk_core, and the crossing bounds below
# cover their paths into the other two domains.
set test_inputs [get_ports {scan_en scan_mode}]
set outside [at_mean_arrival clk_core]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$outside -max 2.0 $core_scan_in
set_input_delay {*}$outside -min 0.0 $core_scan_in
set_output_delay {*}$outside -max 2.0 $core_scan_out
set_output_delay {*}$outside -min 0.0 $core_scan_out
set_input_delay {*}$outside -max 2.0 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set outside [at_mean_arrival clk_sample]
set_input_delay {*}$outside -max 2.0 [get_ports {scan_in[6]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$outside -max 2.0 [get_ports {scan_out[6]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[6]}]
set outside [at_mean_arrival clk_reg]
set_input_delay {*}$outside -max 2.0 [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max 2.0 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[7]}]

# resets
# Each reset is asserted asynchronously and released through a synchronizer
# in its own domain, so the input is bounded by one period of that clock and
# has no hold check.
set_input_delay 0.0 -clock clk_sample [get_ports rst_sample_n]
set_max_delay 8.0128 -ignore_clock_latency -from [get_ports rst_sample_n]
# asynchronous assertion, see above
set_false_path -hold -from [get_ports rst_sample_n]
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
# asynchronous assertion, see above
set_false_path -hold -from [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_reg [get_ports rst_reg_n]
set_max_delay 25.0 -ignore_clock_latency -from [get_ports rst_reg_n]
# asynchronous assertion, see above
set_false_path -hold -from [get_ports rst_reg_n]

# clk_sample to clk_core
# segment_ready reaches a two-stage synchronizer, and the word count and flags
# are held while it is high. The bound of one clk_core period keeps the held
# payload ahead of the synchronized level. The bank write port and read port
# have no timing arc between them, and their transfer is ordered by this handshake.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_sample] -to [get_clocks clk_core]
# asynchronous clocks, bounded above
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_core]

# clk_core to clk_sample
# capture_arm reaches a two-stage synchronizer in the capture logic.
set_max_delay 8.0128 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_sample]
# asynchronous clocks, bounded above
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_sample]

# clk_reg to clk_core
# The request level is synchronized in the core, and the address and write data
# are held for the whole handshake.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# asynchronous clocks, bounded above
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# clk_core to clk_reg
# The acknowledge level is synchronized in the front end, and the read data is
# held until the request falls.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# asynchronous clocks, bounded above
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
