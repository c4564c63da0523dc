source flow/config.tcl
set corner $::env(CLOCK_SKEW_CORNER)
set table_file $::env(CLOCK_SKEW_TABLE)

# ONE CORNER
# Each corner is timed in a session of its own, so that arrivals are that corner's alone.
set typical_libs [concat $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  [lmap name $sram_names { string cat $sram_dir/lib/${name}_typ_1p20V_25C.lib }]]
foreach lib [dict get [dict create slow $slow_libs typical $typical_libs fast $fast_libs] $corner] {
  read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(CLOCK_SLEW_DEF)
read_sdc $::env(CLOCK_SLEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SKEW_SPEF)

# REGISTER ARRIVALS
set table [open $table_file w]
foreach pin [get_pins -hierarchical */CLK] {
  if {![string match sg13g2_sdfrbp* [get_property [get_cells -of_objects $pin] ref_name]]} { continue }
  set clocks [lmap clock [get_property $pin clocks] { get_full_name $clock }]
  if {[llength $clocks] != 1} { continue }
  puts $table [join [list arrival $corner $clocks [get_full_name $pin] [get_property $pin arrival_max_rise]] "\t"]
}
close $table
