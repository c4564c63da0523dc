source flow/view_setup.tcl
set_thread_count 4
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib $corner_libs { read_liberty $lib }
read_def $build_dir/final/$design.def
read_spef $corner_spef
set clock_tree_built 1
# The two clocks are asynchronous and share no period.
suppress_message STA 1010
set mode $::env(VIEW_MODE)
if {$grade eq {}} { error "the hand-off SDC needs a grade" }
set case ${grade}_grade_${mode}_$corner
set handoff_sdc $views_dir/${design}_$case.sdc
set mode_sdc [expr {$mode eq "func" ? [dict get $grade_sdcs $grade] : "constraints/$design.$mode.sdc"}]

# PORT SLACKS
# Worst setup and hold slack in ns from every input and to every output that is no clock
# source, or "-" where no path is timed. The rows max_clock_groups and min_clock_groups leave
# out the paths under a set_max_delay or set_min_delay, which the timing model does not carry:
# scan_en, timed against both clocks in the shift mode, reaches the other clock's registers
# under the crossing bound.
proc write_port_slacks {path} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
  }
  set lines {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $sources} { continue }
    set from_or_to [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
      set worst -
      set clocked -
      foreach end [find_timing_paths $from_or_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [expr {[$end slack] * 1e9}]
        if {$worst eq "-" || $slack < $worst} { set worst $slack }
        if {![$end is_path_delay] && ($clocked eq "-" || $slack < $clocked)} { set clocked $slack }
      }
      if {$worst ne "-"} { set worst [format %.4f $worst] }
      if {$clocked ne "-"} { set clocked [format %.4f $clocked] }
      lappend lines [join [list $name $side $worst] \t] [join [list $name ${side}_clock_groups $clocked] \t]
    }
  }
  write_text $path "[join [lsort $lines] \n]\n"
}

# Clock arrival {early late} of the rising edge at a pin.
proc rising_arrival {clock pin} {
  sta::with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.]+):(\[-0-9.]+)" $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin]: $text"
  }
  return [list $early $late]
}

proc format_ns {value} {
  set text [format %.4f $value]
  return [expr {$text eq "-0.0000" ? "0.0000" : $text}]
}

if {$job ni {sdc slacks}} { error "unknown view job $job" }

# HAND-OFF SDC TIMED
if {$job eq "slacks"} {
  read_sdc $handoff_sdc
  write_port_slacks $work_dir/${case}_handoff.tsv
} else {
  # MODE SDC AS SIGN-OFF READS IT
  source $mode_sdc
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  write_port_slacks $work_dir/${case}_constraints.tsv

  # HAND-OFF SDC
  # The mode's SDC is written out again in plain commands. The files of constraints/ that it
  # sources are read in place, at any depth, and any other source line is the arrival
  # procedure. Variables become their values, and each port budget on a reference register
  # gets that register's clock arrival at this corner.
  proc sdc_lines {path} {
    set lines {}
    foreach line [split [string trimright [read_text $path]] \n] {
      if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> included]} {
        lappend lines {*}[sdc_lines $included]
      } else {
        lappend lines $line
      }
    }
    return $lines
  }
  set lines [sdc_lines $mode_sdc]

  set references {}
  set output {}
  set comments {}
  foreach line $lines {
    if {[regexp {^\s*#} $line]} {
      lappend comments $line
      continue
    }

    # Arrival procedure, which takes the comments above it along
    set reference {}
    if {[regexp {^\s*source\s} $line] || [regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $line -> reference clock]} {
      set comments {}
      if {![llength $references] && $reference eq {}} {
        lappend output "# PORT BUDGETS" \
          "# The budgets count from the clock arrival at a register near the mean of its tree, so" \
          "# every value below holds that arrival at the $corner corner, the late one for -max and" \
          "# the early one for -min, as sign-off times a port on a reference register."
      }
      if {$reference ne {}} {
        set words [set $reference]
        set at [lsearch -exact $words -reference_pin]
        set pin [expr {$at < 0 ? {} : [lindex $words $at+1]}]
        set arrival [expr {$pin eq {} ? {0 0} : [rising_arrival $clock $pin]}]
        dict set references $reference [list $clock {*}$arrival]
        if {$pin ne {}} {
          lappend output "# $clock reaches [get_full_name $pin] after [lindex $arrival 0] ns early and [lindex $arrival 1] ns late."
        }
      }
      continue
    }

    # Variables, with the notes above them but for section labels
    if {[regexp {^\s*set\s+\w+\s} $line]} {
      set comments [lsearch -all -inline -regexp $comments {^\s*#\s*[A-Z][A-Z0-9 -]*$}]
      continue
    }
    lappend output {*}$comments
    set comments {}

    # Port budgets on a reference register
    if {[regexp {^\s*(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+((?:-add_delay\s+)?)(\[get_ports .*\])\s*$} \
           $line -> command reference side budget add ports]} {
      if {![dict exists $references $reference]} { error "$mode_sdc: $reference comes from no at_mean_arrival" }
      lassign [dict get $references $reference] clock early late
      set arrival [expr {$side eq "max" ? $late : $early}]
      set value [expr {$command eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}]
      lappend output "$command -clock $clock -$side [format_ns $value] $add$ports"
      continue
    }

    lappend output [subst -nocommands -nobackslashes $line]
    if {[regexp {^\s*create_clock\s} $line]} { set last_clock [llength $output] }
  }
  lappend output {*}$comments

  set output [linsert $output $last_clock \
    "# The clocks propagate through the block's own trees, and the port values count from the clock ports." \
    "set_propagated_clock \[all_clocks\]" \
    "set_operating_conditions -analysis_type on_chip_variation"]
  set commands [join [lsearch -all -inline -not -regexp $output {^\s*#}] \n]
  foreach word {$ \{*\} at_mean_arrival mean_clock_arrival source} {
    if {[string first $word $commands] >= 0} { error "the hand-off SDC of $mode still holds '$word'" }
  }
  write_text $handoff_sdc \
    "# Generated by make views from $mode_sdc for the $grade grade at the $corner corner.\n[join $output \n]\n"
}
