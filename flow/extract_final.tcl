source flow/config.tcl
set build_dir $::env(BUILD_DIR)
set out_dir $build_dir/extracted
file mkdir $out_dir

# ROUTED BLOCK
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $build_dir/final/$design.def

# EXTRACTION
# OpenROAD's extractor is the one that sign-off runs. The layout tool's own extraction of the
# same rules gave the deepest clock branches up to 0.09 ns less delay at the slow corner,
# which made the slow model 53 ps optimistic on input hold.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
write_spef $out_dir/$design.spef

# CORNER COPIES
# The rules are nominal, so each corner's copy scales the capacitance unit.
set file [open $out_dir/$design.spef]
set text [read $file]
close $file
dict for {corner scale} $corner_capacitance {
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} { error "$design.spef has no capacitance unit of 1 PF" }
  set file [open $out_dir/${design}_$corner.spef w]
  puts -nonewline $file $scaled
  close $file
}
