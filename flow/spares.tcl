set previous_stage place_stitched
source flow/open.tcl

set db [ord::get_db]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# CELLS OF A GROUP
# Every spare input is tied low, and each tie cell drives at most spare_tie_loads of them.
# The one tiehi of a group is left without loads for the ECO that needs a constant 1.
set members {}
set inputs 0
dict for {name count} $spare_mix {
  set master [$db findMaster $name]
  if {$master eq "NULL"} { error "no spare master $name" }
  for {set index 0} {$index < $count} {incr index} { lappend members $master }
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} { incr inputs $count }
  }
}
set ties [expr {($inputs + $spare_tie_loads - 1) / $spare_tie_loads}]
for {set index 0} {$index < $ties} {incr index} { lappend members [$db findMaster $spare_tie_low] }
lappend members [$db findMaster $spare_tie_high]

# Short name of a master, as in the instance names (sg13g2_nand2_1 gives nand2).
proc short_name {master} {
  regsub {_[0-9]+$} [regsub {^sg13g2_} [$master getName] ""] ""
}

# FOOTPRINT
# The cells are dealt, widest first, to the emptiest of spare_rows rows of the group.
set widths [lrepeat $spare_rows 0]
set slots {}
set order [lsort -integer -decreasing -index 1 [lmap master $members { list $master [$master getWidth] }]]
foreach item $order {
  lassign $item master width
  set row 0
  for {set index 1} {$index < $spare_rows} {incr index} {
    if {[lindex $widths $index] < [lindex $widths $row]} { set row $index }
  }
  lappend slots [list $master $row [lindex $widths $row]]
  lset widths $row [expr {[lindex $widths $row] + $width}]
}
set group_width [tcl::mathfunc::max {*}$widths]
set group_width [expr {($group_width + $site_width - 1) / $site_width * $site_width}]
set group_height [expr {$spare_rows * $row_height}]

# FREE PLACES
# A group must lie on rows of the core, clear of the SRAMs, their halos and keep-outs, and
# of every cell that is fixed already.
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set obstacles {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc row_orient {x y} {
  global row_spans group_width
  if {![dict exists $row_spans $y]} { return "" }
  foreach span [dict get $row_spans $y] {
    lassign $span low high orient
    if {$low <= $x && $x + $group_width <= $high} { return $orient }
  }
  return ""
}

proc free {x y} {
  global obstacles group_width group_height spare_rows row_height
  for {set row 0} {$row < $spare_rows} {incr row} {
    if {[row_orient $x [expr {$y + $row * $row_height}]] eq ""} { return 0 }
  }
  foreach box $obstacles {
    lassign $box x1 y1 x2 y2
    if {$x < $x2 && $x1 < $x + $group_width && $y < $y2 && $y1 < $y + $group_height} { return 0 }
  }
  return 1
}

# The free group place nearest to a point, by the distance of its center, within reach.
proc nearest_place {x y reach} {
  global row_spans group_width group_height site_width core
  set candidates {}
  foreach row_y [dict keys $row_spans] {
    set dy [expr {abs($row_y + $group_height / 2 - $y)}]
    if {$dy > $reach} { continue }
    set left [expr {$x - $group_width / 2}]
    set step [expr {5 * $site_width}]
    for {set dx [expr {-($reach - $dy)}]} {$dx <= $reach - $dy} {incr dx $step} {
      set place_x [expr {[$core xMin] + ($left + $dx - [$core xMin]) / $site_width * $site_width}]
      lappend candidates [list [expr {$dy + abs($place_x + $group_width / 2 - $x)}] $place_x $row_y]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance place_x place_y
    if {[free $place_x $place_y]} { return [list $place_x $place_y] }
  }
  return ""
}

# GRID
# Groups stand in levels across the core: one along the middle of each strip that the
# SRAM rows take, and two in each logic band, spare_edge inside its edges. Points of a
# level are spare_pitch apart, and each level is shifted by half a pitch from the one
# below. A point on an SRAM moves to the nearest free place within half a pitch, or is
# dropped.
set pitch [expr {round($spare_pitch * $dbu)}]
set edge [expr {round($spare_edge * $dbu)}]
set spans [lsort -integer -index 0 [lmap box $obstacles { list [lindex $box 1] [lindex $box 3] }]]
set strips {}
foreach span $spans {
  lassign $span low high
  set low [expr {max($low, [$core yMin])}]
  set high [expr {min($high, [$core yMax])}]
  if {$high <= $low} { continue }
  if {[llength $strips] && $low <= [lindex $strips end 1]} {
    lset strips end 1 [expr {max($high, [lindex $strips end 1])}]
  } else {
    lappend strips [list $low $high]
  }
}
set levels {}
set band_low [$core yMin]
foreach strip [concat $strips [list [list [$core yMax] [$core yMax]]]] {
  lassign $strip low high
  if {$low - $band_low > 2 * $edge} {
    lappend levels [expr {$band_low + $edge}] [expr {$low - $edge}]
  } elseif {$low > $band_low} {
    lappend levels [expr {($band_low + $low) / 2}]
  }
  if {$high > $low} { lappend levels [expr {($low + $high) / 2}] }
  set band_low $high
}
set levels [lsort -integer $levels]

set groups {}
set dropped 0
for {set level 0} {$level < [llength $levels]} {incr level} {
  set level_y [lindex $levels $level]
  set start [expr {[$core xMin] + ($level % 2 ? 0 : $pitch / 2)}]
  for {set point_x $start} {$point_x <= [$core xMax] + $pitch / 2} {incr point_x $pitch} {
    set place [nearest_place $point_x $level_y [expr {$pitch / 2}]]
    if {$place eq ""} {
      incr dropped
      continue
    }
    lappend groups $place
    lassign $place x y
    lappend obstacles [list $x $y [expr {$x + $group_width}] [expr {$y + $group_height}]]
  }
}
puts [format "spare groups: %d on %d levels, %d grid points dropped" [llength $groups] [llength $levels] $dropped]

# INSERTION
# Each group's inputs are dealt to its tielo cells in the order of the cells and pins.
set flop_masters [dict values $scan_flops]
set def_orients {R0 N R90 W R180 S R270 E MY FN MYR90 FW MX FS MXR90 FE}
set record [open $build_dir/reports/spares.txt w]
puts $record [format "%-28s %-18s %10s %10s %s" cell master x_um y_um orient]
set held_cells {}
set held_nets {}
for {set group 0} {$group < [llength $groups]} {incr group} {
  lassign [lindex $groups $group] group_x group_y
  set prefix [format "%sg%02d_" $spare_prefix $group]
  set counts [dict create]
  set loads {}
  set low_ties {}
  foreach slot $slots {
    lassign $slot master row offset
    set kind [short_name $master]
    set name $prefix${kind}_[expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    dict incr counts $kind
    set inst [odb::dbInst_create $block $master $name]
    set x [expr {$group_x + $offset}]
    set y [expr {$group_y + $row * $row_height}]
    $inst setOrient [row_orient $group_x $y]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    puts $record [format "%-28s %-18s %10.3f %10.3f %s" $name [$master getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [dict get $def_orients [$inst getOrient]]]
    if {[$master getName] eq $spare_tie_low} {
      lappend low_ties $inst
    } elseif {[$master getName] ne $spare_tie_high} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
      }
    }
    if {[$master getName] ni $flop_masters} { lappend held_cells $name }
  }

  foreach tie $low_ties {
    set net [odb::dbNet_create $block [string map {tielo low} [$tie getName]]]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $loads 0 [expr {$spare_tie_loads - 1}]] { $iterm connect $net }
    set loads [lrange $loads $spare_tie_loads end]
    lappend held_nets [$net getName]
  }
  if {[llength $loads]} { error "group $group has [llength $loads] inputs without a tie" }
}
close $record
global_connect

# PROTECTION
# The gates, ties and tie nets are held from now on. The flops are held once the clock
# tree stands.
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]

# The logic moves off the groups, which stay where they were put.
detailed_placement
check_placement

report_design_area

write_db $build_dir/spares.odb
write_def $build_dir/spares.def
write_verilog $build_dir/spares.v
