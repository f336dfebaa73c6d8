# Functional ECO on the released layout

source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/measures.tcl
set started [clock seconds]
set build $::env(BUILD_DIR)
set base $::env(ECO_BASE_DIR)
read_db $base/6_final.odb
set ::flow_scan_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M2-M7
set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]

# Note every cell of the released layout with its place and status
set released [dict create]
foreach inst [$block getInsts] {
    dict set released [$inst getName] [list {*}[$inst getLocation] [$inst getPlacementStatus]]
}
puts "eco: [dict size $released] cells in the released layout"

# Take the patched netlist. The cells and wires that still serve stay, and the new cells are put
# near their connections, not yet on legal sites.
global_route -start_incremental
source $::env(ECO_NETLIST_SCRIPT)
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]]} {
        lappend added $inst
    }
}
# List the released cells that the new netlist no longer needs; only logic gates may go
set removed {}
dict for {name place} $released {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed $name
    }
}
foreach name $removed {
    if {[regexp {^(clk|clknet|hold|input|output|FILLER|TAP)} $name] || [string match {*$_*} $name]} {
        error "eco: update_netlist removed $name, which is no logic gate"
    }
    puts "eco: removed $name, whose function the new cells take over"
}
puts "eco: [llength $added] new cells, [llength $removed] removed"

# Find the clock buffers and scan flops of the released layout
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|CKINV|INV|HB)} [[$driver getMaster] getName]]} {
            return [expr {$driver eq "" ? "" : [$driver getName]}]
        }
        set net [[$driver findITerm A] getNet]
    }
    error "eco: the clock net [$net getName] has no root within 64 buffers"
}
# Follow a clock net through buffers and clock gates to its port
proc clock_port {net} {
    set block [ord::get_db_block]
    for {set depth 0} {$depth < 16} {incr depth} {
        set root [clock_root $net]
        if {[$block findBTerm $root] ne "NULL"} {
            return $root
        }
        set gate [$block findInst $root]
        if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
            error "eco: the clock net [$net getName] starts at $root, which is no port or clock gate"
        }
        set net [[$gate findITerm CLK] getNet]
    }
    error "eco: the clock net [$net getName] passes more than 16 clock gates"
}

set leaves [dict create]
set scan_flops {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] >= 0} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        lappend scan_flops $inst
    }
    if {[string match SDFH* $master]} {
        set net [[$inst findITerm CLK] getNet]
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver ne "" && [regexp {^(BUF|CKINV|INV|ICG)} [[$driver getMaster] getName]]} {
            dict set leaves [$net getName] [list $driver [clock_root $net]]
        }
    }
}
puts "eco: [dict size $leaves] leaf nets and [llength $scan_flops] scan flops in the released layout"

# Clock each new flop from the nearest leaf of its own tree, and take the nearest scan enable
foreach inst $added {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [$inst findITerm CLK]
    set root [clock_root [$clock getNet]]
    set best ""
    set best_distance 0
    dict for {name leaf} $leaves {
        lassign $leaf driver leaf_root
        if {$leaf_root ne $root} {
            continue
        }
        set length [distance [centre $inst] [centre $driver]]
        if {$best eq "" || $length < $best_distance} {
            set best $name
            set best_distance $length
        }
    }
    if {$best eq ""} {
        error "eco: no leaf of the tree from $root for [$inst getName]"
    }
    $clock disconnect
    $clock connect [$block findNet $best]
    set enable [$inst findITerm SE]
    set port [clock_port [$clock getNet]]
    set nearest ""
    foreach {length flop} [lsort -integer -index 0 -stride 2 [concat {*}[lmap flop $scan_flops {
            list [distance [centre $inst] [centre $flop]] $flop}]]] {
        if {[clock_port [[$flop findITerm CLK] getNet]] eq $port} {
            set nearest $flop
            break
        }
    }
    if {$nearest eq ""} {
        error "eco: no released scan flop on $port for [$inst getName]"
    }
    $enable disconnect
    $enable connect [[$nearest findITerm SE] getNet]
    puts [format "eco: %s clocked by %s from %s, %.1f um to its buffer, scan enable of %s" [$inst getName] $best $root \
        [expr {$best_distance / 1000.0}] [$nearest getName]]
}

# Give the new cells twice the drive, and the new logic gates LVT. They land on released paths whose
# slack was spent without them, and a new flop can drive a chain neighbour and logic far apart, which
# took an x1 flop's output to 0.40 ns of slew against the limit of 0.32 ns.
set swapped 0
foreach inst $added {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(.*)x1(_ASAP7_75t_)(R|L|SL)$} $master_name -> base suffix vt]} {
        continue
    }
    set flavour [expr {[string match SDFH* $master_name] ? $vt : "L"}]
    set twin [[ord::get_db] findMaster ${base}x2$suffix$flavour]
    if {$twin eq "NULL"} {
        set twin [[ord::get_db] findMaster ${base}x1$suffix$flavour]
    }
    if {$twin ne "NULL" && [$twin getName] ne $master_name} {
        $inst swapMaster $twin
        incr swapped
    }
}
puts "eco: $swapped new cells given more drive or LVT"

# Place new cells on free sites near where they stand, with every other cell locked. The fillers
# around them are cleared first, and those that no new cell covers go back under their own names.
proc place_new_cells {cells} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst $cells {
        lappend boxes [centre $inst]
    }
    set cleared {}
    set reach 3000
    foreach other [$block getInsts] {
        set master [$other getMaster]
        if {![string match FILLER* [$master getName]]} {
            continue
        }
        lassign [centre $other] ox oy
        foreach place $boxes {
            lassign $place x y
            if {abs($ox - $x) < $reach && abs($oy - $y) < 600} {
                lappend cleared [list [$other getName] [$master getName] {*}[$other getLocation] [$other getOrient]]
                odb::dbInst_destroy $other
                break
            }
        }
    }
    set statuses [dict create]
    foreach inst [$block getInsts] {
        if {[lsearch -exact $cells $inst] < 0} {
            dict set statuses [$inst getName] [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {name status} $statuses {
        [$block findInst $name] setPlacementStatus $status
    }
    set restored 0
    foreach filler $cleared {
        lassign $filler name master_name x y orient
        set master [[ord::get_db] findMaster $master_name]
        set right [expr {$x + [$master getWidth]}]
        set top [expr {$y + [$master getHeight]}]
        set covered 0
        foreach inst $cells {
            set box [$inst getBBox]
            if {[$box xMin] < $right && [$box xMax] > $x && [$box yMin] < $top && [$box yMax] > $y} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            $inst setSourceType DIST
            incr restored
        }
    }
    puts "eco: [llength $cells] cells placed, [expr {[llength $cleared] - $restored}] of [llength $cleared] fillers around them taken out"
}

place_new_cells $added
foreach inst $added {
    puts [format "eco: placed %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        {*}[lmap value [centre $inst] {expr {$value / 1000.0}}]]
}

# Check that no released cell moved
proc check_released {released} {
    set block [ord::get_db_block]
    set moved 0
    dict for {name place} $released {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            if {![string match FILLER* $name] && [lsearch -exact $::removed $name] < 0} {
                error "eco: released cell $name is gone"
            }
        } elseif {[lrange $place 0 1] ne [$inst getLocation]} {
            incr moved
            puts "eco: $name moved from [lrange $place 0 1] to [$inst getLocation]"
        }
    }
    if {$moved > 0} {
        error "eco: $moved released cells moved"
    }
}
check_released $released

# Route the nets of the new and rewired pins
set touched {}
foreach inst $added {
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $touched $net] < 0} {
            lappend touched $net
        }
    }
}
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $touched] nets of new cells to route"
global_route -end_incremental

# Repair the hold misses with every released cell locked, and place the buffers that the repair adds.
# A margin just under zero keeps the repair from padding released paths that meet hold narrowly.
estimate_parasitics -global_routing
report_checks -corner ff -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/6_final.eco_hold.rpt
set statuses [dict create]
foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
global_route -start_incremental
repair_timing -hold -hold_margin -0.01
dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
}
set buffers {}
foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]] && [lsearch -exact $added $inst] < 0 && ![string match FILLER* [[$inst getMaster] getName]]} {
        lappend buffers $inst
    }
}
if {[llength $buffers] > 0} {
    place_new_cells $buffers
    lappend added {*}$buffers
}
check_released $released
global_route -end_incremental
puts "eco: [llength $buffers] hold buffers"
set_thread_count 8
detailed_route -output_drc $reports/6_final.eco_route.drc.rpt -verbose 1

# Fill the rows again
set fillers {}
foreach vt {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
drt::check_drc -output_file $reports/6_final.drc.rpt

# Final database, DEF and netlist of the ECO
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $build/6_final.v
write_sdc $build/6_final.sdc
puts "eco: wrote $build/6_final.odb"

# Reports on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage 6_final $started [list "router violations [detailed_route_num_drvs]" "new cells [llength $added]"]
