// =============================================================================
// bank_rmw.f
// Bank pipeline test sources
// =============================================================================
../../rtl/sie_pkg.sv
../../rtl/common/sie_clock_gate.sv
../../rtl/common/sie_ram.sv
../../rtl/top/top_bank_rmw.sv
../cells/asap7_cells.sv
../cells/fakeram7_256x256.sv
tb_bank_rmw.sv
