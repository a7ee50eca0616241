source flow/common.tcl

set views $::env(VIEW_DIR)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }

switch $::env(VIEW_STEP) {
    corner {
        # ONE CORNER
        # Each corner's model comes from a session of its own, because with several corners loaded
        # every model would get the slow corner's clock-to-output times.
        set corner $::env(VIEW_CORNER)
        foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
        read_db $stage_dir/final.odb
        read_spef $::env(VIEW_SPEF)
        set clock_tree_built 1
        read_constraints

        # TIMING MODEL
        write_timing_model -library_name crenel_lcr_$corner -cell_name crenel_lcr $views/crenel_lcr_$corner.lib

        # The model takes the area of the placed cells, fill included. The outline's area replaces it,
        # since the chip counts the block by its footprint.
        set die [[block] getDieArea]
        set outline_area [format %.3f [expr {[um [$die dx]] * [um [$die dy]]}]]
        set stream [open $views/crenel_lcr_$corner.lib]
        set text [read $stream]
        close $stream
        if {![regsub {\n    area : [0-9.]+;} $text "\n    area : $outline_area;" text]} { fail "no cell area in the model" }
        set stream [open $views/crenel_lcr_$corner.lib w]
        puts -nonewline $stream $text
        close $stream

        # INSERTION
        foreach clock {core_clk apb_clk} {
            puts [format "%s mean register arrival at %s: %.3f ns" $clock $corner [mean_clock_arrival $clock]]
        }

        # ABSTRACT
        # The obstructions are redrawn afterwards, by abstract.py.
        if {$corner eq "typ"} {
            write_abstract_lef -bloat_occupied_layers $views/crenel_lcr_abstract.lef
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
            read_spef -corner $corner $views/crenel_lcr_$corner.spef
        }
        set clock_tree_built 1
        read_constraints
        write_sdc -digits 4 $views/crenel_lcr_$::env(VIEW_MODE).sdc
    }
    netlist {
        # NETLISTS
        read_db $stage_dir/final.odb
        write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} \
            $views/crenel_lcr_pg.v

        # SCAN CHAINS
        foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
        read_constraints
        source scripts/scan_chains.tcl
        write_scan_chains $views/crenel_lcr_scan.stil $::env(BLOCK_SCAN)
    }
}
