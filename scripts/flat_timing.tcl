# SETTINGS
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set corner [setting CORNER slow]
set mode [setting MODE func]
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
if {![dict exists $corner_names $corner]} {
    puts "FLAT TIMING FAIL: CORNER must be one of [dict keys $corner_names], not '$corner'"
    exit 1
}
set corner_name [dict get $corner_names $corner]

set top [setting TOP crenel_lcr]
set block [setting BLOCK lcr_tile]
set instances [setting INSTANCES {u_tile0 u_tile1 u_tile2 u_tile3}]
set signoff_dir [setting SIGNOFF_DIR build/signoff]
set top_netlist [setting TOP_NETLIST $signoff_dir/$top/layout/final.v]
set block_netlist [setting BLOCK_NETLIST $signoff_dir/$block/layout/final.v]
set top_spef [setting TOP_SPEF $signoff_dir/$top/parasitics/$corner_name.spef]
set block_spef [setting BLOCK_SPEF $signoff_dir/$block/parasitics/$corner_name.spef]
set sdc [setting SDC constraints/${top}_$mode.sdc]
set report_dir [setting REPORT_DIR build/checks/flat_timing/$mode/$corner]

# The flow platform's Liberty is taken where it has the view, else the kit's, as sign-off does. The
# kit's standard-cell revision is about 2% slower than the platform's, so mixing them would show a
# difference between the levels that is only the library. The SRAMs' fast views are characterized
# at -55 C, the cells' at -40 C.
set platform_lib [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/lib
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
proc view {platform_lib kit_dir pattern} {
    set found [glob -nocomplain $platform_lib/$pattern]
    if {![llength $found]} { set found [glob -nocomplain $kit_dir/$pattern] }
    return $found
}
set libraries [setting LIBERTY [concat \
    [view $platform_lib $kit/sg13g2_stdcell/lib sg13g2_stdcell_$corner_name.lib] \
    [view $platform_lib $kit/sg13g2_sram/lib RM_IHPSG13_1P_512x64_c2_bm_bist_${corner}_*.lib] \
    [view $platform_lib $kit/sg13g2_sram/lib RM_IHPSG13_1P_256x32_c2_bm_bist_${corner}_*.lib]]]
if {[setting LIBERTY {}] eq "" && [llength $libraries] != 3} {
    puts "FLAT TIMING FAIL: expected three Liberty files for $corner_name, found: $libraries"
    exit 1
}

set missing {}
foreach file [concat $libraries [list $top_netlist $block_netlist $top_spef $block_spef $sdc]] {
    if {![file readable $file]} { lappend missing $file }
}
if {[llength $libraries] == 0 || [llength $missing]} {
    puts "FLAT TIMING FAIL: missing [expr {[llength $libraries] ? $missing : {the Liberty files}}]"
    exit 1
}
file mkdir $report_dir

# DESIGN
foreach library $libraries {
    read_liberty $library
}
read_verilog $block_netlist
read_verilog $top_netlist
if {![link_design $top]} {
    puts "FLAT TIMING FAIL: $top does not link"
    exit 1
}
foreach instance $instances {
    if {[get_cells -quiet $instance] eq ""} {
        puts "FLAT TIMING FAIL: $top has no instance $instance"
        exit 1
    }
}

# PARASITICS
read_spef $top_spef
foreach instance $instances {
    read_spef -path $instance $block_spef
}

# CONSTRAINTS
# The netlists are final, so the SDC takes the propagated clocks and budgets from the mean arrival.
set ::clock_tree_built 1
read_sdc $sdc

# The port budgets count from the mean clock arrival of the registers in the session, which here
# include the tiles' and so differ from the top's own. Port paths are left to the top's sign-off run.
set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]

# ANNOTATION
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set annotation [open $report_dir/annotation.rpt w]
puts $annotation $text
close $annotation
if {![regexp {Found \d+ unannotated drivers} $text]} {
    puts "FLAT TIMING FAIL: the annotation report has no count of unannotated drivers"
    exit 1
}

# A driver with no net or no load is left out, since no path runs through it. One that cannot be
# found by name is counted.
set unannotated {}
set unloaded {}
foreach line [split $text \n] {
    if {[regexp {^Found} $line] || [string trim $line] eq ""} continue
    set name [string trim $line]
    set object [get_pins -quiet $name]
    if {$object ne ""} {
        set net [get_nets -quiet -of_objects $object]
    } else {
        set object [get_ports -quiet $name]
        set net [expr {$object eq "" ? "" : [get_nets -quiet $name]}]
    }
    set loads {}
    if {$net ne "" && $net ne "NULL"} {
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                       [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$object ne "" && [llength $loads] == 0} {
        lappend unloaded $name
    } else {
        lappend unannotated $name
    }
}

# SLACK
proc in_ns {seconds} { format %.3f [sta::time_sta_ui $seconds] }

set setup_wns [in_ns [sta::worst_slack_cmd max]]
set setup_tns [in_ns [sta::total_negative_slack_cmd max]]
set hold_wns [in_ns [sta::worst_slack_cmd min]]
set hold_tns [in_ns [sta::total_negative_slack_cmd min]]

# BOUNDARY PATHS
set boundary [get_pins -of_objects [get_cells $instances]]
set crossing {}
foreach check {max min} {
    report_checks -through $boundary -path_delay $check -group_path_count 20 -format end \
        -digits 3 > $report_dir/boundary_$check.rpt
    report_checks -through $boundary -path_delay $check -group_path_count 5 -fields {slew capacitance fanout} \
        -digits 3 >> $report_dir/boundary_$check.rpt
    set ends [find_timing_paths -through $boundary -path_delay $check -group_path_count 1 -sort_by_slack]
    if {[llength $ends]} {
        set worst [lindex $ends 0]
        dict set crossing $check [list [in_ns [$worst slack]] [get_full_name [[$worst path] pin]]]
    } else {
        dict set crossing $check {none {}}
    }
}
report_checks -path_delay max -group_path_count 10 -format end -digits 3 > $report_dir/worst_max.rpt
report_checks -path_delay min -group_path_count 10 -format end -digits 3 > $report_dir/worst_min.rpt

# VERDICT
puts "flat timing of $top with $block at $instances, mode $mode, corner $corner_name"
puts [format "  setup WNS %8s ns  TNS %10s ns" $setup_wns $setup_tns]
puts [format "  hold  WNS %8s ns  TNS %10s ns" $hold_wns $hold_tns]
puts [format "  worst setup across the tile boundary %s ns, to %s" {*}[dict get $crossing max]]
puts [format "  worst hold across the tile boundary  %s ns, to %s" {*}[dict get $crossing min]]
puts "  unannotated drivers [llength $unannotated], besides [llength $unloaded] with no load (see $report_dir/annotation.rpt)"

set failures {}
if {$setup_wns < 0} { lappend failures "setup slack $setup_wns ns" }
if {$hold_wns < 0} { lappend failures "hold slack $hold_wns ns" }
if {[llength $unannotated]} {
    lappend failures "[llength $unannotated] loaded drivers without parasitics ([lrange $unannotated 0 2])"
}
if {[dict get $crossing max] eq {none {}}} { lappend failures "no timed path crosses the tile boundary" }
if {[llength $failures]} {
    puts "FLAT TIMING FAIL: [join $failures {, }]"
    exit 1
}
puts "FLAT TIMING PASS"
exit 0
