# UNCERTAINTY AND DERATES
set_clock_uncertainty -setup 0.21 [get_clocks clk_core]
set_clock_uncertainty -setup 0.31 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core hclk}]
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# CLOCK TRANSITION
# Every pin of both trees is held to 0.20 ns at each corner. The slow corner binds, and at the
# register clock pins the typical slew, two thirds of the slow one, then stays under 150 ps.
set_max_transition -clock_path 0.20 [all_clocks]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.05 [all_outputs]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set host_outside [at_mean_arrival hclk]

# WEST SAMPLE STREAM
set_input_delay {*}$core_outside -max 2.8 [get_ports {in_valid in_i[*] in_q[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {in_valid in_i[*] in_q[*]}]

# EAST RECORDS
set_output_delay {*}$core_outside -max 3.2 [get_ports {out_valid out_record[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {out_valid out_record[*]}]

# NORTH AHB-LITE
set_input_delay {*}$host_outside -max 5.2 [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$host_outside -min 0.0 [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hwdata[*] ahb_hready}]
set_output_delay {*}$host_outside -max 5.2 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]
set_output_delay {*}$host_outside -min 0.0 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]

# CORE RESET
# rst_core_n is asynchronous and enters through the reset synchronizer, or straight to the flops
# in scan mode. The bound of one core period keeps its assertion within a cycle of every flop.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
# Removal at the synchronizer is settled by its two stages, so no hold bound applies.
set_false_path -hold -from [get_ports rst_core_n]

# HOST CROSSING
# Request, acknowledge, interrupt and core reset state cross through two-flop synchronizers,
# and address, write data and read data are held while the request is up. One period of the
# destination clock puts the held words in place before the synchronized request can act on them.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_max_delay $host_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
# The synchronizers absorb any skew between the clocks, so crossings carry no hold check.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
