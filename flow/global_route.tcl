set previous_stage repair
set clock_tree_built 1
source flow/open_corners.tcl
source flow/report_timing.tcl

# CAPACITY
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# Without -allow_congestion the route stops where usage exceeds the real tracks. Edges
# over the adjusted capacity alone are counted in the report.
global_route -congestion_report_file $build_dir/reports/congestion.rpt
set congestion [open $build_dir/reports/congestion.rpt]
set overflow [regexp -all {violation type} [read $congestion]]
close $congestion

# REPAIR ON ROUTES
# As in the repair stage, scan enable is left free and no logic is copied or rebuilt.
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -skip_remap
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement
global_route -end_incremental

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
check_placement
set antennas [check_antennas -report_file $build_dir/reports/global_route_antennas.txt]

estimate_parasitics -global_routing
report_corner_timing $build_dir/reports/global_route_timing.txt
set report [open $build_dir/reports/global_route_timing.txt a]
puts $report "overflow_edges $overflow"
puts $report "antenna_violations $antennas"
close $report
report_design_area

write_db $build_dir/global_route.odb
write_def $build_dir/global_route.def
