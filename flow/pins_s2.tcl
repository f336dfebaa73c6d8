# Pins of giau_pacd_s2, sourced by floorplan_s2.tcl with its outline and bank pairs in place
#
# Ingress on the west edge and egress on the east edge, each in the middle band between the bank rows
# and in bit order; core_clk at the centre of the south edge, and the AHB, fab_clk, resets and scan
# ports on the south edge between the two south bank pairs. M5 carries the south pins and M4 the side
# pins, as in giau_pacd.

set band_bottom [expr {$core_bottom + $bank_height + $halo}]
set band_top [expr {$north_y - $halo}]
set ingress_ports {}
set egress_ports {}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend ingress_ports "s_axis_tdata\[$bit\]"
    lappend egress_ports "m_axis_tdata\[$bit\]"
}
lappend ingress_ports s_axis_tlast s_axis_tvalid s_axis_tready
lappend egress_ports m_axis_tlast m_axis_tvalid m_axis_tready
set_io_pin_constraint -pin_names $ingress_ports -region left:$band_bottom-$band_top
set_io_pin_constraint -pin_names $ingress_ports -group -order
set_io_pin_constraint -pin_names $egress_ports -region right:$band_bottom-$band_top
set_io_pin_constraint -pin_names $egress_ports -group -order

# The core clock enters at the centre of the south edge, on the column grid
set centre [expr {round($die_width / 2 / 0.432) * 0.432 + 0.216}]
if {$centre < $gap_west + $halo || $centre > $gap_east - $halo} {
    error "pins: the die centre lies outside the gap between the south bank pairs"
}
place_pin -pin_name core_clk -layer M5 -location [list $centre 0] -force_to_die_boundary
set south_ports [lmap port [get_ports {fab_clk *_rst_n ahb_* scan_*}] { get_name $port }]
set_io_pin_constraint -pin_names $south_ports -region bottom:[expr {$gap_west + $halo}]-[expr {$gap_east - $halo}]
place_pins -hor_layers M4 -ver_layers M5

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "pins: no pin placed for [join $unplaced {, }]"
}
