# Hand-off views against the routed design

set platform $::env(PLATFORM_DIR)
set step $::env(CHECK_STEP)
set views $::env(VIEWS_DIR)
set out $::env(CHECK_OUT)
set design [expr {[info exists ::env(DESIGN_NAME)] ? $::env(DESIGN_NAME) : "giau_pacd"}]
set corner [expr {[info exists ::env(VIEW_CORNER)] ? [string tolower $::env(VIEW_CORNER)] : ""}]
file mkdir $out
suppress_message STA 1212

# Ports compared at each corner, by interface, with the clocks of their arcs
set inputs {
    s_axis_tdata[0]  core_clk
    s_axis_tdata[23] core_clk
    s_axis_tvalid    core_clk
    s_axis_tlast     core_clk
    m_axis_tready    core_clk
    ahb_hsel         fab_clk
    ahb_haddr[2]     fab_clk
    ahb_htrans[1]    fab_clk
    ahb_hwrite       fab_clk
    ahb_hsize[1]     fab_clk
    ahb_hwdata[0]    fab_clk
    ahb_hwdata[31]   fab_clk
    ahb_hready       fab_clk
    scan_en          {core_clk fab_clk}
    scan_in[0]       core_clk
    scan_in[29]      core_clk
    scan_in[30]      fab_clk
    scan_in[31]      fab_clk
}
set outputs {
    s_axis_tready    core_clk
    m_axis_tdata[0]  core_clk
    m_axis_tdata[31] core_clk
    m_axis_tvalid    core_clk
    m_axis_tlast     core_clk
    ahb_hrdata[0]    fab_clk
    ahb_hrdata[31]   fab_clk
    ahb_hreadyout    fab_clk
    ahb_hresp        fab_clk
    scan_out[0]      core_clk
    scan_out[29]     core_clk
    scan_out[30]     fab_clk
    scan_out[31]     fab_clk
}
set clock_ports {core_clk fab_clk}

# The model may be optimistic by 2 ps at most, which covers its rounding and table interpolation.
# It may be pessimistic by up to 10 ps, because the model's timer gives the AO and OA cells, whose
# arcs depend on the state of the other inputs, longer max and shorter min delays than OpenROAD
# does, which came to 7 ps on one input at SS. A pessimistic arc costs the top margin but hides no
# violation.
set optimism_allowed_ps 2.0
set pessimism_allowed_ps 10.0
set cap_allowed_ff 0.02
set cap_allowed_share 0.02

# Leave with the message as a failure
proc stop {message} {
    puts "check views [expr {$::step eq "abstract" ? "abstract" : $::corner}]: FAIL, $message"
    exit 1
}

# Refuse a missing input
proc require {file} {
    if {![file isfile $file]} {
        stop "no file $file"
    }
}

# Read a file as a whole
proc read_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

# Return the bit names and directions of the design's ports, from the header of the netlist
proc netlist_ports {netlist design} {
    set text [read_text $netlist]
    set start [string first "module $design " $text]
    set end [string first "endmodule" $text $start]
    if {$start < 0 || $end < 0} {
        stop "no module $design in $netlist"
    }
    set body [string range $text $start $end]
    set ports {}
    foreach {match direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+?)\s*;} $body] {
        if {$range eq ""} {
            lappend ports $name $direction
            continue
        }
        regexp {\[(\d+):(\d+)\]} $range -> high low
        for {set bit $low} {$bit <= $high} {incr bit} {
            lappend ports "$name\[$bit\]" $direction
        }
    }
    return $ports
}

# Return the worst setup (max) or hold (min) requirement at an input against a clock, in ps, for a
# rising or falling input, measured from the clock edge at its port; empty where there is no check
proc input_requirement {port clock edge side} {
    set worst ""
    foreach end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side -group_path_count 5 -endpoint_path_count 1] {
        if {![$end is_check] || [get_name [$end target_clk]] ne $clock} {
            continue
        }
        set arrival [sta::time_sta_ui [$end data_arrival_time]]
        set latency [sta::time_sta_ui [$end target_clk_delay]]
        set margin [sta::time_sta_ui [$end margin]]
        set value [expr {$side eq "max" ? $arrival - $latency + $margin : $latency + $margin - $arrival}]
        if {$worst eq "" || $value > $worst} {
            set worst $value
        }
    }
    return $worst
}

# Return the latest (max) or earliest (min) arrival of a rising or falling output after the clock
# edge at its port, in ps; empty where no path reaches it
proc output_arrival {port clock edge side} {
    foreach end [find_timing_paths -${edge}_to [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        if {[$end is_output_delay] && [get_name [$end target_clk]] eq $clock} {
            return [sta::time_sta_ui [$end data_arrival_time]]
        }
    }
    return ""
}

# Return the largest capacitance on the net of a port, in fF
proc port_capacitance {port} {
    with_output_to_variable text [list report_net -digits 5 $port]
    if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?\n} $text -> low high]} {
        stop "could not read the capacitance of $port from report_net: [string trim $text]"
    }
    return [expr {$high eq "" ? $low : $high}]
}

# Return the shortest period of each clock at its port, in ps: the flat design's from its paths
# between registers, the model's from the minimum_period of its clock pins
proc min_periods {clock_ports} {
    set periods {}
    if {$::step eq "flat"} {
        foreach port $clock_ports {
            dict set periods $port [sta::time_sta_ui [sta::find_clk_min_period [get_clocks $port] 0]]
        }
        return $periods
    }
    with_output_to_variable text [list report_check_types -min_period -verbose -digits 4 -max_count [llength $clock_ports]]
    foreach {match port value} [regexp -all -inline {Pin: u_model/(\S+)\s+[-0-9.]+\s+period\s+-([0-9.]+)\s+min period} $text] {
        dict set periods $port $value
    }
    foreach port $clock_ports {
        if {![dict exists $periods $port]} {
            dict set periods $port ""
        }
    }
    return $periods
}

# Measure every compared arc, as {kind port clock edge value} with an empty value where it is missing
proc measure {inputs outputs clock_ports} {
    foreach {port clocks} $inputs {
        foreach clock $clocks {
            set_input_delay 0 -clock $clock [get_ports $port]
            foreach side {max min} kind {setup hold} {
                foreach edge {rise fall} {
                    lappend rows [list $kind $port $clock $edge [input_requirement $port $clock $edge $side]]
                }
            }
            unset_input_delay -clock $clock [get_ports $port]
        }
        lappend rows [list capacitance $port - - [port_capacitance $port]]
    }
    foreach {port clock} $outputs {
        set_output_delay 0 -clock $clock [get_ports $port]
        foreach side {max min} kind {output_max output_min} {
            foreach edge {rise fall} {
                lappend rows [list $kind $port $clock $edge [output_arrival $port $clock $edge $side]]
            }
        }
    }
    dict for {port period} [min_periods $clock_ports] {
        lappend rows [list min_period $port $port rise $period]
        lappend rows [list capacitance $port - - [port_capacitance $port]]
    }
    return $rows
}

set_cmd_units -time ps -capacitance fF
set netlist $views/$design.v
set lef [expr {[info exists ::env(CHECK_LEF)] && $::env(CHECK_LEF) ne "" ? $::env(CHECK_LEF) : "$views/$design.lef"}]
require $netlist
require $lef

if {$step eq "abstract"} {
    # Read the routed layout, then the abstract as a master beside it
    set def_file $::env(CHECK_DEF)
    require $def_file
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro {fakeram7_64x256 fakeram_256x64 fakeram7_64x28} {
        read_lef $platform/lef/$macro.lef
    }
    read_def $def_file
    set block [ord::get_db_block]
    set die [$block getDieArea]
    if {[catch {read_lef $lef} message]} {
        stop "could not read $lef: $message"
    }
    set master ""
    foreach library [[ord::get_db] getLibs] {
        set found [$library findMaster $design]
        if {$found ne "NULL" && $found ne ""} {
            set master $found
        }
    }
    if {$master eq ""} {
        stop "$lef has no macro $design"
    }
    set problems {}
    set checked 0
    set microns [$block getDbUnitsPerMicron]

    # Outline
    if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
        lappend problems [format "outline %g by %g um, the die %g by %g um" [expr {[$master getWidth] / double($microns)}] \
            [expr {[$master getHeight] / double($microns)}] [expr {[$die dx] / double($microns)}] [expr {[$die dy] / double($microns)}]]
    }

    # Signal pins: direction, layer and shape as in the layout, on the die edge
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        incr checked
        set mterm [$master findMTerm $name]
        if {$mterm eq "NULL" || $mterm eq ""} {
            lappend problems "no pin $name"
            continue
        }
        if {[$mterm getIoType] ne [$bterm getIoType]} {
            lappend problems "$name is [$mterm getIoType] in the abstract, [$bterm getIoType] in the layout"
        }
        set layout_shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend layout_shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] - [$die xMin]}] \
                    [expr {[$box yMin] - [$die yMin]}] [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
            }
        }
        set abstract_shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend abstract_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {[lsort $layout_shapes] ne [lsort $abstract_shapes]} {
            lappend problems "$name has {$abstract_shapes} in the abstract, {$layout_shapes} in the layout (DBU)"
        }
        foreach shape $abstract_shapes {
            lassign $shape layer x0 y0 x1 y1
            if {$x0 != 0 && $y0 != 0 && $x1 != [$master getWidth] && $y1 != [$master getHeight]} {
                lappend problems "$name on $layer at ($x0 $y0 $x1 $y1) DBU is off the die edge"
            }
        }
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND} && [$block findBTerm [$mterm getName]] eq "NULL"} {
            lappend problems "pin [$mterm getName] is not in the layout"
        }
    }

    # Supply pins on M8 and M9
    foreach {name type} {VDD POWER VSS GROUND} {
        set mterm [$master findMTerm $name]
        if {$mterm eq "NULL" || $mterm eq ""} {
            lappend problems "no supply pin $name"
            continue
        }
        if {[$mterm getSigType] ne $type} {
            lappend problems "$name is [$mterm getSigType], not $type"
        }
        set layers {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                dict incr layers [[$box getTechLayer] getName]
            }
        }
        foreach layer {M8 M9} {
            if {![dict exists $layers $layer]} {
                lappend problems "$name has no shape on $layer"
            }
        }
    }

    # Blockages over the whole die on M1 to M7, none on M8 and M9
    set blocked {}
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        if {$layer in {M8 M9}} {
            lappend problems "blockage on $layer at ([$box xMin] [$box yMin] [$box xMax] [$box yMax]) DBU over the supply pins"
        }
        if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
            dict set blocked $layer 1
        }
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        if {![dict exists $blocked $layer]} {
            lappend problems "$layer is not blocked over the whole die"
        }
    }

    foreach problem $problems {
        puts "FAIL  abstract: $problem"
    }
    puts "abstract: $checked signal pins, [llength $problems] problems"
    puts "check views abstract: [expr {[llength $problems] ? "FAIL" : "pass"}]"
    exit [expr {[llength $problems] ? 1 : 0}]
}

if {$corner ni {ss ff}} {
    stop "VIEW_CORNER is '$corner', not ss or ff"
}
set tag [string toupper $corner]
set flat_file $out/flat_$corner.txt
set sdc_file $out/flat_$corner.sdc

if {$step eq "flat"} {
    # Write the model's constraints without the port budgets, which the measurement sets itself, and
    # without current_design, which would not fit the model's wrapper
    set model_sdc $views/${design}_model_$corner.sdc
    set spef_file $views/${design}_$corner.spef
    require $model_sdc
    require $spef_file
    set kept {}
    foreach line [split [read_text $model_sdc] \n] {
        if {![regexp {^(set_input_delay|set_output_delay|current_design) } $line]} {
            lappend kept $line
        }
    }
    set channel [open $sdc_file w]
    puts $channel [join $kept \n]
    close $channel

    # Read the flat netlist at the corner, with its own parasitics
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro {fakeram7_64x256 fakeram_256x64 fakeram7_64x28} {
        read_lef $platform/lef/$macro.lef
    }
    foreach vt {RVT LVT SLVT} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach macro {fakeram7_64x256 fakeram_256x64 fakeram7_64x28} {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
    read_verilog $netlist
    link_design $design
    read_sdc $sdc_file
    sta::set_path_divider [lindex [exec grep -m 1 {^\*DIVIDER} $spef_file] 1]
    read_spef $spef_file
    sta::set_path_divider /

    # Refuse a SPEF that leaves a net with a load without wires. Unused SRAM outputs drive nets with
    # no load, which have no wires either, and an input port counts as a driver with loads.
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set counts {}
    set section ""
    set unwired {}
    foreach line [split $annotation \n] {
        set line [string trim $line]
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
            dict set counts $section $count
            continue
        }
        if {$line eq "" || $section eq ""} {
            continue
        }
        set pin [get_pins -quiet $line]
        if {$pin eq ""} {
            if {[get_ports -quiet $line] eq ""} {
                stop "could not find the driver $line of the parasitic annotation report"
            }
            lappend unwired $line
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$section ne "unannotated" || ($net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0)} {
            lappend unwired [get_full_name $pin]
        }
    }
    if {[dict size $counts] != 2} {
        stop "could not read the parasitic annotation report"
    }
    if {[llength $unwired]} {
        stop "the SPEF leaves [llength $unwired] driven nets without wires, such as the one of [lindex $unwired 0]"
    }
    set count [dict get $counts unannotated]
    puts "flat $corner: $count drivers without parasitics, none with a load"
    puts "flat $corner: $netlist with $spef_file and $sdc_file"

    # Measure the arcs and keep them for the model step
    set rows [measure $inputs $outputs $clock_ports]
    set channel [open $flat_file w]
    foreach row $rows {
        puts $channel [join $row \t]
    }
    foreach {name direction} [netlist_ports $netlist $design] {
        puts $channel [join [list port $name $direction - -] \t]
    }
    close $channel
    puts "flat $corner: wrote $flat_file"
    exit 0
}

if {$step ne "model"} {
    stop "CHECK_STEP is '$step', not abstract, flat or model"
}

# Read the model and wrap it in a top with the design's ports, timed by the same constraints as the
# flat design, derates included, since the model's output arcs take the derates at the top
set model_file [expr {[info exists ::env(MODEL_LIB)] ? $::env(MODEL_LIB) : "$views/${design}_$corner.lib"}]
require $model_file
require $flat_file
require $sdc_file
set flat_rows {}
set port_directions {}
foreach line [split [string trim [read_text $flat_file]] \n] {
    set row [split $line \t]
    if {[llength $row] != 5} {
        stop "unparsed line in $flat_file: $line"
    }
    if {[lindex $row 0] eq "port"} {
        dict set port_directions [lindex $row 1] [lindex $row 2]
    } else {
        dict set flat_rows [lrange $row 0 3] [lindex $row 4]
    }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $lef
if {[catch {read_liberty $model_file} message]} {
    stop "could not read $model_file: $message"
}
set model_cell [get_lib_cells -quiet */$design]
if {[llength $model_cell] != 1} {
    stop "$model_file has no cell $design"
}

# Hold the model's ports to the netlist's
set problems 0
foreach {name direction} $port_directions {
    set pin [get_lib_pins -quiet $design/$name]
    if {$pin eq ""} {
        puts "FAIL  port      $name: not in the model"
        incr problems
    } elseif {[get_property $pin direction] ne $direction} {
        puts "FAIL  port      $name: [get_property $pin direction] in the model, $direction in the netlist"
        incr problems
    }
}
foreach port $clock_ports {
    set pin [get_lib_pins -quiet $design/$port]
    if {$pin ne "" && ![get_property $pin is_clock]} {
        puts "FAIL  clock     $port: not a clock pin in the model"
        incr problems
    }
}
if {[dict size $port_directions] == 0} {
    stop "$flat_file lists no ports"
}
puts "model $corner: [dict size $port_directions] ports against $model_file"
if {$problems} {
    puts "check views $corner: FAIL, $problems ports do not match"
    exit 1
}

# Wrap the model with every port by name
set bus_directions {}
set bus_bits {}
foreach {name direction} $port_directions {
    set bit {}
    regexp {^(.*)\[(\d+)\]$} $name -> name bit
    dict set bus_directions $name $direction
    dict lappend bus_bits $name {*}$bit
}
set declarations {}
set connections {}
dict for {name direction} $bus_directions {
    set bits [dict get $bus_bits $name]
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
}
set wrapper $out/wrapper_$corner.v
set channel [open $wrapper w]
puts $channel "module ${design}_wrapper ([join [dict keys $bus_directions] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $design u_model ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design ${design}_wrapper
read_sdc $sdc_file

# Compare each arc with the flat design's
set compared 0
set failed 0
set lines {}
foreach row [measure $inputs $outputs $clock_ports] {
    lassign $row kind port clock edge model
    set key [lrange $row 0 3]
    set label [format "%-11s %-16s %-8s %-4s" $kind $port $clock $edge]
    incr compared
    if {![dict exists $flat_rows $key] || [dict get $flat_rows $key] eq ""} {
        lappend lines "FAIL  $label  flat design has no such arc"
        incr failed
        continue
    }
    set flat [dict get $flat_rows $key]
    if {$model eq ""} {
        lappend lines [format "FAIL  %s  flat %9.2f  model missing" $label $flat]
        incr failed
        continue
    }
    set difference [expr {$model - $flat}]
    if {$kind eq "capacitance"} {
        set allowed [expr {max($cap_allowed_ff, $cap_allowed_share * abs($flat))}]
        set shown [format "flat %9.4f  model %9.4f  diff %+8.4f fF, allowed %.4f" $flat $model $difference $allowed]
        set within [expr {abs($difference) <= $allowed}]
    } else {
        # An earlier output, a smaller requirement at an input or a shorter period is optimistic
        set pessimism [expr {$kind eq "output_min" ? -$difference : $difference}]
        set side [expr {$pessimism >= 0 ? "pessimistic" : "optimistic"}]
        set allowed [expr {$pessimism >= 0 ? $pessimism_allowed_ps : $optimism_allowed_ps}]
        set shown [format "flat %9.2f  model %9.2f  diff %+7.2f ps, %s, allowed %.1f" $flat $model $difference $side $allowed]
        set within [expr {abs($pessimism) <= $allowed}]
    }
    if {$within} {
        lappend lines "pass  $label  $shown"
    } else {
        lappend lines "FAIL  $label  $shown"
        incr failed
    }
}
foreach line $lines {
    puts $line
}
puts "model $corner: $compared values compared, $failed failed"
puts "check views $corner: [expr {$failed ? "FAIL" : "pass"}]"
exit [expr {$failed ? 1 : 0}]
