// =============================================================================
// sie_tb_leave.svh
// Lanes taken out between the dumps of one group
// =============================================================================

  // ===========================================================================
  // Placement against the dump
  // ===========================================================================

  // Core edge of the last final update of a slot of the window just kept
  function automatic longint last_update_edge(input int slot);
    return model.dump_edge + STREAM_EDGES * slot + LAST_UPDATE_EDGE;
  endfunction

  task automatic wait_final_keep(input int group);
    waiting_for = $sformatf("final keep of group %0d", group);
    do @(window_committed); while (!(model.kept_final && model.kept_group == group));
    waiting_for = "";
  endtask

  // Receive reset asserted between the rising core_clk edges live_edge - 4
  // and live_edge - 3, just after a rising rx_clk edge when one falls there,
  // so that the lane leaves the live state at live_edge by the core_clk path.
  // With by_rx it is asserted just before the first rising rx_clk edge after
  // edge live_edge - 3 instead, and the lane leaves by the rx_clk path at
  // live_edge or up to two edges later.
  bit     live_offsets_seen [int];
  int     rx_path_leaves = 0;

  task automatic rx_reset_at_edge(input int lane, input longint live_edge, input bit by_rx);
    real now, next_rx;
    if (core_edges > live_edge - LIVE_EDGES) begin
      fail($sformatf("bench placed the reset of lane %0d too late", lane));
      return;
    end
    wait (core_edges == live_edge - LIVE_EDGES + by_rx);
    now = $realtime;
    next_rx = capture_time[lane]
              + RX_PERIOD_NS * $ceil((now - capture_time[lane]) / RX_PERIOD_NS + 1.0e-9);
    if (by_rx) #(next_rx - now - 0.001);
    else if (next_rx < now + core_period_ns - 0.002) #(next_rx - now + 0.001);
    else #(core_period_ns / 2.0);
    live_known[lane] = 0;
    rule_fresh[lane] = 1;
    rx_mode[lane] = RX_POISON;
    assert_rx_reset(lane);
    repeat (4) @(negedge rx_clk[lane]);
    rx_rst_n[lane] = 1'b1;
    rx_mode[lane] = RX_POISON_ONCE;
    model.sent[lane] = 0;
    align[lane] = 0;
  endtask

  // Each lane of lanes leaves the live state offsets[lane] edges after the
  // last final update of the slot, in the final window of group
  task automatic resets_around_update(input bit [7:0] lanes, input int group, input int slot,
                                      input int offsets [8], input bit [7:0] by_rx = '0);
    longint last_edge;
    wait_final_keep(group);
    last_edge = last_update_edge(slot);
    $display("%0t: group %0d slot %0d last update at core edge %0d, lanes %02h reset",
             $time, group, slot, last_edge, lanes);
    fork
      if (lanes[0]) rx_reset_at_edge(0, last_edge + offsets[0], by_rx[0]);
      if (lanes[1]) rx_reset_at_edge(1, last_edge + offsets[1], by_rx[1]);
      if (lanes[2]) rx_reset_at_edge(2, last_edge + offsets[2], by_rx[2]);
      if (lanes[3]) rx_reset_at_edge(3, last_edge + offsets[3], by_rx[3]);
      if (lanes[4]) rx_reset_at_edge(4, last_edge + offsets[4], by_rx[4]);
      if (lanes[5]) rx_reset_at_edge(5, last_edge + offsets[5], by_rx[5]);
      if (lanes[6]) rx_reset_at_edge(6, last_edge + offsets[6], by_rx[6]);
      if (lanes[7]) rx_reset_at_edge(7, last_edge + offsets[7], by_rx[7]);
    join
    for (int lane = 0; lane < 8; lane++) begin
      if (!lanes[lane]) continue;
      if (live_by_rx[lane] != by_rx[lane])
        fail($sformatf("lane %0d left the live state by the %s path", lane,
                       live_by_rx[lane] ? "rx_clk" : "core_clk"));
      if (live_by_rx[lane]) rx_path_leaves++;
      else live_offsets_seen[int'(model.left_edge[lane] - last_edge)] = 1;
    end
  endtask

  // Lanes back in the slot from the next restart on the grid
  task automatic rejoin(input bit [7:0] lanes);
    wait_live(lanes);
    for (int lane = 0; lane < 8; lane++) if (lanes[lane]) rx_mode[lane] = RX_RUN;
    grid_strobe_point();
    restart(0);
    expect_taking();
  endtask

  // ===========================================================================
  // leave
  // ===========================================================================

  task automatic run_leave();
    int offsets [8];
    watchdog_us = 220.0;
    power_on("traffic");
    start_case_warm();
    wait_frames(1);

    // Lanes 0 to 3 leave the live state 4 to 1 edges before the last update
    // of stream 7, lanes 4 to 7 at it and 1 to 3 edges after the last update
    // of stream 19, the last of its group
    offsets = '{-4, -3, -2, -1, 0, 0, 0, 0};
    resets_around_update(8'h0F, 1, 2, offsets);
    rejoin(8'h0F);
    expect_status_bits(8'h00, 8'h00, "receive resets of lanes 0 to 3");
    wait_frames(received_frames + 2);
    offsets = '{0, 0, 0, 0, 0, 1, 2, 3};
    resets_around_update(8'hF0, 3, 4, offsets);
    rejoin(8'hF0);
    wait_frames(received_frames + 2);

    // Lane 0 leaves 4 edges after the last update of stream 25. Lane 2
    // pauses between the dumps of streams 26 and 27, and lane 3's clock stops
    // there past the lag limit: both finish the dump of the window.
    offsets = '{4, 0, 0, 0, 0, 0, 0, 0};
    fork
      resets_around_update(8'h01, 5, 0, offsets);
      begin
        wait_final_keep(5);
        wait (core_edges >= last_update_edge(1) + 8);
        fork
          rx_gap(2, 12);
          stop_clocks(8'h08, LAG_PAST, 1);
        join
      end
    join
    wait_samples(4, model.sent[4] + 256);
    expect_taking();
    expect_status_bits(8'h04, 8'h08, "gap on lane 2 and lag on lane 3");
    ahb_write(REG_STATUS, 32'h0800_0400);
    rejoin(8'h0D);
    wait_frames(received_frames + 2);

    // Lane 6 leaves at the last update of stream 30, and lane 1 one edge
    // before that of stream 31, the last of the short group. Lanes 2, 3 and
    // 5 leave by the rx_clk path from 3 edges before to 1 after the last
    // update of stream 31.
    offsets = '{0, -1, -3, -2, 0, -1, -STREAM_EDGES, 0};
    resets_around_update(8'h6E, 6, 1, offsets, 8'h2C);
    rejoin(8'h6E);
    wait_frames(received_frames + 2);

    for (int offset = -4; offset <= 4; offset++) begin
      if (!live_offsets_seen.exists(offset))
        fail($sformatf("no lane left the live state %0d edges from a last update", offset));
    end
    if (rx_path_leaves != 3)
      fail($sformatf("%0d lanes left the live state by the rx_clk path, expected 3",
                     rx_path_leaves));
    expect_status_bits(8'h00, 8'h00, "leave");
    expect_no_realignment("leave");
    expect_no_overwrite("leave");
  endtask
