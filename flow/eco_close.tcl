set previous_stage eco_route
set clock_tree_built 1
source flow/open_corners.tcl
source flow/report_timing.tcl
source flow/extract.tcl
source flow/eco_config.tcl
source flow/eco_common.tcl
lassign [protect_start_design $block $build_dir] start_cells
lock_start_cells $block $start_cells

# ROUTED PARASITICS
dict for {corner scale} $corner_capacitance {
  read_spef -corner $corner $build_dir/eco_route_$corner.spef
}

# REPAIR
# The patch's paths are brought to the ECO's setup margin and the hold margin of the base
# flow's ECO, with scan enable free as in every repair.
remove_fillers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set before [net_pins $block]
global_route -start_incremental
repair_eco_timing $eco_setup_margin $eco_hold_margin
legalize_eco_cells
unlock_start_cells
set changed [unroute_changed $block $before]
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
# The stage writes eco.odb and final/, as the base flow's last stage does, so that the
# extraction, stream and view steps of the base flow run on the ECO's folder unchanged.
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

# SCAN CHAINS
# Each chain is traced from its scan_in port through SCD pins, and buffers and delay
# cells between them, to its scan_out port.
proc scan_successor {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} { return [list flop $inst] }
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  error "scan path from [$net getName] ends nowhere"
}

set report [open $build_dir/reports/scan_chains.txt w]
for {set index 0} {$index < $core_chains + 1} {incr index} {
  set step [scan_successor [[$block findBTerm scan_in\[$index\]] getNet]]
  set chain {}
  while {[lindex $step 0] eq "flop"} {
    set flop [lindex $step 1]
    lappend chain $flop
    set step [scan_successor [[$flop findITerm Q] getNet]]
  }
  if {[lindex $step 1] ne "scan_out\[$index\]"} { error "chain $index ends at [lindex $step 1]" }
  set clock [expr {$index == $host_chain ? "hclk" : "clk_core"}]
  puts $report [format "chain %d %s %d %s %s" $index $clock [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $report
