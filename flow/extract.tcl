# Extracts the routed design into PREFIX.spef and gives each corner its own copy,
# PREFIX_CORNER.spef, which the corner is then timed with. The rules are nominal, so a
# corner's copy scales the capacitance unit by the spread of the kit's other rule sets.
proc extract_corners {prefix} {
  global rc_rules corner_capacitance
  extract_parasitics -ext_model_file $rc_rules
  write_spef $prefix.spef
  set nominal [open $prefix.spef]
  set text [read $nominal]
  close $nominal
  dict for {corner scale} $corner_capacitance {
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} { error "$prefix.spef has no capacitance unit of 1 PF" }
    set file [open ${prefix}_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}
