# Floorplan of giau_pacd_s2, the two-survivor derivative (32 paths)
#
# The plan and its reasons are in the specification's section on the derivative's floorplan. In short:
# the 32 leaf units and the trellis unit are 72% of the cells and every survivor select crosses the
# whole leaf array in the metric loop, so the plan keeps a free cross at the die centre for them: the
# eight banks stand as four facing pairs in the corners, with the tree lanes in each pair's channel,
# the decision SRAMs at the east end of both rows beside the egress pins, and the ingress SRAMs at the
# middle of the west edge beside the ingress pins. The south edge between the pairs takes the clock
# entry at its centre, the AHB slave and the other south pins.

source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/scan.tcl
set build $::env(BUILD_DIR)
read_verilog $build/1_synth.v
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

# Sum the cells as they will be after the scan swap, and the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline, fixed at RTL freeze: the 1.6:1 die whose core the frozen netlist's cells with scan and its
# macros filled to 63.0%. Before the freeze the outline followed the netlist: the core height was the
# least whole number of 0.27 um rows that reached (cells + macros) / 0.63, with a 2.16 um margin all
# round, and the die width the multiple of 0.432 um, the common step of sites and M5 tracks, nearest to
# 1.6 times the die height. For the frozen netlist (17,208 um2 of cells with scan, 14,029 um2 of
# macros) that gave the figures below, which no longer move with the netlist.
set margin 2.16
set die_width 287.280
set die_height 179.550
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set core_left $margin
set core_bottom $margin
set core_right [format %.3f [expr {$margin + $core_width}]]
set core_top [format %.3f [expr {$margin + $core_height}]]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [format %.3f $die_width] [format %.3f $die_height]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: cells %.0f um2 with scan, macros %.0f um2" $cell_area $macro_area]
puts [format "floorplan: die %.3f x %.3f um (%.0f um2, %.4f:1), core %.3f x %.3f um (%.0f um2), %.1f%% used" \
    $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}] \
    $core_width $core_height [expr {$core_width * $core_height}] \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Find the SRAMs by master, in the order of their instance names
proc macros_of {master_name count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != $count} {
        error "floorplan: [llength $found] $master_name instances, expected $count"
    }
    return [lsort -dictionary $found]
}
set banks [macros_of fakeram7_64x256 8]
set decisions [macros_of fakeram_256x64 2]
set ingress [macros_of fakeram7_64x28 2]

# Snap a coordinate down to the column grid
proc column {x} {
    expr {floor($x / 0.432 + 1e-6) * 0.432}
}

# Bank pairs in the four corners: each a mirrored bank with its pins east, a channel of tree lanes,
# bank-port registers and hold buffers, and a bank with its pins west. The west pairs stand against
# the west core edge; the east pairs end a gap short of the decision SRAMs at the east core edge.
set halo 2.16
set bank_width 33.25
set bank_height 46.8
set decision_width 16.72
set decision_height 42.0
set channel 19.872
set decision_gap 10.8
set pair_width [expr {2 * $bank_width + $channel}]
set decision_x [column [expr {$core_right - $decision_width}]]
set east_pair_x [column [expr {$decision_x - $decision_gap - $pair_width}]]
set west_pair_x [expr {ceil($core_left / 0.432) * 0.432}]
set gap_west [expr {$west_pair_x + $pair_width}]
set gap_east $east_pair_x
set south_y $core_bottom
set north_y [expr {floor(($core_top - $bank_height) / 0.048) * 0.048}]
puts [format "floorplan: centre cross %.1f um wide between the pairs, middle band %.1f um high" \
    [expr {$gap_east - $gap_west}] [expr {$north_y - $south_y - $bank_height}]]

foreach {y pairs} [list $north_y {0 1 2 3} $south_y {4 5 6 7}] {
    foreach {west east} $pairs pair_x [list $west_pair_x $east_pair_x] {
        place_macro -macro_name [lindex $banks $west] -location [list $pair_x $y] -orientation MY
        set east_x [expr {ceil(($pair_x + $bank_width + $channel) / 0.432) * 0.432}]
        place_macro -macro_name [lindex $banks $east] -location [list $east_x $y] -orientation R0
    }
}

# Decision SRAMs at the east end of both rows, pins west toward the traceback
place_macro -macro_name [lindex $decisions 0] -location [list $decision_x [expr {floor(($core_top - $decision_height) / 0.048) * 0.048}]] -orientation R0
place_macro -macro_name [lindex $decisions 1] -location [list $decision_x $core_bottom] -orientation R0

# Ingress SRAMs at the middle of the west edge, one above the other, pins east
set ingress_height 6.0
set middle [expr {$die_height / 2}]
set upper_y [expr {ceil(($middle + $halo) / 0.048) * 0.048}]
set lower_y [expr {floor(($middle - $halo - $ingress_height) / 0.048) * 0.048}]
place_macro -macro_name [lindex $ingress 0] -location [list $core_left $upper_y] -orientation MY
place_macro -macro_name [lindex $ingress 1] -location [list $core_left $lower_y] -orientation MY
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Cut the rows around the macros and place taps
tapcell -distance 25 -halo_width_x $halo -halo_width_y $halo \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R
set tap_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_R"} {
        set tap_area [expr {$tap_area + 0.108 * 0.27}]
    }
}
puts [format "floorplan: %.1f%% used with taps" [expr {100 * ($cell_area + $macro_area + $tap_area) / ($core_width * $core_height)}]]

# Pins: ingress west beside the ingress SRAMs and egress east beside the traceback, both in bit order,
# core_clk at the centre of the south edge and the rest in the south gap, each where the pin placer set
# it for run 12e. The pin map holds them, so that a rebuild keeps them.
source [file dirname [info script]]/pin_map_s2.tcl
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "floorplan: the pin map places no pin for [join $unplaced {, }]"
}

# Power grid
source [file dirname [info script]]/pdn.tcl

# Scan flops and clock gate enables
swap_scan_flops

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
puts "floorplan: wrote $build/2_floorplan.odb"
