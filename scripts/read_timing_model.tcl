read_liberty $::env(TIMING_MODEL)
set cells [get_lib_cells -quiet */$::env(TIMING_CELL)]
if {[llength $cells] != 1} { error "no single cell $::env(TIMING_CELL) in $::env(TIMING_MODEL)" }
set cell [lindex $cells 0]

foreach pin [get_lib_pins -of_objects $cell] {
  puts "port [get_name $pin] [get_property $pin direction]"
}
# Clock tree arcs have no from port.
foreach arc_set [$cell timing_arc_sets] {
  set from [$arc_set from]
  set from_name [expr {$from eq "NULL" ? "-" : [$from name]}]
  puts "arc $from_name [[$arc_set to] name] [string map {" " _} [$arc_set role]]"
}
