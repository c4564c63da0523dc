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
set eco_prefix_input ${prefix}_input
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

# CLOCK LEAVES
# A new register takes the nearest leaf of its clock's tree that has room, below the
# port or the clock gate that drives the tree.
# Leaves are the nets that drive only flop clock pins. Nets ahead of a clock gate, an
# SRAM or a delay cell of the skew trim arrive early and are passed over.
proc tree_leaves {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set flops 0
    set others 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|dlygate4sd[0-9])_[0-9]+$} $master]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} { lappend nets $output }
        incr others
      } elseif {[regexp {^sg13g2_inv_[0-9]+$} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend nets $output }
        incr others
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm Q] ne "NULL"} {
        incr flops
      } else {
        incr others
      }
    }
    if {$flops > 0 && $others == 0} { lappend leaves $net }
  }
  return $leaves
}

# The port net or clock gate output at the top of a register's clock tree.
proc tree_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    set cell [$driver getInst]
    if {[$cell findITerm GCLK] ne "NULL"} { return $net }
    set net [[$cell findITerm A] getNet]
  }
  return $net
}

# A new register takes the nearest leaf that keeps one of its eight pins free. Where
# every leaf of the tree has seven pins or more (the hclk tree), it takes the nearest
# leaf with room and moves beside that leaf's sinks, because a full leaf with a new
# register at the far end of its wire came out over the 0.20 ns clock-path limit at the
# slow corner.
set clocked {}
proc clock_register {inst root place} {
  set leaves [tree_leaves $root]
  set roomy [lmap net $leaves { if {[load_count $net] < 7} { $net getName } else continue }]
  set moved 0
  if {[llength $roomy] == 0} {
    set roomy [lmap net $leaves { if {[load_count $net] < 8} { $net getName } else continue }]
    set moved 1
  }
  if {[llength $roomy] == 0} { error "no leaf of [$root getName] has room for [$inst getName]" }
  set leaf [nearest_net $roomy $place]
  if {$moved} {
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach iterm [$leaf getITerms] {
      if {![$iterm isInputSignal]} { continue }
      lassign [center [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
      incr sinks
    }
    set place [list [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]]
  }
  [$inst findITerm CLK] connect $leaf
  lappend ::clocked [list [string map {\\ ""} [$inst getName]] [$leaf getName] [load_count $leaf]]
  return $place
}

# The port at the top of a register's clock, through clock gates and buffers.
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

# SCAN
# A new register joins the chain ahead of the nearest register of its clock, so the
# chains keep their ports and order. Synchronizer second stages are passed over, since
# their first stage must feed them alone.
set scan_twins [dict values $scan_flops]
set chain_flops [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_twins} { continue }
  if {[string match *second_stage* [$inst getName]] || [[$inst findITerm CLK] getNet] eq "NULL"} { continue }
  dict lappend chain_flops [clock_port $inst] $inst
}

set stitched {}
proc stitch_register {inst domain place} {
  global chain_flops
  lassign $place x y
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
  if {[$output getNet] eq "NULL"} { $output connect [new_net [string map {\\ ""} [$inst getName]].Q] }
  $scan_in connect [$output getNet]
  if {[[$inst findITerm SCE] getNet] eq "NULL"} { [$inst findITerm SCE] connect [[$next findITerm SCE] getNet] }
  lappend ::stitched [list [string map {\\ ""} [$inst getName]] $domain [string map {\\ ""} [$next getName]]]
}

# REGISTER COPIES
# Registers may drive 24 loads at most, counted through buffers and inverters. Where the
# patch would take a register over that, the nearest copy with room serves, and where no
# copy has room, a new copy of the register is placed beside the load.
proc root_register {net} {
  set inverted 0
  while {true} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate4sd[0-9])_[0-9]+$} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_inv_[0-9]+$} $master]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } elseif {[$inst findITerm CLK] ne "NULL" && [[$driver getMTerm] getName] eq "Q"} {
      return [list $inst $inverted]
    } else {
      return ""
    }
  }
}

proc total_loads {register} {
  llength [lindex [register_loads [[$register findITerm Q] getNet]] 0]
}

# Each register with its copies, by the name of the register.
set register_sets [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
    dict lappend register_sets [regsub {_clone[0-9]+$} [$inst getName] ""] $inst
  }
}

set copies [dict create]
set copy_count 0
set copy_cells {}
set copy_nets [dict create]
proc register_copy {register inverted place} {
  global block copies copy_count register_sets db
  set base [regsub {_clone[0-9]+$} [$register getName] ""]
  set last 0
  foreach member [dict get $register_sets $base] {
    if {[regexp {_clone([0-9]+)$} [$member getName] -> number]} { set last [expr {max($last, $number)}] }
  }
  set copy [odb::dbInst_create $block [$register getMaster] ${base}_clone[expr {$last + 1}]]
  foreach pin {D RESET_B SCE} {
    [$copy findITerm $pin] connect [[$register findITerm $pin] getNet]
  }
  set output [odb::dbNet_create $block [$copy getName].Q]
  [$copy findITerm Q] connect $output
  lassign [clock_register $copy [tree_root $register] $place] x y
  $copy setLocation [expr {int($x)}] [expr {int($y)}]
  $copy setPlacementStatus PLACED
  dict lappend register_sets $base $copy
  dict lappend copies [string map {\\ ""} $base] [string map {\\ ""} [$copy getName]]
  stitch_register $copy [clock_port $register] $place
  lappend ::copy_cells $copy
  incr copy_count
  if {$inverted} {
    set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_1] [$copy getName]_inverter]
    [$inverter findITerm A] connect $output
    set output [odb::dbNet_create $block [$inverter getName].Y]
    [$inverter findITerm Y] connect $output
    $inverter setLocation [expr {int($x)}] [expr {int($y)}]
    $inverter setPlacementStatus PLACED
    lappend ::copy_cells $inverter
  }
  dict lappend ::copy_nets [list $base $inverted] [$output getName]
  return $output
}

proc budgeted_net {names place} {
  global block clone_load_limit register_sets
  set offered [dict create]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { continue }
    set root [root_register $net]
    if {$root eq ""} { return [nearest_net $names $place] }
    dict set offered $name $root
  }
  dict for {name root} $offered {
    lassign $root register inverted
    set key [list [regsub {_clone[0-9]+$} [$register getName] ""] $inverted]
    if {![dict exists $::copy_nets $key]} { continue }
    foreach copy_net [dict get $::copy_nets $key] {
      dict set offered $copy_net [root_register [$block findNet $copy_net]]
    }
  }
  set room [lmap name [dict keys $offered] {
    if {[total_loads [lindex [dict get $offered $name] 0]] < $clone_load_limit} { set name } else { continue }
  }]
  if {[llength $room] > 0} { return [nearest_net $room $place] }
  set nearest [nearest_net [dict keys $offered] $place]
  return [register_copy {*}[dict get $offered [$nearest getName]] $place]
}

# INPUT BUFFERS
# Every input port reaches logic through a buffer at its pin. A port that release 1.1 left
# unread gets one when the patch first reads it.
set port_buffers [dict create]
proc port_buffer {net} {
  global block db port_buffers
  set bterm [lindex [$net getBTerms] 0]
  set port [$bterm getName]
  if {[dict exists $port_buffers $port]} { return [dict get $port_buffers $port] }
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] $::eco_prefix_input[dict size $port_buffers]]
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block [$buffer getName].X]
  [$buffer findITerm X] connect $output
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  lappend ::copy_cells $buffer
  dict set port_buffers $port $output
  return $output
}

# CONNECTIONS
proc resolve {source place} {
  global block new_cells
  switch [lindex $source 0] {
    layout {
      set net [budgeted_net [lrange $source 1 end] $place]
      if {[llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
        set net [port_buffer $net]
      }
      return $net
    }
    new { return [new_net [lindex $source 1]] }
    register {
      set iterm [[dict get $new_cells [lindex $source 1]] findITerm [lindex $source 2]]
      if {[$iterm getNet] eq "NULL"} { $iterm connect [new_net [[$iterm getInst] getName].[lindex $source 2]] }
      return [$iterm getNet]
    }
    const { error "constant source $source is not copied as a tie cell" }
  }
}

# New registers, with the port of their clock and their place.
set new_registers {}
foreach register $eco_registers {
  lassign $register name master clock
  set inst [dict get $new_cells $name]
  if {[lindex $clock 0] eq "port"} {
    set root [[$block findBTerm [lindex $clock 1]] getNet]
    set port [lindex $clock 1]
  } else {
    set gate [$block findInst [lindex $clock 1]]
    set root [[$gate findITerm GCLK] getNet]
    set port [clock_port $gate]
  }
  dict set places $name [clock_register $inst $root [dict get $places $name]]
  lappend new_registers [list $inst $port [dict get $places $name]]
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

foreach item $new_registers { stitch_register {*}$item }

# CLONE RECORDS
# The release 1.1 records with the copies that the patch added.
set records [open [file dirname $start_db]/reports/clones.txt]
set lines [split [string trimright [read $records] "\n"] "\n"]
close $records
set clone_report [open $report_dir/clones.txt w]
foreach line $lines {
  if {[regexp {^(\S+):\s+(.+)$} $line -> register members] && [dict exists $copies $register]} {
    set line "$register: [join [concat $members [dict get $copies $register]] { }]"
    dict unset copies $register
  }
  puts $clone_report $line
}
dict for {register members} $copies { puts $clone_report "$register: [join $members { }]" }
close $clone_report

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
puts $report "registers_added [llength $new_registers]"
puts $report "copies_added $copy_count"
puts $report "input_buffers_added [dict size $port_buffers]"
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
