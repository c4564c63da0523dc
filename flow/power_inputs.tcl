source flow/config.tcl
set build_dir $::env(BUILD_DIR)
set stage $::env(POWER_STAGE)
set power_dir $::env(POWER_DIR)
file mkdir $power_dir
foreach lib $slow_libs { read_liberty $lib }
read_db $build_dir/$stage.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl

# NETLIST FOR THE SIMULATOR
# Cells without a signal pin (decap, fill) are left out, since they carry no activity.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap term [$master getMTerms] {
      expr {[$term getSigType] in {POWER GROUND} ? [continue] : [$term getName]}
    }]
    if {[llength $signals] == 0} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $power_dir/netlist.v

# PARASITIC ESTIMATE
# Stages before routing get the flow's own estimate from placement. The clocks are
# propagated first, because the estimate leaves out the nets of ideal clocks.
if {$stage ni {route eco}} {
  if {$stage ne "place_stitched"} {
    set_propagated_clock [all_clocks]
  }
  estimate_parasitics -placement -spef_file $power_dir/estimate.spef
}
