# Function mode of both grades.
# CLOCKS
# The grade's SDC sets core_period before it sources this file: 7.102 ns for the standard
# grade (nyanza_pfb.func.sdc) and 6.25 ns for the fast grade (nyanza_pfb.func_fast.sdc).
set host_period 10.416
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name hclk -period $host_period [get_ports hclk]

# TEST PINS
# Scan is off in operation: every flop takes D and the core reset comes from its synchronizer.
set_case_analysis 0 [get_ports scan_en]
# The core reset synchronizer is only bypassed by the tester, never in operation.
set_case_analysis 0 [get_ports scan_mode]

source constraints/nyanza_pfb.common.sdc

# SCAN PORTS
# The scan inputs reach the flops' SCD pins and the scan outputs leave from functional flops
# in operation too, so they take the budgets of the west and east pins beside them.
set_input_delay {*}$core_outside -max 2.8 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_outside -max 3.2 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$host_outside -max 2.8 [get_ports {scan_in[7]}]
set_input_delay {*}$host_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$host_outside -max 3.2 [get_ports {scan_out[7]}]
set_output_delay {*}$host_outside -min 0.0 [get_ports {scan_out[7]}]
