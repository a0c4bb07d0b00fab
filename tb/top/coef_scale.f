// =============================================================================
// coef_scale.f
// Solver arithmetic test sources
// =============================================================================
../../rtl/sie_pkg.sv
../../rtl/top/top_coef_scale.sv
tb_coef_scale.sv
