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
# Edge rows sit on the core edges and the middle rows stand back to back, so the two
# logic bands share what the rows and their pin-face halos leave of the core height.
set band [expr {([$core dy] - 4 * $macro_height - 4 * $halo) / 2}]
set south_y $core_bottom
set middle_y [expr {$core_bottom + $macro_height + 2 * $halo + $band}]
set middle_y [expr {$core_bottom + ($middle_y - $core_bottom) / $row_height * $row_height}]
set upper_y [expr {$middle_y + $macro_height}]
set north_y [expr {$core_bottom + ($core_top - $macro_height - $core_bottom) / $row_height * $row_height}]

# OPENINGS
# The free width beside the middle row is shared by what crosses each opening: the host's
# accesses to the coefficient and history memories in the west, the FFT stream in the east.
set middle [dict get $rows middle]
set free [expr {[$core dx] - [row_width $middle $spacing]}]
set west [expr {$free * $west_crossing / ($west_crossing + $east_crossing)}]
set west [expr {max($west, round($min_opening * $dbu))}]
set west [expr {min($west, $free - round($min_opening * $dbu))}]
set west [expr {$west / $site_width * $site_width}]

# PLACEMENT
# The SRAM pins do not fall on the track grid whatever the shift, so positions stay exact.
proc place_row {insts x y orientation} {
  global dbu spacing
  foreach inst $insts {
    place_macro -macro_name [$inst getName] -orientation $orientation -exact \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    $inst setPlacementStatus FIRM
    incr x [expr {[[$inst getMaster] getWidth] + $spacing}]
  }
}

# Pins are on the lower edge in R0. Edge rows face their pins into the core, and
# the middle rows face theirs away from each other, each into its own band.
set south [dict get $rows south]
set south_x [expr {$core_left + ([$core dx] - [row_width $south $spacing]) / 2 / $site_width * $site_width}]
place_row $south $south_x $south_y MX
place_row $middle [expr {$core_left + $west}] $middle_y R0
set upper [dict get $rows upper]
set upper_x [expr {$core_left + $west + [row_width $middle $spacing] - [row_width $upper $spacing]}]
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
# 260 to 340 pins of a macro. The other faces may touch cells.
foreach inst $placed {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $halo}]
  } else {
    odb::dbBlockage_create $block [$box xMin] [expr {[$box yMin] - $halo}] [$box xMax] [$box yMin]
  }
}

# REPORT
set report [open $build_dir/reports/macros.txt w]
puts $report [format "band_um %.2f" [expr {double($band) / $dbu}]]
puts $report [format "west_opening_um %.2f" [expr {double($west) / $dbu}]]
puts $report [format "east_opening_um %.2f" [expr {double($free - $west) / $dbu}]]
foreach inst $placed {
  set box [$inst getBBox]
  puts $report [format "%s %s %.2f %.2f" [$inst getName] [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
close $report

write_db $build_dir/macros.odb
write_def $build_dir/macros.def
