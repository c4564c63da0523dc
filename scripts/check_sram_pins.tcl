# Every SRAM input must come from a flop whose reset pin is held inactive, through
# buffers and inverters only, so that the core reset never moves a pin between
# clock edges. Run in openroad with BUILD_DIR set; CHECK_DEF picks the layout.
source flow/config.tcl
set build_dir $::env(BUILD_DIR)
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/final/$design.def"}]
if {![file exists $def_file]} {
  puts "CHECK SRAM_PINS: FAIL (no layout at $def_file)"
  exit 1
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $def_file
set block [ord::get_db_block]

proc passes_through {master} {
  regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]
}

# The instance that drives a net, walked back through buffers and inverters.
proc source_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "" }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![passes_through [$inst getMaster]]} { return $inst }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

set checked 0
set failures {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^A_(ADDR|DIN|BM|MEN|WEN|REN)} $pin]} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend failures "[$inst getName]/$pin is not connected"
      continue
    }
    set flop [source_of $net]
    if {$flop eq ""} {
      lappend failures "[$inst getName]/$pin has no driver"
      continue
    }
    set master [[$flop getMaster] getName]
    if {[regexp {^sg13g2_tie} $master]} {
      incr checked
      continue
    }
    set reset [$flop findITerm RESET_B]
    if {$reset eq "NULL"} {
      lappend failures "[$inst getName]/$pin comes from [$flop getName] ($master), not from a flop"
      continue
    }
    set reset_source [source_of [$reset getNet]]
    if {$reset_source eq "" || ![regexp {^sg13g2_tiehi} [[$reset_source getMaster] getName]]} {
      lappend failures "[$inst getName]/$pin comes from [$flop getName], whose reset is live"
      continue
    }
    incr checked
  }
}

foreach failure [lrange $failures 0 19] { puts "  $failure" }
if {$checked == 0} {
  puts "CHECK SRAM_PINS: FAIL (no SRAM input found)"
  exit 1
}
if {[llength $failures] > 0} {
  puts "CHECK SRAM_PINS: FAIL ([llength $failures] of [expr {$checked + [llength $failures]}] SRAM inputs)"
  exit 1
}
puts "CHECK SRAM_PINS: PASS ($checked SRAM inputs from flops without a live reset or from ties)"
