set previous_stage global_route
set clock_tree_built 1
source flow/open_corners.tcl
source flow/report_timing.tcl
source flow/loads.tcl

# DETAILED ROUTE
detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1
set drc [open $build_dir/reports/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc]]
close $drc
puts "router violations: $violations"

# FILL
filler_placement $filler_cells
global_connect
check_placement

# FINAL FILES
# Extraction drops the router's patches, so the database is written ahead of it.
file mkdir $build_dir/final
write_db $build_dir/route.odb
write_def $build_dir/route.def
write_db $build_dir/final/$design.odb
write_def $build_dir/final/$design.def
write_verilog -remove_cells $filler_cells $build_dir/final/$design.v

# EXTRACTION
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/final/$design.spef
set nominal [open $build_dir/final/$design.spef]
set text [read $nominal]
close $nominal
dict for {corner scale} $corner_capacitance {
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} { error "the SPEF has no capacitance unit of 1 PF" }
  set file [open $build_dir/final/${design}_$corner.spef w]
  puts -nonewline $file $scaled
  close $file
  read_spef -corner $corner $build_dir/final/${design}_$corner.spef
}

# REPORTS
report_corner_timing $build_dir/reports/route_timing.txt
set report [open $build_dir/reports/route_timing.txt a]
puts $report "router_violations $violations"
puts $report "antenna_violations [check_antennas -report_file $build_dir/reports/route_antennas.txt]"
close $report
report_design_area

# REGISTER LOADS
# The loads of every register through buffers and inverters, SCD included, and the
# routed slack of each set of copies that the clone stage made.
set sets [dict create]
set most {}
foreach inst [scan_registers $block [dict values $scan_flops]] {
  set name [$inst getName]
  set net [[$inst findITerm Q] getNet]
  set count [expr {$net eq "NULL" ? 0 : [llength [lindex [register_loads $net] 0]]}]
  lappend most [list $count [string map {\\ ""} $name]]
  dict lappend sets [regsub {_clone[0-9]+$} $name ""] [list $inst $count]
}
set most [lsort -integer -decreasing -index 0 $most]
set report [open $build_dir/reports/register_loads.txt w]
puts $report "limit $clone_load_limit"
puts $report "over_limit [llength [lmap item $most { if {[lindex $item 0] > $clone_load_limit} { set item } else continue }]]"
foreach item [lrange $most 0 9] { puts $report [format "%6d %s" {*}$item] }
close $report

# The clone stage's figures before copying, beside those of the routed design.
set placed [dict create]
set table [open $build_dir/reports/clones.txt]
foreach line [split [read $table] "\n"] {
  if {[regexp {^(\S+)\s+(\d+)\s+\d+\s+\d+\s+(-?[0-9.]+)\s+-?[0-9.]+$} $line -> name loads slack]} {
    dict set placed $name [list $loads $slack]
  }
}
close $table
set report [open $build_dir/reports/clones_routed.txt w]
puts $report [format "%-56s %6s %7s %9s %13s %13s" register loads copies most_load slack_before slack_routed]
dict for {name members} $sets {
  if {[llength $members] < 2} { continue }
  set plain [string map {\\ ""} $name]
  lassign [dict get $placed $plain] loads before
  set slack [tcl::mathfunc::min {*}[lmap member $members { get_property [get_pins "[[lindex $member 0] getName]/Q"] slack_max }]]
  set load [tcl::mathfunc::max {*}[lmap member $members { lindex $member 1 }]]
  puts $report [format "%-56s %6d %7d %9d %13.3f %13.3f" $plain $loads [expr {[llength $members] - 1}] $load $before $slack]
}
close $report
