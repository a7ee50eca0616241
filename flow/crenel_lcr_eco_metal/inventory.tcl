source flow/common.tcl

# ROUTED TOP
read_libraries
read_db $::env(ECO_BASE)/final.odb

# CELLS
# Every placed cell but the fillers, with its centre, and every pin of the spare cells with its net.
set prefix $::env(SPARE_PREFIX)
set cells [open $stage_dir/cells.tsv w]
set spares [open $stage_dir/spares.tsv w]
puts $cells "name\tmaster\tx\ty\tstatus\tdont_touch"
puts $spares "name\tmaster\tx\ty\tstatus\tdont_touch\tpins"
set count 0
set loose {}
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill_* $master] || [string match sg13g2_decap_* $master]} continue
    set box [$inst getBBox]
    set x [format %.3f [um [expr {([$box xMin] + [$box xMax]) / 2}]]]
    set y [format %.3f [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set fields [list [$inst getName] $master $x $y [$inst getPlacementStatus] [$inst isDoNotTouch]]
    puts $cells [join $fields "\t"]
    if {![string match $prefix* [$inst getName]]} continue
    incr count
    if {[$inst getPlacementStatus] ni {FIRM LOCKED} || ![$inst isDoNotTouch]} { lappend loose [$inst getName] }
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "" : [$net getName]}]"
    }
    puts $spares [join [concat $fields [list [join $pins " "]]] "\t"]
}
close $cells
close $spares

if {!$count} { fail "no cell named $prefix* in $::env(ECO_BASE)/final.odb: the top has no spares" }
if {[llength $loose]} {
    fail "[llength $loose] spares are not held (FIRM or LOCKED, and dont_touch), the first [lindex $loose 0]"
}
puts "inventory: $count spare cells, all held"
