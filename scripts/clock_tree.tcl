# SETTINGS
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc fail {message} {
    puts "CLOCK TREE FAIL: $message"
    exit 1
}

set level [setting LEVEL crenel_lcr]
set corner [setting CORNER slow]
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
if {![dict exists $corner_names $corner]} { fail "CORNER must be one of [dict keys $corner_names], not '$corner'" }
set corner_name [dict get $corner_names $corner]
set build [setting BUILD build]
set database [setting DATABASE $build/$level/final.odb]
set spef [setting SPEF $build/signoff/$level/parasitics/$corner_name.spef]
set sdc [setting SDC constraints/${level}_func.sdc]
set report [setting REPORT $build/checks/clock_tree/$level/$corner.rpt]
file mkdir [file dirname $report]

# LIBRARIES
# The platform's views where it has them, else the kit's, as sign-off takes them.
set platform $::env(PLATFORM_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
proc view {platform_dir kit_dir pattern} {
    set found [glob -nocomplain $platform_dir/$pattern]
    if {![llength $found]} { set found [glob -nocomplain $kit_dir/$pattern] }
    return $found
}
set libraries [view $platform/lib $kit/sg13g2_stdcell/lib sg13g2_stdcell_$corner_name.lib]
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
if {$level eq "crenel_lcr"} {
    foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
        lappend libraries {*}[view $platform/lib $kit/sg13g2_sram/lib ${sram}_${corner}_*.lib]
        lappend lefs {*}[view $platform/lef $kit/sg13g2_sram/lef $sram.lef]
    }
    lappend libraries $build/lcr_tile/views/lcr_tile_$corner.lib
    lappend lefs $build/lcr_tile/views/lcr_tile.lef
}
foreach file [concat $libraries $lefs [list $database $spef $sdc]] {
    if {![file readable $file]} { fail "missing $file" }
}

# DESIGN
foreach lef $lefs { read_lef $lef }
foreach library $libraries { read_liberty $library }
read_db $database
read_spef $spef
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# TREE WALK
# From each clock port down through buffers, inverters and gates, to the sinks.
proc is_gate {inst} { string match sg13g2_slgcp* [[$inst getMaster] getName] }
proc is_repeater {inst} { regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] }
proc arrival {inst pin} {
    set value [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
    if {$value eq "" || $value eq "INF"} { fail "no arrival at [$inst getName]/$pin" }
    return $value
}

set out [open $report w]
foreach clock {core_clk apb_clk} {
    set port [[ord::get_db_block] findBTerm $clock]
    if {$port eq "NULL"} continue
    set stats [dict create repeaters 0 gated_repeaters 0 gates 0 flops 0 gated_flops 0 early_flops 0 macros 0]
    set free_arrivals {}
    set gated_arrivals {}
    set gate_arrivals {}
    set macro_arrivals {}
    set early_arrivals {}
    set queue [list [list [$port getNet] 0]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net gated
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_gate $inst]} {
                if {$pin ne "CLK"} continue
                dict incr stats gates
                lappend gate_arrivals [arrival $inst CLK]
                lappend queue [list [[$inst findITerm GCLK] getNet] 1]
            } elseif {[is_repeater $inst]} {
                dict incr stats [expr {$gated == 1 ? "gated_repeaters" : "repeaters"}]

                # The tracking port registers hang on their own early branch at the top.
                set branch [expr {[string match trk_clk_* [$inst getName]] ? 2 : $gated}]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [list [$output getNet] $branch] }
                }
            } elseif {[[$inst getMaster] isBlock]} {
                dict incr stats macros
                lappend macro_arrivals [arrival $inst $pin]
            } elseif {$pin eq "CLK"} {
                if {$gated == 2} {
                    dict incr stats early_flops
                    lappend early_arrivals [arrival $inst CLK]
                } elseif {$gated == 1} {
                    dict incr stats gated_flops
                    lappend gated_arrivals [arrival $inst CLK]
                } else {
                    dict incr stats flops
                    lappend free_arrivals [arrival $inst CLK]
                }
            }
        }
    }

    puts $out "clock $clock, corner $corner_name"
    puts $out [format "  %-34s %d" "gates" [dict get $stats gates]]
    puts $out [format "  %-34s %d" "buffers and inverters before gates" [dict get $stats repeaters]]
    puts $out [format "  %-34s %d" "buffers and inverters behind gates" [dict get $stats gated_repeaters]]
    puts $out [format "  %-34s %d" "flops on the free-running clock" [dict get $stats flops]]
    puts $out [format "  %-34s %d" "flops behind gates" [dict get $stats gated_flops]]
    puts $out [format "  %-34s %d" "flops on the early branch" [dict get $stats early_flops]]
    puts $out [format "  %-34s %d" "macro clock pins" [dict get $stats macros]]
    set all {}
    foreach {name values} [list "free-running flops" $free_arrivals "gated flops" $gated_arrivals \
        "gate clock pins" $gate_arrivals "macro clock pins" $macro_arrivals "early branch flops" $early_arrivals] {
        if {![llength $values]} continue
        if {$name in {"free-running flops" "gated flops"}} { lappend all {*}$values }
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts $out [format "  %-34s insertion min %.3f mean %.3f max %.3f ns, spread %.3f ns" $name $low $mean $high [expr {$high - $low}]]
    }
    if {[llength $all]} {
        puts $out [format "  %-34s %.3f ns" "skew over main-tree flops" [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
    }
}
close $out
puts [exec cat $report]
