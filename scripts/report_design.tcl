# Layout and views of one corner

set platform $::env(PLATFORM_DIR)
set corner [string toupper $::env(REPORT_CORNER)]
set def_file $::env(REPORT_DEF)
set spef_file [expr {[info exists ::env(REPORT_SPEF)] ? $::env(REPORT_SPEF) : ""}]
set sdc_file $::env(SDC_FUNC)
set project_root [file dirname [file dirname [file join [pwd] [info script]]]]
suppress_message STA 1212

# Return the parts of an absolute path, with . and .. taken out but no link followed
proc absolute_parts {path} {
    set parts {}
    foreach part [file split [file join [pwd] $path]] {
        if {$part eq ".."} {
            set parts [lrange $parts 0 end-1]
        } elseif {$part ne "."} {
            lappend parts $part
        }
    }
    return $parts
}

# Return a file's path from the project root, as the reports name it. A file outside the root is
# refused, because a committed report must not name a folder of one machine; reach such a file
# through a link under build/.
proc project_path {path} {
    set root [absolute_parts $::project_root]
    set parts [absolute_parts $path]
    set depth [llength $root]
    if {[llength $parts] <= $depth || [lrange $parts 0 [expr {$depth - 1}]] ne $root} {
        error "$path lies outside the project root [file join {*}$root], so a report can't name it"
    }
    return [file join {*}[lrange $parts $depth end]]
}

# Refuse missing or stale inputs
if {$corner ni {SS FF}} {
    error "REPORT_CORNER is $corner, not SS or FF"
}
foreach file [list $def_file $sdc_file {*}$spef_file] {
    if {![file isfile $file]} {
        error "no file $file"
    }
}
if {$spef_file ne "" && [file mtime $spef_file] < [file mtime $def_file]} {
    error "$spef_file is older than $def_file, so it was extracted from another layout"
}
foreach file [list $def_file {*}$spef_file] {
    project_path $file
}

# Read the technology, the cells of three thresholds and the SRAMs
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set sram_masters {fakeram7_64x256 fakeram_256x64 fakeram7_64x28}
foreach macro $sram_masters {
    read_lef $platform/lef/$macro.lef
}

# Read the corner's Liberty; the SRAMs have one view, which serves both corners
foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro $sram_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $def_file
set_operating_conditions -analysis_type on_chip_variation

# Find the buffers and inverters between a clock port and its sinks, through clock gates, and return
# {cells levels}, with levels the number of fan-out levels that hold a buffer or inverter
proc clock_tree_cells {port} {
    set cells {}
    set levels 0
    set level [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]]
    while {[llength $level] > 0} {
        set next {}
        set repeated 0
        foreach load [get_pins -quiet -of_objects $level -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            set master [get_lib_cells -of_objects $cell]
            if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
                lappend cells $cell
                set repeated 1
            } elseif {![get_property $cell is_clock_gate]} {
                continue
            }
            lappend next {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
        incr levels $repeated
        set level $next
    }
    return [list $cells $levels]
}

# Read the constraints, with propagated clocks once the tree is built, then the parasitics, or estimate
# them from the placement. The SPEF comes after the SDC, because a port load set after it is timed
# without the parasitics.
proc read_constraints {sdc spef built} {
    set ::clock_tree_built $built
    read_sdc $sdc
    if {$built} {
        foreach clock [all_clocks] {
            set_propagated_clock $clock
        }
    }
    if {$spef ne ""} {
        set divider [lindex [exec grep -m 1 {^\*DIVIDER} $spef] 1]
        sta::set_path_divider $divider
        read_spef $spef
        sta::set_path_divider /
        set source "extracted, [project_path $spef]"
    } else {
        source $::platform/setRC.tcl
        estimate_parasitics -placement
        set source "estimated from the placement, no SPEF given"
    }
    # List the drivers through a file, because the list bypasses with_output_to_variable
    set listing [file tempfile listing_file]
    close $listing
    report_parasitic_annotation -report_unannotated > $listing_file
    set listing [open $listing_file]
    set annotation [read $listing]
    close $listing
    file delete $listing_file
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> missing]} {
        set missing unknown
    }
    set ::annotation_checked [expr {$spef ne ""}]
    if {!$::annotation_checked} {
        return "$source, $missing drivers unannotated, nets not checked against a SPEF"
    }
    set ::unannotated [unannotated_drivers $annotation]
    return "$source, [dict size $::unannotated] drivers unannotated in the design"
}

# Collect the drivers that report_parasitic_annotation lists, wholly or partly unannotated. Stop on a
# line or a name that does not resolve, because a short list would pass unseen nets.
proc unannotated_drivers {annotation} {
    set drivers {}
    set expected 0
    foreach line [split $annotation \n] {
        if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} {
            incr expected $count
            continue
        }
        if {![regexp {^ (\S+)$} $line -> name]} {
            if {[string trim $line] ne ""} {
                error "report_parasitic_annotation printed a line that is not understood: $line"
            }
            continue
        }
        set found [concat [get_pins -quiet $name] [get_ports -quiet $name]]
        if {[llength $found] != 1} {
            error "report_parasitic_annotation lists the driver $name, which names [llength $found] pins and ports"
        }
        dict set drivers [get_full_name $found] 1
    }
    if {[dict size $drivers] != $expected} {
        error "report_parasitic_annotation counts $expected unannotated drivers and lists [dict size $drivers]"
    }
    return $drivers
}

# Return the names of the nets of the list whose driver the SPEF leaves out
proc unannotated_of {nets} {
    set missing {}
    foreach net $nets {
        foreach driver [sta::net_driver_pins $net] {
            if {[dict exists $::unannotated [get_full_name $driver]]} {
                lappend missing [get_full_name $net]
                break
            }
        }
    }
    return [lsort -dictionary $missing]
}
