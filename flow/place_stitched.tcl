set previous_stage scan_stitch
source flow/open.tcl
source flow/report_timing.tcl

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# The chains add a net to every flop: the placement is refined from where it stands.
global_placement -incremental -timing_driven -routability_driven -density $place_density

# CONSTRAINTS
# Once the chains are stitched every endpoint is timed and every register clocked. Inputs
# are left out because rst_core_n has a bound in place of a budget.
foreach check {-unconstrained_endpoints -no_clock -no_output_delay -loops -generated_clocks} {
  if {![check_setup $check -verbose]} { error "check_setup $check fails" }
}

report_placed_timing $build_dir/reports/place_stitched_timing.txt
report_design_area

write_db $build_dir/place_stitched.odb
write_def $build_dir/place_stitched.def
write_verilog $build_dir/place_stitched.v
