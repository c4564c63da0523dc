set previous_stage clone
source flow/open.tcl

set twins [dict values $scan_flops]
set column_width [expr {round($scan_column_width * $dbu)}]

# The clock port behind a flop, through clock gates and buffers.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {true} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
    if {$driver eq ""} { error "[[$iterm getInst] getName] has an undriven clock" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { error "clock of [[$iterm getInst] getName] passes [$inst getName]" }
    set net [$input getNet]
  }
}

# The net on a flop's output, made where the flop drives nothing yet.
proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [[$iterm getInst] getName].Q]
    $iterm connect $net
  }
  return $net
}

# UNITS
# A synchronizer's first stage is followed in the chain by its own second stage, so its
# output feeds that flop alone and no chain ends on it.
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $twins} { lappend flops $inst }
}
set follower [dict create]
foreach inst $flops {
  if {![string match *first_stage* [$inst getName]]} { continue }
  set loads [lmap iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} { set iterm } else { continue }
  }]
  set second [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D" || $second ni $flops} {
    error "synchronizer stage [$inst getName] does not feed one flop alone"
  }
  dict set follower $inst $second
}
set units [dict create]
set followers [dict values $follower]
foreach inst $flops {
  if {$inst in $followers} { continue }
  set unit [list $inst]
  if {[dict exists $follower $inst]} { lappend unit [dict get $follower $inst] }
  dict lappend units [clock_root [$inst findITerm CLK]] $unit
}

# CHAINS
# The core flops are cut into horizontal stripes of equal count, one chain each, and every
# chain runs west to east through its stripe in columns, up one and down the next.
proc columns {units width} {
  set located [lmap unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    list [expr {$x / $width}] $y $unit
  }]
  set order {}
  set column ""
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $located]] {
    lassign $item index y unit
    if {$index != $column} {
      if {$column ne ""} { lappend order {*}[expr {$column % 2 ? [lreverse $run] : $run}] }
      set column $index
      set run {}
    }
    lappend run $unit
  }
  if {$column ne ""} { lappend order {*}[expr {$column % 2 ? [lreverse $run] : $run}] }
  return $order
}

proc stripes {units count} {
  set sorted [lsort -integer -index 1 [lmap unit $units { list $unit [lindex [[lindex $unit 0] getLocation] 1] }]]
  set size [expr {double([llength [concat {*}[lmap item $sorted { lindex $item 0 }]]]) / $count}]
  set result {}
  set stripe {}
  set flops 0
  foreach item $sorted {
    set unit [lindex $item 0]
    lappend stripe $unit
    incr flops [llength $unit]
    if {$flops >= round($size * ([llength $result] + 1)) && [llength $result] < $count - 1} {
      lappend result $stripe
      set stripe {}
    }
  }
  lappend result $stripe
  return $result
}

set chains [dict create]
set index 0
foreach stripe [stripes [dict get $units clk_core] $core_chains] {
  dict set chains $index [columns $stripe $column_width]
  incr index
}
dict set chains $host_chain [columns [dict get $units hclk] $column_width]
if {[dict size $units] != 2} { error "flops on clocks other than clk_core and hclk: [dict keys $units]" }

# STITCHING
set report [open $build_dir/reports/scan_chains.txt w]
dict for {index chain} $chains {
  set chain [concat {*}$chain]
  set scan_in [$block findBTerm scan_in\[$index\]]
  set scan_out [$block findBTerm scan_out\[$index\]]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in\[$index\]]
    $scan_in connect $net
  }
  foreach inst $chain {
    [$inst findITerm SCD] connect $net
    set net [net_of [$inst findITerm Q]]
  }
  # The RTL ties scan_out low until now: the tie cell goes with its net.
  set tie [$scan_out getNet]
  if {$tie ne "NULL"} {
    $scan_out disconnect
    if {[llength [$tie getITerms]] <= 1} {
      foreach iterm [$tie getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $tie
    }
  }
  $scan_out connect $net
  set clock [expr {$index == $host_chain ? "hclk" : "clk_core"}]
  puts $report [format "chain %d %s %d %s %s" $index $clock [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $report

write_db $build_dir/scan_stitch.odb
write_def $build_dir/scan_stitch.def
