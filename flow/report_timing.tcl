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
