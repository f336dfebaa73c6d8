# Hand-off views of giau_pacd

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
set design $::env(DESIGN_NAME)
set build $::env(BUILD_DIR)
set views $build/views
file mkdir $views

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
read_db $build/6_final.odb

# Print the time a view took
proc report_view {name started} {
    puts [format "views: wrote %s in %.1f s" $name [expr {([clock milliseconds] - $started) / 1000.0}]]
}

# Leave the port drivers out of the constraints, since the timing model would count the driving
# cell of the clock ports into every arc. Leave scan_en free, as the layout flow does, so that the
# model holds the arcs of scan_en and the shift paths beside the functional ones.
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
set ::flow_scan_free 1
read_sdc $views/undriven_$corner.sdc
set_propagated_clock [all_clocks]

# Parasitics of the corner
set started [clock milliseconds]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
report_view ${design}_$corner.spef $started

# Timing model, and the constraints it was written from with the reference pins resolved
set started [clock milliseconds]
write_timing_model -corner $corner -library_name ${design}_$corner $views/${design}_$corner.lib
write_sdc $views/${design}_model_$corner.sdc
report_view ${design}_$corner.lib $started

# The abstract is the same at every corner
if {$corner eq "ss"} {
    set started [clock milliseconds]
    set block [ord::get_db_block]

    # Mark the clock ports, which the abstract would list as plain signals
    foreach clock [all_clocks] {
        foreach port [get_property $clock sources] {
            [$block findBTerm [get_full_name $port]] setSigType CLOCK
        }
    }

    # Block every layer in use over the whole die, then take M8 and M9 back out. They hold only the
    # supply mesh, whose straps are the pins, and a blockage there would stop the top's grid from
    # reaching them.
    set lef_file $views/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef_file
    set channel [open $lef_file]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    set kept {}
    set in_obs 0
    set layer ""
    foreach line $lines {
        set words [string trim $line]
        if {$words eq "OBS"} {
            set in_obs 1
        } elseif {$in_obs && $words eq "END"} {
            set in_obs 0
            set layer ""
        } elseif {$in_obs} {
            regexp {^LAYER (\S+) ;} $words -> layer
        }
        if {$layer ni {M8 M9}} {
            lappend kept $line
        }
    }
    set channel [open $lef_file w]
    puts $channel [join $kept \n]
    close $channel
    report_view $design.lef $started
}
