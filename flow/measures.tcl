# Stage measures and repair

# Return {pin {corner {early late}}} for the rising edge at every register and SRAM clock pin of a clock,
# in ps; clock gates are no sinks
proc sink_arrivals {clock corners} {
    set head "($clock ^) r "
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [get_property $pin instance] is_clock_gate]} {
            continue
        }
        foreach corner $corners {
            with_output_to_variable text [list report_arrival -scene $corner -digits 2 $pin]
            set at [string first $head $text]
            if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
                continue
            }
            dict set arrivals [get_full_name $pin] $corner [list $early $late]
        }
    }
    return $arrivals
}

# Print the insertion delay and skew of a clock over its flops and SRAMs at each corner, and return
# {corner {insertion skew}}. Insertion is the latest late arrival; skew is the spread of the arrivals
# midway between early and late, so that the derates do not count as skew.
proc report_tree_spread {clock {corners {ss ff}}} {
    set arrivals [sink_arrivals $clock $corners]
    set result {}
    foreach corner $corners {
        set latest -1e9
        set first_mid 1e9
        set last_mid -1e9
        set macro_mids {}
        set count 0
        dict for {pin times} $arrivals {
            if {![dict exists $times $corner]} {
                continue
            }
            lassign [dict get $times $corner] early late
            set mid [expr {($early + $late) / 2}]
            set latest [expr {max($latest, $late)}]
            set first_mid [expr {min($first_mid, $mid)}]
            set last_mid [expr {max($last_mid, $mid)}]
            set cell [get_property [get_pins $pin] instance]
            if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
                lappend macro_mids [format %.1f $mid]
            }
            incr count
        }
        set skew [expr {$last_mid - $first_mid}]
        set line [format "clock %s at %s: insertion %.1f ps, skew %.1f ps (%.1f to %.1f) over %d sinks" \
            $clock $corner $latest $skew $first_mid $last_mid $count]
        if {[llength $macro_mids] > 0} {
            append line ", SRAMs at [join [lsort -real $macro_mids] { }]"
        }
        puts $line
        dict set result $corner [list $latest $skew]
    }
    return $result
}

# Print the count of standard cells in each threshold flavour, taps and fillers aside, and return the
# total and the SLVT share
proc report_vt_share {} {
    set counts {R 0 L 0 SL 0}
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
            continue
        }
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
            dict incr counts $vt
            incr total
        }
    }
    set share [expr {100.0 * [dict get $counts SL] / $total}]
    puts [format "cells %d: RVT %d, LVT %d, SLVT %d (%.1f%%)" $total [dict get $counts R] [dict get $counts L] [dict get $counts SL] $share]
    return [list $total $share]
}

# Write the stage's figures: setup and hold at both corners, the tree, threshold shares, the lines
# given in extra and the run time
proc report_stage {stage started {extra {}}} {
    set reports $::env(BUILD_DIR)/reports
    file mkdir $reports
    set summary [open $reports/$stage.summary.rpt w]
    set lines {}
    foreach {check side corner} {setup max ss hold min ff setup max ff hold min ss} {
        lappend lines [format "%s at %s: worst %.1f ps, total %.1f ps" $check $corner \
            [worst_slack -$side -corner $corner] [total_negative_slack -$side -corner $corner]]
    }
    foreach clock {core_clk fab_clk} {
        dict for {corner figures} [report_tree_spread $clock] {
            lappend lines [format "%s at %s: insertion %.1f ps, skew %.1f ps" $clock $corner {*}$figures]
        }
    }
    lassign [report_vt_share] total share
    lappend lines [format "cells %d, SLVT %.1f%%" $total $share]
    lappend lines {*}[endpoint_classes $reports/$stage.ends.rpt]
    lappend lines {*}$extra
    lappend lines [format "runtime %d s" [expr {[clock seconds] - $started}]]
    foreach line $lines {
        puts "$stage: $line"
        puts $summary $line
    }
    close $summary
    report_checks -corner ss -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/$stage.setup.rpt
    report_checks -corner ff -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/$stage.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.limits.rpt
    report_design_area >> $reports/$stage.limits.rpt
}

# Repair setup and hold at both corners with SLVT barred. Where setup still misses, free the SLVT
# cells that no other bar names, repair again and bar them once more. The grade's SLVT_CAP_PCT, below
# the specification's 28%, bounds the SLVT share: 0 keeps SLVT barred, and a repair that leaves more
# ends the run.
proc repair_with_slvt {args} {
    set cap $::env(SLVT_CAP_PCT)
    if {$cap < 0 || $cap >= 28} {
        error "repair: SLVT_CAP_PCT is $cap, not from 0 to under 28"
    }
    repair_timing -setup -hold {*}$args
    if {$cap > 0 && [worst_slack -max -corner ss] < 0} {
        set freed {}
        foreach cell [get_lib_cells */*_ASAP7_75t_SL] {
            set name [get_name $cell]
            if {![regexp {x1p|xp|^DFFHQ|^DFFLQ|^DFFASRHQN|^DHL|^DLL|^SDFL|^ICG} $name]} {
                lappend freed $cell
            }
        }
        puts "repair: setup still misses, SLVT freed for [llength $freed] cells"
        unset_dont_use $freed
        repair_timing -setup -hold {*}$args
        set_dont_use $freed
    }
    lassign [report_vt_share] total share
    if {$share > $cap} {
        error [format "repair: SLVT holds %.1f%% of the cells, over the cap of %s%%" $share $cap]
    }
}

# Sort the failing setup ends at SS into classes, by the worst path to each: crossings between the
# clocks, port paths, SRAM paths, the metric loop (from a penalty, metric or valid register into a
# metric, valid, leaf state or stage pointer register, by the captured register), the leaf units' own
# datapath (from other leaf state into leaf state), the control unit's fan-out, and the rest. Write a
# line for each end and a table of count, worst and total slack by class; return the table's lines.
proc register_group {name} {
    if {[regexp {^u_leaf_array\.g_path\[\d+\]\.u_leaf\.(pen0|pen1)_q\[\d+\]} $name]} {
        return penalty
    } elseif {[regexp {^u_leaf_array\.g_path\[\d+\]\.u_leaf\.(l16|l8|l4|l2|bits|sum_a)_q\[\d+\]} $name]} {
        return state
    } elseif {[regexp {^u_trellis\.metric\[\d+\]} $name]} {
        return metric
    } elseif {[regexp {^u_trellis\.valid\[\d+\]} $name]} {
        return valid
    } elseif {[regexp {^u_banks\.g_set\[\d+\]\.g_path\[\d+\]\.value_q\[\d+\]} $name]} {
        return pointer
    } elseif {[regexp {^u_control\.} $name]} {
        return control
    }
    return ""
}

proc endpoint_classes {file} {
    set classes {loop_metric loop_valid loop_state loop_pointer leaf_datapath control_fanout sram port crossing other}
    set table {}
    foreach class $classes {
        dict set table $class {0 0.0 0.0}
    }
    set ends [find_timing_paths -path_delay max -corner ss -slack_max 0 -group_path_count 1000000 \
        -endpoint_path_count 1 -sort_by_slack]
    set out [open $file w]
    puts $out "# Failing setup ends at SS, worst first: class, slack ps, start, end"
    foreach end $ends {
        set slack [get_property $end slack]
        set start [get_property $end startpoint]
        set stop [get_property $end endpoint]
        set start_name [get_full_name $start]
        set stop_name [get_full_name $stop]
        set start_clock [get_property $end startpoint_clock]
        set stop_clock [get_property $end endpoint_clock]
        set start_cell [expr {[get_property $start is_port] ? "" : [get_cells -of_objects $start]}]
        set stop_cell [expr {[get_property $stop is_port] ? "" : [get_cells -of_objects $stop]}]
        if {$start_clock ne "" && $stop_clock ne "" && [get_name $start_clock] ne [get_name $stop_clock]} {
            set class crossing
        } elseif {$start_cell eq "" || $stop_cell eq ""} {
            set class port
        } elseif {[get_property $start_cell is_memory] || [get_property $start_cell is_macro] ||
                  [get_property $stop_cell is_memory] || [get_property $stop_cell is_macro]} {
            set class sram
        } else {
            set from [register_group [get_full_name $start_cell]]
            set to [register_group [get_full_name $stop_cell]]
            if {$to eq "penalty"} {
                set to state
            }
            if {$from in {penalty metric valid} && $to in {metric valid state pointer}} {
                set class loop_$to
            } elseif {$from eq "state" && $to eq "state"} {
                set class leaf_datapath
            } elseif {$from eq "control"} {
                set class control_fanout
            } else {
                set class other
            }
        }
        lassign [dict get $table $class] count worst total
        dict set table $class [list [expr {$count + 1}] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
        puts $out [format "%-14s %8.1f  %s  %s" $class $slack $start_name $stop_name]
    }
    close $out
    set lines {}
    foreach class $classes {
        lassign [dict get $table $class] count worst total
        lappend lines [format "class %-14s %5d ends, worst %7.1f ps, total %9.1f ps" $class $count $worst $total]
    }
    return $lines
}
