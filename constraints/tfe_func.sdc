# Texture fetch engine, functional mode

set core_period 6.667
set register_period 20.0

# Core clock
create_clock -name clk -period $core_period [get_ports clk]

# Register port clock
create_clock -name reg_clk -period $register_period [get_ports reg_clk]

# Margins
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test inputs
# scan_en is tied to 0 in functional operation, so hold it there: the clock gates' test enables and the scan muxes then stay out of the functional paths.
set_case_analysis 0 [get_ports scan_en]
# test_mode is tied to 0 in functional operation, so hold it there: the reset synchronizers are then in use and their bypass muxes are not timed.
set_case_analysis 0 [get_ports test_mode]

# Reserved texel bits
# Every pipe drives bits 286 to 281 of its texel bus at 0, and its timing view has no arc to them, so hold them there.
set_case_analysis 0 [get_pins {u_pipe*/tex_data[281] u_pipe*/tex_data[282] u_pipe*/tex_data[283] u_pipe*/tex_data[284] u_pipe*/tex_data[285] u_pipe*/tex_data[286]}]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# Request ports
set request_inputs [get_ports {req*_valid req*_data*}]
set_input_delay {*}$core -max 2.7 $request_inputs
set_input_delay {*}$core -min 0.0 $request_inputs
set_output_delay {*}$core -max 2.7 [get_ports req*_ready]
set_output_delay {*}$core -min 0.0 [get_ports req*_ready]

# Texel ports
set_input_delay {*}$core -max 3.0 [get_ports tex*_ready]
set_input_delay {*}$core -min 0.0 [get_ports tex*_ready]
set texel_outputs [get_ports {tex*_valid tex*_data*}]
set_output_delay {*}$core -max 3.0 $texel_outputs
set_output_delay {*}$core -min 0.0 $texel_outputs

# L2 miss and fill ports
set l2_inputs [get_ports {l2_miss_ready l2_fill_valid l2_fill_id* l2_fill_data*}]
set_input_delay {*}$core -max 3.6 $l2_inputs
set_input_delay {*}$core -min 0.0 $l2_inputs
set l2_outputs [get_ports {l2_miss_valid l2_miss_addr* l2_miss_id* l2_fill_ready}]
set_output_delay {*}$core -max 3.6 $l2_outputs
set_output_delay {*}$core -min 0.0 $l2_outputs

# Register port
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$register -max 9.0 $register_inputs
set_input_delay {*}$register -min 0.0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register -max 9.0 $register_outputs
set_output_delay {*}$register -min 0.0 $register_outputs

# Test ports, at a quarter of the period of each chain's clock
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set core_test_inputs [concat [get_ports {scan_en test_mode}] $core_scan_in]
set_input_delay {*}$core -max [expr {0.25 * $core_period}] $core_test_inputs
set_input_delay {*}$core -min 0.0 $core_test_inputs
set_output_delay {*}$core -max [expr {0.25 * $core_period}] $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$register -max [expr {0.25 * $register_period}] [get_ports {scan_in[39]}]
set_input_delay {*}$register -min 0.0 [get_ports {scan_in[39]}]
set_output_delay {*}$register -max [expr {0.25 * $register_period}] [get_ports {scan_out[39]}]
set_output_delay {*}$register -min 0.0 [get_ports {scan_out[39]}]

# Resets
# Both resets are asserted asynchronously and reach only the reset
# synchronizers of their own clock. Their release is timed there like any
# input of that clock (rst_n at a quarter of the period, reg_rst_n with the
# register port), which keeps a bound on the port and lets synthesis treat the
# synchronized resets as timed.
set_input_delay {*}$core -max [expr {0.25 * $core_period}] [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
set_input_delay {*}$register -max 9.0 [get_ports reg_rst_n]
set_input_delay {*}$register -min 0.0 [get_ports reg_rst_n]

# Crossings between clk and reg_clk
# clk and reg_clk are unrelated. Every crossing enters a synchronizer or a word that a synchronized handshake qualifies, so its path is bounded to one core period, which lets a qualified word settle before its qualifier is sampled.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# The same bound holds from the register port into the core.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Hold between unrelated clocks has no meaning, and the synchronizers absorb any arrival.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# Hold between unrelated clocks has no meaning, and the synchronizers absorb any arrival.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
