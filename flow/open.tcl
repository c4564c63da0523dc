source flow/config.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $thread_count
foreach lib $slow_libs { read_liberty $lib }
read_db $build_dir/$previous_stage.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
