# Finish of giau_pacd

source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/measures.tcl
set started [clock seconds]
set build $::env(BUILD_DIR)
read_db $build/5_route.odb
set ::flow_scan_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set reports $build/reports
file mkdir $reports

# Fill every gap in the rows with fillers of the neighbours' threshold flavour. Fillers have no metal
# but the rails, so they go in after routing; decap cells carry M1 shapes that could break spacing
# to the routed wires, so none are used.
set fillers {}
foreach vt {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# Check the routing with the fillers in
drt::check_drc -output_file $reports/6_final.drc.rpt

# Final database, DEF and netlist
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $build/6_final.v
write_sdc $build/6_final.sdc
puts "finish: wrote $build/6_final.odb"

# Reports on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage 6_final $started
