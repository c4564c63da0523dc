source flow/config.tcl
set build_dir $::env(BUILD_DIR)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $build_dir/final/$design.def

# The TopMetal1 straps are left out, so that the SRAM rows and logic bands stand out.
save_image -width 800 -display_option {{Layers/TopMetal1} false} $::env(LAYOUT_PICTURE)
save_image -width 1200 -display_option {{Heat Maps/Placement Density} true} $build_dir/reports/density.png
