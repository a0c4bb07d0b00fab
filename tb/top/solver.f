// =============================================================================
// solver.f
// Solver test sources
// =============================================================================
../../rtl/sie_pkg.sv
../../rtl/common/sie_clock_gate.sv
../../rtl/common/sie_ram.sv
../../rtl/top/top_coef_scale.sv
../../rtl/top/top_coef_store.sv
../../rtl/top/top_solver.sv
../cells/asap7_cells.sv
../cells/fakeram7_256x256.sv
tb_solver.sv
