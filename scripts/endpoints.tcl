# Worst setup and recovery endpoints of a routed level as JSON, for the plan's timing analysis.
foreach library $::env(ENDPOINT_LIBS) {
    read_liberty $library
}
read_db $::env(ENDPOINT_ODB)
read_spef $::env(ENDPOINT_SPEF)

set ::clock_tree_built 1
foreach constraints $::env(ENDPOINT_SDC) {
    read_sdc $constraints
}

sta::with_output_to_variable paths {
    report_checks -path_delay max -group_path_count $::env(ENDPOINT_COUNT) -endpoint_path_count 1 \
        -format json -fields {slew cap fanout}
}
set out [open $::env(ENDPOINT_JSON) w]
puts $out $paths
close $out
