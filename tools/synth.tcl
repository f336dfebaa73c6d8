# Synthesis of giau_pacd with gatesyn

set design $::env(DESIGN_NAME)
set out $::env(SYNTH_DIR)
set libs $::env(PLATFORM_DIR)/lib/NLDM
set_thread_count $::env(THREADS)

# Read the slow corner, LVT and RVT; the first file sets ps and fF, the macros come last
set cells {}
foreach vt {RVT LVT} {
    lappend cells $libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    lappend cells $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    lappend cells $libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    lappend cells $libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    lappend cells $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram7_64x256 fakeram_256x64 fakeram7_64x28} {
    lappend cells $libs/$macro.lib
}
read_liberty {*}$cells

# Bar the ripple adder cells, flops without a scan twin of the same polarity, latches, scan cells,
# and clock gates other than the inferred one and the one of the clock gate wrapper
set clock_gate ICGx1_ASAP7_75t_R
set wrapper_gate ICGx2_ASAP7_75t_R
set barred {FAx1* HAxp5* *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF*}
foreach cell [get_lib_cells ICG*] {
    if {[get_name $cell] ni [list $clock_gate $wrapper_gate]} { lappend barred [get_name $cell] }
}
set_dont_use $barred

# Read the sources of the file list
set words {}
set list [open $::env(RTL_LIST)]
foreach line [split [read $list] "\n"] {
    regsub {//.*$|#.*$} $line {} line
    lappend words {*}$line
}
close $list
set files {}
set options {}
foreach word $words {
    if {[regexp {^\+incdir\+(.+?)\+?$} $word -> dir]} {
        lappend options -include $dir
    } elseif {[regexp {^-I(.+)$} $word -> dir]} {
        lappend options -include $dir
    } else {
        lappend files $word
    }
}
puts "synth: [llength $files] source files"
read_rtl -top $design -ignore_assertions {*}$options {*}$files

# Keep every register of the source under its name and polarity, for the equivalence proof
set_keep_registers
set_register_policy keep
set_design_rules -same_polarity

# Infer clock gates from register enables
set_clock_gating -cells $clock_gate -min_bits 4

read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

# Map against 100 ps more setup uncertainty than the constraints give. Without it the mapper spends
# the whole period on area, and the leaf lanes missed by 190 ps once placed.
set_clock_uncertainty -setup 127 [get_clocks core_clk]

puts "synth: building"
synthesize -stages $out/stages

write_netlist $out/1_synth.v
report_cell_usage > $out/1_synth.cells.rpt
report_results > $out/1_synth.results.rpt
report_checks -path_count 5 > $out/1_synth.paths.rpt
puts "synth: wrote $out/1_synth.v"
