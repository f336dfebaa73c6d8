# Hand-off views of giau_pacd

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# Technology, cells and SRAMs
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set sram_masters {fakeram7_64x256 fakeram_256x64 fakeram7_64x28}
foreach macro $sram_masters {
    read_lef $platform/lef/$macro.lef
}

# Load one corner alone. With both loaded, the fast view would take the slow clock-to-output and
# hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set tag [string toupper $corner]
define_corners $corner
foreach vt {RVT LVT SLVT} {
    foreach group {AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz
                   OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
                   SEQ_${vt}_${tag}_nldm_220123.lib} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[subst $group]
    }
}
foreach macro $sram_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
}
source $platform/setRC.tcl
set build $::env(BUILD_DIR)
set views $build/views
file mkdir $views
read_db $build/6_final.odb

# Leave the port drivers out of the constraints, since the timing model would count the driving
# cell of the clock ports into every arc
set source [open $::env(SDC_FUNC)]
set undriven [open $views/undriven_$corner.sdc w]
foreach line [split [read $source] \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $undriven $line
    }
}
close $source
close $undriven
set ::clock_tree_built 1
read_sdc $views/undriven_$corner.sdc
set_propagated_clock [all_clocks]

# Timing on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_timing_model -corner $corner -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib
puts "views: wrote $views/$::env(DESIGN_NAME)_$corner.lib"

# Abstract and parasitics, the same at every corner
if {$corner eq "ss"} {
    write_abstract_lef $views/$::env(DESIGN_NAME).lef
    write_spef $views/$::env(DESIGN_NAME).spef
    puts "views: wrote $views/$::env(DESIGN_NAME).lef and .spef"
}
