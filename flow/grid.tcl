set previous_stage taps
source flow/open.tcl

# SUPPLY NETS
# The SRAM periphery (VDD!) and array (VDDARRAY!) share the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps are the block's supply pins, and TopMetal2 stays free for the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
  -offset $top_strap_offset -extend_to_core_ring
# INNER STRAPS
# The pin straps alternate, VSS at the offset and VDD half a pitch on, so a net's straps stand
# 75.6 um apart and a rail between them runs 37.8 um to a via stack. A VDD strap stands beside
# each VSS pin strap and a VSS strap beside each VDD one, in the core grid so that they reach
# the ring, and they are taken out of the pins once the grid is built.
add_pdn_stripe -grid core -layer TopMetal1 -nets VDD -width $top_strap_width -pitch $top_strap_pitch \
  -offset [expr {$top_strap_offset + $top_strap_width + $inner_strap_gap}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -nets VSS -width $top_strap_width -pitch $top_strap_pitch \
  -offset [expr {$top_strap_offset + $top_strap_pitch / 2 + $top_strap_width + $inner_strap_gap}] \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The SRAM supply pins run upright on Metal4 and the core grid passes over them on
# TopMetal1 alone, so Metal5 straps across each macro pick them up. At this pitch every
# VDD!, VDDARRAY! and VSS! segment is crossed by several straps in either orientation.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# PINS
# Only the straps at the pin pitch stay pins, and each inner strap is taken out of them. The
# full-size block's supply pins must be release 1.4's, box for box.
proc lef_pin_boxes {path pin} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set start [lsearch -exact $lines "  PIN $pin"]
  set stop [lsearch -exact $lines "  END $pin"]
  if {$start < 0 || $stop < $start} { error "$path has no pin $pin" }
  set boxes {}
  foreach line [lrange $lines $start $stop] {
    if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      lappend boxes [format "%.3f %.3f %.3f %.3f" $x0 $y0 $x1 $y1]
    }
  }
  return [lsort $boxes]
}
proc box_text {box} {
  return [format "%.3f %.3f %.3f %.3f" {*}[lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    expr {double($v) / $::dbu}
  }]]
}

# A strap is an inner one if a strap of the other net ends the inner gap west of it.
set strap_width [expr {round($top_strap_width * $dbu)}]
set beside_step [expr {round(($top_strap_width + $inner_strap_gap) * $dbu)}]
set strap_left [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getDX] == $strap_width && [$box getDY] > [$box getDX]} { dict lappend strap_left $net [$box xMin] }
      }
    }
  }
}
proc inner_strap {net box} {
  set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
  expr {[$box getDX] == $::strap_width && [$box getDY] > [$box getDX]
    && ([$box xMin] - $::beside_step) in [dict get $::strap_left $other]}
}

set inner_boxes 0
foreach net {VDD VSS} {
  set boxes {}
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set kept {}
      foreach box [$bpin getBoxes] {
        if {[inner_strap $net $box]} { incr inner_boxes; continue }
        lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend boxes [box_text $box]
      }
      if {[llength $kept] == [llength [$bpin getBoxes]]} { continue }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set pin [odb::dbBPin_create $bterm]
      foreach box $kept { odb::dbBox_create $pin {*}$box }
      $pin setPlacementStatus $status
    }
  }
  if {$reference_supply_pins ne "" && [lsort $boxes] ne [lef_pin_boxes $reference_supply_pins $net]} {
    error "the $net pins differ from $reference_supply_pins: [llength $boxes] boxes"
  }
}
puts "inner straps: $inner_boxes boxes taken out of the pins"

# Every supply pin is on its net and both nets are in one piece.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

# Every inner strap has a pin strap of the other net beside it.
set strap_x {}
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { dict lappend strap_x $net [$box xMin] }
    }
  }
}
set inner 0
foreach {net other} {VDD VSS VSS VDD} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} { continue }
      if {[$box getDY] < [$box getDX] || [$box getDX] != round($top_strap_width * $dbu)} { continue }
      if {[$box xMin] in [dict get $strap_x $net]} { continue }
      set beside [expr {[$box xMin] - round(($top_strap_width + $inner_strap_gap) * $dbu)}]
      if {$beside ni [dict get $strap_x $other]} {
        error "the $net strap at x [expr {double([$box xMin]) / $dbu}] um has no $other pin beside it"
      }
      incr inner
    }
  }
}
if {$inner == 0} { error "the grid has no inner straps" }
puts "inner straps: $inner beside the pin straps"

write_db $build_dir/grid.odb
write_def $build_dir/grid.def
