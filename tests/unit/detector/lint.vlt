`verilator_config
lint_off -file "*sg13g2_sram/verilog/*"
lint_off -rule LATCH -file "*sg13g2_slgcp_1.v"
