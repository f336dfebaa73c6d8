# Clock tree of giau_pacd

source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/measures.tcl
set started [clock seconds]
set build $::env(BUILD_DIR)
read_db $build/3_place.odb
set_routing_layers -signal M2-M7 -clock M2-M7
set ::flow_scan_free 1
read_sdc $::env(SDC_FUNC)
set block [ord::get_db_block]

# Price clock wires as M5, on which the trunks run, in place of the platform's mean of all layers
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Find the cell that drives a net
proc net_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getInst]
        }
    }
    return ""
}

# Find the clock gate on an SRAM's clock net. The kit's LEF gives the gate's pins no direction.
proc sram_gate {net} {
    foreach pin [$net getITerms] {
        if {[[$pin getMTerm] getName] eq "GCLK"} {
            return [$pin getInst]
        }
    }
    return ""
}

# Take the SRAM clock gates off their nets. The tree builder would put them on a macro tree of their
# own, clocked far earlier than the flops.
set sram_sources {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set gate [sram_gate [[$inst findITerm clk] getNet]]
        if {$gate eq ""} {
            error "cts: the clock pin of [$inst getName] has no clock gate of its own"
        }
        set pin [$gate findITerm CLK]
        dict set sram_sources [$inst getName] [[$pin getNet] getName]
        $pin disconnect
    }
}

# Build the trees from LVT buffers, or from SLVT where CLOCK_TREE_VT asks for them: the derivative's
# larger die puts its far corners about 30 um further from the clock entry
set tree_vt [expr {[info exists ::env(CLOCK_TREE_VT)] ? $::env(CLOCK_TREE_VT) : "L"}]
set tree_buffers [lmap size {4 6f 8 12f} { format BUFx%s_ASAP7_75t_%s $size $tree_vt }]
if {$tree_vt ne "L"} {
    unset_dont_use $tree_buffers
}
clock_tree_synthesis -buf_list $tree_buffers -root_buf [lindex $tree_buffers end] -max_skew 30 -no_inverters

# Find the buffers below a net that drive register clock pins
proc leaf_buffers {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {![$pin isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            lappend pending $output
            foreach load [$output getITerms] {
                if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
                    lappend leaves $inst
                    break
                }
            }
        }
    }
    return $leaves
}

# Make each SRAM's clock gate its leaf driver, fed from the net above the leaf level whose driver
# stands nearest, so that the SRAM sits as deep in the tree as the flops around it. A strong LVT gate
# takes the long wire and the SRAM's 25 fF clock pin.
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
dict for {name source} $sram_sources {
    set sram [$block findInst $name]
    set pin [$sram findITerm clk]
    set gate [sram_gate [$pin getNet]]
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set feed ""
    set best 1e18
    foreach leaf [leaf_buffers [$block findNet $source]] {
        set net [[$leaf findITerm A] getNet]
        lassign [[net_driver $net] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} {
            set best $distance
            set feed $net
        }
    }
    if {$feed eq ""} {
        error "cts: no leaf buffer below $source for $name"
    }
    $gate swapMaster $gate_master
    [$gate findITerm CLK] connect $feed
    [$pin getNet] setSigType CLOCK

    # Stand the gate just outside the keep-out, in front of the pin
    set offset [expr {round(3.0 * $dbu)}]
    if {[$sram getOrient] eq "MY"} {
        set x [expr {$pin_x + $offset}]
    } else {
        set x [expr {$pin_x - $offset - [$gate_master getWidth]}]
    }
    $gate setLocation $x $pin_y
    $gate setPlacementStatus PLACED
    puts [format "cts: %s on its gate %s, fed from %s %.1f um away" $name [$gate getName] [$feed getName] [expr {double($best) / $dbu}]]
}
global_connect
detailed_placement
estimate_parasitics -placement

# Return the late arrival of the rising clock edge at a pin at SS, in ps
proc late_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene ss -digits 2 $pin]
    if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "cts: no clock arrival at [get_full_name $pin]"
    }
    return $late
}

# Return {net driver_pin x y} for every buffered net below a clock net
proc tree_nets {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {![$pin isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            lappend pending $output
            lassign [$inst getLocation] x y
            lappend found [list $output "[$inst getName]/Y" $x $y]
        }
    }
    return $found
}

# Move each SRAM gate to the tree net whose arrival, plus the gate's delay and its input wire, lands
# the SRAM clock pin at the median arrival of the flops. The delay is fitted to the first hookup.
set_propagated_clock [all_clocks]
set flop_arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    set cell [get_property $pin instance]
    if {![get_property $cell is_clock_gate] && ![get_property $cell is_memory] && ![get_property $cell is_macro]} {
        lappend flop_arrivals [late_arrival $pin]
    }
}
set flop_arrivals [lsort -real $flop_arrivals]
set target [lindex $flop_arrivals [expr {[llength $flop_arrivals] / 2}]]
set fit {}
dict for {name source} $sram_sources {
    set pin [[$block findInst $name] findITerm clk]
    set gate [sram_gate [$pin getNet]]
    set feed [[$gate findITerm CLK] getNet]
    set driver [net_driver $feed]
    lassign [$driver getLocation] x y
    lassign [$gate getLocation] gate_x gate_y
    set distance [expr {double(abs($x - $gate_x) + abs($y - $gate_y)) / $dbu}]
    set feed_arrival [late_arrival [get_pins "[$driver getName]/Y"]]
    set sram_arrival [late_arrival [get_pins "[string map {\\ {}} $name]/clk"]]
    lappend fit [list $distance [expr {$sram_arrival - $feed_arrival}]]
}
set count [llength $fit]
set sum_d 0.0; set sum_r 0.0; set sum_dd 0.0; set sum_dr 0.0
foreach point $fit {
    lassign $point d r
    set sum_d [expr {$sum_d + $d}]; set sum_r [expr {$sum_r + $r}]
    set sum_dd [expr {$sum_dd + $d * $d}]; set sum_dr [expr {$sum_dr + $d * $r}]
}
set slope [expr {max(0.0, ($count * $sum_dr - $sum_d * $sum_r) / max(1e-9, $count * $sum_dd - $sum_d * $sum_d))}]
set intercept [expr {($sum_r - $slope * $sum_d) / $count}]
puts [format "cts: flop median arrival %.1f ps at SS; SRAM gate and wire %.1f ps + %.3f ps/um" $target $intercept $slope]
dict for {name source} $sram_sources {
    set pin [[$block findInst $name] findITerm clk]
    set gate [sram_gate [$pin getNet]]
    lassign [$gate getLocation] gate_x gate_y
    set best ""
    set best_error 1e18
    foreach candidate [tree_nets [$block findNet $source]] {
        lassign $candidate net driver_pin x y
        set distance [expr {double(abs($x - $gate_x) + abs($y - $gate_y)) / $dbu}]
        if {$distance > 150.0} {
            continue
        }
        set estimate [expr {[late_arrival [get_pins $driver_pin]] + $intercept + $slope * $distance}]
        set miss [expr {abs($estimate - $target)}]
        if {$miss < $best_error} {
            set best_error $miss
            set best [list $net $estimate $distance]
        }
    }
    if {$best eq ""} {
        error "cts: no tree net within 150 um of the gate of $name"
    }
    lassign $best net estimate distance
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $net
    puts [format "cts: %s moved to %s %.1f um away, expected at %.1f ps" $name [$net getName] $distance $estimate]
}
estimate_parasitics -placement
repair_clock_tree -max_skew 30
if {$tree_vt ne "L"} {
    set_dont_use $tree_buffers
}

# Time ports against the tree's mean arrival from here on
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners, with SLVT only where the other cells fall short
repair_with_slvt -hold_margin 5
detailed_placement
check_placement -verbose

write_db $build/4_cts.odb
write_def $build/4_cts.def
puts "cts: wrote $build/4_cts.odb"

# Reports
estimate_parasitics -placement
report_stage 4_cts $started
