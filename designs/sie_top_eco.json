{
 "top": "sie_top",
 "files": [
  "build/eco/src/rtl/sie_pkg.sv",
  "build/eco/src/rtl/common/sie_clock_gate.sv",
  "build/eco/src/rtl/common/sie_clock_mux.sv",
  "build/eco/src/rtl/common/sie_ram.sv",
  "build/eco/src/rtl/common/sie_reset_sync.sv",
  "build/eco/src/rtl/common/sie_sync.sv",
  "build/eco/src/rtl/lane/lane_chip_expander.sv",
  "build/eco/src/rtl/lane/lane_descrambler.sv",
  "build/eco/src/rtl/lane/lane_dump.sv",
  "build/eco/src/rtl/lane/lane_fold.sv",
  "build/eco/src/rtl/lane/lane_reset.sv",
  "build/eco/src/rtl/lane/lane_rx_capture.sv",
  "build/eco/src/rtl/lane/lane_rx_fifo.sv",
  "build/eco/src/rtl/lane/lane_status.sv",
  "build/eco/src/rtl/lane/lane_wht.sv",
  "build/eco/src/rtl/lane/lane_wht_stage.sv",
  "build/eco/src/rtl/lane/lane_window.sv",
  "build/eco/src/rtl/lane/sie_lane.sv",
  "build/eco/src/rtl/top/sie_top.sv",
  "build/eco/src/rtl/top/top_ahb_regs.sv",
  "build/eco/src/rtl/top/top_bank_rmw.sv",
  "build/eco/src/rtl/top/top_cfg_cdc.sv",
  "build/eco/src/rtl/top/top_clk_rst.sv",
  "build/eco/src/rtl/top/top_code_gen.sv",
  "build/eco/src/rtl/top/top_coef_scale.sv",
  "build/eco/src/rtl/top/top_coef_store.sv",
  "build/eco/src/rtl/top/top_coef_stream.sv",
  "build/eco/src/rtl/top/top_config.sv",
  "build/eco/src/rtl/top/top_lane_port.sv",
  "build/eco/src/rtl/top/top_solver.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.888,
   "target_ns": 0.888
  },
  {
   "port": "rx_clk0",
   "period_ns": 2.034,
   "target_ns": 2.034
  },
  {
   "port": "rx_clk1",
   "period_ns": 2.034,
   "target_ns": 2.034
  },
  {
   "port": "rx_clk2",
   "period_ns": 2.034,
   "target_ns": 2.034
  },
  {
   "port": "rx_clk3",
   "period_ns": 2.034,
   "target_ns": 2.034
  },
  {
   "port": "rx_clk4",
   "period_ns": 2.034,
   "target_ns": 2.034
  },
  {
   "port": "rx_clk5",
   "period_ns": 2.034,
   "target_ns": 2.034
  },
  {
   "port": "rx_clk6",
   "period_ns": 2.034,
   "target_ns": 2.034
  },
  {
   "port": "rx_clk7",
   "period_ns": 2.034,
   "target_ns": 2.034
  },
  {
   "port": "hclk",
   "period_ns": 4.0,
   "target_ns": 4.0
  },
  {
   "port": "scan_clk",
   "period_ns": null,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "hresetn",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n0",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n1",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n2",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n3",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n4",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n5",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n6",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n7",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "sie_tb",
  "files": [
   "build/eco/src/tb/sie_tb_pkg.sv",
   "build/eco/src/tb/sie_tb.sv"
  ],
  "inc": [
   "build/eco/src/tb"
  ],
  "data": [
   "build/eco/src/tests/cases"
  ],
  "seconds": 35,
  "plusargs": [
   "+test=workload",
   "+test=directed +overwrite_after +overwrite_ns=1.1",
   "+test=strobes",
   "+test=rx_resets",
   "+test=resets +reset_strobe_after",
   "+test=config",
   "+test=stream",
   "+test=probes +overwrite_after",
   "+test=align +rx_phase_ns=0",
   "+test=gaps +waiting_window_after",
   "+test=lag",
   "+test=leave +behind_leave_after +behind_ns=1.1"
  ],
  "timescale": "1ns/1fs"
 },
 "spec": "doc/specification.rst",
 "model": "model/sie_model.py",
 "macros": [
  "fakeram7_256x256",
  "sie_lane"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/sie_top.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_sweep_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
