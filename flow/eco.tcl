set previous_stage clock_mend
set clock_tree_built 1
source flow/open_corners.tcl
source flow/report_timing.tcl
source flow/extract.tcl
source flow/loads.tcl

# The pins of every signal net with the master and place of their cells. A net whose
# entry changes across the edits has lost its wires' fit and is routed again.
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      set inst [$iterm getInst]
      list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
    }]]
  }
  return $pins
}

# ROUTED PARASITICS
dict for {corner scale} $corner_capacitance {
  read_spef -corner $corner $build_dir/clock_mend_$corner.spef
}

# REPAIR
remove_fillers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set before [net_pins $block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# CLOCK TRIM
# Buffers raised on the latest branches and smallest buffers ahead of the earliest ones, as
# planned on the extracted route.
source $build_dir/trim_plan/plan.tcl

# As in the repair stages, scan enable is left free so that shift paths are repaired too,
# and no logic is copied or rebuilt. Each repair runs only where slack is short, since hold
# repair pads narrow ends even when none misses, and a clean database is to pass unchanged.
unset_case_analysis [get_ports scan_en]
if {[worst_slack -max -scene slow] < 0} {
  repair_timing -setup -skip_gate_cloning -skip_remap
}
if {min([worst_slack -min -scene slow], [worst_slack -min -scene fast]) < $eco_hold_margin} {
  repair_timing -hold -hold_margin $eco_hold_margin
}
set_case_analysis 0 [get_ports scan_en]

# SRAM INPUT HOLD
# The SRAM data and mask pins ask up to 1.05 ns of hold at the slow corner, where hold repair
# at its margin left them below release 1.4's 0.223 ns. Each macro input that the slow corner
# holds under sram_hold_margin, or the fast corner under sram_fast_hold_margin, gets a delay
# cell ahead of it. Their setup has over 4 ns to spare.
set padded 0
set ends [concat \
  [find_timing_paths -scenes slow -path_delay min -slack_max $sram_hold_margin -group_path_count 10000 \
    -endpoint_path_count 1] \
  [find_timing_paths -scenes fast -path_delay min -slack_max $sram_fast_hold_margin -group_path_count 10000 \
    -endpoint_path_count 1]]
set pins [dict create]
foreach end $ends {
  set pin [get_property $end endpoint]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || ![[$iterm getInst] isBlock] || [dict exists $pins [get_full_name $pin]]} { continue }
  dict set pins [get_full_name $pin] 1
  set box [$iterm getBBox]
  set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  insert_buffer -buffer_cell $sram_hold_cell -load_pins $pin -location $location -buffer_name sram_hold \
    -net_name sram_hold
  incr padded
}
puts "SRAM inputs padded for hold: $padded"

# PORT DRIVERS
# A smaller buffer that repair left ahead of an output's port buffer is raised to the port
# buffer's size. scan_out[7]'s wire runs from the host to the east edge.
set raised 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} { continue }
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set input [[$iterm getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { continue }
    foreach source [[$input getNet] getITerms] {
      if {![$source isOutputSignal]} { continue }
      set master [[[$source getInst] getMaster] getName]
      if {[regexp {^sg13g2_buf_([0-9]+)$} $master -> size] && $size < [regexp -inline {[0-9]+$} $output_buffer]} {
        replace_cell [get_cells [[$source getInst] getName]] $output_buffer
        incr raised
      }
    }
  }
}
puts "buffers ahead of output ports raised: $raised"

# PLACEMENT OF NEW CELLS
# Cells that kept their master are locked, so only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] \
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# REROUTE
# Repair takes the wires off the nets that it reconnects, but leaves them on the nets of
# the cells that it resizes, whose pins have moved.
set changed 0
dict for {name pins} [net_pins $block] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} { continue }
  incr changed
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "nets changed: $changed"
global_route -end_incremental

# FILL
filler_placement $filler_cells
global_connect
check_placement

# DETAILED ROUTE
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
set drc [open $build_dir/reports/eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc]]
close $drc
puts "router violations: $violations"

# FINAL FILES
# Extraction drops the router's patches, so the database is written ahead of it.
file mkdir $build_dir/final
write_db $build_dir/eco.odb
write_def $build_dir/eco.def
write_db $build_dir/final/$design.odb
write_def $build_dir/final/$design.def
write_verilog -remove_cells $filler_cells $build_dir/final/$design.v

# EXTRACTION
extract_corners $build_dir/final/$design

# REPORTS
report_corner_timing $build_dir/reports/eco_timing.txt
set report [open $build_dir/reports/eco_timing.txt a]
puts $report "nets_changed $changed"
puts $report "router_violations $violations"
puts $report "antenna_violations [check_antennas -report_file $build_dir/reports/eco_antennas.txt]"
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
