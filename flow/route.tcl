# Routing of giau_pacd: global routing and the repair on its wires, as the stage 5_global_route runs
# them, then detailed routing in the same session

source [file dirname [info script]]/global_route.tcl

# Route in detail. The result depends on the thread count, so it stays at 8 for every run.
set_thread_count 8
detailed_route -output_drc $reports/5_route.drc.rpt -verbose 1
write_db $build/5_route.odb
write_def $build/5_route.def
puts "route: wrote $build/5_route.odb"

# Reports on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage 5_route $started [list "router violations [detailed_route_num_drvs]"]
