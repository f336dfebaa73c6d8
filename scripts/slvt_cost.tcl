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

# Return the clock network's power in mW, from the Clock row of the power report
proc clock_power_mw {} {
    with_output_to_variable text {report_power -digits 6}
    if {![regexp -line {^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
        error "slvt cost: no Clock row in the power report"
    }
    return [expr {$total * 1000.0}]
}

# Return the summed power in mW of some cells, from the power report of those instances. The report
# goes through a file, because the instance report bypasses with_output_to_variable.
proc cells_power_mw {cells} {
    set listing [file tempfile listing_file]
    close $listing
    report_power -instances $cells -digits 6 > $listing_file
    set listing [open $listing_file]
    set text [read $listing]
    close $listing
    file delete $listing_file
    set sum 0.0
    set rows 0
    foreach line [split $text \n] {
        if {[regexp {^\s*([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+(\S+)\s*$} $line -> internal switching leakage total name]} {
            set sum [expr {$sum + $total}]
            incr rows
        }
    }
    if {$rows != [llength $cells]} {
        error "slvt cost: the power report holds $rows rows for [llength $cells] cells"
    }
    return [expr {$sum * 1000.0}]
}

# Return {leakage_mw setup_ps hold_ps clock_mw} of the design as it stands
proc measure {} {
    return [list [leakage_mw] [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
        [clock_power_mw]]
}

set lines [list "SLVT cost at $corner" "" [format "%-12s %s" design [project_path $def_file]] [format "%-12s %s" parasitics $parasitics]]
set built [measure]
set slvt_cells {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_SL$} $master] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        lappend slvt_cells $cell
    }
}
set slvt_power [expr {[llength $slvt_cells] > 0 ? [cells_power_mw $slvt_cells] : 0.0}]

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
foreach {label index unit} {"leakage, mW" 0 mW "worst setup slack, ps" 1 ps "worst hold slack, ps" 2 ps "clock network power, mW" 3 mW} {
    set with [lindex $built $index]
    set plain [lindex $without $index]
    lappend lines [format "%-34s %12.4f %12.4f %+12.4f" $label $with $plain [expr {$with - $plain}]]
}
set clock_built [lindex $built 3]
lappend lines "" [format "%-34s %12.4f mW, %.1f%% of the clock network's %.4f mW" "SLVT cells' own power" \
    $slvt_power [expr {$clock_built > 0 ? 100.0 * $slvt_power / $clock_built : 0.0}] $clock_built]
lappend lines "" "The leakage is Liberty's at this corner, whatever the activity; the slacks are the worst of" \
    "every path group in the functional mode, with the parasitics above. The clock network's power and" \
    "the SLVT cells' own power are at the clocks' own rates and the default activity of other nets."

set report [open $report_file w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
puts "slvt cost $corner: written to $report_file"
