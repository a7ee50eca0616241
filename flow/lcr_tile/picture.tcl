source flow/common.tcl

# PLACED OR ROUTED TILE
set stage $::env(PICTURE_STAGE)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_def $stage_dir/$stage.def
save_image -width $::env(PICTURE_WIDTH) $stage_dir/$stage.png
