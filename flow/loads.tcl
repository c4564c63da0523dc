# The cell inputs that a net reaches through buffers, delay cells and inverters, as
# {iterm inverted} pairs, and the cells of that tree. Tree cells of an earlier repair are
# not loads of their own, so a register counts every gate that it drives.
proc register_loads {net {inverted 0}} {
  set loads {}
  set tree {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate4sd[0-9])_[0-9]+$} $master]} {
      set output [[$inst findITerm X] getNet]
      set flip 0
    } elseif {[regexp {^sg13g2_inv_[0-9]+$} $master]} {
      set output [[$inst findITerm Y] getNet]
      set flip 1
    } else {
      lappend loads [list $iterm $inverted]
      continue
    }
    lappend tree $inst
    if {$output eq "NULL"} { continue }
    lassign [register_loads $output [expr {$inverted ^ $flip}]] more cells
    lappend loads {*}$more
    lappend tree {*}$cells
  }
  return [list $loads $tree]
}

# Registers of the design, by the masters that scan leaves.
proc scan_registers {block masters} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $masters} { lappend found $inst }
  }
  return $found
}

# The middle of an instance, in database units.
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The mean place of loads given as {iterm flag x y}.
proc centroid {loads} {
  set x 0
  set y 0
  foreach load $loads {
    incr x [lindex $load 2]
    incr y [lindex $load 3]
  }
  list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
}

# Loads given as {iterm flag x y}, cut into count groups of nearly equal size by halving
# along the wider spread.
proc split_loads {loads count} {
  if {$count == 1} { return [list $loads] }
  set xs [lmap load $loads { lindex $load 2 }]
  set ys [lmap load $loads { lindex $load 3 }]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 2 : 3}] $loads]
  set first [expr {$count / 2}]
  set size [expr {int(round(double([llength $loads]) * $first / $count))}]
  concat [split_loads [lrange $sorted 0 [expr {$size - 1}]] $first] \
    [split_loads [lrange $sorted $size end] [expr {$count - $first}]]
}
