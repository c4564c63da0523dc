set previous_stage place
source flow/open.tcl
source flow/loads.tcl

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

set db [ord::get_db]
set inverter [$db findMaster sg13g2_inv_1]

proc plain_name {inst} { string map {\\ ""} [$inst getName] }

# Worst setup slack at the outputs of a register and its copies.
proc worst_output_slack {insts} {
  tcl::mathfunc::min {*}[lmap inst $insts { get_property [get_pins "[$inst getName]/Q"] slack_max }]
}

# The loads of all members of a set, with their buffer trees, and the largest share of one member.
proc set_loads {members} {
  set loads {}
  set tree {}
  set largest 0
  foreach member $members {
    lassign [register_loads [[$member findITerm Q] getNet]] own cells
    lappend loads {*}$own
    lappend tree {*}$cells
    set largest [expr {max($largest, [llength $own])}]
  }
  list $loads $tree $largest
}

# CANDIDATES
# Once the chains are stitched most registers also drive the next flop's SCD, so the
# functional loads are held one below the limit.
set functional_limit [expr {$clone_load_limit - 1}]
# A synchronizer's stages are never copied, because two copies could resolve a changing
# input differently. Nets into clock, reset and scan enable pins get buffer trees instead.
set sets [dict create]
foreach inst [scan_registers $block [dict values $scan_flops]] {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { continue }
  if {[string match *first_stage* [$inst getName]] || [string match *second_stage* [$inst getName]]} { continue }
  set synchronized 0
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match *first_stage* [[$iterm getInst] getName]]} { set synchronized 1 }
  }
  if {$synchronized} { continue }
  set loads [lindex [register_loads $net] 0]
  set pins [lmap load $loads { [[lindex $load 0] getMTerm] getName }]
  if {[llength [lsearch -all -inline -regexp $pins {^(CLK|A_CLK|RESET_B|SCE)$}]] > 0} { continue }
  dict set sets $inst [list [list $inst] [llength $loads] [worst_output_slack [list $inst]]]
}

# CLONING
# Each copy takes the D, clock, reset and scan enable nets of its register, so it holds
# the same state in every cycle. SCD is left for the stitching. The loads of a set are
# cut into groups by place and dealt to its members, the old buffer tree goes, and
# inverted loads get one inverter for each group. Copies add loads to the register ahead
# of them (read_pipe[5] feeds read_pipe[6]), so the sets are dealt again until no member
# is over the limit.
set round 0
while {true} {
  set changed 0
  dict for {inst entry} $sets {
    set members [lindex $entry 0]
    lassign [set_loads $members] loads tree largest
    if {$largest <= $functional_limit} { continue }
    incr changed
    set located [lmap load $loads { list {*}$load {*}[center [[lindex $load 0] getInst]] }]
    foreach load $loads { [lindex $load 0] disconnect }
    foreach cell $tree {
      set output [[lindex [lmap iterm [$cell getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0] getNet]
      odb::dbInst_destroy $cell
      if {$output ne "NULL" && [llength [$output getITerms]] == 0} { odb::dbNet_destroy $output }
    }

    set count [expr {([llength $loads] + $functional_limit - 1) / $functional_limit}]
    while {[llength $members] < $count} {
      set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_clone[llength $members]]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin in {Q SCD} || [$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} { continue }
        [$copy findITerm $pin] connect [$iterm getNet]
      }
      [$copy findITerm Q] connect [odb::dbNet_create $block [$copy getName].Q]
      lappend members $copy
    }

    # Placed members take the nearest group, new copies go to the middle of theirs.
    set groups [split_loads $located $count]
    set free [lsearch -all $groups *]
    foreach member $members {
      set choice [lindex $free 0]
      if {[$member getPlacementStatus] ne "NONE"} {
        lassign [center $member] x y
        set distance 1e18
        foreach index $free {
          lassign [centroid [lindex $groups $index]] gx gy
          set gap [expr {abs($gx - $x) + abs($gy - $y)}]
          if {$gap < $distance} {
            set distance $gap
            set choice $index
          }
        }
      } else {
        $member setLocation {*}[centroid [lindex $groups $choice]]
        $member setPlacementStatus PLACED
      }
      set free [lsearch -all -inline -not -exact $free $choice]
      set group [lindex $groups $choice]
      set output [[$member findITerm Q] getNet]
      set inverted [lsearch -all -inline -index 1 $group 1]
      if {[llength $inverted] > 0} {
        set cell [odb::dbInst_create $block $inverter [$member getName]_inverter]
        [$cell findITerm A] connect $output
        set flipped [odb::dbNet_create $block [$cell getName].Y]
        [$cell findITerm Y] connect $flipped
        $cell setLocation {*}[centroid $inverted]
        $cell setPlacementStatus PLACED
      }
      foreach load $group {
        [lindex $load 0] connect [expr {[lindex $load 1] ? $flipped : $output}]
      }
    }
    dict set sets $inst [lreplace $entry 0 0 $members]
  }
  incr round
  puts "cloning round $round: $changed sets dealt again"
  if {$changed == 0} { break }
}
global_connect

# LEGALIZATION
repair_design
detailed_placement
check_placement
estimate_parasitics -placement

# REPORT
set report [open $build_dir/reports/clones.txt w]
puts $report [format "%-56s %6s %7s %9s %13s %12s" register loads copies most_load slack_before slack_after]
set registers 0
set added 0
dict for {inst entry} $sets {
  lassign $entry members loads slack
  if {[llength $members] == 1} { continue }
  puts $report [format "%-56s %6d %7d %9d %13.3f %12.3f" [plain_name $inst] $loads [expr {[llength $members] - 1}] \
    [lindex [set_loads $members] 2] $slack [worst_output_slack $members]]
  incr registers
  incr added [expr {[llength $members] - 1}]
}
puts $report ""
puts $report "registers $registers copies $added limit $clone_load_limit"
puts $report ""
dict for {inst entry} $sets {
  set members [lindex $entry 0]
  if {[llength $members] == 1} { continue }
  puts $report "[plain_name $inst]: [join [lmap copy [lrange $members 1 end] { plain_name $copy }] { }]"
}
close $report
report_design_area

write_db $build_dir/clone.odb
write_def $build_dir/clone.def
