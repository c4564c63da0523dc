set previous_stage grid
source flow/open.tcl

set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# The net that a chain of buffers starts from.
proc buffered_source {net} {
  while {true} {
    set driver [lindex [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# CLOCK GATES
# The wrappers instantiate the scan clock gate with its test enable on scan_en, so shift
# runs every gated branch. Any other gate would leave flops unshiftable.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match *gcp* [$master getName]]} { continue }
  if {[$master getName] ne $scan_gate} {
    error "clock gate [$inst getName] is [$master getName], not $scan_gate"
  }
  if {[buffered_source [[$inst findITerm SCE] getNet]] ne $scan_enable} {
    error "clock gate [$inst getName] has its SCE off scan_en"
  }
}

# FLOPS
# The kit's scan flops have extra pins, so each flop is rebuilt as its scan twin under
# the same name, with SCE on scan_en and SCD left for the stitching after placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_flops $master_name]} { continue }
  set name [$inst getName]
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_flops $master_name]] ${name}.scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { [$twin findITerm [[$iterm getMTerm] getName]] connect $net }
  }
  [$twin findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}
global_connect
puts "scan flops: $swapped"

write_db $build_dir/scan_swap.odb
write_def $build_dir/scan_swap.def
