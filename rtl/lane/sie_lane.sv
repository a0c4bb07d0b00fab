// =============================================================================
// sie_lane.sv
// Lane partition: receive crossing, fold and transform
// =============================================================================

module sie_lane
  import sie_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      rx_clk,
  input  logic                      rx_rst_n,
  input  logic                      core_reset,
  input  logic [RX_W-1:0]           rx_data,
  input  logic                      rx_valid,
  input  logic                      code_toggle,
  input  logic [PN_W-1:0]           code_pn,
  input  logic [STREAM_W-1:0]       code_stream,
  input  logic [COUNT_W-1:0]        code_count,
  input  logic                      code_first,
  input  logic                      code_last,
  input  logic                      code_guard,
  input  logic                      code_verdict_valid,
  input  logic                      code_verdict_keep,
  input  logic                      ctl_enable,
  input  logic                      ctl_restart,
  input  logic [SLOT_W-1:0]         ctl_slot_length,
  input  logic                      ctl_leave,
  output logic                      dump_valid,
  input  logic                      dump_ready,
  output logic [DUMP_ADDR_W-1:0]    dump_addr,
  output logic [DUMP_DATA_W-1:0]    dump_data,
  output logic                      dump_first,
  output logic                      dump_last,
  output logic [SAMPLE_COUNT_W-1:0] stat_chip0,
  output logic                      stat_overflow,
  output logic                      stat_gap,
  output logic                      stat_realign,
  output logic                      stat_window,
  output logic                      stat_live,
  input  logic                      scan_mode,
  input  logic                      scan_en,
  input  logic [LANE_CHAINS-1:0]    scan_in,
  output logic [LANE_CHAINS-1:0]    scan_out
);

  // Receive clock root, core clock in shift mode
  logic rx_clock;

  sie_clock_mux u_rx_clock_mux (
    .clk0   (rx_clk),
    .clk1   (core_clk),
    .select (scan_mode),
    .clk    (rx_clock)
  );

  // Resets
  logic core_hold;
  logic rx_hold;
  logic live;

  lane_reset u_reset (
    .core_clk   (core_clk),
    .rx_clock   (rx_clock),
    .rx_rst_n   (rx_rst_n),
    .core_reset (core_reset),
    .scan_mode  (scan_mode),
    .core_hold  (core_hold),
    .rx_hold    (rx_hold),
    .live       (live)
  );

  assign stat_live = live;

  // Receive capture and crossing
  logic [RX_W-1:0] captured;
  logic            captured_valid;
  logic            gap;
  logic            gap_event;
  logic            overflow;
  logic            read_enable;
  logic            pop;
  logic [RX_W-1:0] popped;

  lane_rx_capture u_rx_capture (
    .rx_clock     (rx_clock),
    .rx_hold      (rx_hold),
    .rx_data      (rx_data),
    .rx_valid     (rx_valid),
    .sample       (captured),
    .sample_valid (captured_valid),
    .gap          (gap)
  );

  lane_rx_fifo u_rx_fifo (
    .rx_clock    (rx_clock),
    .rx_hold     (rx_hold),
    .write_valid (captured_valid),
    .write_data  (captured),
    .overflow    (overflow),
    .core_clk    (core_clk),
    .core_hold   (core_hold),
    .read_enable (read_enable),
    .pop         (pop),
    .read_data   (popped),
    .scan_en     (scan_en)
  );

  lane_status u_status (
    .core_clk      (core_clk),
    .live          (live),
    .overflow      (overflow),
    .gap           (gap),
    .gap_event     (gap_event),
    .stat_overflow (stat_overflow),
    .stat_gap      (stat_gap)
  );

  // Window schedule
  logic                pn_load;
  logic [PN_W-1:0]     pn_state;
  logic [STREAM_W-1:0] first_stream;
  logic                popped_fold;
  logic                popped_set;
  logic                popped_clear;
  logic [STREAMS-1:0]  popped_mask;
  logic [1:0]          set_busy;
  logic                restart;
  logic                verdict;
  logic                verdict_keep;
  logic                window_done;
  logic                done_set;
  logic [STREAM_W-1:0] done_stream;
  logic [COUNT_W-1:0]  done_count;
  logic                done_first;
  logic                done_last;

  lane_window u_window (
    .core_clk           (core_clk),
    .core_hold          (core_hold),
    .live               (live),
    .code_toggle        (code_toggle),
    .code_pn            (code_pn),
    .code_stream        (code_stream),
    .code_count         (code_count),
    .code_first         (code_first),
    .code_last          (code_last),
    .code_guard         (code_guard),
    .code_verdict_valid (code_verdict_valid),
    .code_verdict_keep  (code_verdict_keep),
    .ctl_enable         (ctl_enable),
    .ctl_restart        (ctl_restart),
    .ctl_slot_length    (ctl_slot_length),
    .ctl_leave          (ctl_leave),
    .gap_event          (gap_event),
    .read_enable        (read_enable),
    .pop                (pop),
    .pn_load            (pn_load),
    .pn_state           (pn_state),
    .first_stream       (first_stream),
    .fold               (popped_fold),
    .fold_set           (popped_set),
    .clear              (popped_clear),
    .mask               (popped_mask),
    .set_busy           (set_busy),
    .restart            (restart),
    .verdict            (verdict),
    .verdict_keep       (verdict_keep),
    .window_done        (window_done),
    .done_set           (done_set),
    .done_stream        (done_stream),
    .done_count         (done_count),
    .done_first         (done_first),
    .done_last          (done_last),
    .stat_window        (stat_window),
    .stat_chip0         (stat_chip0),
    .stat_realign       (stat_realign)
  );

  // Chips and descrambling
  logic [TAPS-1:0]       chips;
  logic [2*SAMPLE_W-1:0] value [STREAMS];
  logic [2*STREAMS-1:0]  bin_add;
  logic [2*STREAMS-1:0]  bin_clear;
  logic [2*STREAMS-1:0]  bin_rotate;

  lane_chip_expander u_chip_expander (
    .core_clk   (core_clk),
    .step       (pop),
    .load       (pn_load),
    .load_state (pn_state),
    .chips      (chips)
  );

  lane_descrambler u_descrambler (
    .core_clk     (core_clk),
    .core_hold    (core_hold),
    .sample       (popped),
    .chips        (chips),
    .first_stream (first_stream),
    .fold_in      (popped_fold),
    .set_in       (popped_set),
    .clear_in     (popped_clear),
    .mask_in      (popped_mask),
    .value        (value),
    .add          (bin_add),
    .clear        (bin_clear),
    .rotate       (bin_rotate)
  );

  // Bins and transform
  logic                   read_set;
  logic [2:0]             read_slot;
  logic [STREAMS-1:0]     read_rotate;
  logic [2*BIN_W-1:0]     read_bin;
  logic                   advance;
  logic [7:0]             step;

  lane_fold u_fold (
    .core_clk    (core_clk),
    .scan_en     (scan_en),
    .value       (value),
    .add         (bin_add),
    .clear       (bin_clear),
    .rotate      (bin_rotate),
    .read_set    (read_set),
    .read_slot   (read_slot),
    .read_rotate (read_rotate),
    .read_bin    (read_bin)
  );

  lane_wht u_wht (
    .core_clk (core_clk),
    .scan_en  (scan_en),
    .advance  (advance),
    .step     (step),
    .in_bin   (read_bin),
    .result   (dump_data)
  );

  // Update port
  lane_dump u_dump (
    .core_clk       (core_clk),
    .core_hold      (core_hold),
    .restart        (restart),
    .verdict        (verdict),
    .verdict_keep   (verdict_keep),
    .window_done    (window_done),
    .done_set       (done_set),
    .done_stream    (done_stream),
    .done_count     (done_count),
    .done_first     (done_first),
    .done_last      (done_last),
    .set_busy       (set_busy),
    .read_set       (read_set),
    .read_slot      (read_slot),
    .read_rotate    (read_rotate),
    .advance        (advance),
    .step           (step),
    .dump_ready     (dump_ready),
    .dump_valid     (dump_valid),
    .dump_addr      (dump_addr),
    .dump_first     (dump_first),
    .dump_last      (dump_last)
  );

  // Chains are stitched in the layout flow
  assign scan_out = '0;

  // verilator lint_off UNUSEDSIGNAL
  logic [LANE_CHAINS-1:0] scan_in_unused;
  assign scan_in_unused = scan_in;
  // verilator lint_on UNUSEDSIGNAL

endmodule
