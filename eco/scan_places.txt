# Chain places of the new flops: each line names a flop of the released layout and the new flops
# that follow it in its chain, in order

u_cdc.request[0]$_DFF_P_ u_cdc.mask_held$_DFFE_PP_ u_cdc.fab_rst_held$_DFF_P_
u_cdc.u_core_reset_sync.stage2$_DFF_P_ u_cdc.u_reload_sync.stage1$_DFF_P_ u_cdc.u_reload_sync.stage2$_DFF_P_
u_cdc.acknowledge[0]$_SDFF_PP0_ u_cdc.reload_wait$_SDFFE_PP1P_
u_cdc.u_enable_sync.stage2$_DFF_P_ u_cdc.u_mask_held_sync.stage1$_DFF_P_ u_cdc.u_mask_held_sync.stage2$_DFF_P_
