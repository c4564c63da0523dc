set previous_stage eco_patch
set clock_tree_built 1
source flow/open_corners.tcl
source flow/report_timing.tcl
source flow/extract.tcl

source flow/eco_common.tcl
lassign [protect_start_design $block $build_dir] start_cells
lock_start_cells $block $start_cells

# GLOBAL ROUTE
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete $build_dir/reports/eco_congestion.rpt
global_route -congestion_report_file $build_dir/reports/eco_congestion.rpt
set overflow 0
if {[file exists $build_dir/reports/eco_congestion.rpt]} {
  set congestion [open $build_dir/reports/eco_congestion.rpt]
  set overflow [regexp -all {violation type} [read $congestion]]
  close $congestion
}
estimate_parasitics -global_routing
report_corner_timing $build_dir/reports/eco_global_route_timing.txt

# REPAIR ON ROUTES
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
repair_eco_timing $setup_margin $hold_margin
legalize_eco_cells
global_route -end_incremental

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
legalize_eco_cells

estimate_parasitics -global_routing
report_corner_timing $build_dir/reports/eco_repair_timing.txt
set report [open $build_dir/reports/eco_repair_timing.txt a]
puts $report "overflow_edges $overflow"
close $report
unlock_start_cells
write_db $build_dir/eco_repair.odb

# FILL
filler_placement $filler_cells
global_connect
check_placement

# DETAILED ROUTE
detailed_route -output_drc $build_dir/reports/eco_route_drc.rpt -verbose 1
set drc [open $build_dir/reports/eco_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc]]
close $drc
puts "router violations: $violations"

# ROUTED DATABASE
# Extraction drops the router's patches, so the database is written ahead of it.
write_db $build_dir/eco_route.odb
write_def $build_dir/eco_route.def

# EXTRACTION
extract_corners $build_dir/eco_route

# REPORTS
report_corner_timing $build_dir/reports/eco_route_timing.txt
set report [open $build_dir/reports/eco_route_timing.txt a]
puts $report "router_violations $violations"
puts $report "antenna_violations [check_antennas -report_file $build_dir/reports/eco_route_antennas.txt]"
close $report
report_design_area
