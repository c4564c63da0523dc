source flow/config.tcl
source flow/loads.tcl
set build_dir $::env(BUILD_DIR)
set start_db $::env(ECO_START)
set_thread_count $thread_count

# CORNERS
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }

read_db $start_db
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

source $build_dir/patch/patch.tcl
set prefix offset_eco
set report_dir $build_dir/reports
file mkdir $report_dir

# START STATE
# The cells of release 1.1 and the pins of every net, to find the nets whose wires no
# longer fit once the patch is in.
source flow/eco_common.tcl
set before [net_pins $block]
set start_cells [dict create]
foreach inst [$block getInsts] { dict set start_cells [$inst getName] [[$inst getMaster] getName] }
set names [open $build_dir/start_cells.txt w]
foreach name [lsort [dict keys $start_cells]] {
  if {![string match FILLER_* $name]} { puts $names $name }
}
close $names

# LOCATIONS
proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [center [$iterm getInst]] }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return ""
}

proc load_count {net} {
  llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
}

# The nearest of several equal nets, among those with room for another load if any.
# An input port is taken only where no buffered copy of it is offered, so that the
# ports keep their buffers.
proc nearest_net {names location} {
  global block
  set best ""
  set best_full ""
  set distance 1e18
  set distance_full 1e18
  lassign $location x y
  set buffered [lmap name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { continue }
    set name
  }]
  if {[llength $buffered] > 0} { set names $buffered }
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} { continue }
      set net [odb::dbNet_create $block $name]
      $bterm connect $net
    }
    set place [driver_location $net]
    if {$place eq ""} { continue }
    set gap [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {[load_count $net] < 8 && $gap < $distance} {
      set best $net
      set distance $gap
    }
    if {$gap < $distance_full} {
      set best_full $net
      set distance_full $gap
    }
  }
  if {$best eq ""} { set best $best_full }
  if {$best eq ""} { error "none of the nets $names is in the layout" }
  return $best
}

# NEW NETS AND CELLS
set new_nets [dict create]
proc new_net {name} {
  global block new_nets
  if {![dict exists $new_nets $name]} {
    dict set new_nets $name [odb::dbNet_create $block $name]
  }
  return [dict get $new_nets $name]
}

set new_cells [dict create]
set cell_pins [dict create]
foreach cell $eco_cells {
  lassign $cell name master pins
  dict set new_cells $name [odb::dbInst_create $block [$db findMaster $master] $name]
  dict set cell_pins $name $pins
}
foreach register $eco_registers {
  lassign $register name master clock inputs outputs
  set twin [dict get $scan_flops $master]
  dict set new_cells $name [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict set cell_pins $name [concat $inputs {*}[lmap {pin net} $outputs { list $pin [list new $net] }]]
}
set new_cell_names [dict keys $new_cells]

# Output nets first, so that every source of the patch exists.
dict for {name pins} $cell_pins {
  set inst [dict get $new_cells $name]
  foreach {pin source} $pins {
    if {[lindex $source 0] eq "new" && [[$inst findITerm $pin] getIoType] eq "OUTPUT"} {
      if {[lindex $source 1] eq ""} { set source [list new ${name}.$pin] }
      [$inst findITerm $pin] connect [new_net [lindex $source 1]]
    }
  }
}

# A source with one place, for the first estimate of where the new cells go.
proc fixed_source {source} {
  global block new_cells
  switch [lindex $source 0] {
    layout {
      if {[llength $source] == 2} { return [$block findNet [lindex $source 1]] }
    }
  }
  return ""
}

# PLACES
# Each new cell goes to the middle of the pins that it joins, taken again until the
# places settle. Nets with many equal sources (reset and scan trees) are left out here
# and take their nearest member afterwards.
set places [dict create]
foreach name $new_cell_names { dict set places $name "" }
proc pin_places {name} {
  global cell_pins new_cells places block
  set points {}
  set inst [dict get $new_cells $name]
  foreach {pin source} [dict get $cell_pins $name] {
    set iterm [$inst findITerm $pin]
    if {[$iterm getIoType] eq "OUTPUT"} {
      set net_name [[$iterm getNet] getName]
      if {[dict exists $::consumers $net_name]} {
        foreach other [dict get $::consumers $net_name] {
          if {$other ne $name && [dict get $places $other] ne ""} { lappend points [dict get $places $other] }
        }
      }
      continue
    }
    switch [lindex $source 0] {
      layout {
        set net [fixed_source $source]
        if {$net ne "" && $net ne "NULL"} {
          set place [driver_location $net]
          if {$place ne ""} { lappend points $place }
        }
      }
      new {
        set net [dict get $::new_nets [lindex $source 1]]
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set other [[$iterm getInst] getName]
            if {[dict get $places $other] ne ""} { lappend points [dict get $places $other] }
          }
        }
      }
      register {
        set other [lindex $source 1]
        if {[dict get $places $other] ne ""} { lappend points [dict get $places $other] }
      }
    }
  }
  return $points
}

# The new cells that read each new net, and the register outputs that new cells read.
set consumers [dict create]
dict for {name pins} $cell_pins {
  foreach {pin source} $pins {
    switch [lindex $source 0] {
      new { dict lappend consumers [lindex $source 1] $name }
      register {
        set net [[[dict get $new_cells [lindex $source 1]] findITerm [lindex $source 2]] getNet]
        dict lappend consumers [$net getName] $name
      }
    }
  }
}

# The sinks that the patch rewires pull their cones toward them.
set sink_places [dict create]
foreach rewire $eco_rewires {
  if {[lindex $rewire 0] ne "pin"} { error "unexpected rewire $rewire" }
  lassign $rewire kind inst_name pin source
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "no cell $inst_name in the layout" }
  if {[lindex $source 0] eq "new"} { dict lappend sink_places [lindex $source 1] [center $inst] }
}

for {set round 0} {$round < 20} {incr round} {
  foreach name $new_cell_names {
    set points [pin_places $name]
    set inst [dict get $new_cells $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} { continue }
      set net_name [[$iterm getNet] getName]
      if {[dict exists $sink_places $net_name]} { lappend points {*}[dict get $sink_places $net_name] }
    }
    if {[llength $points] == 0} { continue }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    dict set places $name [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
}
foreach name $new_cell_names {
  if {[dict get $places $name] eq ""} { error "no place found for $name" }
}

# CONNECTIONS
proc resolve {source place} {
  global block new_cells
  switch [lindex $source 0] {
    layout { return [nearest_net [lrange $source 1 end] $place] }
    new { return [new_net [lindex $source 1]] }
    register {
      set iterm [[dict get $new_cells [lindex $source 1]] findITerm [lindex $source 2]]
      if {[$iterm getNet] eq "NULL"} { $iterm connect [new_net [[$iterm getInst] getName].[lindex $source 2]] }
      return [$iterm getNet]
    }
    const { error "constant source $source is not copied as a tie cell" }
  }
}

dict for {name pins} $cell_pins {
  set inst [dict get $new_cells $name]
  foreach {pin source} $pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm getIoType] eq "OUTPUT"} { continue }
    $iterm connect [resolve $source [dict get $places $name]]
  }
}

set rewired 0
foreach rewire $eco_rewires {
  lassign $rewire kind inst_name pin source
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect [resolve $source [center $inst]]
  incr rewired
}

# CLOCKS
# A new register takes the nearest leaf of its clock's tree that has room for another
# pin, below the port or below the clock gate that the patched netlist names.
proc tree_leaves {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        set output [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      } else {
        incr sinks
      }
    }
    if {$sinks > 0} { lappend leaves $net }
  }
  return $leaves
}

set clocked {}
foreach register $eco_registers {
  lassign $register name master clock
  set inst [dict get $new_cells $name]
  if {[lindex $clock 0] eq "port"} {
    set root [[$block findBTerm [lindex $clock 1]] getNet]
  } else {
    set root [[[$block findInst [lindex $clock 1]] findITerm GCLK] getNet]
  }
  set leaf [nearest_net [lmap net [tree_leaves $root] { $net getName }] [dict get $places $name]]
  [$inst findITerm CLK] connect $leaf
  lappend clocked [list [string map {\\ ""} $name] [$leaf getName] [load_count $leaf]]
}

# SCAN
# A new register joins the chain ahead of the nearest register of its clock, so the
# chains keep their ports and order. Synchronizer second stages are passed over, since
# their first stage must feed them alone.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {true} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} { set input [$cell findITerm A] }
    set net [$input getNet]
  }
}

set scan_twins [dict values $scan_flops]
set chain_flops [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_twins} { continue }
  if {[lsearch -exact $new_cell_names [$inst getName]] >= 0} { continue }
  if {[string match *second_stage* [$inst getName]]} { continue }
  dict lappend chain_flops [clock_port $inst] $inst
}

set stitched {}
foreach register $eco_registers {
  lassign $register name master clock
  set inst [dict get $new_cells $name]
  lassign [dict get $places $name] x y
  set domain [expr {[lindex $clock 0] eq "port" ? [lindex $clock 1] : [clock_port [$block findInst [lindex $clock 1]]]}]
  if {$domain eq ""} {
    set domain [clock_port $inst]
  }
  set next ""
  set distance 1e18
  foreach flop [dict get $chain_flops $domain] {
    lassign [center $flop] fx fy
    set gap [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$gap < $distance} {
      set distance $gap
      set next $flop
    }
  }
  set scan_in [$next findITerm SCD]
  set previous [$scan_in getNet]
  $scan_in disconnect
  [$inst findITerm SCD] connect $previous
  set output [$inst findITerm Q]
  if {[$output getNet] eq "NULL"} { $output connect [new_net [string map {\\ ""} $name].Q] }
  $scan_in connect [$output getNet]
  [$inst findITerm SCE] connect [[$next findITerm SCE] getNet]
  lappend stitched [list [string map {\\ ""} $name] $domain [string map {\\ ""} [$next getName]]]
}

# DEAD LOGIC
# Cells whose outputs reach nothing are removed until none is left, and with them the
# antenna diodes of nets that lost their driver.
set removed {}
set sweeping 1
while {$sweeping} {
  set sweeping 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} { continue }
    set outputs [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
    if {[llength $outputs] == 0} { continue }
    if {[$inst findITerm CLK] ne "NULL" || [$inst findITerm GCLK] ne "NULL"} { continue }
    set used 0
    foreach iterm $outputs {
      set net [$iterm getNet]
      if {$net ne "NULL" && ([load_count $net] > 0 || [llength [$net getBTerms]] > 0)} { set used 1 }
    }
    if {$used} { continue }
    lappend removed [list [$inst getName] [$master getName]]
    odb::dbInst_destroy $inst
    set sweeping 1
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set driven [expr {[llength [$net getBTerms]] > 0}]
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driven 1 } }
  if {$driven} { continue }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $antenna_diode} { error "undriven net [$net getName] reaches [$inst getName]" }
    lappend removed [list [$inst getName] $antenna_diode]
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
}

# PLACEMENT
# Fill comes out, every cell of release 1.1 is locked, and the new cells are legalized
# from their estimated places into the free sites.
remove_fillers
foreach name $new_cell_names {
  set inst [dict get $new_cells $name]
  lassign [dict get $places $name] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
global_connect
lock_start_cells $block $start_cells
legalize_eco_cells
unlock_start_cells

# WIRES
set changed [unroute_changed $block $before]

# REPORTS
set moved 0
set report [open $report_dir/eco_patch.txt w]
puts $report "cells_copied [llength $eco_cells]"
puts $report "registers_added [llength $eco_registers]"
puts $report "sinks_rewired $rewired"
puts $report "cells_removed [llength $removed]"
puts $report "nets_changed $changed"
foreach item $clocked { puts $report "clock [join $item]" }
foreach item $stitched { puts $report "scan [join $item]" }
foreach item $removed { puts $report "removed [string map {\\ ""} [join $item]]" }
foreach name $new_cell_names {
  set inst [dict get $new_cells $name]
  lassign [dict get $places $name] x y
  lassign [$inst getLocation] px py
  puts $report [format "placed %s %.1f %.1f %.1f" [string map {\\ ""} $name] [expr {$px / double($dbu)}] [expr {$py / double($dbu)}] \
    [expr {(abs($px - $x) + abs($py - $y)) / double($dbu)}]]
}
close $report
report_design_area

write_db $build_dir/eco_patch.odb
write_def $build_dir/eco_patch.def
write_verilog -remove_cells $filler_cells $build_dir/eco_patch.v
