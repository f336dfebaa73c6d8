# Placement of giau_pacd

source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/measures.tcl
set build $::env(BUILD_DIR)
read_db $build/2_floorplan.odb

# Route signals on M2 to M7, under the M8 and M9 supply straps
set_routing_layers -signal M2-M7 -clock M2-M7

# Leave scan_en free, so that repair sees the shift paths as well as the functional ones
set ::flow_scan_free 1
read_sdc $::env(SDC_FUNC)

# Keep the strip in front of each macro's pins at half density while the cells spread, so that the
# hold buffers of its inputs find room beside them after the clock tree. The strips go again before
# legalization, which would count the taps and end caps under them as misplaced.
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set halo 2.16
set hold_strip 5.4
set strips {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set y_min [expr {double([$box yMin]) / $dbu}]
    set y_max [expr {double([$box yMax]) / $dbu}]
    if {[$inst getOrient] eq "MY"} {
        set x_min [expr {double([$box xMax]) / $dbu + $halo}]
    } else {
        set x_min [expr {double([$box xMin]) / $dbu - $halo - $hold_strip}]
    }
    lappend strips [create_blockage -region [list $x_min $y_min [expr {$x_min + $hold_strip}] $y_max] -max_density 50]
}

# Place once for the order of the scan chains. A target density of 0.75 keeps the leaf array and the
# trellis closer than 0.65 does (setup 50 ps better), and still routes globally without overflow.
set density 0.75
global_placement -density $density

# Stitch 32 chains of at most 540 flops; chains 30 and 31 take the fab_clk flops
stitch_scan_chains 32 540 2 10.8

# Give every port a buffer of its own, which the later repairs keep
set_opt_config -keep_port_buffers 1
buffer_ports -inputs -outputs

# Place again for timing with the chains in
global_placement -timing_driven -density $density
foreach strip $strips {
    odb::dbBlockage_destroy $strip
}
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

write_db $build/3_place.odb
write_def $build/3_place.def
puts "place: wrote $build/3_place.odb"

# Reports at the slow corner
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_checks -corner ss -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/3_place.setup.rpt
report_checks -corner ss -path_delay max -format end -group_path_count 20 >> $reports/3_place.setup.rpt
report_wns -digits 1 > $reports/3_place.summary.rpt
report_tns -digits 1 >> $reports/3_place.summary.rpt
report_design_area >> $reports/3_place.summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/3_place.summary.rpt
set summary [open $reports/3_place.summary.rpt a]
puts $summary [join [endpoint_classes $reports/3_place.ends.rpt] "\n"]
close $summary
puts [read [open $reports/3_place.summary.rpt]]
