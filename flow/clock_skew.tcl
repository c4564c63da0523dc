# CLOCK SKEW TRIM
# A branch whose registers all arrive
# more than clock_trim_skew before the latest register of its clock is delayed by one buffer
# of the smallest size at its root. Such a buffer adds 0.11 to 0.16 ns at the slow corner, so a
# delayed branch ends near the latest register and at most 0.02 ns past it. The planned
# buffers above the taps are never delayed themselves; their branches are searched instead.
proc branch_arrivals {net} {
  global clock_net_names branch_span
  set low 1e9
  set high -1e9
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] isBlock]} { continue }
    set inst [$iterm getInst]
    set output ""
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [dict exists $clock_net_names [[$other getNet] getName]]} {
        set output [$other getNet]
      }
    }
    if {$output eq ""} {
      set early [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
      set late $early
    } else {
      lassign [branch_arrivals $output] early late
      dict set branch_span [$inst getName] [list $late $output]
    }
    set low [expr {min($low, $early)}]
    set high [expr {max($high, $late)}]
  }
  list $low $high
}

proc delay_branches {net latest} {
  global clock_buffers clock_trim_skew branch_span dbu
  set delayed 0
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {![$iterm isInputSignal] || ![dict exists $branch_span $name]} { continue }
    lassign [dict get $branch_span $name] late output
    if {$late < -1e8} { continue }
    if {$late < $latest - $clock_trim_skew && ![regexp $::upper_trunk_pattern $name]} {
      set location [lmap value [center [$iterm getInst]] { expr {double($value) / $dbu} }]
      insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins [get_pins "$name/[[$iterm getMTerm] getName]"] \
        -location $location -buffer_name clock_delay -net_name clock_delay
      incr delayed
    } else {
      incr delayed [delay_branches $output $latest]
    }
  }
  return $delayed
}

# Rounds of delays on the parasitics of the stage, placement or global_routing. On global
# routes each round is an incremental route, so that the next round times the new wires.
proc trim_clock_branches {parasitics} {
  global block clock_net_rounds clock_net_names branch_span
  for {set round 1} {$round <= $clock_net_rounds} {incr round} {
    estimate_parasitics -$parasitics
    if {$parasitics eq "global_routing"} { global_route -start_incremental }
    set clock_net_names [dict create]
    foreach net [sta::find_all_clk_nets] { dict set clock_net_names [$net getName] 1 }
    set delayed 0
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {$net eq "NULL" || ![dict exists $clock_net_names [$net getName]]} { continue }
      set branch_span [dict create]
      lassign [branch_arrivals $net] earliest latest
      puts [format "clock %s: registers from %.3f to %.3f ns" [$bterm getName] $earliest $latest]
      incr delayed [delay_branches $net $latest]
    }
    puts "clock skew round $round: $delayed branches delayed"
    if {$delayed > 0} { detailed_placement }
    if {$parasitics eq "global_routing"} { global_route -end_incremental }
    if {$delayed == 0} { break }
  }
  if {$round > $clock_net_rounds} { puts "clock branches still delayed after $clock_net_rounds rounds" }
  check_placement
}

# Tree nets whose loads see more than the limit on the parasitics of the stage get their
# driver raised by one size, as at the tree stage. A net behind a largest buffer, a gate or
# a port is only reported, since a new level there would need a new balance.
proc raise_slow_clock_drivers {parasitics limit} {
  global clock_buffers upper_trunk_pattern
  estimate_parasitics -$parasitics
  if {$parasitics eq "global_routing"} { global_route -start_incremental }
  set raised 0
  foreach net [sta::find_all_clk_nets] {
    set driver ""
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
      } else {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$worst <= $limit} { continue }
    if {$driver eq ""} {
      puts [format "clock net %s at %.3f ns: driven by a port, left as it is" [$net getName] $worst]
      continue
    }
    set inst [$driver instance]
    set size [lsearch $clock_buffers [[$inst cell] name]]
    if {$size < 0 || $size == [llength $clock_buffers] - 1 || [regexp $upper_trunk_pattern [get_full_name $inst]]} {
      puts [format "clock net %s at %.3f ns: driver %s left as it is" [$net getName] $worst [get_full_name $inst]]
      continue
    }
    replace_cell $inst [lindex $clock_buffers [expr {$size + 1}]]
    puts [format "clock net %s at %.3f ns: %s raised to %s" [$net getName] $worst [get_full_name $inst] \
      [lindex $clock_buffers [expr {$size + 1}]]]
    incr raised
  }
  if {$raised > 0} { detailed_placement }
  if {$parasitics eq "global_routing"} { global_route -end_incremental }
  puts "clock drivers raised: $raised"
  return $raised
}
