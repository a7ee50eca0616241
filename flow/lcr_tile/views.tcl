source flow/common.tcl

# ONE CORNER
# Each corner's view comes from a session of its own, because with several corners loaded every
# view would get the slow corner's clock-to-output times.
set corner $::env(VIEW_CORNER)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_liberty $::env(VIEW_LIB)
read_db $stage_dir/final.odb
set clock_tree_built 1
read_constraints
read_spef $stage_dir/final.spef

# TIMING VIEW
set views $stage_dir/views
write_timing_model -library_name lcr_tile_$corner -cell_name lcr_tile $views/lcr_tile_$corner.lib
report_checks -path_delay min_max -format end -group_path_count 3

# ABSTRACT
# The obstructions are opened along the pin edge afterwards, by abstract.py.
if {$corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers $views/lcr_tile_abstract.lef
}
