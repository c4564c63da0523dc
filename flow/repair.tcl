set previous_stage cts
set clock_tree_built 1
source flow/open_corners.tcl
source flow/report_timing.tcl

# Scan enable is left free here so that the shift paths between chained flops get hold
# repair too. The port has no input delay in this mode, so its own paths to the scan enable
# pins are not repaired here; sign-off holds it at 0 in the function mode and times those
# paths in the shift mode.
unset_case_analysis [get_ports scan_en]

# Setup repair copies and rebuilds no logic, which would add loads to the registers that
# the clone stage held to the limit.
estimate_parasitics -placement
repair_design -case_ports -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -skip_remap
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement

estimate_parasitics -placement
report_corner_timing $build_dir/reports/repair_timing.txt
report_design_area

write_db $build_dir/repair.odb
write_def $build_dir/repair.def
