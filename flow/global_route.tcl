# Global routing of giau_pacd

source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/measures.tcl
set started [clock seconds]
set build $::env(BUILD_DIR)
read_db $build/4_cts.odb
set ::flow_scan_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set reports $build/reports
file mkdir $reports

# Route signals and clocks globally on M2 to M7, under the M8 and M9 supply straps. Global routing
# ends the run if it leaves overflow, before any detailed routing is spent on it.
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -verbose -congestion_report_file $reports/5_global_route.congestion.rpt
estimate_parasitics -global_routing
report_stage 5_global_route $started

# Repair on the global routes, then route the nets that the repair touched again
repair_with_slvt -hold_margin 5
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage 5_global_route_repaired $started
write_db $build/5_global_route.odb
puts "global route: wrote $build/5_global_route.odb"

