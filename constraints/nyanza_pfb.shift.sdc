# CLOCKS
set core_period 40.0
set host_period 40.0
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name hclk -period $host_period [get_ports hclk]

# TEST PINS
# Shift mode: scan_en is 1 through each load and 0 in each capture cycle, and is timed as a port
# (SCAN PORTS below), so that its switch is checked at every scan enable pin.
# The tester drives the core reset straight to the flops, bypassing its synchronizer.
set_case_analysis 1 [get_ports scan_mode]

source constraints/nyanza_pfb.common.sdc

# SCAN PORTS
# The tester takes a quarter of the shift period at either end.
set_input_delay {*}$core_outside -max 10.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_outside -max 10.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$host_outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$host_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$host_outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$host_outside -min 0.0 [get_ports {scan_out[7]}]
# scan_en reaches the flops and clock gates of both clocks, so it is timed against each.
set_input_delay {*}$core_outside -max 10.0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$host_outside -max 10.0 -add_delay [get_ports scan_en]
set_input_delay {*}$host_outside -min 0.0 -add_delay [get_ports scan_en]
