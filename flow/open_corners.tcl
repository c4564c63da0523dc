source flow/config.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $thread_count

# CORNERS
# Setup is repaired at the slow corner and hold at both. The SRAM views come last in
# each corner, since the first Liberty file sets the units.
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }

read_db $build_dir/$previous_stage.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
