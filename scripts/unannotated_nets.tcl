# Unannotated nets at SS

set ::env(REPORT_CORNER) SS
if {![info exists ::env(REPORT_SPEF)] || $::env(REPORT_SPEF) eq ""} {
    error "unannotated nets: no SPEF given, so there is nothing to check the nets against"
}
source [file dirname [info script]]/report_design.tcl

# Silence the missing common period of core_clk and fab_clk, which are asynchronous
suppress_message STA 1010
set report_file [expr {[info exists ::env(UNANNOTATED_REPORT)] ? $::env(UNANNOTATED_REPORT) : "build/reports/unannotated_nets.rpt"}]
file mkdir [file dirname $report_file]

# Time the routed design with its extracted parasitics
set parasitics [read_constraints $sdc_file $spef_file 1]
set period [sta::time_sta_ui [sta::Clock_period [sta::find_clock core_clk]]]
set lines [list "Unannotated nets at SS" "" [format "%-12s %s" design [project_path $def_file]] \
    [format "%-12s %s" parasitics $parasitics] \
    [format "%-12s functional, %s, core_clk %.1f ps" constraints [project_path $sdc_file] $period]]
puts "unannotated nets: [dict size $::unannotated] drivers to classify"

# Return the pin of a driver that report_parasitic_annotation names, a cell pin or an input port
proc driver_pin {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
        return $pin
    }
    return [sta::get_port_pin [get_ports $name]]
}

# Return the worst arrival of a pin in ps, or an empty string where no arrival is defined
proc worst_arrival {pin} {
    set worst ""
    foreach property {arrival_max_rise arrival_max_fall} {
        set arrival [get_property $pin $property]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6 && ($worst eq "" || $arrival > $worst)} {
            set worst $arrival
        }
    }
    return $worst
}

# Return the class of an unannotated driver from its cell, its net's loads and the nets it feeds
proc driver_class {pin is_port master loads} {
    set value [sta::pin_sim_logic_value $pin]
    if {$value in {0 1}} {
        return constant
    }
    if {[sta::is_clock $pin]} {
        return clock
    }
    set names [list [get_full_name $pin]]
    foreach load $loads {
        lappend names [get_full_name $load]
    }
    foreach name $names {
        if {[regexp {^scan_(in|out|en)(\[\d+\])?$|/(SI|SE)$} $name]} {
            return scan
        }
    }
    if {[llength $loads] == 0} {
        if {$is_port} {
            return port_no_load
        }
        return [expr {$master in $::sram_masters ? "sram_no_load" : "cell_no_load"}]
    }
    foreach load $loads {
        if {[sta::Pin_is_top_level_port $load]} {
            return port_loads
        }
    }
    return [expr {$is_port ? "port_loads" : "cell_loads"}]
}

# Classes in the order of the report
set class_names {
    constant      "constant driver"
    clock         "clock net"
    scan          "scan net"
    sram_no_load  "SRAM output, no load"
    port_no_load  "input port, no load"
    cell_no_load  "cell output, no load"
    port_loads    "port net with loads"
    cell_loads    "cell net with loads"
}

# Search the whole design first, so that every driver's arrival is known before it is read
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
lappend lines [format "%-12s worst setup slack %.1f ps, worst hold slack %.1f ps" timing $setup_worst $hold_worst]

# Classify each driver and count the timing arcs that leave it
set drivers {}
foreach name [lsort -dictionary [dict keys $::unannotated]] {
    set pin [driver_pin $name]
    set is_port [sta::Pin_is_top_level_port $pin]
    set master [expr {$is_port ? "port" : [get_property [get_cells -of_objects $pin] ref_name]}]
    if {$is_port} {
        set net [get_nets -quiet $name]
        if {[llength $net] != 1 || [get_full_name [get_ports -quiet -of_objects $net]] ne $name} {
            error "unannotated nets: the port $name has no net of its own name"
        }
    } else {
        set net [get_nets -quiet -of_objects $pin]
    }
    set loads {}
    if {[llength $net] == 1} {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            lappend loads $load
        }
        foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
            lappend loads [sta::get_port_pin $port]
        }
    }
    set arcs [llength [get_timing_edges -from $pin]]
    dict set drivers $name [dict create pin $pin master $master loads [llength $loads] arcs $arcs \
        arrival [worst_arrival $pin] class [driver_class $pin $is_port $master $loads] timed {}]
}

# Look for timed paths through any of the drivers at once, then through each driver where there are
# some. A path that ends unconstrained has no required time and is not counted.
set driver_pins {}
dict for {name driver} $drivers {
    lappend driver_pins [dict get $driver pin]
}
set ends {}
if {[llength $driver_pins] > 0} {
    set ends [find_timing_paths -through $driver_pins -path_delay min_max -group_path_count 1 -endpoint_path_count 1]
}
puts "unannotated nets: [llength $ends] timed path ends through the drivers"
if {[llength $ends] > 0} {
    dict for {name driver} $drivers {
        set timed {}
        foreach end [find_timing_paths -through [dict get $driver pin] -path_delay min_max -group_path_count 1] {
            lappend timed [list [$end min_max] [get_property $end slack] [get_full_name [get_property $end endpoint]]]
        }
        dict set drivers $name timed $timed
    }
}

# Count the drivers by class
set table [list [format "%-24s %8s %8s %8s %8s" class drivers loads arcs timed]]
set total {drivers 0 loads 0 arcs 0 timed 0}
foreach {class label} $class_names {
    set counts {drivers 0 loads 0 arcs 0 timed 0}
    dict for {name driver} $drivers {
        if {[dict get $driver class] ne $class} {
            continue
        }
        dict incr counts drivers
        dict incr counts loads [dict get $driver loads]
        dict incr counts arcs [dict get $driver arcs]
        dict incr counts timed [expr {[llength [dict get $driver timed]] > 0}]
    }
    foreach key {drivers loads arcs timed} {
        dict incr total $key [dict get $counts $key]
    }
    lappend table [format "%-24s %8d %8d %8d %8d" $label {*}[dict values $counts]]
}
lappend table [format "%-24s %8d %8d %8d %8d" total {*}[dict values $total]]
lappend lines "" {*}$table

# Group the drivers by bus, with the range of their arrivals
set groups {}
dict for {name driver} $drivers {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        set key [list $bus [dict get $driver class]]
    } else {
        set key [list $name [dict get $driver class]]
        set bit ""
    }
    dict lappend groups $key [list $bit [dict get $driver arrival] [dict get $driver master]]
}
lappend lines "" [format "%-52s %6s  %-22s %-16s %s" driver count class cell "arrival, ps"]
dict for {key members} $groups {
    lassign $key bus class
    set bits {}
    set arrivals {}
    foreach member $members {
        lassign $member bit arrival master
        if {$bit ne ""} {
            lappend bits $bit
        }
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    set ranges {}
    foreach bit [lsort -integer -decreasing $bits] {
        if {[llength $ranges] > 0 && [lindex $ranges end 1] == $bit + 1} {
            lset ranges end 1 $bit
        } else {
            lappend ranges [list $bit $bit]
        }
    }
    set label $bus
    if {[llength $ranges] > 0} {
        set spans {}
        foreach range $ranges {
            lappend spans [expr {[lindex $range 0] == [lindex $range 1] ? [lindex $range 0] : [join $range :]}]
        }
        set label "$bus\[[join $spans ,]\]"
    }
    if {[llength $arrivals] == 0} {
        set arrival_text "none"
    } else {
        set arrivals [lsort -real $arrivals]
        set arrival_text [format "%.1f" [lindex $arrivals 0]]
        if {[lindex $arrivals end] > [lindex $arrivals 0]} {
            append arrival_text [format " to %.1f" [lindex $arrivals end]]
        }
    }
    lappend lines [format "%-52s %6d  %-22s %-16s %s" $label [llength $members] [dict get $class_names $class] \
        $master $arrival_text]
}

# List each driver on a timed path with its worst setup and hold slack
set timed_count 0
set failures {}
dict for {name driver} $drivers {
    set timed [dict get $driver timed]
    if {[llength $timed] == 0} {
        continue
    }
    incr timed_count
    foreach end [lsort -index 1 -real $timed] {
        lassign $end min_max slack endpoint
        lappend failures [format "  %-44s %-5s %9.1f ps to %s" $name [expr {$min_max eq "max" ? "setup" : "hold"}] $slack $endpoint]
    }
}

# Give the verdict
set checked [dict size $drivers]
lappend lines ""
if {[llength $ends] == 0} {
    lappend lines "pass  no timed path passes through any of the $checked unannotated drivers"
} else {
    lappend lines [format "FAIL  %d of the %d unannotated drivers %s" $timed_count $checked \
        [expr {$timed_count == 1 ? "lies on a timed path" : "lie on timed paths"}]] {*}$failures
    if {$timed_count == 0} {
        lappend lines "FAIL  [llength $ends] timed path ends pass through the drivers, but through none of them alone"
    }
}
lappend lines "" "A driver lies on a timed path where a path of a constrained group, setup or hold, passes" \
    "through it. Arcs counts the timing arcs that leave the drivers, and arrival is the worst arrival" \
    "at the driver. A constant driver is a tie cell or a pin held by case analysis. The functional" \
    "mode was timed at SS alone, with the SPEF above."
set passed [expr {[llength $ends] == 0}]
lappend lines "unannotated nets SS: [expr {$passed ? "pass" : "FAIL"}]"

# Write the report and leave with the verdict
set out [open $report_file w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
puts "unannotated nets SS: written to $report_file"
exit [expr {$passed ? 0 : 1}]
