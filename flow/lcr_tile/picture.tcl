source flow/common.tcl

# PLACED TILE
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_def $stage_dir/8_detail_place.def
save_image -width 1000 $stage_dir/8_detail_place.png
