set previous_stage place_stitched
source flow/open_corners.tcl
source flow/report_timing.tcl
source flow/loads.tcl

# PORTS
# Every switching port meets a buffer, so the outside sees one known cell.
buffer_ports -inputs -outputs

# DESIGN RULES
# scan_en is held by case analysis in this mode, so its net is repaired explicitly. It
# and the two resets reach every flop and need trees of their own.
estimate_parasitics -placement
repair_design -case_ports -slew_margin $slew_margin
detailed_placement
check_placement

# CLOCK TREES
# Both trees end at flops, clock gates and SRAM clock pins. The detector state SRAM sits
# behind a clock gate and is balanced with that gate's branch.
clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -max_slew $clock_max_slew \
  -max_skew $clock_max_skew -sink_buffer_max_cap_derate $clock_load_share

# CLOCK FANOUT
# The tree builder can leave a root above the fanout limit (hclk drives 13 leaf buffers
# from its port), so such a net gets one more level, with its loads split by place.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} { continue }
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { list $iterm 0 {*}[center [$iterm getInst]] } else continue }]
  if {[llength $loads] <= $clock_cluster_size} { continue }
  set count [expr {([llength $loads] + $clock_cluster_size - 1) / $clock_cluster_size}]
  foreach group [split_loads $loads $count] {
    set pins [lmap load $group { get_pins "[[[lindex $load 0] getInst] getName]/[[[lindex $load 0] getMTerm] getName]" }]
    insert_buffer -buffer_cell $clock_root_buffer -load_pins $pins -buffer_name clock_split -net_name clock_split
    incr split
  }
}
puts "clock nets split with $split buffers"

# TREE DRIVERS
# The builder aims its slew at the register pins only. A tree buffer whose loads still see
# more than clock_driver_slew at the slow corner is raised one size, for up to three rounds.
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set resized 0
  foreach net [sta::find_all_clk_nets] {
    set driver ""
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
      } else {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$worst <= $clock_driver_slew} { continue }
    set size [expr {$driver eq "" ? -1 : [lsearch $clock_buffers [[[$driver instance] cell] name]]}]
    if {$size < 0 || $size == [llength $clock_buffers] - 1} {
      set source [expr {$driver eq "" ? "its port" : [get_full_name [$driver instance]]}]
      puts "clock net [$net getName] stays at [format %.3f $worst] ns behind $source"
      continue
    }
    replace_cell [$driver instance] [lindex $clock_buffers [expr {$size + 1}]]
    incr resized
  }
  puts "clock tree buffers raised in round $round: $resized"
  if {$resized == 0} { break }
}
detailed_placement
check_placement

# PORT BUDGETS
# The port delays count from the mean arrival of the built tree, so the constraints are
# read again once it stands.
set clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement
report_corner_timing $build_dir/reports/cts_timing.txt
report_cts -out_file $build_dir/reports/cts_tree.txt
report_design_area

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
