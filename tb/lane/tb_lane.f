rtl/sie_pkg.sv
rtl/common/sie_sync.sv
rtl/common/sie_reset_sync.sv
rtl/common/sie_clock_gate.sv
rtl/common/sie_clock_mux.sv
rtl/lane/lane_reset.sv
rtl/lane/lane_rx_capture.sv
rtl/lane/lane_rx_fifo.sv
rtl/lane/lane_status.sv
rtl/lane/lane_window.sv
rtl/lane/lane_chip_expander.sv
rtl/lane/lane_descrambler.sv
rtl/lane/lane_fold.sv
rtl/lane/lane_wht_stage.sv
rtl/lane/lane_wht.sv
rtl/lane/lane_dump.sv
rtl/lane/sie_lane.sv
tb/cells/asap7_cells.sv
tb/lane/tb_lane.sv
