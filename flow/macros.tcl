set previous_stage floorplan
source flow/open.tcl
source flow/macro_rows.tcl

set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]
set halo [expr {round($macro_halo * $dbu)}]
set spacing [expr {round($macro_spacing * $dbu)}]
set rows [macro_rows $block]
set macro_height [[[lindex [dict get $rows south] 0] getMaster] getHeight]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]

# BANDS
# Edge rows sit on the core edges and the middle rows stand back to back with the row
# spacing between them, so the two
# logic bands share what the rows and their pin-face halos leave of the core height.
set band [expr {([$core dy] - 4 * $macro_height - 4 * $halo - $spacing) / 2}]
set south_y $core_bottom
set middle_y [expr {$core_bottom + $macro_height + 2 * $halo + $band}]
set middle_y [expr {$core_bottom + ($middle_y - $core_bottom) / $row_height * $row_height}]
set upper_y [expr {$middle_y + $macro_height + $spacing}]
set north_y [expr {$core_bottom + ($core_top - $macro_height - $core_bottom) / $row_height * $row_height}]

# OPENINGS
# The free width beside the middle row is shared by what crosses each opening: the host's
# accesses to the coefficient and history memories in the west, the FFT stream in the east.
set middle [dict get $rows middle]
# CHANNEL
# The middle row's two SRAMs stand middle_channel apart, a channel for the few nets that
# go from band S to band N between the openings.
set channel [expr {round($middle_channel * $dbu) / $site_width * $site_width}]
set free [expr {[$core dx] - [row_width $middle $channel]}]
set west [expr {$free * $west_crossing / ($west_crossing + $east_crossing)}]
set west [expr {max($west, round($min_opening * $dbu))}]
set west [expr {min($west, $free - round($min_opening * $dbu))}]
set west [expr {$west / $site_width * $site_width}]

# PLACEMENT
# The SRAM pins do not fall on the track grid whatever the shift, so positions stay exact.
proc place_row {insts x y orientation {gap ""}} {
  global dbu spacing
  if {$gap eq ""} { set gap $spacing }
  foreach inst $insts {
    place_macro -macro_name [$inst getName] -orientation $orientation -exact \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    $inst setPlacementStatus FIRM
    incr x [expr {[[$inst getMaster] getWidth] + $gap}]
  }
}

# Pins are on the lower edge in R0. Edge rows face their pins into the core, and
# the middle rows face theirs away from each other, each into its own band.
set south [dict get $rows south]
set south_x [expr {$core_left + ([$core dx] - [row_width $south $spacing]) / 2 / $site_width * $site_width}]
place_row $south $south_x $south_y MX
place_row $middle [expr {$core_left + $west}] $middle_y R0 $channel
set upper [dict get $rows upper]
set upper_x [expr {$core_left + $west + [row_width $middle $channel] - [row_width $upper $spacing]}]
place_row $upper $upper_x $upper_y MX
set north [dict get $rows north]
place_row $north [expr {$core_right - [row_width $north $spacing]}] $north_y R0

# LEGALITY
# Every SRAM lies inside the core and clear of the others.
set placed [concat {*}[dict values $rows]]
foreach inst $placed {
  set box [$inst getBBox]
  if {[$box xMin] < $core_left || [$box yMin] < $core_bottom || [$box xMax] > $core_right || [$box yMax] > $core_top} {
    error "[$inst getName] leaves the core"
  }
  foreach other [lrange $placed [expr {[lsearch $placed $inst] + 1}] end] {
    set next [$other getBBox]
    if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
}

# HALOS
# Cells stay out of a strip along each pin face, which the router needs to reach the
# 260 to 340 pins of a macro, and out of a narrow strip along the other faces. The side
# strips are as wide as the gap in a row, so no cell lands between two SRAMs.
set keepout [expr {round($macro_keepout * $dbu)}]
foreach inst $placed {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $halo}]
    odb::dbBlockage_create $block [$box xMin] [expr {[$box yMin] - $keepout}] [$box xMax] [$box yMin]
  } else {
    odb::dbBlockage_create $block [$box xMin] [expr {[$box yMin] - $halo}] [$box xMax] [$box yMin]
    odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $keepout}]
  }
  odb::dbBlockage_create $block [expr {[$box xMin] - $spacing}] [$box yMin] [$box xMin] [$box yMax]
  odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $spacing}] [$box yMax]
}

# GAPS BETWEEN SRAMS
# A 4.8 um gap between two SRAMs of a row holds too few tracks on Metal2 and Metal4 for
# the nets that the global router sent through it, and the detailed router took some of
# them round through an opening, a millimetre on. Gaps narrower than min_channel are closed
# to routing below Metal5, so that the global routes, and the repairs timed on them, go the
# way the wires will. A wider channel is kept free of cells.
set routing_gaps 0
set channels 0
foreach row [dict values $rows] {
  set ordered [lsort -integer -index 0 [lmap inst $row { list [[$inst getBBox] xMin] $inst }]]
  foreach left [lrange $ordered 0 end-1] right [lrange $ordered 1 end] {
    set left_box [[lindex $left 1] getBBox]
    set right_box [[lindex $right 1] getBBox]
    set y_low [expr {max([$left_box yMin], [$right_box yMin])}]
    set y_high [expr {min([$left_box yMax], [$right_box yMax])}]
    if {[$right_box xMin] - [$left_box xMax] >= round($min_channel * $dbu)} {
      odb::dbBlockage_create $block [$left_box xMax] $y_low [$right_box xMin] $y_high
      incr channels
      continue
    }
    foreach layer {Metal1 Metal2 Metal3 Metal4} {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [$left_box xMax] $y_low [$right_box xMin] $y_high
    }
    incr routing_gaps
  }
}
puts "gaps between SRAMs closed to routing: $routing_gaps, channels: $channels"

# REPORT
set report [open $build_dir/reports/macros.txt w]
# Each band between the placed rows' pin-face halos.
set south_top [[[lindex $south 0] getBBox] yMax]
set middle_bottom [[[lindex $middle 0] getBBox] yMin]
set upper_top [[[lindex $upper 0] getBBox] yMax]
set north_bottom [[[lindex $north 0] getBBox] yMin]
puts $report [format "band_s_um %.2f" [expr {double($middle_bottom - $south_top - 2 * $halo) / $dbu}]]
puts $report [format "band_n_um %.2f" [expr {double($north_bottom - $upper_top - 2 * $halo) / $dbu}]]
puts $report [format "west_opening_um %.2f" [expr {double($west) / $dbu}]]
puts $report [format "east_opening_um %.2f" [expr {double($free - $west) / $dbu}]]
foreach inst $placed {
  set box [$inst getBBox]
  puts $report [format "%s %s %.2f %.2f" [$inst getName] [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
close $report

write_db $build_dir/macros.odb
write_def $build_dir/macros.def
