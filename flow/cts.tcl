set previous_stage spares
source flow/open_corners.tcl
source flow/report_timing.tcl
source flow/loads.tcl

# PORTS
# Every switching port meets a buffer, so the outside sees one known cell. Output buffers
# drive the 50 fF load and the wire to the pin, which for scan_out[7] crosses from the host
# to the east edge.
buffer_ports -inputs
buffer_ports -outputs -buffer_cell $output_buffer

# Setup repair at 160 MHz tied the first reset synchronizer stage straight to rst_core_n
# beside its buffer, so the port nets are held from here on.
set port_nets {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_full_name $port] in {clk_core hclk}} { continue }
  lappend port_nets [get_nets -of_objects $port]
}
set_dont_touch $port_nets

# DESIGN RULES
# scan_en is held by case analysis in this mode, so its net is repaired explicitly. It
# and the two resets reach every flop and need trees of their own.
estimate_parasitics -placement
repair_design -case_ports -slew_margin $slew_margin
detailed_placement
check_placement

# CLOCK TREES
# Both trees end at flops, clock gates and SRAM clock pins. The detector state SRAM sits
# behind a clock gate and is balanced with that gate's branch. The builder sizes each cell
# for its own loads at its default load share, and the nets that it leaves too slow are
# mended below.
clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -max_slew $clock_max_slew \
  -max_skew $clock_max_skew

# SPARE FLOPS
# The tree builder stops on a register under dont_touch, so the spare flops are held
# only once the trees stand.
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]] && [[$inst getMaster] getName] in [dict values $scan_flops]} {
    lappend spare_flops [$inst getName]
  }
}
set_dont_touch [get_cells $spare_flops]

# Loads of a net as {iterm flag x y}, and the pins of such loads.
proc net_loads {net} {
  lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { list $iterm 0 {*}[center [$iterm getInst]] } else continue }
}
proc load_pins {loads} {
  lmap load $loads { get_pins "[[[lindex $load 0] getInst] getName]/[[[lindex $load 0] getMTerm] getName]" }
}

# Drives each group of loads from a new buffer of the smallest size at the group's centroid.
proc buffer_groups {groups} {
  global clock_buffers dbu
  foreach group $groups {
    set location [lmap value [centroid $group] { expr {double($value) / $dbu} }]
    insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins [load_pins $group] \
      -location $location -buffer_name clock_split -net_name clock_split
  }
}

# CLOCK FANOUT
# The builder can leave a root above the fanout limit (hclk drives 13 leaf buffers from
# its port), so such a net gets one more level, with its loads split by place.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} { continue }
  set loads [net_loads $net]
  if {[llength $loads] <= $clock_cluster_size} { continue }
  set count [expr {([llength $loads] + $clock_cluster_size - 1) / $clock_cluster_size}]
  buffer_groups [split_loads $loads $count]
  incr split $count
}
puts "clock nets split with $split buffers"

# LONG TRUNKS
# The builder drives its first level from one buffer beside the port. On the layout with
# spare cells that wire ran 1.4 mm to a single buffer, and sign-off's extraction gave its
# end 0.204 ns at the slow corner where the flow's gave 0.135 ns. A tree net whose single
# load lies farther than clock_trunk_length from its driver gets a buffer halfway.
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} { continue }
  set loads [net_loads $net]
  set drivers [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
  if {[llength $loads] != 1 || [llength $drivers] != 1} { continue }
  lassign [center [[lindex $drivers 0] getInst]] driver_x driver_y
  lassign [lindex $loads 0] iterm flag load_x load_y
  if {abs($load_x - $driver_x) + abs($load_y - $driver_y) <= $clock_trunk_length * $dbu} { continue }
  insert_buffer -buffer_cell [lindex $clock_buffers end] -load_pins [load_pins $loads] \
    -location [list [expr {($driver_x + $load_x) / 2.0 / $dbu}] [expr {($driver_y + $load_y) / 2.0 / $dbu}]] \
    -buffer_name clock_trunk -net_name clock_trunk
  incr trunks
}
puts "clock trunks split: $trunks"

# TREE NETS
# Every tree net whose loads see more than clock_net_slew at the slow corner gets the
# smallest change that mends it. A buffer below the largest size is raised one size. A net
# behind the largest buffer, a clock gate or a port gets a new level instead, with its loads
# halved by place and each half driven from its centroid, so that every load of the net
# gains the same stage. New buffers start at the smallest size and are raised in later
# rounds. Each round is judged on legal places, since moving a cell changes its wires.
for {set round 1} {$round <= $clock_net_rounds} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  set raised 0
  set inserted 0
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
    if {$worst <= $clock_net_slew} { continue }
    set size [expr {$driver eq "" ? -1 : [lsearch $clock_buffers [[[$driver instance] cell] name]]}]
    if {$size >= 0 && $size < [llength $clock_buffers] - 1} {
      replace_cell [$driver instance] [lindex $clock_buffers [expr {$size + 1}]]
      puts [format "clock net %s at %.3f ns: %s raised to %s" [$net getName] $worst \
        [get_full_name [$driver instance]] [lindex $clock_buffers [expr {$size + 1}]]]
      incr raised
      continue
    }
    set loads [net_loads [$block findNet [$net getName]]]
    set count [expr {min(2, [llength $loads])}]
    buffer_groups [split_loads $loads $count]
    puts [format "clock net %s at %.3f ns: %d loads under %d new buffers" [$net getName] $worst [llength $loads] $count]
    incr inserted $count
  }
  puts "clock tree round $round: $raised buffers raised, $inserted inserted"
  if {$raised + $inserted == 0} { break }
}
if {$round > $clock_net_rounds} { puts "clock tree nets still changing after $clock_net_rounds rounds" }
detailed_placement
check_placement

# SKEW
# Raising a driver speeds its branch and a new level slows it, so the repairs above undo
# some of the builder's balance. A branch whose registers all arrive more than
# clock_trim_skew before the latest register of its clock is delayed by one buffer of the
# smallest size at its root. Such a buffer adds 0.11 to 0.16 ns at the slow corner, so a
# delayed branch ends near the latest register and at most 0.02 ns past it.
proc branch_arrivals {net} {
  global clock_net_names branch_span
  set low 1e9
  set high -1e9
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] isBlock]} { continue }
    set inst [$iterm getInst]
    set output ""
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [dict exists $clock_net_names [[$other getNet] getName]]} {
        set output [$other getNet]
      }
    }
    if {$output eq ""} {
      set early [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
      set late $early
    } else {
      lassign [branch_arrivals $output] early late
      dict set branch_span [$inst getName] [list $late $output]
    }
    set low [expr {min($low, $early)}]
    set high [expr {max($high, $late)}]
  }
  list $low $high
}

proc delay_branches {net latest} {
  global clock_buffers clock_trim_skew branch_span dbu
  set delayed 0
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {![$iterm isInputSignal] || ![dict exists $branch_span $name]} { continue }
    lassign [dict get $branch_span $name] late output
    if {$late < -1e8} { continue }
    if {$late < $latest - $clock_trim_skew} {
      set location [lmap value [center [$iterm getInst]] { expr {double($value) / $dbu} }]
      insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins [get_pins "$name/[[$iterm getMTerm] getName]"] \
        -location $location -buffer_name clock_delay -net_name clock_delay
      incr delayed
    } else {
      incr delayed [delay_branches $output $latest]
    }
  }
  return $delayed
}

for {set round 1} {$round <= $clock_net_rounds} {incr round} {
  estimate_parasitics -placement
  set clock_net_names [dict create]
  foreach net [sta::find_all_clk_nets] { dict set clock_net_names [$net getName] 1 }
  set delayed 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || ![dict exists $clock_net_names [$net getName]]} { continue }
    set branch_span [dict create]
    lassign [branch_arrivals $net] earliest latest
    puts [format "clock %s: registers from %.3f to %.3f ns" [$bterm getName] $earliest $latest]
    incr delayed [delay_branches $net $latest]
  }
  puts "clock skew round $round: $delayed branches delayed"
  if {$delayed == 0} { break }
  detailed_placement
}
check_placement

# SRAM CLOCKS
# The macros take 5.15 to 5.3 ns from clock to read data at the slow corner, so each SRAM
# clock pin is brought sram_clock_advance ahead of the mean register arrival. The buffer
# that drives the pin alone stays beside it, and its input climbs the tree one net at a
# time until the pin arrives that early. A buffer left without a load is removed. The pin
# itself never joins a register leaf, and a climb to a net whose driver lies farther than
# sram_clock_reach is not taken, since the long wire slowed that net's registers by up to
# 0.3 ns. The SRAM address, data and enable pins have over 4 ns of setup to spare.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc tree_buffer {inst} {
  expr {$inst ne "" && [lsearch $::clock_buffers [[$inst getMaster] getName]] >= 0}
}

set clock_registers {}
foreach pin [get_pins -hierarchical */CLK] {
  if {![string match sg13g2_sdfrbp* [get_property [get_cells -of_objects $pin] ref_name]]} { continue }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 1 && [get_full_name $clocks] eq "clk_core"} { lappend clock_registers $pin }
}

estimate_parasitics -placement
set arrivals [lmap pin $clock_registers { get_property $pin arrival_max_rise }]
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set sram_aim [expr {$register_mean - $sram_clock_advance}]
set sram_report [open $build_dir/reports/sram_clocks.txt w]
puts $sram_report [format "mean register arrival %.3f ns, aim %.3f ns" $register_mean $sram_aim]
set macros [lmap inst [$block getInsts] { if {[$inst isBlock]} { set inst } else continue }]
foreach inst $macros {
  set pin [get_pins "[$inst getName]/$sram_clock_pin"]
  set before [get_property $pin arrival_max_rise]
  set own [clock_driver [[$inst findITerm $sram_clock_pin] getNet]]
  set climbed 0
  while {[tree_buffer $own] && [llength [net_loads [[$own findITerm X] getNet]]] == 1 \
      && [get_property $pin arrival_max_rise] > $sram_aim} {
    set input [$own findITerm A]
    set net [$input getNet]
    set driver [clock_driver $net]
    if {![tree_buffer $driver]} { break }
    set parent [[$driver findITerm A] getNet]
    set feed [clock_driver $parent]
    if {[llength [net_loads $parent]] >= $clock_cluster_size || $feed eq ""} { break }
    lassign [center $own] own_x own_y
    lassign [center $feed] feed_x feed_y
    if {abs($own_x - $feed_x) + abs($own_y - $feed_y) > $sram_clock_reach * $dbu} { break }
    $input disconnect
    $input connect $parent
    if {[llength [net_loads $net]] == 0} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
    incr climbed
    estimate_parasitics -placement
  }
  puts $sram_report [format "%s: %.3f ns before, %.3f ns after, %d levels up" [$inst getName] $before \
    [get_property $pin arrival_max_rise] $climbed]
}
close $sram_report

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
