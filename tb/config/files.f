// =============================================================================
// files.f
// Sources of the configuration port testbench
// =============================================================================
../../rtl/common/sie_sync.sv
../../rtl/common/sie_reset_sync.sv
../cells/asap7_cells.sv
../../rtl/top/top_ahb_regs.sv
../../rtl/top/top_cfg_cdc.sv
../../rtl/top/top_config.sv
tb_config.sv
