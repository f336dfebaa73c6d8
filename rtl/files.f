rtl/pacd_pkg.sv
rtl/pacd_sync.sv
rtl/pacd_clock_gate.sv
rtl/pacd_sram_64x28.sv
rtl/pacd_sram_64x256.sv
rtl/pacd_sram_256x64.sv
rtl/pacd_ingress.sv
rtl/pacd_channel.sv
rtl/pacd_leaf.sv
rtl/pacd_leaf_array.sv
rtl/pacd_trellis.sv
rtl/pacd_tree.sv
rtl/pacd_banks.sv
rtl/pacd_control.sv
rtl/pacd_decisions.sv
rtl/pacd_traceback.sv
rtl/pacd_cdc.sv
rtl/pacd_ahb.sv
rtl/giau_pacd.sv
