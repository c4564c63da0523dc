set previous_stage macros
source flow/open.tcl
source flow/macro_rows.tcl

# Pin sides follow the data flow: samples enter band S from the west, records leave band N
# to the east, and the AHB pins stand over the host in the north-west corner.
set rows [macro_rows $block]
set south_top [[[lindex [dict get $rows south] 0] getBBox] yMax]
set middle_bottom [[[lindex [dict get $rows middle] 0] getBBox] yMin]
set upper_top [[[lindex [dict get $rows upper] 0] getBBox] yMax]
set north_bottom [[[lindex [dict get $rows north] 0] getBBox] yMin]
set north_left [[[lindex [dict get $rows north] 0] getBBox] xMin]
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]

proc port_names {patterns} { lmap port [get_ports $patterns] { get_name $port } }

# Each pin faces the band or corner that its logic sits in: the west pins band S, the east pins
# band N, and the north pins the host corner west of the north row.
set spans [dict create \
  west [list $pin_hor_layer [expr {$south_top + $halo}] [expr {$middle_bottom - $halo}]] \
  east [list $pin_hor_layer [expr {$upper_top + $halo}] [expr {$north_bottom - $halo}]] \
  north [list $pin_ver_layer [$core xMin] $north_left]]

proc reference_order {path} {
  set order [dict create west {} east {} north {}]
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(west|east|north)\s+(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+(\S+)$} $line -> edge name x y]} {
      dict lappend order $edge [list $name [expr {$edge eq "north" ? $x : $y}]]
    }
  }
  close $file
  dict for {edge pins} $order {
    dict set order $edge [lmap pin [lsort -real -index 1 $pins] { lindex $pin 0 }]
  }
  return $order
}

if {$frozen_pin_order eq ""} {
  # DERIVED PINS
  # Each side keeps the reference order from south to north or west to east. The pitch is the
  # span shared out among the pins, down to whole tracks, and the pins stand centred in it.
  set order [reference_order $pin_order_reference]
  set die [$block getDieArea]
  set placed {}
  set pitch_report {}
  dict for {edge names} $order {
    lassign [dict get $spans $edge] layer low high
    set grid [expr {$layer eq $pin_hor_layer ? 0.42 : 0.48}]
    set span [expr {double($high - $low) / $dbu}]
    set pitch [expr {floor($span / [llength $names] / $grid) * $grid}]
    if {$pitch < 2 * $grid} { error "$edge: [llength $names] pins do not fit in [format %.1f $span] um" }
    set first [expr {double($low) / $dbu + ($span - ([llength $names] - 1) * $pitch) / 2.0}]
    set first [expr {round($first / $grid) * $grid}]
    set size [expr {$layer eq $pin_hor_layer ? [lreverse $pin_size] : $pin_size}]
    # A pin's centre stands half its length inside the die edge, as release 1.4's do.
    set inset [expr {[lindex $pin_size 1] / 2.0}]
    foreach name $names {
      set along [format %.2f $first]
      if {$edge eq "west"} {
        set location [list [expr {double([$die xMin]) / $dbu + $inset}] $along]
      } elseif {$edge eq "east"} {
        set location [list [expr {double([$die xMax]) / $dbu - $inset}] $along]
      } else {
        set location [list $along [expr {double([$die yMax]) / $dbu - $inset}]]
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size $size
      lappend placed $name
      set first [expr {$first + $pitch}]
    }
    lappend pitch_report [format "%s %d pins at %.2f um from %.2f to %.2f um" $edge [llength $names] $pitch \
      [expr {$first - [llength $names] * $pitch}] [expr {$first - $pitch}]]
  }
  set ports [port_names [concat $west_pins $east_pins $north_pins]]
  if {[lsort $placed] ne [lsort $ports]} {
    error "$pin_order_reference orders [llength $placed] pins, the design has [llength $ports] signal ports"
  }
  file mkdir $build_dir/reports
  set report [open $build_dir/reports/pins.txt w]
  puts $report [join $pitch_report "\n"]
  close $report
} else {
  # FROZEN PINS
  # Every pin keeps the centre and layer of the hand-off pin order, so that the chip's
  # wires to the block stay as they are when the netlist changes.
  set order [open $frozen_pin_order]
  set placed {}
  foreach line [split [read $order] "\n"] {
    if {![regexp {^(west|east|north|south)\s+(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+(\S+)$} $line -> edge name x y layer]} {
      continue
    }
    set size [expr {$layer eq $pin_hor_layer ? [lreverse $pin_size] : $pin_size}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
    lappend placed $name
  }
  close $order
  set ports [port_names [concat $west_pins $east_pins $north_pins]]
  if {[lsort $placed] ne [lsort $ports]} {
    error "$frozen_pin_order places [llength $placed] pins, the design has [llength $ports] signal ports"
  }
}

write_db $build_dir/pins.odb
write_def $build_dir/pins.def
