# SPARE CLOCK LEAVES
# Where no spare_clock leaf with a free load lies within spare_reach of a spare flop, the
# flop gets a leaf buffer near it on a branch that mirrors the last two levels of the tree.
# The branch buffer sits beside a pin of a net two levels above the leaves and drives the
# long wire itself, so that no net of the registers carries it. The leaf buffer drives
# nothing until a metal fix joins the flop's clock pin to its net. The branches go onto the
# routed tree, so that the tree stages balance the registers alone and the routed trim
# times the tree with the branches on it.

source flow/loads.tcl

proc tree_loads {net} {
  lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc buffer_output {iterm} {
  if {[[[$iterm getInst] getMaster] getName] ni $::clock_buffers} { return "NULL" }
  [[$iterm getInst] findITerm X] getNet
}

# FREE-RUNNING TREE
# Nets below the spare clock's port through tree buffers only. A leaf drives register clock
# pins and no tree buffer. A net two levels above the leaves drives a buffer whose net drives
# a leaf buffer.
set tree_nets [list [[$block findBTerm $spare_clock] getNet]]
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
  foreach iterm [tree_loads [lindex $tree_nets $index]] {
    set output [buffer_output $iterm]
    if {$output ne "NULL"} { lappend tree_nets $output }
  }
}

set registers [concat {*}$scan_flops]
set leaves {}
set levels [dict create]
foreach net $tree_nets {
  set loads [tree_loads $net]
  set buffers [lmap iterm $loads { if {[buffer_output $iterm] ne "NULL"} { set iterm } else continue }]
  set clocked [lmap iterm $loads {
    if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] getName] in $registers} { set iterm } else continue
  }]
  if {[llength $buffers] == 0 && [llength $clocked] > 0} {
    dict set levels [$net getName] 0
    if {[llength $loads] < $clock_cluster_size} {
      lappend leaves [list $net [center [driver_of $net]] [expr {$clock_cluster_size - [llength $loads]}]]
    }
  }
}
foreach level {1 2} {
  foreach net $tree_nets {
    if {[dict exists $levels [$net getName]]} { continue }
    foreach iterm [tree_loads $net] {
      set output [buffer_output $iterm]
      if {$output ne "NULL" && [dict exists $levels [$output getName]] && [dict get $levels [$output getName]] == $level - 1} {
        dict set levels [$net getName] $level
        break
      }
    }
  }
}
set branch_roots [lmap net $tree_nets {
  if {[dict exists $levels [$net getName]] && [dict get $levels [$net getName]] == 2 && [driver_of $net] ne ""} { set net } else continue
}]

# The cell is clkbuf_NAME and its net clknet_NAME, as the tree builder names its own. A net
# of the same name as its driver misreads in SPEF.
proc add_buffer {master name x y input} {
  global block
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_$name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  return $buffer
}

# SPARE BRANCHES
# Each spare flop claims one free load of the nearest leaf. Otherwise its leaf buffer hangs on
# the nearest branch already added, or on a new branch from the net two levels up with a free
# load whose nearest pin lies closest to the flop. The first buffer of a branch is one size up
# from the smallest, since it drives the long wire. A leaf buffer stands at 0.8 of the reach
# from the flop towards the pin that it hangs from, which leaves room for legalization.
set reach [expr {round($spare_reach * $dbu)}]
set offset [expr {0.8 * $reach}]

# Every other cell stays locked where it is while the new buffers are legalized.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set branches {}
set added 0
set longest 0
set report [open $build_dir/reports/spare_clocks.txt w]
puts $report [format "%-24s %-40s %8s %8s" flop leaf loads reach_um]
foreach inst [$block getInsts] {
  if {![string match $spare_prefix* [$inst getName]] || [[$inst getMaster] getName] ni [dict values $scan_flops]} {
    continue
  }
  lassign [center $inst] x y
  set nearest ""
  set distance 0
  for {set index 0} {$index < [llength $leaves]} {incr index} {
    lassign [lindex $leaves $index] net place free
    set span [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
    if {$free > 0 && ($nearest eq "" || $span < $distance)} {
      set nearest $net
      set chosen $index
      set distance $span
    }
  }

  if {$nearest eq "" || $distance > $reach} {
    set root ""
    foreach net [concat $branch_roots $branches] {
      if {[llength [tree_loads $net]] >= $clock_cluster_size} { continue }
      foreach iterm [$net getITerms] {
        lassign [center [$iterm getInst]] pin_x pin_y
        set span [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$root eq "" || $span < $gap} {
          set root $net
          set gap $span
          set start [list $pin_x $pin_y]
        }
      }
    }
    if {$root eq ""} { error "no tree net with a free load for [$inst getName]" }
    set name [regsub {_[a-z0-9]+_[0-9]+$} [$inst getName] ""]
    if {$root ni $branches} {
      set first [add_buffer [lindex $clock_buffers 1] ${name}_branch {*}$start $root]
      set root [[$first findITerm X] getNet]
      lappend branches $root
      incr added
    }
    set share [expr {min(1.0, $offset / double(max($gap, 1)))}]
    set second [add_buffer [lindex $clock_buffers 0] $name [expr {$x + $share * ([lindex $start 0] - $x)}] \
      [expr {$y + $share * ([lindex $start 1] - $y)}] $root]
    detailed_placement
    set place [center $second]

    # Legalization can push the leaf buffer off an SRAM's halo by tens of um, in which case it
    # moves to the flop's own place.
    if {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1]) > $reach} {
      $second setLocation {*}[$inst getLocation]
      detailed_placement
      set place [center $second]
    }
    lappend leaves [list [[$second findITerm X] getNet] $place $clock_cluster_size]
    set chosen [expr {[llength $leaves] - 1}]
    set missed $distance
    set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
    puts [format "spare clock %s: nearest free leaf %.1f um, leaf %s on %s, %.1f um from it and %.1f um from the flop" \
      [$inst getName] [expr {double($missed) / $dbu}] [$second getName] [$root getName] \
      [expr {(1.0 - $share) * $gap / $dbu}] [expr {double($distance) / $dbu}]]
    set nearest [[$second findITerm X] getNet]
  }
  lset leaves $chosen 2 [expr {[lindex $leaves $chosen 2] - 1}]
  set longest [expr {max($longest, $distance)}]
  puts $report [format "%-24s %-40s %8d %8.1f" [$inst getName] [$nearest getName] \
    [llength [tree_loads $nearest]] [expr {double($distance) / $dbu}]]
}
close $report
foreach inst $held { $inst setPlacementStatus PLACED }
puts [format "spare clock branches added: %d with %d leaves, farthest leaf %.1f um" \
  $added [llength [concat {*}[lmap net $branches { tree_loads $net }]]] [expr {double($longest) / $dbu}]]
if {$longest > $reach} { error "a spare flop has no free leaf within $spare_reach um" }
