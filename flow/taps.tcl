set previous_stage pins
source flow/open.tcl

# The kit has no well-tap or end-cap cells, so this stage only cuts the rows at the
# macros. Pieces narrower than a few cells, as in the gaps between SRAMs, are dropped.
cut_rows -row_min_width 10

write_db $build_dir/taps.odb
write_def $build_dir/taps.def
