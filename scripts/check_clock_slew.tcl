source flow/config.tcl
set def_file $::env(CLOCK_SLEW_DEF)
set sdc_file $::env(CLOCK_SLEW_SDC)
set spef_files $::env(CLOCK_SLEW_SPEF)
set table_file $::env(CLOCK_SLEW_TABLE)

# CORNERS
set typical_libs [concat $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  [lmap name $sram_names { string cat $sram_dir/lib/${name}_typ_1p20V_25C.lib }]]
define_corners slow typical fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $typical_libs { read_liberty -corner typical $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }

# LAYOUT AND MODE
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $def_file
read_sdc $sdc_file
set_propagated_clock [all_clocks]
foreach corner {slow typical fast} {
  read_spef -corner $corner [dict get $spef_files $corner]
}

# UNANNOTATED CLOCK NETS
# A clock net without parasitics would show only its pin loads, so it fails the check. A
# net with its driver alone has no wire to annotate (the spare clock leaves).
# The annotation report covers one corner, so it is read with each corner in turn.
set unannotated {}
foreach corner {slow typical fast} {
  sta::set_cmd_scene [sta::find_scene $corner]
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  foreach line [split $annotation "\n"] {
    if {[regexp {^\s*(\S+)\s*$} $line -> name] && [get_pins -quiet $name] ne ""} {
      set pin [get_pins $name]
      if {![sta::is_clock $pin]} { continue }
      if {[llength [get_pins -quiet -of_objects [get_nets -of_objects $pin]]] == 1} { continue }
      lappend unannotated "$corner $name"
    }
  }
}

# CLOCK TREE PINS
# Every pin on a clock net: the ports, buffers, clock gates and the flop and SRAM clock pins.
proc pin_kind {pin} {
  if {[$pin is_top_level_port]} { return port }
  set cell [[[$pin instance] cell] name]
  switch -regexp -- $cell {
    {^sg13g2_(buf|inv)_} { return buffer }
    {^sg13g2_s?lgcp_} { return gate }
    {^sg13g2_mux} { return mux }
    {^sg13g2_s?df} { return flop }
    {^RM_IHPSG13_} { return sram }
  }
  return other
}

set table [open $table_file w]
foreach name $unannotated { puts $table "unannotated\t$name" }
foreach net [sta::find_all_clk_nets] {
  set pins [get_pins -quiet -of_objects [get_nets [$net getName]]]
  foreach port [get_ports -quiet -of_objects [get_nets [$net getName]]] {
    lappend pins [sta::get_port_pin_error port $port]
  }
  foreach pin $pins {
    set clocks [lsort -unique [lmap clock [get_property $pin clocks] { get_full_name $clock }]]
    set kind [pin_kind $pin]
    foreach corner {slow typical fast} {
      set scene [sta::find_scene $corner]
      set worst 0.0
      foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
          set slew [$vertex slew_scenes_string $edge [list $scene] max 0 5]
          if {$slew > $worst} { set worst $slew }
        }
      }
      puts $table [join [list slew $corner [join $clocks ,] $kind [get_full_name $pin] $worst] "\t"]
    }
  }
}
close $table
