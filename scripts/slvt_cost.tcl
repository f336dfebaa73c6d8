# What the SLVT cells of the routed design cost and buy at one corner: leakage, worst setup and
# worst hold slack, as built and with every SLVT cell swapped for its LVT twin of the same size

source [file dirname [info script]]/report_design.tcl
suppress_message STA 1010
set report_file [expr {[info exists ::env(SLVT_COST_REPORT)] ? $::env(SLVT_COST_REPORT) : "build/reports/slvt_cost_$corner.rpt"}]
file mkdir [file dirname $report_file]

set parasitics [read_constraints $sdc_file $spef_file 1]
if {!$::annotation_checked} {
    error "slvt cost: no SPEF given, so the slacks would rest on estimated wires"
}

# Return the design's leakage in mW, from the Total row of the power report
proc leakage_mw {} {
    with_output_to_variable text {report_power -digits 6}
    if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
        error "slvt cost: no Total row in the power report"
    }
    return [expr {$leakage * 1000.0}]
}

# Return {leakage_mw setup_ps hold_ps} of the design as it stands
proc measure {} {
    return [list [leakage_mw] [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

set lines [list "SLVT cost at $corner" "" [format "%-12s %s" design $def_file] [format "%-12s %s" parasitics $parasitics]]
set built [measure]

# Swap each SLVT cell for the LVT cell of the same name and size
set swapped 0
set total 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || ![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
        continue
    }
    incr total
    if {$vt ne "SL"} {
        continue
    }
    set twin [get_lib_cells -quiet */[regsub {_SL$} $master _L]]
    if {[llength $twin] != 1} {
        error "slvt cost: $master has no LVT twin"
    }
    replace_cell $cell $twin
    incr swapped
}
set without [measure]

lappend lines [format "%-12s %d of %d cells (%.1f%%)" "SLVT cells" $swapped $total [expr {100.0 * $swapped / max(1, $total)}]] ""
lappend lines [format "%-34s %12s %12s %12s" "" "as built" "SLVT as LVT" "SLVT's part"]
foreach {label index unit} {"leakage, mW" 0 mW "worst setup slack, ps" 1 ps "worst hold slack, ps" 2 ps} {
    set with [lindex $built $index]
    set plain [lindex $without $index]
    lappend lines [format "%-34s %12.4f %12.4f %+12.4f" $label $with $plain [expr {$with - $plain}]]
}
lappend lines "" "The leakage is Liberty's at this corner, whatever the activity; the slacks are the worst of" \
    "every path group in the functional mode, with the parasitics above."

set report [open $report_file w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
puts "slvt cost $corner: written to $report_file"
