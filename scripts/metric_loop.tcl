# Metric loop timing at SS

set ::env(REPORT_CORNER) SS
source [file dirname [info script]]/report_design.tcl

# Silence the missing common period of core_clk and fab_clk, which are asynchronous
suppress_message STA 1010
set report_file [expr {[info exists ::env(METRIC_REPORT)] ? $::env(METRIC_REPORT) : "build/reports/metric_loop_SS.rpt"}]
file mkdir [file dirname $report_file]
set lines [list "Metric loop at SS" "" [format "%-12s %s" design [project_path $def_file]]]

# Find the fields of the leaf state, each a register of its own in the leaf unit
set package [open [file dirname [info script]]/../rtl/pacd_pkg.sv]
set package_text [read $package]
close $package
if {![regexp {typedef struct packed \{([^\}]*)\} leaf_state_t;} $package_text -> fields]} {
    error "no leaf_state_t in rtl/pacd_pkg.sv"
}
set state_fields {}
set penalty_width 0
foreach {match high low name} [regexp -all -inline {logic\s*\[(\d+):(\d+)\]\s+(\w+);} $fields] {
    lappend state_fields $name
    if {$name in {pen0 pen1}} {
        incr penalty_width [expr {$high - $low + 1}]
    }
}
if {$penalty_width != 10} {
    error "found $penalty_width penalty bits in leaf_state_t, not 10"
}

# Set a trial period of core_clk in place of the grade's, through the constraints' CORE_PERIOD_PS
set period_note ""
if {[info exists ::env(METRIC_PERIOD_PS)]} {
    set ::env(CORE_PERIOD_PS) $::env(METRIC_PERIOD_PS)
    set period_note ", trial period in place of the grade's"
}

# Time the clocks as built, or ideal where there is no tree
lassign [clock_tree_cells core_clk] tree_cells tree_levels
set built [expr {[llength $tree_cells] > 0}]
set parasitics [read_constraints $sdc_file $spef_file $built]
if {$built} {
    set clocks "propagated, [llength $tree_cells] buffers and inverters in $tree_levels levels"
} else {
    set clocks "ideal, the design has no clock tree"
}
if {[info exists ::env(METRIC_EXTRA_SDC)]} {
    read_sdc $::env(METRIC_EXTRA_SDC)
    lappend lines [format "%-12s %s" "added SDC" $::env(METRIC_EXTRA_SDC)]
}
set period [sta::time_sta_ui [sta::Clock_period [sta::find_clock core_clk]]]
lappend lines [format "%-12s %s" parasitics $parasitics] [format "%-12s %s" clocks $clocks] \
    [format "%-12s %.1f ps%s" period $period $period_note]

# Sort the loop's registers by their role
set groups {penalty {} metric {} valid {} state {} pointer {} decision {}}
foreach cell [all_registers -cells -rise_clock core_clk] {
    set name [get_full_name $cell]
    if {[regexp {^u_leaf_array\.g_path\[\d+\]\.u_leaf\.(\w+)_q\[\d+\]} $name -> field] && $field in $state_fields} {
        dict lappend groups state $cell
        if {$field in {pen0 pen1}} {
            dict lappend groups penalty $cell
        }
    } elseif {[regexp {^u_trellis\.metric\[\d+\]} $name]} {
        dict lappend groups metric $cell
    } elseif {[regexp {^u_trellis\.valid\[\d+\]} $name]} {
        dict lappend groups valid $cell
    } elseif {[regexp {^u_banks\.g_set\[\d+\]\.g_path\[\d+\]\.value_q\[\d+\]} $name]} {
        dict lappend groups pointer $cell
    } elseif {[regexp {^u_decisions\.write_data\[\d+\]} $name]} {
        dict lappend groups decision $cell
    }
}
dict for {group cells} $groups {
    if {[llength $cells] == 0} {
        error "no $group registers in $def_file"
    }
}

# Take as the choice logic the gates that lie both behind the metric and penalty registers and
# ahead of the decision register, which stores the choices as they leave the trellis
set launch [concat [dict get $groups penalty] [dict get $groups metric] [dict get $groups valid]]
set launched {}
foreach pin [get_fanout -from [get_pins -of_objects $launch -filter "direction == output"] -flat] {
    dict set launched [get_full_name $pin] 1
}
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set choice_pins {}
foreach pin [get_fanin -to [get_pins -of_objects [dict get $groups decision] -filter "name == D"] -flat] {
    if {[get_property $pin direction] ne "output" || ![dict exists $launched [get_full_name $pin]]} {
        continue
    }
    if {![dict exists $registers [get_full_name [get_cells -of_objects $pin]]]} {
        lappend choice_pins $pin
    }
}
if {[llength $choice_pins] == 0} {
    error "found no gate between the metric registers and the decision register"
}
lappend lines [format "%-12s %d penalty, %d metric and %d valid registers" launch \
    [llength [dict get $groups penalty]] [llength [dict get $groups metric]] [llength [dict get $groups valid]]]
lappend lines [format "%-12s %d gate outputs ahead of %d decision register bits" "choice logic" \
    [llength $choice_pins] [llength [dict get $groups decision]]]

# Find the registers that the choice selects, and the worst path through the choice logic to each
set capture_groups {metric "trellis metrics" valid "trellis valid bits" state "leaf states" pointer "stage pointers"}
set capture_cells [concat {*}[lmap group [dict keys $capture_groups] { dict get $groups $group }]]
set capture_pins [get_pins -of_objects $capture_cells -filter "name == D"]
set selected {}
foreach pin [get_fanout -from $choice_pins -flat -endpoints_only] {
    dict set selected [get_full_name $pin] 1
}
set captures {}
set selected_count {}
set notes {}
dict for {group label} $capture_groups {
    set outside {}
    foreach pin [get_pins -of_objects [dict get $groups $group] -filter "name == D"] {
        if {[dict exists $selected [get_full_name $pin]]} {
            dict set captures [get_full_name $pin] $group
            dict incr selected_count $group
        } else {
            lappend outside [get_full_name $pin]
        }
    }
    if {[llength $outside] > 0} {
        lappend notes "note  [llength $outside] $label lie outside the choice's fan-out, first [lindex [lsort -dictionary $outside] 0]"
    }
}
set ends [find_timing_paths -path_delay max -from $launch -through $choice_pins -to $capture_pins \
    -group_path_count [llength $capture_pins] -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]

# Hold every path to one cycle of core_clk with no exception: a setup check, no path delay, and a
# capture edge one period after the launch, up to the tree's reconvergence credit
set worst {}
set timed {}
set exceptions {}
foreach end $ends {
    set pin [get_full_name [$end pin]]
    if {![dict exists $captures $pin]} {
        continue
    }
    set group [dict get $captures $pin]
    set slack [sta::time_sta_ui [$end slack]]
    set cycle [sta::time_sta_ui [expr {[$end data_required_time] - [$end target_clk_delay] + [$end margin]}]]
    if {[$end is_unconstrained] || ![$end is_check] || [$end is_path_delay] || [$end check_role] ne "setup" ||
        [get_name [$end target_clk]] ne "core_clk" || $cycle < 0.5 * $period || $cycle > 1.5 * $period} {
        lappend exceptions $pin
        continue
    }
    if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
        set path_pins [[$end path] pins]
        set clock_path [$end target_clk_path]
        if {$clock_path ne "NULL"} {
            lappend path_pins {*}[$clock_path pins]
        }
        set nets {}
        set cell_pins {}
        foreach path_pin $path_pins {
            if {![$path_pin is_top_level_port]} {
                lappend cell_pins $path_pin
            }
        }
        foreach net [get_nets -of_objects $cell_pins] {
            dict set nets [get_full_name $net] $net
        }
        dict set worst $group [list $slack $pin [$end pin] [dict values $nets]]
    }
    dict incr timed $group
}

# Tabulate the worst slack by captured register, with the nets of each worst path, launch and capture
# clock paths included, that the SPEF leaves out
set row "%-20s %9s %9s %6s %9s %5s %11s  %s"
lappend lines "" [format $row "captured by" registers "selected" timed "slack ps" nets unannotated "worst endpoint"]
set passed 1
set loop_worst {}
set path_nets {}
set missing_nets {}
dict for {group label} $capture_groups {
    set count [llength [dict get $groups $group]]
    set reached [expr {[dict exists $selected_count $group] ? [dict get $selected_count $group] : 0}]
    set found [expr {[dict exists $timed $group] ? [dict get $timed $group] : 0}]
    if {![dict exists $worst $group]} {
        lappend lines [format $row $label $count $reached 0 - - - -]
        lappend notes "FAIL  no timed path through the choice logic reaches the $label"
        set passed 0
        continue
    }
    lassign [dict get $worst $group] slack name pin nets
    set missing -
    if {$::annotation_checked} {
        set missing [unannotated_of $nets]
        lappend missing_nets {*}$missing
        set missing [llength $missing]
    }
    foreach net $nets {
        dict set path_nets [get_full_name $net] 1
    }
    lappend lines [format $row $label $count $reached $found [format %.1f $slack] [llength $nets] $missing $name]
    if {$loop_worst eq "" || $slack < [lindex $loop_worst 0]} {
        set loop_worst [list $slack $name $pin]
    }
    if {$found != $reached} {
        lappend notes "FAIL  [expr {$reached - $found}] of the $label behind the choice logic have no timed path through it"
        set passed 0
    }
}
if {!$::annotation_checked} {
    lappend notes "note  parasitics are estimated, so the [dict size $path_nets] nets of the worst paths are not checked against a SPEF"
} elseif {[llength $missing_nets] > 0} {
    set missing_nets [lsort -unique -dictionary $missing_nets]
    lappend notes "FAIL  [llength $missing_nets] of the [dict size $path_nets] nets of the worst paths have no parasitics in the SPEF: [join $missing_nets {, }]"
    set passed 0
} else {
    lappend notes "pass  all [dict size $path_nets] nets of the worst paths are annotated from the SPEF"
}
if {[llength $exceptions] > 0} {
    lappend notes "FAIL  [llength $exceptions] endpoints are not timed as one plain cycle, first [lindex $exceptions 0]"
    set passed 0
}
lappend lines "" {*}$notes

# Write the worst path in full
if {$loop_worst ne ""} {
    lassign $loop_worst slack name pin
    if {$slack < 0} {
        set passed 0
    }
    lappend lines [format "%-4s  worst slack %.1f ps at %s, against one cycle of %.1f ps" \
        [expr {$slack >= 0 ? "pass" : "FAIL"}] $slack $name $period]
    with_output_to_variable path_text [list report_checks -path_delay max -from $launch \
        -through $choice_pins -to $pin -format full_clock_expanded -fields {slew cap fanout} -digits 1]
    lappend lines "" "Worst path" $path_text
}

# Write the report and leave with the verdict
lappend lines "metric loop SS: [expr {$passed ? "pass" : "FAIL"}]"
set out [open $report_file w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
puts "metric loop SS: written to $report_file"
exit [expr {$passed ? 0 : 1}]
