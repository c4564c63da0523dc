source flow/config.tcl
source flow/macro_rows.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $thread_count

# NETLIST
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $build_dir/synth/$design.v
link_design $design
read_sdc $func_sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  if {[set site [$lib findSite $site_name]] ne "NULL"} { break }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# AREA
# Flops count at the size of their scan twin, which replaces them before placement.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_flops [$master getName]]} {
    set master [$db findMaster [dict get $scan_flops [$master getName]]]
    incr flop_count
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_target [expr {($cell_area + $macro_area) / $core_utilization}]

# OUTLINE
# The ring sits between core and die, and the margins keep the rows on the site grid.
# The die height h solves (aspect h - 2 margin_x) (h - 2 margin_y) = core target.
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set b [expr {2.0 * $margin_x + 2.0 * $die_aspect * $margin_y}]
set c [expr {4.0 * $margin_x * $margin_y - $core_target}]
set die_height [expr {($b + sqrt($b * $b - 4.0 * $die_aspect * $c)) / (2.0 * $die_aspect)}]
set row_count [expr {int(round(($die_height - 2.0 * $margin_y) / $row_height))}]
set core_height [expr {$row_count * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin_y}]
set site_count [expr {int(round(($die_aspect * $die_height - 2.0 * $margin_x) / $site_width))}]

# The outline was frozen with the RTL. The derivation above stays as a check that
# the netlist still fits it.
set derived_rows $row_count
set derived_sites $site_count
set row_count $frozen_rows
set site_count $frozen_sites
set core_height [expr {$row_count * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin_y}]
set core_width [expr {$site_count * $site_width}]
set die_width [expr {$core_width + 2.0 * $margin_x}]
set utilization [expr {($cell_area + $macro_area) / $core_width / $core_height}]
if {$utilization > $utilization_limit} {
  error "the netlist fills [format %.1f [expr {100.0 * $utilization}]]% of the core, at most [format %.0f [expr {100.0 * $utilization_limit}]]%"
}
if {$die_width * $die_height > $die_area_limit} {
  error "the die of [format %.0f [expr {$die_width * $die_height}]] um2 exceeds $die_area_limit um2"
}
if {abs($die_width / $die_height / $die_aspect - 1.0) > 0.005} {
  error "the die's aspect [format %.4f [expr {$die_width / $die_height}]] is not $die_aspect"
}

# MACRO ROWS
# Every row must fit across the core, the middle one with both openings, and the
# four rows with their pin-face halos must fit in its height.
set rows [macro_rows $block]
set macro_height 0.0
dict for {row insts} $rows {
  set width [expr {double([row_width $insts [expr {round($macro_spacing * $dbu)}]]) / $dbu}]
  if {$row eq "middle"} { set width [expr {$width + $middle_channel - $macro_spacing + 2.0 * $min_opening}] }
  if {$width > $core_width} {
    error "macro row $row needs [format %.1f $width] um, the core is [format %.1f $core_width] um wide"
  }
  set macro_height [expr {max($macro_height, double([[[lindex $insts 0] getMaster] getHeight]) / $dbu)}]
}
set band_height [expr {($core_height - 4.0 * $macro_height - 4.0 * $macro_halo) / 2.0}]
if {$band_height <= 0.0} {
  error "the four macro rows and their halos need more than the core height of [format %.1f $core_height] um"
}

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# TRACKS
# Metal1 to Metal5 follow the cells' own grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# REPORT
file mkdir $build_dir/reports
set report [open $build_dir/reports/floorplan.txt w]
puts $report [format "cells_um2 %.1f" $cell_area]
puts $report [format "flops %d" $flop_count]
puts $report [format "macros_um2 %.1f" $macro_area]
puts $report [format "core_um %.2f %.2f" $core_width $core_height]
puts $report [format "die_um %.2f %.2f" $die_width $die_height]
puts $report [format "aspect %.4f" [expr {$die_width / $die_height}]]
puts $report [format "utilization %.4f" [expr {($cell_area + $macro_area) / $core_width / $core_height}]]
puts $report [format "rows %d" $row_count]
puts $report [format "derived_rows_sites %d %d" $derived_rows $derived_sites]
puts $report [format "band_um %.2f" $band_height]
close $report

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
