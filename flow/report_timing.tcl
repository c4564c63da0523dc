# The slowest edge at any pin of a clock net, with its pin.
proc worst_clock_pin_slew {} {
  set worst 0.0
  set worst_pin ""
  foreach net [sta::find_all_clk_nets] {
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
    }
  }
  list $worst $worst_pin
}

# Slack per path group and the worst paths, with parasitics estimated from the placement.
proc report_placed_timing {file} {
  estimate_parasitics -placement
  set report [open $file w]
  puts $report [format "%-5s %-13s %8s %10s %8s" check group worst total failing]
  foreach {delay check} {max setup min hold} {
    report_checks -path_delay $delay -format end -group_path_count 1000000 > $file.$delay
    set endpoints [open $file.$delay]
    set slacks [dict create]
    while {[gets $endpoints line] >= 0} {
      if {[regexp {^\S+/\S+ group (.+)$} $line -> group]} { continue }
      if {[regexp {\s(-?[0-9.]+)\s+\((VIOLATED|MET)\)} $line -> slack]} { dict lappend slacks $group $slack }
    }
    close $endpoints
    file delete $file.$delay
    dict for {group values} $slacks {
      set negative [lmap value $values { expr {$value < 0 ? $value : [continue]} }]
      puts $report [format "%-5s %-13s %8.3f %10.3f %8d" $check $group [tcl::mathfunc::min {*}$values] \
        [tcl::mathop::+ 0.0 {*}$negative] [llength $negative]]
    }
  }
  puts $report [format "%-5s %-13s %8.3f %10.3f" setup all [worst_slack -max] [total_negative_slack -max]]
  puts $report [format "%-5s %-13s %8.3f %10.3f" hold all [worst_slack -min] [total_negative_slack -min]]
  close $report
  report_checks -path_delay max -group_path_count 2 -fields {fanout capacitance slew} -digits 3 >> $file
  report_checks -path_delay min -group_path_count 1 -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout >> $file
}

# Setup at the slow corner, hold at both, cells, and the clock tree, with the parasitics
# that the stage set. The first lines are the figures that a run table takes.
proc report_corner_timing {file} {
  set cells 0
  set area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $::filler_cells} { continue }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set report [open $file w]
  puts $report [format "setup_wns_slow %.3f" [worst_slack -max -scene slow]]
  puts $report [format "setup_tns_slow %.3f" [total_negative_slack -max -scene slow]]
  puts $report [format "hold_wns_slow %.3f" [worst_slack -min -scene slow]]
  puts $report [format "hold_wns_fast %.3f" [worst_slack -min -scene fast]]
  puts $report [format "hold_tns_fast %.3f" [total_negative_slack -min -scene fast]]
  puts $report [format "cells %d" $cells]
  puts $report [format "cell_area_um2 %.1f" $area]
  # The clock trees on the stage's parasitics: the slowest edge at any pin of a clock net
  # (limit 0.20 ns, the SDC's clock-path transition) and the spread of each clock's register
  # clock pins, both at the slow corner, which the later stages read as the tree's skew.
  puts $report [format "clock_pin_slew_slow %.3f %s" {*}[worst_clock_pin_slew]]
  set arrivals [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    if {![string match sg13g2_sdfrbp* [get_property [get_cells -of_objects $pin] ref_name]]} { continue }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} { continue }
    dict lappend arrivals [get_full_name $clocks] [get_property $pin arrival_max_rise]
  }
  dict for {clock values} $arrivals {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $report [format "clock_spread_slow_%s %.3f %.3f %.3f" $clock [expr {$high - $low}] $low $high]
  }
  close $report
  foreach scene {slow fast} {
    report_clock_skew -scenes $scene -digits 3 >> $file
    report_clock_latency -scenes $scene -digits 3 >> $file
  }
  report_checks -path_delay max -scenes slow -group_path_count 2 -fields {fanout capacitance slew} -digits 3 >> $file
  report_checks -path_delay min -scenes slow -group_path_count 1 -digits 3 >> $file
  report_checks -path_delay min -scenes fast -group_path_count 1 -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout >> $file
}
