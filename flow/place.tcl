set previous_stage scan_swap
source flow/open.tcl
source flow/report_timing.tcl

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

global_placement -timing_driven -routability_driven -density $place_density

report_placed_timing $build_dir/reports/place_timing.txt
report_design_area

write_db $build_dir/place.odb
write_def $build_dir/place.def
