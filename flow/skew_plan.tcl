source flow/config.tcl
set build_dir $::env(BUILD_DIR)
set plan $::env(CLOCK_PLAN)
set layout [dict get {mend route trim clock_mend} $plan]
set plan_dir $build_dir/${plan}_plan
file mkdir $plan_dir
set_thread_count 4

# ROUTED BLOCK
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_def $build_dir/$layout.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# EXTRACTION
# The tree is judged on OpenROAD's extraction, which sign-off runs. The layout tool's own
# extraction of the routed block put clock arrivals up to 0.07 ns off sign-off's, group by
# group, and one long tree net's far pin at 0.168 ns where sign-off found 0.240.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
write_spef $plan_dir/$layout.spef
set file [open $plan_dir/$layout.spef]
set text [read $file]
close $file
dict for {corner scale} $corner_capacitance {
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
    error "$layout.spef has no capacitance unit of 1 PF"
  }
  set file [open $plan_dir/${layout}_$corner.spef w]
  puts -nonewline $file $scaled
  close $file
  read_spef -corner $corner $plan_dir/${layout}_$corner.spef
}
set clock_tree_built 1
read_sdc $func_sdc
suppress_message STA 1010

# CLOCK TREE
# Tree cells are the cells that drive a clock net. Each has one input on a clock net, and
# its parent is the cell that drives that net.
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] { dict set clock_nets [$net getName] 1 }

proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [dict exists $::clock_nets [[$iterm getNet] getName]]} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $::clock_nets [[$iterm getNet] getName]]} {
      return $iterm
    }
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

set sinks [dict create clk_core {} hclk {}]
foreach pin [get_pins -hierarchical */CLK] {
  if {![string match sg13g2_sdfrbp* [get_property [get_cells -of_objects $pin] ref_name]]} { continue }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} { continue }
  dict lappend sinks [get_property $clocks full_name] $pin
}

# The timer's pin properties give the latest arrival over both corners, which is the slow
# one, so the fast corner's arrivals are read from its own arrival report.
proc fast_spread {clock} {
  set scene [sta::find_scene fast]
  set low 1e9
  set high -1e9
  foreach pin [dict get $::sinks $clock] {
    sta::redirect_string_begin
    sta::report_arrival_wrt_clks $pin $scene 0 4
    set text [sta::redirect_string_end]
    if {![regexp "\\($clock \\^\\) r \\S+:(\\S+)" $text -> arrival]} {
      error "no fast arrival of $clock at [get_full_name $pin]"
    }
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  expr {$high - $low}
}

proc spread {clock} {
  set low 1e9
  set high -1e9
  foreach pin [dict get $::sinks $clock] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $high} { set high $arrival; set latest $pin }
    if {$arrival < $low} { set low $arrival; set earliest $pin }
  }
  list [expr {$high - $low}] $low $high $latest $earliest
}

# Tree cells from a register clock pin up to the port, nearest first.
proc path_up {pin} {
  set cells {}
  set iterm [sta::sta_to_db_pin $pin]
  while {$iterm ne ""} {
    set inst [driver_of [$iterm getNet]]
    if {$inst eq ""} { break }
    lappend cells $inst
    set iterm [clock_input $inst]
  }
  return $cells
}

# Latest arrival at any clock pin below a tree cell.
proc latest_below {inst} {
  set high -1e9
  foreach load [[clock_output $inst] getITerms] {
    if {![$load isInputSignal]} { continue }
    set child [$load getInst]
    if {[clock_output $child] ne ""} {
      set high [expr {max($high, [latest_below $child])}]
    } else {
      set pin [get_pins "[$child getName]/[[$load getMTerm] getName]"]
      set high [expr {max($high, [get_property $pin arrival_max_rise])}]
    }
  }
  return $high
}

# BRANCH DELAY
# A buffer of the smallest size ahead of a tree cell's clock input, and its removal.
proc add_delay {inst} {
  global block clock_nets
  set load [clock_input $inst]
  set pin [get_pins "[$inst getName]/[[$load getMTerm] getName]"]
  set location [lmap value [$inst getLocation] { expr {double($value) / [$block getDbUnitsPerMicron]} }]
  insert_buffer -buffer_cell [lindex $::clock_buffers 0] -load_pins $pin -location $location \
    -buffer_name clock_trim -net_name clock_trim
  dict set clock_nets [[$load getNet] getName] 1
  return [list $load $location]
}

proc remove_delay {load} {
  set net [$load getNet]
  set buffer [driver_of $net]
  set source [[$buffer findITerm A] getNet]
  $load disconnect
  $load connect $source
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

# SLOW TREE NETS
# A tree net whose far loads see more than clock_mend_slew at the slow corner gets a
# repeater halfway between its driver and those loads. Such a net crossed a macro row and
# routed round it, where the placement estimate had not seen the detour.
proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

set output [open $plan_dir/plan.tcl w]
set report [open $plan_dir/plan.txt w]
fconfigure $report -buffering line
if {$plan eq "mend"} {
  set mended 0
  foreach name [lsort [dict keys $clock_nets]] {
    set net [$block findNet $name]
    set driver [driver_of $net]
    if {$driver eq ""} { continue }
    set far {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set slew [get_property [get_pins $pin] slew_max]
      if {$slew > $clock_mend_slew} {
        lappend far [list $pin {*}[[$iterm getInst] getLocation]]
        set worst [expr {max($worst, $slew)}]
      }
    }
    if {![llength $far]} { continue }
    lassign [$driver getLocation] driver_x driver_y
    set x [expr {([tcl::mathop::+ {*}[lmap load $far { lindex $load 1 }]] / [llength $far] + $driver_x) / 2.0 / $dbu}]
    set y [expr {([tcl::mathop::+ {*}[lmap load $far { lindex $load 2 }]] / [llength $far] + $driver_y) / 2.0 / $dbu}]
    set pins [lmap load $far { lindex $load 0 }]
    puts $output "insert_buffer -buffer_cell $clock_mend_buffer -load_pins \[get_pins {$pins}\] \\"
    puts $output [format "  -location {%.2f %.2f} -buffer_name clock_mend -net_name clock_mend" $x $y]
    puts $report [format "%s: %d loads at up to %.3f ns, repeater at %.1f %.1f" $name [llength $far] $worst $x $y]
    incr mended
  }
  puts $report "nets mended: $mended"
}

# TRIM
# Each step speeds the latest register by raising one buffer on its path by one size, or,
# where no raise narrows the spread, delays the highest branch above the earliest register
# whose registers all arrive skew_trim_delay before the latest. Raises keep the wires, so
# their gain is timed exactly here. A new buffer's wire is short and left out. A raise
# must narrow the spread. A delay may neither move the latest register nor widen the
# spread, since a buffer ahead of a large branch unloads its parent and speeds the
# siblings. No step may widen the fast corner's spread beyond where it began or beyond the
# aim, since the fast corner set release 1.3's skew at sign-off. The plan stops when both
# corners are at the aim or no step is left.
set largest [lindex $clock_buffers end]

# The SRAM clock pins are brought ahead of the registers at the tree stage, so a delay that
# leaves one less than sram_trim_advance ahead of the mean register arrival is refused.
set sram_pins [lmap inst [$block getInsts] {
  if {[$inst isBlock]} { get_pins "[$inst getName]/$sram_clock_pin" } else continue
}]
proc register_mean {clock} {
  set arrivals [lmap pin [dict get $::sinks $clock] { get_property $pin arrival_max_rise }]
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}
proc sram_late {clock} {
  set mean [register_mean $clock]
  llength [lmap pin $::sram_pins { if {[get_property $pin arrival_max_rise] > $mean - $::sram_trim_advance} { set pin } else continue }]
}
# True where a step made some SRAM clock pin later and left it short of the advance.
proc sram_delayed {clock before} {
  set mean [register_mean $clock]
  foreach pin $::sram_pins arrival $before {
    set after [get_property $pin arrival_max_rise]
    if {$after > $arrival + 0.005 && $after > $mean - $::sram_trim_advance} { return 1 }
  }
  return 0
}
# SRAM CLOCKS
# Routing and the mends move the SRAM clock pins back toward the registers. Where a pin is
# less than sram_trim_advance ahead of the mean register arrival, the buffer that drives it
# alone climbs the tree as at the tree stage, within sram_mend_reach of its new driver. The
# clock_mend stage reroutes and extracts the change, so the trim below balances the
# registers that a longer wire slows on the true wires.
proc clock_buffer {inst} {
  expr {$inst ne "" && [lsearch $::clock_buffers [[$inst getMaster] getName]] >= 0}
}
proc input_loads {net} {
  llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
}
puts $report [format "SRAM clock pins less than %.2f ns ahead of the mean register arrival: %d" \
  $sram_trim_advance [sram_late clk_core]]
if {$plan eq "mend"} {
  foreach pin $sram_pins {
    set before [get_property $pin arrival_max_rise]
    set own [driver_of [[sta::sta_to_db_pin $pin] getNet]]
    set climbed 0
    while {[clock_buffer $own] && [input_loads [[$own findITerm X] getNet]] == 1 \
        && [get_property $pin arrival_max_rise] > [register_mean clk_core] - $sram_trim_advance} {
      set input [$own findITerm A]
      set net [$input getNet]
      set driver [driver_of $net]
      if {![clock_buffer $driver]} { break }
      set parent [[$driver findITerm A] getNet]
      set feed [driver_of $parent]
      if {$feed eq "" || [input_loads $parent] >= $clock_cluster_size} { break }
      lassign [$own getLocation] own_x own_y
      lassign [$feed getLocation] feed_x feed_y
      if {abs($own_x - $feed_x) + abs($own_y - $feed_y) > $sram_mend_reach * $dbu} { break }
      $input disconnect
      $input connect $parent
      puts $output "set input \[\[\[ord::get_db_block\] findInst {[$own getName]}\] findITerm A\]"
      puts $output "\$input disconnect"
      puts $output "\$input connect \[\[ord::get_db_block\] findNet {[$parent getName]}\]"
      if {[input_loads $net] == 0} {
        puts $output "odb::dbInst_destroy \[\[ord::get_db_block\] findInst {[$driver getName]}\]"
        puts $output "odb::dbNet_destroy \[\[ord::get_db_block\] findNet {[$net getName]}\]"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
      }
      incr climbed
    }
    puts $report [format "%s: %.3f ns before, %.3f ns after, %d levels up" [get_full_name $pin] $before \
      [get_property $pin arrival_max_rise] $climbed]
  }
}

# CLOCK PORTS
# A clock port that the tree builder left driving several tree cells gets one buffer beside
# the pin, so that the port sees a single load, as in release 1.4. With three sg13g2_buf_8
# on hclk, the fast model's insertion delay ran 5 ps past the registers at sign-off. The
# buffer delays every register of its clock alike.
if {$plan eq "trim"} {
  foreach port {clk_core hclk} {
    set bterm [$block findBTerm $port]
    set loads [lmap iterm [[$bterm getNet] getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] <= 1} { continue }
    set box [$bterm getBBox]
    set pins [lmap iterm $loads { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    puts $report "clock port $port: [llength $loads] loads behind one $clock_root_buffer"
    puts $output "insert_buffer -buffer_cell $clock_root_buffer -load_pins \[get_pins {$pins}\] \\"
    puts $output [format "  -location {%.2f %.2f} -buffer_name clock_root -net_name clock_root" \
      [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  }
}

# SLOW NETS AFTER THE MEND
# A tree net that still sees more than clock_mend_slew at a load, as a long mend repeater or
# the wire of a climbed SRAM buffer can leave it, has its driver raised one size at a time.
if {$plan eq "trim"} {
  foreach name [lsort [dict keys $clock_nets]] {
    set net [$block findNet $name]
    set driver [driver_of $net]
    while {$driver ne "" && [worst_load_slew $net] > $clock_mend_slew} {
      set size [lsearch $clock_buffers [[$driver getMaster] getName]]
      if {$size < 0 || $size == [llength $clock_buffers] - 1} { break }
      set raised [lindex $clock_buffers [expr {$size + 1}]]
      puts $report [format "%s at %.3f ns: %s raised to %s" $name [worst_load_slew $net] [$driver getName] $raised]
      replace_cell [get_cells [$driver getName]] $raised
      puts $output "replace_cell \[get_cells {[$driver getName]}\] $raised"
    }
  }
}

foreach clock [expr {$plan eq "trim" ? {clk_core hclk} : {}}] {
  lassign [spread $clock] width low high latest earliest
  set fast_width [fast_spread $clock]
  puts $report [format "%s before: %.3f ns (%.3f to %.3f), fast corner %.3f ns" $clock $width $low $high $fast_width]
  set refused {}
  for {set step 1} {$step <= $skew_trim_steps && max($width, $fast_width) > $skew_trim_aim} {incr step} {
    set best_width $width
    set best ""
    foreach inst [path_up $latest] {
      set master [[$inst getMaster] getName]
      set size [lsearch $clock_buffers $master]
      if {$size < 0 || $master eq $largest || [string match clock_trim* [$inst getName]] || [$inst getName] in $refused} {
        continue
      }
      set raised [lindex $clock_buffers [expr {$size + 1}]]
      replace_cell [get_cells [$inst getName]] $raised
      set trial [lindex [spread $clock] 0]
      set slew [worst_load_slew [[clock_input $inst] getNet]]
      replace_cell [get_cells [$inst getName]] $master
      if {$trial < $best_width - 0.002 && $slew <= $clock_mend_slew} {
        set best_width $trial
        set best [list raise $inst $raised]
      }
    }
    # A raise that widens the fast corner's spread past its start or the aim is refused.
    if {$best ne ""} {
      lassign $best action inst raised
      set master [[$inst getMaster] getName]
      replace_cell [get_cells [$inst getName]] $raised
      set trial_fast [fast_spread $clock]
      if {$trial_fast > max($fast_width, $skew_trim_aim) + 0.001} {
        replace_cell [get_cells [$inst getName]] $master
        lappend refused [$inst getName]
        puts $report [format "%s: raise of %s refused, fast corner %.3f ns" $clock [$inst getName] $trial_fast]
        continue
      }
      set fast_width $trial_fast
      puts $output "replace_cell \[get_cells {[$inst getName]}\] $raised"
    } else {
      set sram_before [lmap pin $sram_pins { get_property $pin arrival_max_rise }]
      foreach inst [lreverse [path_up $earliest]] {
        if {[string match clock_trim* [$inst getName]] || [$inst getName] in $refused} { continue }
        if {[latest_below $inst] >= $high - $skew_trim_delay} { continue }
        lassign [add_delay $inst] load location
        lassign [spread $clock] trial_width trial_low trial_high
        set trial_fast [expr {$trial_high > $high + 0.001 || $trial_width > $width + 0.001 ? 1e9 : [fast_spread $clock]}]
        if {$clock eq "clk_core" && [sram_delayed $clock $sram_before]} { set trial_fast 1e9 }
        if {$trial_fast > max($fast_width, $skew_trim_aim) + 0.001} {
          remove_delay $load
          lappend refused [$inst getName]
          continue
        }
        set fast_width $trial_fast
        set pin "[$inst getName]/[[$load getMTerm] getName]"
        puts $output "insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins \[get_pins {$pin}\] \\"
        puts $output "  -location {$location} -buffer_name clock_trim -net_name clock_trim"
        set best [list delay $inst]
        break
      }
    }
    if {$best eq ""} { break }
    lassign [spread $clock] width low high latest earliest
    puts $report [format "%s step %d: %s %s, %.3f ns (%.3f to %.3f), fast corner %.3f ns" $clock $step \
      [lindex $best 0] [[lindex $best 1] getName] $width $low $high $fast_width]
  }
  puts $report [format "%s after: %.3f ns (%.3f to %.3f), fast corner %.3f ns" $clock $width $low $high $fast_width]
  if {$clock eq "clk_core"} {
    puts $report [format "SRAM clock pins less than %.2f ns ahead of the mean register arrival: %d" \
      $sram_trim_advance [sram_late $clock]]
  }
}
close $output
close $report
