# gatesyn tools/synth.tcl OUT_DIR RTL_FILE...
source flow/config.tcl
set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
file mkdir $out_dir

# LIBRARIES
foreach lib $slow_libs { read_liberty $lib }
read_lef -tech $tech_lef
set_dont_use $synth_dont_use
set_thread_count $thread_count

# DESIGN
# A value that the RTL leaves open is chosen freely unless SYNTH_UNDEFINED says otherwise.
# The open-value check synthesizes again with it fixed at reading, and the two netlists
# must be equal.
set undefined [expr {[info exists ::env(SYNTH_UNDEFINED)] ? $::env(SYNTH_UNDEFINED) : "free"}]
read_rtl -top $design -undefined $undefined {*}$rtl_files
set_reset_inputs {rst_core_n hresetn}
set_design_rules -same_polarity
# Every register of the RTL is kept under its own name, so that equivalence and the
# sign-off register pairing see the same set whatever the optimization found.
set_register_policy keep
set_keep_registers
# Units stay apart only for naming: logic is still optimized across their borders.
set_keep_hierarchy -all -across
link_design $design

# The wrappers' clock gates are kept even where an enable turns out constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# CONSTRAINTS
read_sdc -read_dir constraints -read_dir /opt/signoff $synth_sdc

synthesize
write_netlist -flat -paths $out_dir/$design.v

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/timing.txt

# Cells, flops and area of each unit, for the comparison with the plan's estimate.
set units {u_input u_sequencer u_fir u_fft u_detector u_quality u_host u_core_reset top}
foreach unit $units {
  set cells($unit) 0
  set registers($unit) 0
  set area($unit) 0.0
}
foreach cell [all_registers -cells] { set flop([get_full_name $cell]) 1 }
foreach cell [get_cells *] {
  if {[get_property $cell is_macro]} { continue }
  set name [get_full_name $cell]
  if {![regexp {^([^/.]+)[/.]} $name -> unit] || $unit ni $units} { set unit top }
  incr cells($unit)
  incr registers($unit) [info exists flop($name)]
  set area($unit) [expr {$area($unit) + [get_property $cell area]}]
}
set report [open $out_dir/units.txt w]
puts $report [format "%-14s %8s %8s %12s" unit cells flops area_um2]
foreach unit $units {
  puts $report [format "%-14s %8d %8d %12.1f" $unit $cells($unit) $registers($unit) $area($unit)]
}
close $report
