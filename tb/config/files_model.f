// =============================================================================
// files_model.f
// Testbench sources with the late-resolving synchronizer
// =============================================================================
sie_sync_model.sv
../../rtl/common/sie_reset_sync.sv
../../rtl/top/top_ahb_regs.sv
../../rtl/top/top_cfg_cdc.sv
../../rtl/top/top_config.sv
tb_config.sv
