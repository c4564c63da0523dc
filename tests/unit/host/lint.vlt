`verilator_config
// The package also holds constants of other units
lint_off -rule UNUSEDPARAM -file "*/nyanza_pfb_pkg.sv"
