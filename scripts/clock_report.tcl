# Insertion delay and skew of core_clk, judged against the requirements' limits, or of fab_clk, which
# the requirements don't bound and which is reported for the top-level owner

source [file dirname [info script]]/report_design.tcl
set clock [expr {[info exists ::env(REPORT_CLOCK)] ? $::env(REPORT_CLOCK) : "core_clk"}]
if {$clock ni {core_clk fab_clk}} {
    error "REPORT_CLOCK is $clock, not core_clk or fab_clk"
}
set judged [expr {$clock eq "core_clk"}]
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_LIMIT_PS)] ? $::env(CLOCK_INSERTION_LIMIT_PS) : 380}]
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT_PS)] ? $::env(CLOCK_SKEW_LIMIT_PS) : 60}]
set report_label [expr {$judged ? $corner : "$clock $corner"}]
set default_report [expr {$judged ? "build/reports/clock_$corner.rpt" : "build/reports/clock_fab_$corner.rpt"}]
set report_file [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : $default_report}]
file mkdir [file dirname $report_file]
set lines [list "$clock insertion delay and skew at $corner" "" \
    [format "%-12s %s" design [project_path $def_file]]]

# Write the report, print it and leave with the verdict
proc finish {lines passed} {
    lappend lines "clock report $::report_label: [expr {$passed ? "pass" : "FAIL"}]"
    set out [open $::report_file w]
    puts $out [join $lines \n]
    close $out
    puts [join $lines \n]
    puts "clock report $::report_label: written to $::report_file"
    exit [expr {$passed ? 0 : 1}]
}

# Stop where no tree was built, because the port would then drive every sink alone
lassign [clock_tree_cells $clock] tree_cells tree_levels
if {[llength $tree_cells] == 0} {
    lappend lines "" "FAIL  no clock tree: $clock reaches its sinks through no buffer or inverter"
    finish $lines 0
}
lappend lines [format "%-12s %d buffers and inverters in %d levels" tree [llength $tree_cells] $tree_levels]
set parasitics [read_constraints $sdc_file $spef_file 1]
lappend lines [format "%-12s %s" parasitics $parasitics]
lappend lines [format "%-12s %s" arrivals "rising edge at the pin, with the constraints' 5% cell and net derates"]

# Collect the rising-edge flops of the clock; clock gates and dividers are part of the tree, and the
# timer counts the SRAMs as registers too
set flop_pins {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate] || [get_property $cell is_memory]} {
        continue
    }
    set drives_clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} {
            set drives_clock 1
        }
    }
    if {!$drives_clock} {
        lappend flop_pins $pin
    }
}
set falling [llength [all_registers -fall_clock $clock -edge_triggered -clock_pins]]

# Collect the SRAM clock pins, and stop if the timer and the layout disagree on the SRAMs. Every SRAM
# is clocked by core_clk, so fab_clk must reach none.
set sram_cells [get_cells -quiet -filter "is_memory == 1" *]
set layout_srams 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr layout_srams
    }
}
if {[llength $sram_cells] != $layout_srams} {
    error "the timer sees [llength $sram_cells] SRAMs and the layout $layout_srams macros"
}
set sram_pins {}
set unclocked_srams {}
foreach cell $sram_cells {
    set found 0
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[sta::is_clock $pin] && $clock in [lmap pin_clock [get_property $pin clocks] { get_name $pin_clock }]} {
            lappend sram_pins $pin
            set found 1
        }
    }
    if {!$found} {
        lappend unclocked_srams [get_full_name $cell]
    }
}
set wrong_srams {}
if {!$judged} {
    set wrong_srams [lmap pin $sram_pins { get_full_name $pin }]
    set unclocked_srams {}
}

# Trace the tree back from every sink to the port, through each clock input of the cells that drive it
set tree_nets {}
set traced {}
set level [get_nets -of_objects [concat $flop_pins $sram_pins]]
while {[llength $level] > 0} {
    set drivers {}
    foreach net $level {
        set name [get_full_name $net]
        if {![dict exists $traced $name]} {
            dict set traced $name 1
            lappend tree_nets $net
            lappend drivers {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
        }
    }
    set level {}
    foreach cell [get_cells -quiet -of_objects $drivers] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[sta::is_clock $pin]} {
                lappend level {*}[get_nets -quiet -of_objects $pin]
            }
        }
    }
}
set port_net [[[[ord::get_db_block] findBTerm $clock] getNet] getName]
if {![dict exists $traced [get_full_name [get_nets $port_net]]]} {
    error "the trace back from the sinks of $clock never reaches its port"
}
set tree_missing {}
if {$::annotation_checked} {
    set tree_missing [unannotated_of $tree_nets]
    lappend lines [format "%-12s %d from the port to %d sinks, %d unannotated" "tree nets" \
        [llength $tree_nets] [expr {[llength $flop_pins] + [llength $sram_pins]}] [llength $tree_missing]]
} else {
    lappend lines [format "%-12s %d from the port to %d sinks, not checked against a SPEF" "tree nets" \
        [llength $tree_nets] [expr {[llength $flop_pins] + [llength $sram_pins]}]]
}

# Read the early and late arrival of the rising edge at each sink
set arrivals {}
foreach pin [concat $flop_pins $sram_pins] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        error "no arrival of $clock at [get_full_name $pin]"
    }
    lappend arrivals [list [get_full_name $pin] $early $late]
}

# Return count, min, mean, max and spread of one column of arrivals
proc spread {rows column} {
    set values [lmap row $rows { lindex $row $column }]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [llength $values] $low $mean $high [expr {$high - $low}]]
}

# Tabulate the sinks
set flop_rows [lrange $arrivals 0 [expr {[llength $flop_pins] - 1}]]
set sram_rows [lrange $arrivals [llength $flop_pins] end]
lappend lines "" [format "%-22s %7s %9s %9s %9s %10s" sinks count "min ps" "mean ps" "max ps" "spread ps"]
foreach {label rows column} [list flops $flop_rows 2 "SRAM clock pins" $sram_rows 2 all $arrivals 2 "all, early arrival" $arrivals 1] {
    if {[llength $rows] == 0} {
        lappend lines [format "%-22s %7d" $label 0]
        continue
    }
    lappend lines [format "%-22s %7d %9.1f %9.1f %9.1f %10.1f" $label {*}[spread $rows $column]]
}
if {$falling > 0} {
    lappend lines "$falling falling-edge flops of $clock are left out"
}

# List the latest and earliest sinks
set ranked [lsort -real -decreasing -index 2 $arrivals]
lappend lines "" "latest sinks, late arrival"
foreach row [lrange $ranked 0 4] {
    lappend lines [format "  %7.1f  %s" [lindex $row 2] [lindex $row 0]]
}
lappend lines "earliest sinks, late arrival"
foreach row [lrange [lreverse $ranked] 0 4] {
    lappend lines [format "  %7.1f  %s" [lindex $row 2] [lindex $row 0]]
}
lappend lines "SRAM clock pins, late arrival"
foreach row [lsort -real -index 2 $sram_rows] {
    lappend lines [format "  %7.1f  %s" [lindex $row 2] [lindex $row 0]]
}

# Judge insertion on the latest late arrival and skew on the wider of the early and late spreads
lassign [spread $arrivals 2] count low mean insertion late_skew
set skew [expr {max($late_skew, [lindex [spread $arrivals 1] 4])}]
set passed 1
lappend lines ""
foreach {name value limit} [list insertion $insertion $insertion_limit skew $skew $skew_limit] {
    if {!$judged} {
        lappend lines [format "note  %s %.1f ps, reported only, since the requirements bound core_clk alone" $name $value]
        continue
    }
    set verdict pass
    if {$value > $limit} {
        set verdict FAIL
        set passed 0
    }
    lappend lines [format "%-4s  %s %.1f ps, at most %s ps" $verdict $name $value $limit]
}
if {!$::annotation_checked} {
    lappend lines "note  parasitics are estimated, so the [llength $tree_nets] tree nets are not checked against a SPEF"
} elseif {[llength $tree_missing] > 0} {
    lappend lines "FAIL  [llength $tree_missing] of the [llength $tree_nets] tree nets have no parasitics in the SPEF: [join $tree_missing {, }]"
    set passed 0
} else {
    lappend lines "pass  all [llength $tree_nets] tree nets are annotated from the SPEF"
}
if {[llength $wrong_srams] > 0} {
    lappend lines "FAIL  $clock reaches the SRAM clock pins [join $wrong_srams {, }]"
    set passed 0
}
if {[llength $unclocked_srams] > 0} {
    lappend lines "FAIL  $clock reaches no clock pin of [join $unclocked_srams {, }]"
    set passed 0
}
finish $lines $passed
