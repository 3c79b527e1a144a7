# Texture fetch engine, scan shift mode

set shift_period 40.0

# Core clock
create_clock -name clk -period $shift_period [get_ports clk]

# Register port clock
create_clock -name reg_clk -period $shift_period [get_ports reg_clk]

# Margins
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test inputs
# scan_en is held at 1 by the tester throughout shift, so every flip-flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# test_mode is held at 1 in every test mode, so the reset synchronizers are bypassed and both resets act from their pins.
set_case_analysis 1 [get_ports test_mode]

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

# Every port at a quarter of the shift period, on the clock of its logic
set port_delay [expr {0.25 * $shift_period}]
set core_inputs [get_ports {rst_n req*_valid req*_data* tex*_ready l2_miss_ready l2_fill_valid l2_fill_id* l2_fill_data* scan_en test_mode}]
set core_outputs [get_ports {req*_ready tex*_valid tex*_data* l2_miss_valid l2_miss_addr* l2_miss_id* l2_fill_ready}]
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max $port_delay $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max $port_delay $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
set register_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr* reg_wdata* scan_in[39]}]
set register_outputs [get_ports {reg_ack reg_rdata* scan_out[39]}]
set_input_delay {*}$register -max $port_delay $register_inputs
set_input_delay {*}$register -min 0.0 $register_inputs
set_output_delay {*}$register -max $port_delay $register_outputs
set_output_delay {*}$register -min 0.0 $register_outputs

# Crossings between clk and reg_clk
# Every chain stays within one clock, so no shift path crosses, and the functional bound is held in functional operation. Here a crossing is bounded to one shift period.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# The same bound holds from the register port into the core.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The tester's two shift clocks are not aligned, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# The tester's two shift clocks are not aligned, so hold between them has no meaning.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
