source flow/common.tcl
load_stage 2_scan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# Rails on Metal1 under every row, horizontal Metal5 straps, and vertical TopMetal1 straps that
# are also the tile's supply pins. The top lands on those pins from TopMetal2.
# A strap's offset places its centre line. The Metal5 straps sit in the middle of a row (5.5 rows
# from the core edge, then every ten rows), clear of the rails' via stacks, because a strap that
# touches a stack of the other net leaves that rail unconnected (PDN-0179).
define_pdn_grid -name tile_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid tile_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid tile_grid -layer Metal5 -width 1.6 -spacing 36.2 -pitch 75.6 -offset 20.79
add_pdn_stripe -grid tile_grid -layer TopMetal1 -width 4.0 -pitch 50.4 -offset 12.6
add_pdn_connect -grid tile_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid tile_grid -layers {Metal5 TopMetal1}
pdngen

check_supplies 0
save_stage 3_power
