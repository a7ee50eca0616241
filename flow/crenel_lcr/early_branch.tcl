# EARLY BRANCH
# The tracking port registers and the spare flops beside them must see the clock at most 0.6 ns after
# the core_clk pin at the slow corner, and within 0.3 ns of their own mean.
set arrivals {}
foreach inst [[[block] findRegion tracking] getRegionInsts] {
    if {[$inst findITerm CLK] eq "NULL"} continue
    sta::with_output_to_variable text { report_arrival -scene slow -digits 4 [get_pins [$inst getName]/CLK] }
    if {![regexp {\(core_clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
        fail "no rising core_clk arrival at [$inst getName]/CLK"
    }
    lappend arrivals $late
}
set latest [tcl::mathfunc::max {*}$arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set spread [expr {max($latest - $mean, $mean - [tcl::mathfunc::min {*}$arrivals])}]
puts [format "early branch: %d registers, latest arrival %.3f ns, mean %.3f ns, farthest from the mean %.3f ns" \
    [llength $arrivals] $latest $mean $spread]
if {[llength $arrivals] != 20 || $latest > 0.6 || $spread > 0.3} { fail "the early branch misses its bounds" }
