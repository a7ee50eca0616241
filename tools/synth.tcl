# SETTINGS
set level $::env(LEVEL)
set out_dir $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
foreach lib $::env(SYNTH_LIBS) { read_liberty $lib }
read_lef -tech $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEFS) { read_lef $lef }
set_dont_use $::env(DONT_USE)

# REGISTERS
# Registers keep their names and polarity, because the sign-off RTL check pairs them by name and
# cannot follow merged or inverted ones.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set files {}
foreach line [split [string trim [read [set handle [open $::env(SYNTH_FILES)]]]] "\n"] {
    if {$line ne ""} { lappend files $line }
}
close $handle
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOX) { lappend blackboxes -blackbox $module }
read_rtl -top $level {*}$blackboxes {*}$files
link_design $level

# Instantiated clock gates stay as written, also those that are always enabled.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_*lgcp*"]
if {[llength $gates]} { set_dont_touch $gates }

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
file delete -force $out_dir/stages
synthesize -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/synth.v
report_results > $out_dir/synth_timing.rpt
report_checks -path_count 10 >> $out_dir/synth_timing.rpt
report_cell_usage -flat > $out_dir/synth_cells.rpt
report_design_area >> $out_dir/synth_cells.rpt
