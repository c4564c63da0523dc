# PLANNED UPPER TREE OF clk_core
# Three rows of SRAMs leave two bands of registers, joined by the west and east channels.
# Each SRAM blocks Metal1 to Metal4 and Metal5 runs across, so no wire crosses an SRAM row
# upright, and both bands are fed from the west channel by an H-tree:
#   root     beside the clk_core port
#   west     in the west channel, halfway between the bands' middle lines
#   entry    in the west channel on each band's middle line
#   hub      at each band's middle
#   half, quarter, tap: each band halved three times, eight taps a band
# Every path from the port to a tap passes the same cells over the same lengths of wire.
# Each buffer stands between a VDD and a VSS TopMetal1 strap, so that both of its rails meet
# a via stack within a few microns.

proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }

# SRAM ROWS
# Macros whose spans in y overlap, or stand closer than two halos, form a row; the rows are
# listed from the bottom. The middle row holds two SRAMs stacked back to back.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} { continue }
  set box [$inst getBBox]
  lappend macro_boxes [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
}
set macro_rows {}
foreach box [lsort -integer -index 0 $macro_boxes] {
  lassign $box y0 y1 x0 x1
  set row [lindex $macro_rows end]
  if {$row ne "" && $y0 < [lindex $row 1] + [dbu [expr {2 * $macro_halo}]]} {
    lassign $row r0 r1 rx0 rx1
    lset macro_rows end [list $r0 [expr {max($r1, $y1)}] [expr {min($rx0, $x0)}] [expr {max($rx1, $x1)}]]
  } else {
    lappend macro_rows $box
  }
}
if {[llength $macro_rows] != 3} {
  error "the upper tree plans three SRAM rows and the floorplan has [llength $macro_rows]"
}
lassign $macro_rows bottom_row middle_row top_row
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set core_y0 [um [$core yMin]]
set core_y1 [um [$core yMax]]
set band_y [dict create \
  lower [expr {([um [lindex $bottom_row 1]] + [um [lindex $middle_row 0]]) / 2.0}] \
  upper [expr {([um [lindex $middle_row 1]] + [um [lindex $top_row 0]]) / 2.0}]]
set west_channel [list $core_x0 [um [lindex $middle_row 2]]]

# SUPPLY STRAP PAIRS
# The TopMetal1 straps stand in pairs, a VDD and a VSS strap a few microns apart. A tree
# buffer is centred in the gap of the pair nearest to its planned place.
set strap_boxes {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} { continue }
      if {[$box getDY] < 10 * [$box getDX]} { continue }
      lappend strap_boxes [list [$box xMin] [$box xMax] $net]
    }
  }
}
set strap_boxes [lsort -integer -index 0 -unique $strap_boxes]
set strap_gaps {}
foreach left [lrange $strap_boxes 0 end-1] right [lrange $strap_boxes 1 end] {
  lassign $left l0 l1 lnet
  lassign $right r0 r1 rnet
  if {$lnet ne $rnet && [um [expr {$r0 - $l1}]] <= $upper_strap_pair_gap} {
    lappend strap_gaps [um [expr {($l1 + $r0) / 2}]]
  }
}
if {[llength $strap_gaps] == 0} { error "the grid has no VDD and VSS TopMetal1 straps in pairs" }
proc strap_gap_near {x} {
  set best [lindex $::strap_gaps 0]
  foreach gap $::strap_gaps {
    if {abs($gap - $x) < abs($best - $x)} { set best $gap }
  }
  return $best
}

# PLAN
# Each planned buffer as name {x y parent}; x is its middle, snapped to a strap pair.
set upper_clock_net [[$block findBTerm clk_core] getNet]
lassign [center [lindex [$upper_clock_net getBTerms] 0]] port_x port_y
set upper_plan [dict create]
dict set upper_plan clock_root [list [strap_gap_near [expr {$core_x0 + $upper_root_inset}]] [um $port_y] ""]
set west_x [strap_gap_near [expr {([lindex $west_channel 0] + [lindex $west_channel 1]) / 2.0}]]
set core_w [expr {$core_x1 - $core_x0}]
dict set upper_plan clock_west [list $west_x \
  [expr {([dict get $band_y lower] + [dict get $band_y upper]) / 2.0}] clock_root]
foreach band {lower upper} {
  set y [dict get $band_y $band]
  dict set upper_plan clock_${band}_entry [list $west_x $y clock_west]
  dict set upper_plan clock_${band}_hub [list [strap_gap_near [expr {$core_x0 + $core_w / 2}]] $y clock_${band}_entry]
  foreach {level parent_level count} {half hub 2 quarter half 4 tap quarter 8} {
    for {set i 0} {$i < $count} {incr i} {
      set parent clock_${band}_$parent_level[expr {$parent_level eq "hub" ? "" : "_[expr {$i / 2}]"}]
      set x [strap_gap_near [expr {$core_x0 + $core_w * (2 * $i + 1) / (2.0 * $count)}]]
      dict set upper_plan clock_${band}_${level}_$i [list $x $y $parent]
    }
  }
}
set upper_taps [lmap name [dict keys $upper_plan] { if {[string match *_tap_* $name]} { set name } else continue }]

# SINKS TO TAPS
# Every pin on the port net, register, clock gate or SRAM, goes to its nearest tap. A clock
# gate counts at the middle of the registers behind it, through nested gates, and moves
# there, since the tree builder draws a gate toward its registers anyway. The detector's
# slot gate stood about 620 um from its registers and hung from a far tap.
proc gated_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
      lappend found {*}[gated_registers [[$inst findITerm GCLK] getNet]]
    } elseif {![$inst isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# A gate's place is kept out of every SRAM and its halo, on the nearest edge of the halo, so
# that legalization does not carry it far from its registers.
set sram_keepouts {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} { continue }
  set box [$inst getBBox]
  set halo [dbu $macro_halo]
  lappend sram_keepouts [list [um [expr {[$box xMin] - $halo}]] [um [expr {[$box yMin] - $halo}]] \
    [um [expr {[$box xMax] + $halo}]] [um [expr {[$box yMax] + $halo}]]]
}
proc in_keepout {x y} {
  foreach box $::sram_keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
  }
  return 0
}
proc outside_srams {x y} {
  if {![in_keepout $x $y]} { return [list $x $y] }
  set best ""
  foreach box $::sram_keepouts {
    lassign $box x0 y0 x1 y1
    foreach point [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
      lassign $point px py
      if {[in_keepout $px $py]} { continue }
      if {$px < $::core_x0 || $px > $::core_x1 || $py < $::core_y0 || $py > $::core_y1} { continue }
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $distance < $best_distance} { set best $point; set best_distance $distance }
    }
  }
  if {$best eq ""} { error "no place outside the SRAM halos near $x $y" }
  return $best
}

set tap_loads [dict create]
set gates_moved 0
set gates_off_srams 0
foreach iterm [$upper_clock_net getITerms] {
  if {![$iterm isInputSignal]} { continue }
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    set registers [gated_registers [[$inst findITerm GCLK] getNet]]
    if {[llength $registers] > 0} {
      set x [expr {[tcl::mathop::+ {*}[lmap reg $registers { um [lindex [center $reg] 0] }]] / [llength $registers]}]
      set y [expr {[tcl::mathop::+ {*}[lmap reg $registers { um [lindex [center $reg] 1] }]] / [llength $registers]}]
      lassign [outside_srams $x $y] clear_x clear_y
      if {$clear_x != $x || $clear_y != $y} { incr gates_off_srams }
      set x $clear_x
      set y $clear_y
      $inst setLocation [dbu [expr {$x - [um [[$inst getMaster] getWidth]] / 2}]] [dbu $y]
      incr gates_moved
    }
  }
  set best ""
  foreach tap $upper_taps {
    lassign [dict get $upper_plan $tap] tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$best eq "" || $distance < $best_distance} { set best $tap; set best_distance $distance }
  }
  dict lappend tap_loads $best [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
}
puts "upper tree: $gates_moved clock gates moved to their registers, $gates_off_srams of them off an SRAM"

# BUILD
# Bottom up: each tap takes its loads from the port net, and each level above takes the
# inputs of its two children. A buffer's place is its lower left corner, half its width
# left of the planned middle.
set upper_insts [dict create]
proc build_planned {name loads} {
  global upper_plan upper_insts upper_cell dbu
  lassign [dict get $upper_plan $name] x y
  set width [um [[[ord::get_db] findMaster $upper_cell] getWidth]]
  set inst [insert_buffer -buffer_cell $upper_cell -load_pins $loads -location [list [expr {$x - $width / 2}] $y] \
    -buffer_name $name -net_name ${name}_net]
  set inst [$::block findInst [get_full_name $inst]]
  $inst rename $name
  set net [[$inst findITerm X] getNet]
  $net rename ${name}_net
  # A net that the timer is to estimate as a clock wire is marked so.
  $net setSigType CLOCK
  dict set upper_insts $name $inst
}
# A tap whose part of a band holds only gated registers, whose gates sit at their registers'
# middle elsewhere, gets no loads and is left out, and so is a level with no child left.
set empty_taps [lmap tap $upper_taps { if {[dict exists $tap_loads $tap]} continue else { set tap } }]
set upper_taps [lmap tap $upper_taps { if {[dict exists $tap_loads $tap]} { set tap } else continue }]
foreach tap $upper_taps {
  build_planned $tap [dict get $tap_loads $tap]
}
if {[llength $empty_taps]} { puts "upper tree: taps without loads left out: $empty_taps" }
foreach level {quarter half hub entry west root} {
  foreach name [dict keys $upper_plan] {
    if {![string match "*_$level*" $name] || [dict exists $upper_insts $name]} { continue }
    set children [lmap child [dict keys $upper_plan] {
      if {[lindex [dict get $upper_plan $child] 2] eq $name && [dict exists $upper_insts $child]} { set child } else continue
    }]
    if {[llength $children] == 0} { continue }
    build_planned $name [lmap child $children { get_pins $child/A }]
  }
}
set upper_nets [lmap name [dict keys $upper_insts] { string cat $name _net }]
set upper_tap_nets [lmap tap $upper_taps { string cat $tap _net }]
set_dont_touch [get_cells [dict keys $upper_insts]]
detailed_placement
puts "upper tree: [dict size $upper_insts] planned buffers, [llength $upper_taps] taps"

# Each planned buffer's place, its distance from its plan, and its gap to the nearest
# strap of each supply net.
set upper_report [open $build_dir/reports/upper_tree.txt w]
puts $upper_report [format "%-22s %-14s %9s %9s %7s %7s %7s %5s" buffer cell x y moved VDD VSS loads]
dict for {name inst} $upper_insts {
  lassign [dict get $upper_plan $name] plan_x plan_y
  lassign [center $inst] cx cy
  set gaps [dict create VDD 1e9 VSS 1e9]
  foreach strap $strap_boxes {
    lassign $strap s0 s1 net
    set gap [expr {max(0, max($s0 - [[$inst getBBox] xMax], [[$inst getBBox] xMin] - $s1))}]
    dict set gaps $net [expr {min([dict get $gaps $net], [um $gap])}]
  }
  set loads [llength [lmap iterm [[[$inst findITerm X] getNet] getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]
  puts $upper_report [format "%-22s %-14s %9.2f %9.2f %7.2f %7.2f %7.2f %5d" $name [[$inst getMaster] getName] \
    [um $cx] [um $cy] [expr {abs([um $cx] - $plan_x) + abs([um $cy] - $plan_y)}] \
    [dict get $gaps VDD] [dict get $gaps VSS] $loads]
}
close $upper_report

# Slow-corner arrival and worst slew at each planned buffer's input, and the spread of the
# register clock pins below each tap, with the parasitics that the stage set.
proc tree_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set output ""
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "CLOCK"} {
        set output [$other getNet]
      }
    }
    if {$output ne ""} {
      lappend pins {*}[tree_registers $output]
    } elseif {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}
proc report_upper_tree {file} {
  set report [open $file w]
  puts $report [format "%-22s %5s %9s %9s %9s %9s %6s" buffer loads arrival slew low high regs]
  foreach name [dict keys $::upper_insts] {
    set pin [get_pins $name/A]
    set loads [llength [lmap iterm [[[[$::block findInst $name] findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} { set iterm } else continue
    }]]
    set line [format "%-22s %5d %9.3f %9.3f" $name $loads [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
    if {$name in $::upper_taps} {
      set arrivals [lmap reg [tree_registers [[[$::block findInst $name] findITerm X] getNet]] { get_property $reg arrival_max_rise }]
      append line [format " %9.3f %9.3f %6d" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
    }
    puts $report $line
  }
  close $report
}
