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
# The upper levels of clk_core are planned (flow/upper_tree.tcl) and held while the builder
# makes the rest: the levels below the taps, the trees behind the clock gates and the hclk
# tree. Both trees end at flops, clock gates and SRAM clock pins. The detector state SRAM
# sits behind a clock gate and is balanced with that gate's branch. Built one net at a time
# (-clk_nets), the builder balanced no tap against another (registers 1.5 ns apart), and with
# the planned nets held as well it balanced nothing below them (0.96 ns), so only the planned
# buffers are held.
source flow/upper_tree.tcl
clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -max_slew $clock_max_slew -max_skew $clock_max_skew
estimate_parasitics -placement
report_upper_tree $build_dir/reports/upper_tree_built.txt

# BALANCING CHAINS
# The builder keeps the planned buffers and balances the taps against each other with chains
# of buffers on the planned nets, which it places anywhere along the way. Each chain moves
# beside the planned buffer that it feeds, so that the planned buffer above drives the planned
# wire itself, and the planned buffers are free again for the repairs below.
proc chain_driver {iterm} {
  set net [$iterm getNet]
  set inputs [lmap other [$net getITerms] { if {[$other isInputSignal]} { set other } else continue }]
  if {[llength $inputs] != 1} { return "" }
  foreach other [$net getITerms] { if {[$other isOutputSignal]} { return [$other getInst] } }
  return ""
}
set chained 0
set chain_report [open $build_dir/reports/upper_tree_chains.txt w]
dict for {name inst} $upper_insts {
  set chain {}
  set iterm [$inst findITerm A]
  while {[set driver [chain_driver $iterm]] ne "" && ![dict exists $upper_insts [$driver getName]]} {
    lappend chain $driver
    set iterm [$driver findITerm A]
  }
  lassign [$inst getLocation] x y
  foreach cell $chain { $cell setLocation $x $y }
  incr chained [llength $chain]
  puts $chain_report [format "%-22s %d: %s" $name [llength $chain] [lmap cell $chain { [$cell getMaster] getName }]]
}
close $chain_report
unset_dont_touch [get_cells [dict keys $upper_insts]]
detailed_placement
puts "upper tree: $chained balancing buffers moved beside the planned buffers"
estimate_parasitics -placement
report_upper_tree $build_dir/reports/upper_tree_chained.txt

# The planned nets keep their shape: the repairs below leave them out, and they are routed
# on the clock layers with the trunk rule.
proc planned_net {name} { expr {$name in $::upper_nets && $name ni $::upper_tap_nets} }
create_ndr -name $upper_ndr -width $upper_ndr_width -spacing $upper_ndr_spacing
foreach name $upper_nets { assign_ndr -ndr $upper_ndr -net $name }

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

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# CLOCK GATES
# A gate's own tree adds 0.6 to 0.8 ns behind its clock pin, and the builder hangs a gate in
# its tap's tree like a register, so the registers behind it come up to 0.6 ns after the
# tap's other registers. Such a gate climbs the tap's tree a net at a time, while its
# registers come later than the latest free register of its tap, the parent net has room
# under the fanout limit, its driver is within clock_gate_reach, and the parent is no planned
# net above the taps. A tree buffer left without a load is removed.
proc is_gate {inst} { string match sg13g2_*lgcp_* [[$inst getMaster] getName] }
proc free_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[is_gate $inst]} { continue }
    set output ""
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "CLOCK"} { set output [$other getNet] }
    }
    if {$output ne ""} {
      lappend pins {*}[free_registers $output]
    } elseif {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}
proc latest {pins} { tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin arrival_max_rise }] }
proc gates_below {net} {
  set gates {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[is_gate $inst]} { lappend gates $inst; continue }
    set output [$inst findITerm X]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      lappend gates {*}[gates_below [$output getNet]]
    }
  }
  return $gates
}
estimate_parasitics -placement
set climbs 0
set gate_report [open $build_dir/reports/clock_gates.txt w]
foreach tap $upper_taps {
  set tap_net [[[$block findInst $tap] findITerm X] getNet]
  set free [free_registers $tap_net]
  if {[llength $free] == 0} { continue }
  set target [latest $free]
  foreach gate [gates_below $tap_net] {
    set registers [tree_registers [[$gate findITerm GCLK] getNet]]
    if {[llength $registers] == 0} { continue }
    set before [latest $registers]
    set climbed 0
    while {[latest $registers] > $target + $clock_gate_margin} {
      set pin [$gate findITerm CLK]
      set net [$pin getNet]
      set driver [clock_driver $net]
      if {$driver eq "" || [dict exists $upper_insts [$driver getName]]} { break }
      set parent [[$driver findITerm A] getNet]
      if {[planned_net [$parent getName]] || [llength [net_loads $parent]] >= $clock_cluster_size} { break }
      set feed [clock_driver $parent]
      if {$feed eq ""} { break }
      lassign [center $gate] gate_x gate_y
      lassign [center $feed] feed_x feed_y
      if {abs($gate_x - $feed_x) + abs($gate_y - $feed_y) > $clock_gate_reach * $dbu} { break }
      $pin disconnect
      $pin connect $parent
      if {[llength [net_loads $net]] == 0} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
      }
      incr climbed
      estimate_parasitics -placement
    }
    incr climbs $climbed
    puts $gate_report [format "%-18s %-45s %6d regs: %.3f ns before, %.3f ns after, %d levels up, tap free registers by %.3f ns" \
      $tap [$gate getName] [llength $registers] $before [latest $registers] $climbed $target]
  }
}
close $gate_report
puts "clock gates: $climbs levels climbed"

# CLOCK FANOUT
# The builder can leave a root above the fanout limit (hclk drives 13 leaf buffers from
# its port), so such a net gets one more level, with its loads split by place.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [planned_net [$net getName]]} { continue }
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
  if {[$net getSigType] ne "CLOCK" || [planned_net [$net getName]]} { continue }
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
proc mend_tree_nets {} {
  global block clock_net_rounds clock_net_slew clock_buffers
  for {set round 1} {$round <= $clock_net_rounds} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    set raised 0
    set inserted 0
    foreach net [sta::find_all_clk_nets] {
      if {[planned_net [$net getName]]} { continue }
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
}
mend_tree_nets
detailed_placement
check_placement

# SKEW
# Raising a driver speeds its branch and a new level slows it, so the repairs above undo
# some of the builder's balance, which the trim of flow/clock_skew.tcl restores.
source flow/clock_skew.tcl
trim_clock_branches placement

# SRAM CLOCKS
# The macros take 5.15 to 5.3 ns from clock to read data at the slow corner, so each SRAM
# clock pin is brought sram_clock_advance ahead of the mean register arrival. The buffer
# that drives the pin alone stays beside it, and its input climbs the tree one net at a
# time until the pin arrives that early. A buffer left without a load is removed. The pin
# itself never joins a register leaf, and a climb to a net whose driver lies farther than
# sram_clock_reach is not taken, since the long wire slowed that net's registers by up to
# 0.3 ns. The SRAM address, data and enable pins have over 4 ns of setup to spare.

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
    if {[planned_net [$parent getName]]} { break }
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
# A climbed SRAM buffer loads the net above it, which the tree nets' mend judges again.
mend_tree_nets

# PORT BUDGETS
# The port delays count from the mean arrival of the built tree, so the constraints are
# read again once it stands.
set clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement
report_corner_timing $build_dir/reports/cts_timing.txt
report_cts -out_file $build_dir/reports/cts_tree.txt
report_upper_tree $build_dir/reports/upper_tree_cts.txt
report_design_area

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
