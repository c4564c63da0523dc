set previous_stage route
set clock_tree_built 1
source flow/open_corners.tcl
source flow/report_timing.tcl
source flow/extract.tcl
source flow/eco_common.tcl

# REPEATERS
# The repeaters planned on the extracted route go in with their nets rerouted. Every other
# cell stays locked where it is. The plan may also take out a buffer that it bypasses, so
# the locked cells are kept by name.
remove_fillers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set before [net_pins $block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
global_route -start_incremental
source $build_dir/mend_plan/plan.tcl
source flow/spare_clocks.tcl
detailed_placement
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
}
check_placement
set changed [unroute_changed $block $before]
puts "nets changed: $changed"
global_route -end_incremental

# FILL
filler_placement $filler_cells
global_connect
check_placement

# DETAILED ROUTE
detailed_route -output_drc $build_dir/reports/clock_mend_drc.rpt -verbose 1
set drc [open $build_dir/reports/clock_mend_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc]]
close $drc
puts "router violations: $violations"

# ROUTED DATABASE
write_db $build_dir/clock_mend.odb
write_def $build_dir/clock_mend.def
extract_corners $build_dir/clock_mend

report_corner_timing $build_dir/reports/clock_mend_timing.txt
set report [open $build_dir/reports/clock_mend_timing.txt a]
puts $report "nets_changed $changed"
puts $report "router_violations $violations"
close $report
