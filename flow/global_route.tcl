set previous_stage repair
set clock_tree_built 1
source flow/open_corners.tcl
source flow/report_timing.tcl
source flow/loads.tcl

# CAPACITY
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# Without -allow_congestion the route stops where usage exceeds the real tracks. Edges
# over the adjusted capacity alone are counted in the report, which the router writes
# only when there are some, so an old one is removed first.
file delete $build_dir/reports/congestion.rpt
global_route -congestion_report_file $build_dir/reports/congestion.rpt
set overflow 0
if {[file exists $build_dir/reports/congestion.rpt]} {
  set congestion [open $build_dir/reports/congestion.rpt]
  set overflow [regexp -all {violation type} [read $congestion]]
  close $congestion
}

# CLOCK TREE ON ROUTES
# Routed clock edges came out slower than on the global routes, so a tree net over
# clock_route_slew gets a larger driver before detailed routing. The arrivals moved by up
# to 0.13 ns against the placement estimate, so the branches are trimmed again here.
source flow/clock_skew.tcl
raise_slow_clock_drivers global_routing $clock_route_slew
trim_clock_branches global_routing

# REPAIR ON ROUTES
# As in the repair stage, scan enable is left free and no logic is copied or rebuilt. A net
# that the routes take round an SRAM row gets its slew and load repaired here.
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -case_ports -slew_margin $slew_margin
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

# Detailed routing starts only with every tree pin under clock_route_limit. A net behind a
# gate or a port keeps its driver above, so the limit stands above the raise.
lassign [worst_clock_pin_slew] worst worst_pin
if {$worst > $clock_route_limit} {
  error [format "tree pin %s at %.3f ns on the global routes, over %.2f ns" $worst_pin $worst $clock_route_limit]
}

write_db $build_dir/global_route.odb
write_def $build_dir/global_route.def
