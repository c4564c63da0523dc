source flow/config.tcl
set build_dir $::env(BUILD_DIR)
set views_dir $build_dir/views
set_thread_count 4
file mkdir $views_dir

# CORNER
# Each session loads one corner, because with several loaded the fast model gets the slow
# corner's clock-to-output. The typical corner is timed on the nominal extraction.
set corner $::env(VIEW_CORNER)
set typical_libs [concat $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  [lmap name $sram_names { string cat $sram_dir/lib/${name}_typ_1p20V_25C.lib }]]
set corner_libs [dict create slow $slow_libs fast $fast_libs typical $typical_libs]
set corner_spef [dict create slow ${design}_slow.spef fast ${design}_fast.spef typical $design.spef]
foreach lib [dict get $corner_libs $corner] { read_liberty $lib }

read_db $build_dir/final/$design.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_spef $build_dir/final/[dict get $corner_spef $corner]

# MODEL CONSTRAINTS
# The model is written from a copy of the functional SDC without set_driving_cell, because
# the model would otherwise count the input buffer into every arc and the chip adds its own.
proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}
proc write_text {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}
set common_sdc constraints/$design.common.sdc
set source_line "source $common_sdc"
set func_text [read_text $func_sdc]
if {[string first $source_line $func_text] < 0} { error "$func_sdc does not source $common_sdc" }
set flat_sdc [string map [list $source_line [string trimright [read_text $common_sdc]]] $func_text]
set model_sdc [join [lsearch -all -inline -not -regexp [split $flat_sdc "\n"] {^\s*set_driving_cell\s}] "\n"]
if {$model_sdc eq $flat_sdc} { error "$func_sdc has no set_driving_cell line" }
write_text $views_dir/model_$corner.sdc $model_sdc

set clock_tree_built 1
read_sdc $views_dir/model_$corner.sdc

# TIMING MODEL
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

# ABSTRACT, SDC AND PIN ORDER
# These do not depend on the corner and are written with the slow model.
if {$corner ne "slow"} { return }
write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
write_text $views_dir/$design.sdc $flat_sdc

set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distances [list \
        west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
      set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
      set along [expr {$edge in {west east} ? $y : $x}]
      lappend rows [list $edge $along [$bterm getName] [format %.3f [expr {double($x) / $dbu}]] \
        [format %.3f [expr {double($y) / $dbu}]] [[$box getTechLayer] getName]]
    }
  }
}
set file [open $views_dir/pin_order.txt w]
puts $file [format "%-5s %-20s %10s %10s %s" edge pin x_um y_um layer]
foreach edge {west north east south} {
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge along name x y layer
    puts $file [format "%-5s %-20s %10s %10s %s" $edge $name $x $y $layer]
  }
}
close $file
