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

# Take the SRAM clock pins off their nets. The tree builder would put them on a macro tree of their
# own, clocked far earlier than the flops.
set sram_sources {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        dict set sram_sources [$inst getName] [[$pin getNet] getName]
        $pin disconnect
    }
}

# Build the trees from LVT buffers
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx12f_ASAP7_75t_L -max_skew 30 -no_inverters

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

# Find the cell that drives a net
proc net_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getInst]
        }
    }
    return ""
}

# Give each SRAM a leaf buffer of its own beside its clock pin, fed from the net above the leaf
# level whose driver stands nearest, so that the SRAM sits as deep in the tree as the flops around
# it. A strong buffer takes the long wire and the SRAM's 25 fF clock pin.
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set sram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set index 0
dict for {name source} $sram_sources {
    set sram [$block findInst $name]
    set pin [$sram findITerm clk]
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
    set buffer [odb::dbInst_create $block $sram_buffer "clock_sram_buffer_$index"]
    set net [odb::dbNet_create $block "clock_sram_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net

    # Stand the buffer just outside the keep-out, in front of the pin
    set offset [expr {round(3.0 * $dbu)}]
    if {[$sram getOrient] eq "MY"} {
        set x [expr {$pin_x + $offset}]
    } else {
        set x [expr {$pin_x - $offset - [$sram_buffer getWidth]}]
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s on clock_sram_buffer_%d, fed from %s %.1f um away" $name $index [$feed getName] [expr {double($best) / $dbu}]]
    incr index
}
global_connect
detailed_placement
estimate_parasitics -placement
repair_clock_tree -max_skew 30

# Time ports against the tree's mean arrival from here on
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners, with SLVT only where the other cells fall short
repair_with_slvt 28 -hold_margin 5
detailed_placement
check_placement -verbose

write_db $build/4_cts.odb
write_def $build/4_cts.def
puts "cts: wrote $build/4_cts.odb"

# Reports
estimate_parasitics -placement
report_stage 4_cts $started
