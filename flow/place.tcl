# Placement of giau_pacd

source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/scan.tcl
set build $::env(BUILD_DIR)
read_db $build/2_floorplan.odb

# Leave scan_en free, so that repair sees the shift paths as well as the functional ones
set ::flow_scan_free 1
read_sdc $::env(SDC_FUNC)

# Place once for the order of the scan chains. A target density of 0.75 keeps the leaf array and the
# trellis closer than 0.65 does (setup 50 ps better), and still routes globally without overflow.
set density 0.75
global_placement -density $density

# Stitch 32 chains of at most 540 flops; chains 30 and 31 take the fab_clk flops
stitch_scan_chains 32 540 2 10.8

# Place again for timing with the chains in
global_placement -timing_driven -density $density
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
puts [read [open $reports/3_place.summary.rpt]]
