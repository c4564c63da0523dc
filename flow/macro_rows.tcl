# The SRAMs of each macro row, found by the unit that owns them and ordered by name.
proc macro_rows {block} {
  set owners {
    south  {u_input 3}
    middle {u_fir 1 u_fft 1}
    upper  {u_detector 1}
    north  {u_quality 2}
  }
  set found [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    regexp {^([^./]+)} [$inst getName] -> unit
    dict lappend found $unit $inst
  }
  set rows [dict create]
  dict for {row units} $owners {
    dict set rows $row {}
    foreach {unit count} $units {
      set insts [expr {[dict exists $found $unit] ? [dict get $found $unit] : {}}]
      if {[llength $insts] != $count} {
        error "macro row $row: $unit holds [llength $insts] SRAMs, the floorplan expects $count"
      }
      set named [lmap inst $insts { list [$inst getName] $inst }]
      foreach pair [lsort -dictionary -index 0 $named] { dict lappend rows $row [lindex $pair 1] }
    }
  }
  return $rows
}

# Width of a row in database units, with the spacing between its macros.
proc row_width {insts spacing} {
  set width [expr {([llength $insts] - 1) * $spacing}]
  foreach inst $insts { incr width [[$inst getMaster] getWidth] }
  return $width
}
