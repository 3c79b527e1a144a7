# Texture pipe partition, functional mode

set core_period 6.667

# Core clock
create_clock -name clk -period $core_period [get_ports clk]

# Margins
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test inputs
# scan_en is tied to 0 at the top in functional operation, so hold it there: the clock gates' test enables and the scan muxes then stay out of the functional paths.
set_case_analysis 0 [get_ports scan_en]
# test_mode selects the reset bypass in the strip and is not read here, so it
# takes no case analysis.

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Request and texel ports
# The top's ports reach these pins through a buffer and the channel wire, for
# which 0.3 ns is added to the top's budgets of 2.7 and 3.0 ns.
set request_inputs [get_ports {req_valid req_data*}]
set_input_delay {*}$core -max 3.0 $request_inputs
set_input_delay {*}$core -min 0.0 $request_inputs
set_output_delay {*}$core -max 3.0 [get_ports req_ready]
set_output_delay {*}$core -min 0.0 [get_ports req_ready]
set_input_delay {*}$core -max 3.3 [get_ports tex_ready]
set_input_delay {*}$core -min 0.0 [get_ports tex_ready]
set texel_outputs [get_ports {tex_valid tex_data*}]
set_output_delay {*}$core -max 3.3 $texel_outputs
set_output_delay {*}$core -min 0.0 $texel_outputs

# Strip-side, far-side, MBIST and event ports
# Each runs from a register in one block to a register in another. Of the
# period, the driving block keeps 40% for its clock-to-output and path to the
# pin, the top's wire 20%, and the receiving block 40% for its path and setup,
# so each side sees 60% outside it. The uncertainty counts once in each block.
set link_delay [expr {0.6 * $core_period}]
set link_inputs [get_ports {rst_n fill_valid fill_data* miss_credit relay_fill_valid relay_miss_credit far_miss_valid far_miss_addr* far_fill_credit mbist_hold mbist_start}]
set_input_delay {*}$core -max $link_delay $link_inputs
set_input_delay {*}$core -min 0.0 $link_inputs
set link_outputs [get_ports {fill_credit miss_valid miss_addr* relay_miss_valid relay_miss_addr* relay_fill_credit far_fill_valid far_fill_data* far_miss_credit mbist_idle mbist_done mbist_fail* event_*}]
set_output_delay {*}$core -max $link_delay $link_outputs
set_output_delay {*}$core -min 0.0 $link_outputs

# Test ports
# The top's quarter of the period, plus 5% for its wires
set test_delay [expr {0.3 * $core_period}]
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core -max $test_delay $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs
set_output_delay {*}$core -max $test_delay [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
