read_liberty $::env(VIEW_CELL_LIBERTY)
read_liberty $::env(VIEW_MODEL)
read_verilog $::env(VIEW_TOP)
link_design $::env(VIEW_TOP_NAME)
read_sdc $::env(VIEW_SDC)

# PORT SLACKS
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $sources} { continue }
  set side_option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach side {max min} {
    set worst {}
    set clocked {}
    foreach end [find_timing_paths $side_option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set slack [sta::time_sta_ui [$end slack]]
      if {$worst eq {} || $slack < $worst} { set worst $slack }
      if {![$end is_path_delay] && ($clocked eq {} || $slack < $clocked)} { set clocked $slack }
    }
    if {$worst eq {}} { set worst - } else { set worst [format %.4f $worst] }
    if {$clocked eq {}} { set clocked - } else { set clocked [format %.4f $clocked] }
    puts "slack $name $side $worst"
    # Paths under no set_max_delay or set_min_delay, as in the routed block's rows
    puts "slack $name ${side}_clock_groups $clocked"
  }
}

# CLOCK INSERTION
# The rising latency of each clock at the model's clock pin, tree included.
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  sta::with_output_to_variable text [list report_clock_latency -clock $clock -include_internal_latency -digits 4]
  if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\n} $text -> early late]} {
    error "no rising latency of $name in: $text"
  }
  puts "latency $name $early $late"
}
puts "end"
