source flow/common.tcl

set views $::env(VIEW_DIR)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)

switch $::env(VIEW_STEP) {
    corner {
        # ONE CORNER
        # Each corner's view comes from a session of its own, because with several corners loaded
        # every view would get the slow corner's clock-to-output times.
        set corner $::env(VIEW_CORNER)
        foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
        read_db $stage_dir/final.odb
        read_spef $::env(VIEW_SPEF)
        set clock_tree_built 1
        read_constraints

        # TIMING VIEW
        write_timing_model -library_name lcr_tile_$corner -cell_name lcr_tile $views/lcr_tile_$corner.lib

        # The model takes the area of the placed cells, fill included. The outline's area replaces it,
        # since the chip counts the block by its footprint.
        set die [[block] getDieArea]
        set outline_area [format %.3f [expr {[um [$die dx]] * [um [$die dy]]}]]
        set stream [open $views/lcr_tile_$corner.lib]
        set text [read $stream]
        close $stream
        if {![regsub {\n    area : [0-9.]+;} $text "\n    area : $outline_area;" text]} { fail "no cell area in the model" }
        set stream [open $views/lcr_tile_$corner.lib w]
        puts -nonewline $stream $text
        close $stream

        # INSERTION
        report_checks -path_delay min_max -format end -group_path_count 3
        puts [format "core_clk mean register arrival at %s: %.3f ns" $corner [mean_clock_arrival core_clk]]

        # ABSTRACT
        # The obstructions are opened along the pin edge afterwards, by abstract.py.
        if {$corner eq "typ"} {
            write_abstract_lef -bloat_occupied_layers $views/lcr_tile_abstract.lef
        }
    }
    mode {
        # CONSTRAINTS OF ONE MODE
        # All three corners are loaded, so that every port budget takes the reference register that
        # stays nearest the mean clock arrival at each of them.
        define_corners slow typ fast
        foreach corner {slow typ fast} {
            foreach lib $::env(VIEW_LIBS_$corner) { read_liberty -corner $corner $lib }
        }
        read_db $stage_dir/final.odb
        foreach corner {slow typ fast} {
            read_spef -corner $corner $views/lcr_tile_$corner.spef
        }
        set clock_tree_built 1
        read_constraints
        write_sdc -digits 4 $views/lcr_tile_$::env(VIEW_MODE).sdc
    }
    netlist {
        # NETLIST
        read_db $stage_dir/final.odb
        write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} \
            $views/lcr_tile_pg.v

        # SCAN CHAINS
        foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
        read_constraints
        source scripts/scan_chains.tcl
        write_scan_chains $views/lcr_tile_scan.stil {}
    }
}
