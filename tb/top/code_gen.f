// =============================================================================
// code_gen.f
// Code generator test sources
// =============================================================================
../../rtl/sie_pkg.sv
../../rtl/top/top_code_gen.sv
../../rtl/top/top_lane_port.sv
tb_code_gen.sv
