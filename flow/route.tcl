set previous_stage global_route
set clock_tree_built 1
source flow/open_corners.tcl
source flow/report_timing.tcl
source flow/extract.tcl

# FILL
filler_placement $filler_cells
global_connect
check_placement

# DETAILED ROUTE
detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1
set drc [open $build_dir/reports/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc]]
close $drc
puts "router violations: $violations"

# ROUTED DATABASE
# Extraction drops the router's patches, so the database is written ahead of it.
write_db $build_dir/route.odb
write_def $build_dir/route.def

# EXTRACTION
extract_corners $build_dir/route

# REPORTS
report_corner_timing $build_dir/reports/route_timing.txt
set report [open $build_dir/reports/route_timing.txt a]
puts $report "router_violations $violations"
puts $report "antenna_violations [check_antennas -report_file $build_dir/reports/route_antennas.txt]"
close $report
report_design_area
