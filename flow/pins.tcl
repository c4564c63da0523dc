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

proc microns {value} { format %.2f [expr {double($value) / $::dbu}] }
proc port_names {patterns} { lmap port [get_ports $patterns] { get_name $port } }

if {$frozen_pin_order eq ""} {
  set_io_pin_constraint -pin_names [port_names $west_pins] \
    -region left:[microns [expr {$south_top + $halo}]]-[microns [expr {$middle_bottom - $halo}]]
  set_io_pin_constraint -pin_names [port_names $east_pins] \
    -region right:[microns [expr {$upper_top + $halo}]]-[microns [expr {$north_bottom - $halo}]]
  set_io_pin_constraint -pin_names [port_names $north_pins] \
    -region top:[microns [$core xMin]]-[microns $north_left]

  place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer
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
