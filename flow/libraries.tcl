# Kit views for the layout stages

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# Technology, cells of three thresholds, SRAMs
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set sram_masters {fakeram7_64x256 fakeram_256x64 fakeram7_64x28}
foreach macro $sram_masters {
    read_lef $platform/lef/$macro.lef
}

# Slow and fast corners; the SRAMs have one view, which serves both
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
    foreach vt {RVT LVT SLVT} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach macro $sram_masters {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}

# Bar weak cells, flops and latches without a scan twin, plain flops after the swap, and new clock gates
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQN* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG*}

# Keep SLVT for timing repair, which holds it under 28% of the cells
set_dont_use {*_ASAP7_75t_SL}

# Wire parasitics of the kit
source $platform/setRC.tcl
