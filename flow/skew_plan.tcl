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
foreach lib $slow_libs { read_liberty $lib }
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
if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $corner_capacitance slow] PF" scaled]} {
  error "$layout.spef has no capacitance unit of 1 PF"
}
set file [open $plan_dir/${layout}_slow.spef w]
puts -nonewline $file $scaled
close $file
read_spef $plan_dir/${layout}_slow.spef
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
# must narrow the spread and a delay must not move the latest register, and the plan stops
# at the aim or when no step is left.
set largest [lindex $clock_buffers end]
foreach clock [expr {$plan eq "trim" ? {clk_core hclk} : {}}] {
  lassign [spread $clock] width low high latest earliest
  puts $report [format "%s before: %.3f ns (%.3f to %.3f)" $clock $width $low $high]
  set refused {}
  for {set step 1} {$step <= $skew_trim_steps && $width > $skew_trim_aim} {incr step} {
    set best_width $width
    set best ""
    foreach inst [path_up $latest] {
      set master [[$inst getMaster] getName]
      set size [lsearch $clock_buffers $master]
      if {$size < 0 || $master eq $largest || [string match clock_trim* [$inst getName]]} { continue }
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
    if {$best ne ""} {
      lassign $best action inst raised
      replace_cell [get_cells [$inst getName]] $raised
      puts $output "replace_cell \[get_cells {[$inst getName]}\] $raised"
    } else {
      foreach inst [lreverse [path_up $earliest]] {
        if {[string match clock_trim* [$inst getName]] || [$inst getName] in $refused} { continue }
        if {[latest_below $inst] >= $high - $skew_trim_delay} { continue }
        lassign [add_delay $inst] load location
        if {[lindex [spread $clock] 2] > $high + 0.001} {
          remove_delay $load
          lappend refused [$inst getName]
          continue
        }
        set pin "[$inst getName]/[[$load getMTerm] getName]"
        puts $output "insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins \[get_pins {$pin}\] \\"
        puts $output "  -location {$location} -buffer_name clock_trim -net_name clock_trim"
        set best [list delay $inst]
        break
      }
    }
    if {$best eq ""} { break }
    lassign [spread $clock] width low high latest earliest
    puts $report [format "%s step %d: %s %s, %.3f ns (%.3f to %.3f)" $clock $step [lindex $best 0] \
      [[lindex $best 1] getName] $width $low $high]
  }
  puts $report [format "%s after: %.3f ns (%.3f to %.3f)" $clock $width $low $high]
}
close $output
close $report
