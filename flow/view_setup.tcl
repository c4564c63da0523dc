source flow/config.tcl
set build_dir $::env(BUILD_DIR)
set views_dir $build_dir/views
set work_dir $build_dir/views_check
file mkdir $views_dir $work_dir
set job $::env(VIEW_JOB)

# GRADE
# The function mode has an SDC for each grade and the shift mode one for both. The abstract
# and pin order belong to no grade.
set grade [expr {[info exists ::env(VIEW_GRADE)] ? $::env(VIEW_GRADE) : {}}]
if {$grade ne {} && ![dict exists $grade_sdcs $grade]} { error "unknown grade $grade" }

# CORNER
# Each session loads one corner, because with several loaded the fast model gets the slow
# corner's clock-to-output. The typical corner is timed on the nominal extraction.
set corner $::env(VIEW_CORNER)
set typical_libs [concat $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  [lmap name $sram_names { string cat $sram_dir/lib/${name}_typ_1p20V_25C.lib }]]
set corner_libs [dict get [dict create slow $slow_libs fast $fast_libs typical $typical_libs] $corner]
set corner_spef $build_dir/extracted/[dict get \
  [dict create slow ${design}_slow.spef fast ${design}_fast.spef typical $design.spef] $corner]

# FILE HELPERS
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
