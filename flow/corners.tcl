source flow/common.tcl

# CORNERS
# From the clock tree on, a stage reads the slow and the fast corner together, so that setup and
# hold are repaired in one session. The SRAMs' fast views are characterized at -55 C.
proc load_corners {name {tree_built 1}} {
    define_corners slow fast
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) { read_lef $lef }
    foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
    foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
    read_db $::stage_dir/$name.odb
    set ::clock_tree_built $tree_built
    read_constraints
}

# Shift has the same hold checks on the chains as functional use has on data, so the scan
# controls are freed while hold is repaired or reported. Shift setup (20 ns of 40 ns) is left
# to sign-off.
proc with_scan_shift {script} {
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports scan_mode]
    uplevel 1 $script
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
}

# HOLD REPAIR
# Delay cells are barred from every step but this one, so that setup repair never takes one as a
# buffer on a path that is already long.
proc repair_hold {margin} {
    unset_dont_use sg13g2_dlygate*
    with_scan_shift {
        repair_timing -hold -hold_margin $margin
    }
    set_dont_use sg13g2_dlygate*
}

proc report_hold_summary {name} {
    set file $::stage_dir/$name.timing.rpt
    with_scan_shift {
        set wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
        foreach corner {slow fast} {
            tee -append -file $file [list report_checks -path_delay min -scene $corner -format end -group_path_count 10]
        }
        tee -append -file $file { report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 }
    }
    puts [format "%s: hold WNS %.3f ns" $name $wns]
}

proc report_corner_slack {name} {
    set file $::stage_dir/$name.timing.rpt
    foreach corner {slow fast} {
        tee -append -file $file [list report_checks -path_delay max -scene $corner -format slack_only]
    }
    with_scan_shift {
        foreach corner {slow fast} {
            tee -append -file $file [list report_checks -path_delay min -scene $corner -format slack_only]
        }
    }
}
