source flow/common.tcl
source flow/crenel_lcr/scan.tcl

# NETLIST
read_libraries
read_verilog $stage_dir/synth.v
link_design $level
read_constraints

# BLOCK SIZES
proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    list [um [$master getWidth]] [um [$master getHeight]]
}
lassign [master_size lcr_tile] tile_width tile_height
lassign [master_size RM_IHPSG13_1P_512x64_c2_bm_bist] code_width code_height
lassign [master_size RM_IHPSG13_1P_256x32_c2_bm_bist] energy_width energy_height

# Every macro corner lands on the site grid (0.48 x 3.78 um, counted from the die origin, as the core margins
# are whole sites and rows), so the rows cut around the halos keep whole sites.
set site_width 0.48
set row_height 3.78
proc on_grid {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}
proc under_grid {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

# FLOORPLAN
set west_margin 40.0      ;# tracking flops and the code bits of pair 0
set channel 40.0          ;# beside every tile, to the next tile or to the east strip
set spine 140.0           ;# 256 code bits, dumps and candidates run along it
set south_margin 20.0
set north_gap 20.0        ;# upper tiles to pairs 0 and 1
set north_margin 20.0
set east_column 155.0     ;# least width east of pairs 2 and 3, for the APB slave under its pins
set aspect 2.0            ;# die width over height
set pair_channel 90.0     ;# read registers and shared SRAM buses between the pin edges of a pair
set north_pair_shift 120.0 ;# pair 2 east of the strip's west edge, opening the floor past tile 3
set core_margin_x 9.6
set core_margin_y 7.56

set pair_height [expr {2 * $code_height + $pair_channel}]
set tile_x(0) [on_grid $west_margin $site_width]
set tile_x(1) [under_grid [expr {$tile_x(0) + $tile_width + $channel}] $site_width]
# The south pair must fit under the spine beside tile 1, so a tile lower than a pair lifts the rows.
set lower_y [on_grid [expr {max($south_margin, $core_margin_y + $south_margin + $pair_height + $row_height - $tile_height)}] $row_height]
set upper_y [on_grid [expr {$lower_y + $tile_height + $spine}] $row_height]
set east_x [under_grid [expr {$tile_x(1) + $tile_width + $channel}] $site_width]
set pairs_y [on_grid [expr {$upper_y + $tile_height + $north_gap}] $row_height]

# The east column takes whatever width the outline leaves.
set die_height [on_grid [expr {$pairs_y + $pair_height + $north_margin}] $row_height]
set die_width [on_grid [expr {max($east_x + $code_width + $east_column, $aspect * $die_height)}] $site_width]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
puts [format "die %.2f x %.2f um" $die_width $die_height]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS BY INDEX
# The index of a block is its generate index ([N]), else the last number in its name (u_tile2), else 0.
proc blocks_of {master_name} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set name [$inst getName]
        if {![regexp {\[(\d+)\][^\[]*$} $name -> index] && ![regexp {(\d+)\D*$} $name -> index]} {
            set index 0
        }
        if {[dict exists $found $index]} {
            fail "$master_name instances [[dict get $found $index] getName] and $name share index $index"
        }
        dict set found $index $inst
    }
    return $found
}

proc place_block {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

set tiles [blocks_of lcr_tile]
set code_srams [blocks_of RM_IHPSG13_1P_512x64_c2_bm_bist]
set energy_srams [blocks_of RM_IHPSG13_1P_256x32_c2_bm_bist]
if {[dict size $tiles] != 4 || [dict size $code_srams] != 8 || [dict size $energy_srams] != 1} {
    fail "expected 4 tiles, 8 code SRAMs and 1 energy SRAM, found [dict size $tiles], [dict size $code_srams] and [dict size $energy_srams]"
}

# TILES
# Tiles 0 and 1 stand below the spine and tiles 2 and 3 above it, mirrored, so every pin edge faces the spine.
place_block [dict get $tiles 0] $tile_x(0) $lower_y R0
place_block [dict get $tiles 1] $tile_x(1) $lower_y R0
place_block [dict get $tiles 2] $tile_x(0) $upper_y MX
place_block [dict get $tiles 3] $tile_x(1) $upper_y MX

# FEEDER PAIRS
# SRAMs 2t and 2t+1 form the pair of tile t: 2t mirrored below, 2t+1 upright above, pins facing the read registers.
# Pairs 0 and 1 stand over the west ends of tiles 2 and 3, so the code bits of pair 0 come down the west margin
# and those of pair 1 down the channel between tiles 2 and 3; with both pairs beside that channel, all 128 bits
# took it and overfilled it. Pair 3 stands south of the spine's east end, beside tile 1. Pair 2 stands north of
# it but above tile 3's top and 120 um further east, so the floor beside tile 3 stays open: the SRAM buses, dumps
# and candidates between the north-east and the spine pass there, where a 40 um channel beside tile 3 overfilled.
# Both upper tiles take their code on the spine's north side, which the north pair reaches without crossing the
# spine, so that pair serves tile 2, the far one, and the south pair serves tile 3.
set pair_x(0) $tile_x(0)
set pair_y(0) $pairs_y
set pair_x(1) $tile_x(1)
set pair_y(1) $pairs_y
set pair_x(2) [on_grid [expr {$east_x + $north_pair_shift}] $site_width]
set pair_y(2) [on_grid [expr {$upper_y + $tile_height}] $row_height]
set pair_x(3) $east_x
set pair_y(3) [under_grid [expr {$lower_y + $tile_height - $pair_height - $row_height}] $row_height]
# Pair 3's upper SRAM is mirrored too, so that its pins face the spine across its halo. Facing the pair
# channel, both SRAMs' code bits and input buses reached the spine only through the 40 um channel beside
# tile 1, which then ran over capacity.
for {set pair 0} {$pair < 4} {incr pair} {
    set upper_sram_y [on_grid [expr {$pair_y($pair) + $code_height + $pair_channel}] $row_height]
    place_block [dict get $code_srams [expr {2 * $pair}]] $pair_x($pair) $pair_y($pair) MX
    place_block [dict get $code_srams [expr {2 * $pair + 1}]] $pair_x($pair) $upper_sram_y [expr {$pair == 3 ? "MX" : "R0"}]
}

# ENERGY STORE
# The energy store ends the spine in the east strip, where the dumps arrive, its pins facing north into the
# energy and search logic. It stands east of pair 3's column, so that the spine above SRAM 7, whose pins face
# it, stays open for SRAM 7's read bank and buses. Within the rows of tiles it would face a tile across open floor.
set energy_x [on_grid [expr {$east_x + $code_width + 8.0}] $site_width]
set energy_y [on_grid [expr {$lower_y + $tile_height + ($spine - $energy_height) / 2}] $row_height]
place_block [lindex [dict values $energy_srams] 0] $energy_x $energy_y MX

# ROWS AND HALOS
# A 4 um halo keeps cells off the macro edges and leaves 32 um of rows in the 40 um channels.
set halo 4.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# The channels beside the tiles carry the code bits of pairs 1, 2 and 3 to the spine, each about as many
# wires as it has tracks, and the tile chains up to it. They get no rows, so the grid puts no via stacks there
# and no cell takes their pin access.
set tile_gaps {}
foreach row_y [list $lower_y $upper_y] {
    set top [expr {$row_y + $tile_height}]
    lappend tile_gaps [list [expr {$tile_x(0) + $tile_width}] $row_y $tile_x(1) $top]
    lappend tile_gaps [list [expr {$tile_x(1) + $tile_width}] $row_y $east_x $top]
}
foreach row [[block] getRows] {
    set box [$row getBBox]
    foreach gap $tile_gaps {
        lassign $gap x0 y0 x1 y1
        if {[um [$box xMin]] >= $x0 && [um [$box xMax]] <= $x1 && [um [$box yMin]] >= $y0 && [um [$box yMax]] <= $y1} {
            odb::dbRow_destroy $row
            break
        }
    }
}

# PINS
proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_name $port }
}
set spine_low [expr {$lower_y + $tile_height}]
set_io_pin_constraint -region "left:[expr {$spine_low + 10}]-[expr {$upper_y - 10}]" \
    -pin_names [port_names {trk_* core_clk core_rst_n}]
set_io_pin_constraint -region "top:[expr {$pair_x(2) + $code_width + 20}]-[expr {$die_width - 20}]" \
    -pin_names [port_names {apb_* irq}]
# Tile chains rise to the spine through the channel between tiles 0 and 1.
set tile_chains {}
for {set chain 0} {$chain < 20} {incr chain} {
    lappend tile_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set channel_middle [expr {$tile_x(1) - $channel / 2}]
set_io_pin_constraint -region "bottom:[expr {$channel_middle - 40}]-[expr {$channel_middle + 40}]" \
    -pin_names [port_names [concat $tile_chains scan_en scan_mode]]
set top_chains {}
for {set chain 20} {$chain < 29} {incr chain} {
    lappend top_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -region "bottom:[expr {$east_x + $code_width + 10}]-[expr {$die_width - 20}]" \
    -pin_names [port_names [concat $top_chains bist_*]]
place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 20

check_macros

# SCAN FLOPS
replace_scan_flops scan_en

# TRACKING REGISTERS
# The tracking budget leaves 2.78 ns inside the block, so the registers on the trk_* ports are held to the
# west end of the spine, beside their pins. This follows the scan swap, which rebuilds every flop.
set dbu_per_um [[ord::get_db] getDbuPerMicron]
set tracking [odb::dbRegion_create [block] tracking]
odb::dbBox_create $tracking [expr {round($core_margin_x * $dbu_per_um)}] \
    [expr {round(($spine_low + $halo) * $dbu_per_um)}] \
    [expr {round(($core_margin_x + 100.0) * $dbu_per_um)}] [expr {round(($upper_y - $halo) * $dbu_per_um)}]
set tracking_inputs [get_ports {trk_sample[*] trk_sample_valid trk_chip_strobe trk_epoch_strobe}]
set tracking_outputs [get_ports {trk_phase[*] trk_phase_valid trk_lock}]
set port_registers [concat \
    [get_fanout -from $tracking_inputs -endpoints_only -only_cells] \
    [get_fanin -to $tracking_outputs -startpoints_only -only_cells]]
set held 0
foreach cell $port_registers {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ni [dict values $scan_twins]} continue
    $tracking addInst $inst
    incr held
}
puts "tracking registers held at the west pins: $held"

proc box_region {name x0 y0 x1 y1} {
    set dbu [[ord::get_db] getDbuPerMicron]
    set region [odb::dbRegion_create [block] $name]
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    return $region
}

# CORE RESET SYNCHRONIZER
# The released core reset reaches the tracking registers on the early branch, the four tiles' pins along
# the spine and the top's own flops in the east. Its synchronizer is held at the middle of the spine,
# by the channel between tiles 0 and 1, so that no branch of its tree crosses the whole die. The region
# keeps every other cell out, so it is only large enough for the two flops and the bypass mux.
set reset_x [expr {$tile_x(1) - $channel / 2}]
set reset_y [expr {($spine_low + $upper_y) / 2}]
set reset_region [box_region core_reset [expr {$reset_x - 15.0}] [expr {$reset_y - 2 * $row_height}] \
    [expr {$reset_x + 15.0}] [expr {$reset_y + 2 * $row_height}]]
set held 0
foreach inst [[block] getInsts] {
    if {[regexp {^u_core_reset\.stage[12]} [$inst getName]]} {
        $reset_region addInst $inst
        incr held
    }
}
if {$held != 2} { fail "expected the two flops of u_core_reset, found $held" }

# READ BANKS
# At 8.000 ns the timing-driven placement pulls each SRAM's read bank away from its pins towards the code's
# far end, by 300 to 500 um at the median, and the SRAM read, the path that bounds the grade, then spends
# its margin on wire. With SRAM 6's bank split between its pins and the spine, every net that served the
# whole bank also crossed the channel beside tile 1. Each bank's 64 registers and the cells ahead of each
# that drive it alone are held in four rows along its SRAM's pin edge, about 60% full after repair.
proc bank_cells {first last} {
    set cells {}
    foreach inst [[block] getInsts] {
        if {![regexp {^u_feeder\.read_data\\?\[(\d+)\\?\]} [$inst getName] -> bit] || $bit < $first || $bit > $last} continue
        lappend cells $inst
        set nets [list [[$inst findITerm D] getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            if {$net eq "NULL" || [llength [$net getITerms]] != 2} continue
            foreach term [$net getITerms] {
                set driver [$term getInst]
                if {![$term isOutputSignal] || [[$driver getMaster] isBlock] || [$driver findITerm CLK] ne "NULL"} continue
                lappend cells $driver
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal]} { lappend nets [$input getNet] }
                }
            }
        }
    }
    return [lsort -unique $cells]
}
set bank_depth [expr {4 * $row_height}]
for {set sram 0} {$sram < 8} {incr sram} {
    set pair [expr {$sram / 2}]
    set upper_sram_y [on_grid [expr {$pair_y($pair) + $code_height + $pair_channel}] $row_height]
    if {$sram % 2 == 0} {
        set bank_y [on_grid [expr {$pair_y($pair) + $code_height + $halo}] $row_height]
    } elseif {$pair == 3} {
        set bank_y [on_grid [expr {$upper_sram_y + $code_height + $halo}] $row_height]
    } else {
        set bank_y [under_grid [expr {$upper_sram_y - $halo - $bank_depth}] $row_height]
    }
    set bank_region [box_region sram${sram}_bank [expr {$pair_x($pair) + $halo}] $bank_y \
        [expr {$pair_x($pair) + $code_width - $halo}] [expr {$bank_y + $bank_depth}]]
    set bank [bank_cells [expr {64 * $sram}] [expr {64 * $sram + 63}]]
    foreach inst $bank { $bank_region addInst $inst }
    if {[llength $bank] != 192} { fail "expected 192 cells in SRAM $sram's read bank, found [llength $bank]" }
}

# SPINE REGISTERS OF PAIR 0
# Left free, tile 0's 64 spine registers sat in the gap between pairs 0 and 1, right above the channel
# between tiles 2 and 3, and their bits went down that channel beside pair 1's 64. Global routing then ran
# the channel over capacity along its whole height (530 tracks over). Held in the strip under the west half
# of SRAM 0 and in the west margin beside it, they send tile 0's bits down the west margin.
set pair0_region [box_region pair0_spine [expr {$core_margin_x}] [expr {$upper_y + $tile_height + $halo}] \
    [expr {$tile_x(0) + $code_width / 2}] [expr {$pair_y(0) - $halo}]]
set dbu [[ord::get_db] getDbuPerMicron]
odb::dbBox_create $pair0_region [expr {round($core_margin_x * $dbu)}] [expr {round($pair_y(0) * $dbu)}] \
    [expr {round(($tile_x(0) - $halo) * $dbu)}] [expr {round(($pair_y(0) + $code_height) * $dbu)}]
set held 0
foreach inst [[block] getInsts] {
    if {[regexp {^u_bcast\.spine_code\\?\[(\d+)\\?\]} [$inst getName] -> bit] && $bit < 64} {
        $pair0_region addInst $inst
        incr held
    }
}
if {$held != 64} { fail "expected 64 spine registers of tile 0, found $held" }

save_stage 1_floorplan
