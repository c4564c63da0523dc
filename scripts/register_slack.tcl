source flow/config.tcl
set run $::env(SIGNOFF_RUN)
set corner $::env(SLACK_CORNER)
set spef $run/parasitics/$corner.spef

foreach lib $slow_libs { read_liberty $lib }
read_db $run/layout/final.odb
# The extraction may write another hierarchy divider than the netlist's.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set clock_tree_built 1
read_sdc [dict get $grade_sdcs $::env(SLACK_GRADE)]

# WORST SETUP SLACK AT EACH REGISTER OUTPUT
set escaped [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set escaped [string map {\\ ""} [$inst getName]] [$inst getName]
}
set names [open $::env(REGISTER_LIST)]
set report [open $::env(SLACK_REPORT) w]
foreach name [split [string trim [read $names]] "\n"] {
  if {![dict exists $escaped $name]} { error "no instance $name in $run/layout/final.odb" }
  set slack [get_property [get_pins "[dict get $escaped $name]/Q"] slack_max]
  puts $report [format "%s\t%.4f" $name $slack]
}
close $names
close $report
