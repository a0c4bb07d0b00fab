{
 "top": "sie_lane",
 "files": [
  "rtl/sie_pkg.sv",
  "rtl/common/sie_sync.sv",
  "rtl/common/sie_reset_sync.sv",
  "rtl/common/sie_clock_gate.sv",
  "rtl/common/sie_clock_mux.sv",
  "rtl/lane/lane_chip_expander.sv",
  "rtl/lane/lane_descrambler.sv",
  "rtl/lane/lane_dump.sv",
  "rtl/lane/lane_fold.sv",
  "rtl/lane/lane_reset.sv",
  "rtl/lane/lane_rx_capture.sv",
  "rtl/lane/lane_rx_fifo.sv",
  "rtl/lane/lane_status.sv",
  "rtl/lane/lane_wht.sv",
  "rtl/lane/lane_wht_stage.sv",
  "rtl/lane/lane_window.sv",
  "rtl/lane/sie_lane.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.833,
   "target_ns": 0.833
  },
  {
   "port": "rx_clk",
   "period_ns": 2.034,
   "target_ns": 2.034
  }
 ],
 "reset": {
  "port": "core_reset",
  "active": "high",
  "sync": true
 },
 "more_resets": [
  {
   "port": "rx_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "sie_tb",
  "files": [
   "rtl/common/sie_ram.sv",
   "rtl/top/sie_top.sv",
   "rtl/top/top_ahb_regs.sv",
   "rtl/top/top_bank_rmw.sv",
   "rtl/top/top_cfg_cdc.sv",
   "rtl/top/top_clk_rst.sv",
   "rtl/top/top_code_gen.sv",
   "rtl/top/top_coef_scale.sv",
   "rtl/top/top_coef_store.sv",
   "rtl/top/top_coef_stream.sv",
   "rtl/top/top_config.sv",
   "rtl/top/top_lane_port.sv",
   "rtl/top/top_solver.sv",
   "tb/sie_tb_pkg.sv",
   "tb/sie_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [
   "tests/cases"
  ],
  "seconds": 35,
  "instance": "dut.g_lane[0].u_lane",
  "plusargs": [
   "+test=workload",
   "+test=directed",
   "+test=strobes",
   "+test=rx_resets",
   "+test=resets",
   "+test=config",
   "+test=stream",
   "+test=probes",
   "+test=align +rx_phase_ns=0",
   "+test=gaps",
   "+test=lag",
   "+test=leave"
  ],
  "timescale": "1ns/1fs"
 },
 "spec": "doc/specification.rst",
 "model": "model/sie_model.py",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/sie_lane.func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
