# Texture pipe partition, scan shift mode

set shift_period 40.0

# Core clock
create_clock -name clk -period $shift_period [get_ports clk]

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
# test_mode selects the reset bypass in the strip and is not read here, so it
# takes no case analysis.

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Every port
# The top's quarter of the shift period, plus 5% for its wires
set port_delay [expr {0.3 * $shift_period}]
set_input_delay {*}$core -max $port_delay [all_inputs -no_clocks]
set_input_delay {*}$core -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$core -max $port_delay [all_outputs]
set_output_delay {*}$core -min 0.0 [all_outputs]
