# ECO CELLS
# Repair may size and buffer only the cells that the ECO brought and the nets that reach
# them. Every cell of release 1.1 keeps its master and place, and nets that reach no new
# cell keep their wires.
proc protect_start_design {block build_dir} {
  set names [open $build_dir/start_cells.txt]
  set start [dict create]
  foreach name [split [read $names] "\n"] { if {$name ne ""} { dict set start $name 1 } }
  close $names
  set eco_nets [dict create]
  set eco_cells {}
  foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] || [string match FILLER_* [$inst getName]]} {
      set_dont_touch $inst
      continue
    }
    lappend eco_cells $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set eco_nets [$net getName] 1 }
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $eco_nets [$net getName]] && [llength [$net getBTerms]] == 0} {
      set_dont_touch $net
    }
  }
  return [list $start $eco_cells]
}

# The pins of every signal net with the master and place of their cells. A net whose
# entry changes across an edit has lost its wires' fit and is routed again.
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      set inst [$iterm getInst]
      list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
    }]]
  }
  return $pins
}

proc unroute_changed {block before} {
  set changed 0
  dict for {name pins} [net_pins $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} { continue }
    incr changed
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  return $changed
}

# Cells of release 1.1 stay locked while the ECO's cells are buffered, sized and
# legalized around them, and are placed again before the database is written.
proc lock_start_cells {block start_cells} {
  set ::locked_cells {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend ::locked_cells $inst
    }
  }
}

proc unlock_start_cells {} {
  foreach inst $::locked_cells { $inst setPlacementStatus PLACED }
  set ::locked_cells {}
}

proc legalize_eco_cells {} {
  detailed_placement
  check_placement
}

# Scan enable is left free, as in every repair of the base flow, so that shift paths are
# repaired too.
proc repair_eco_timing {setup_margin hold_margin} {
  unset_case_analysis [get_ports scan_en]
  if {[worst_slack -max -scene slow] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -skip_remap -skip_cell_moves -skip_placing_again
  }
  if {min([worst_slack -min -scene slow], [worst_slack -min -scene fast]) < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again
  }
  set_case_analysis 0 [get_ports scan_en]
}
