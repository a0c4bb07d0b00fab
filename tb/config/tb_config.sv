// =============================================================================
// tb_config.sv
// Unit testbench of the configuration port
// =============================================================================

`timescale 1ps / 1ps

module tb_config;

  localparam int HCLK_PERIOD   = 4000;
  localparam int CORE_PERIOD   = 888;
  localparam int FOLLOW_CYCLES = 24;     // hclk cycles for a write to reach the core
  localparam int READ_CYCLES   = 12;     // longest data phase of a core-side read
  localparam int HRESET_LENGTH = 4;      // hclk cycles
  localparam int CRESET_LENGTH = 16;     // core_clk cycles
  localparam int TAKE_EDGE     = 3;      // first hclk edge after hresetn rises that takes a transfer

  localparam logic [31:0] ID_VALUE = 32'h5349_4501;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  logic hclk = 1'b0;
  logic core_clk = 1'b0;
  logic hresetn = 1'b0;
  logic core_reset_n = 1'b0;
  logic hrst_n;
  logic core_rst_n;

  initial begin
    forever begin
      #(HCLK_PERIOD / 2);
      hclk = ~hclk;
    end
  end

  // Random phase between the two clocks
  initial begin
    #($urandom_range(CORE_PERIOD - 1, 1));
    forever begin
      #(CORE_PERIOD / 2);
      core_clk = ~core_clk;
    end
  end

  sie_reset_sync u_hreset (
    .clk       (hclk),
    .arst_n    (hresetn),
    .scan_mode (1'b0),
    .rst_n     (hrst_n)
  );

  sie_reset_sync u_core_reset (
    .clk       (core_clk),
    .arst_n    (core_reset_n),
    .scan_mode (1'b0),
    .rst_n     (core_rst_n)
  );

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic         cfg_run;
  logic [7:0]   cfg_lane_enable;
  logic [2:0]   cfg_period_log2;
  logic [14:0]  cfg_seed;
  logic [15:0]  cfg_gain;
  logic [4:0]   cfg_shift;
  logic [2:0]   cfg_mu;
  logic         overwrite_clear;
  logic [7:0]   lane_overflow;
  logic [7:0]   lane_gap;
  logic         overtake_toggle;
  logic [7:0]   lanes_live;
  logic [7:0]   lanes_part;
  logic [7:0]   lanes_stale;
  logic [31:0]  overwrite_count;
  logic [31:0]  sweeps;
  logic [31:0]  frames;
  logic [31:0]  slots;
  logic [31:0]  discards;
  logic [255:0] chip0;

  top_config u_config (
    .hclk            (hclk),
    .hrst_n          (hrst_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hreadyout),
    .hreadyout       (hreadyout),
    .hrdata          (hrdata),
    .hresp           (hresp),
    .cfg_run         (cfg_run),
    .cfg_lane_enable (cfg_lane_enable),
    .cfg_period_log2 (cfg_period_log2),
    .cfg_seed        (cfg_seed),
    .cfg_gain        (cfg_gain),
    .cfg_shift       (cfg_shift),
    .cfg_mu          (cfg_mu),
    .overwrite_clear (overwrite_clear),
    .lane_overflow   (lane_overflow),
    .lane_gap        (lane_gap),
    .overtake_toggle (overtake_toggle),
    .lanes_live      (lanes_live),
    .lanes_part      (lanes_part),
    .lanes_stale     (lanes_stale),
    .overwrite_count (overwrite_count),
    .sweeps          (sweeps),
    .frames          (frames),
    .slots           (slots),
    .discards        (discards),
    .chip0           (chip0)
  );

  // ===========================================================================
  // Error reporting
  // ===========================================================================

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t ps: %s", $time, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: too many errors");
      $fatal(1, "BENCH FAIL");
    end
  endtask

  // ===========================================================================
  // Register model
  // ===========================================================================

  logic        model_run;
  logic [7:0]  model_lane_enable;
  logic [2:0]  model_period_log2;
  logic [14:0] model_seed;
  logic [15:0] model_gain;
  logic [4:0]  model_shift;
  logic [2:0]  model_mu;

  task automatic model_reset();
    model_run         = 1'b0;
    model_lane_enable = 8'hFF;
    model_period_log2 = 3'd1;
    model_seed        = 15'h7FFF;
    model_gain        = 16'h0100;
    model_shift       = 5'd8;
    model_mu          = 3'd0;
  endtask

  function automatic bit legal_address(input logic [11:0] address);
    if (address[1:0] != 2'b00) begin
      return 1'b0;
    end
    return (address <= 12'h010) || ((address >= 12'h020) && (address <= 12'h05C));
  endfunction

  function automatic bit core_address(input logic [11:0] address);
    return (address >= 12'h024) && (address <= 12'h05C);
  endfunction

  function automatic logic [31:0] model_value(input logic [11:0] address);
    case (address)
      12'h000: return ID_VALUE;
      12'h004: return {16'd0, model_lane_enable, 7'd0, model_run};
      12'h008: return {29'd0, model_period_log2};
      12'h00C: return {17'd0, model_seed};
      12'h010: return {5'd0, model_mu, 3'd0, model_shift, model_gain};
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] core_value(input logic [11:0] address);
    case (address)
      12'h024: return {16'd0, lanes_part, lanes_live};
      12'h028: return {24'd0, lanes_stale};
      12'h02C: return overwrite_count;
      12'h030: return sweeps;
      12'h034: return frames;
      12'h038: return slots;
      12'h03C: return discards;
      default: return chip0[32 * ((address - 12'h040) >> 2) +: 32];
    endcase
  endfunction

  task automatic model_write(input logic [11:0] address, input logic [31:0] data);
    case (address)
      12'h004: begin
        model_run         = data[0];
        model_lane_enable = data[15:8];
      end
      12'h008: model_period_log2 = data[2:0];
      12'h00C: model_seed = data[14:0];
      12'h010: begin
        model_gain  = data[15:0];
        model_shift = data[20:16];
        model_mu    = data[26:24];
      end
      default: ;
    endcase
  endtask

  // ===========================================================================
  // AHB-Lite master
  // ===========================================================================

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] wdata;
    bit          expect_valid;
    logic [31:0] expect_data;
    bit          watched;
  } transfer_t;

  transfer_t   pending[$];
  transfer_t   address_item;
  transfer_t   data_item;
  bit          address_valid = 1'b0;
  bit          data_valid = 1'b0;
  int          data_cycles;
  bit          data_error_first;
  bit          data_bad_early;
  logic [31:0] data_core_start;
  bit          data_core_reset;
  bit          counting_sweeps = 1'b0;
  logic [31:0] last_rdata;
  int          completed = 0;
  int          error_responses = 0;
  int          core_reads = 0;
  int          max_read_cycles = 0;
  int          last_core_read_cycles = 0;
  longint      hclk_count = 0;
  bit          direct_drive = 1'b0;
  bit          core_match;

  function automatic transfer_t make_transfer(input bit write, input logic [11:0] address,
                                              input logic [2:0] size, input logic [31:0] data);
    transfer_t item;
    item.write        = write;
    item.address      = address;
    item.size         = size;
    item.wdata        = data;
    item.expect_valid = 1'b0;
    item.expect_data  = '0;
    item.watched      = 1'b0;
    return item;
  endfunction

  task automatic issue(input bit write, input logic [11:0] address, input logic [31:0] data);
    pending.push_back(make_transfer(write, address, 3'b010, data));
  endtask

  task automatic issue_sized(input bit write, input logic [11:0] address, input logic [2:0] size);
    pending.push_back(make_transfer(write, address, size, $urandom()));
  endtask

  // A write whose landing edge is recorded in watched_edge
  longint watched_edge = -1;

  task automatic issue_watched(input logic [11:0] address, input logic [31:0] data);
    transfer_t item;
    item         = make_transfer(1'b1, address, 3'b010, data);
    item.watched = 1'b1;
    watched_edge = -1;
    pending.push_back(item);
  endtask

  task automatic issue_expect(input logic [11:0] address, input logic [31:0] data);
    transfer_t item;
    item              = make_transfer(1'b0, address, 3'b010, '0);
    item.expect_valid = 1'b1;
    item.expect_data  = data;
    pending.push_back(item);
  endtask

  task automatic wait_idle();
    while (pending.size() != 0 || address_valid || data_valid) begin
      @(posedge hclk);
    end
    @(posedge hclk);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    issue(1'b0, address, '0);
    wait_idle();
    data = last_rdata;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    issue(1'b1, address, data);
    wait_idle();
  endtask

  // Response check
  task automatic complete(input transfer_t item, input logic [31:0] rdata, input logic resp,
                          input int cycles, input bit error_first, input bit bad_early);
    bit          legal;
    logic [31:0] now_value;

    legal = (item.size == 3'b010) && legal_address(item.address);
    completed++;
    last_rdata = rdata;

    if (!legal) begin
      error_responses++;
      if (!resp || cycles != 2 || !error_first) begin
        fail($sformatf("address %03h size %0d: no two-cycle ERROR (resp %0b, %0d cycles)",
                       item.address, item.size, resp, cycles));
      end
      return;
    end

    if (resp || bad_early) begin
      fail($sformatf("address %03h: ERROR on a legal transfer", item.address));
      return;
    end

    if (item.write) begin
      if (cycles != 1) begin
        fail($sformatf("write %03h took %0d cycles", item.address, cycles));
      end
      model_write(item.address, item.wdata);
      if (item.watched) begin
        watched_edge = hclk_count;
      end
      return;
    end

    if (item.expect_valid) begin
      if (rdata !== item.expect_data) begin
        fail($sformatf("read %03h gave %08h, expected %08h", item.address, rdata, item.expect_data));
      end
    end else if (core_address(item.address)) begin
      now_value = core_value(item.address);
      if (counting_sweeps && item.address == 12'h030) begin
        if (rdata < data_core_start || rdata > now_value) begin
          fail($sformatf("SWEEPS read %08h outside %08h to %08h", rdata, data_core_start, now_value));
        end
      end else if (rdata !== data_core_start && rdata !== now_value && !(data_core_reset && rdata === 32'd0)) begin
        fail($sformatf("read %03h gave %08h, expected %08h or %08h", item.address, rdata,
                       data_core_start, now_value));
      end
    end else if (item.address != 12'h020) begin
      if (rdata !== model_value(item.address)) begin
        fail($sformatf("read %03h gave %08h, model %08h", item.address, rdata, model_value(item.address)));
      end
    end

    if (core_address(item.address)) begin
      core_reads++;
      last_core_read_cycles = cycles;
      if (cycles > max_read_cycles) begin
        max_read_cycles = cycles;
      end
      if (cycles > READ_CYCLES) begin
        fail($sformatf("read %03h took %0d cycles", item.address, cycles));
      end
    end else if (cycles != 1) begin
      fail($sformatf("read %03h took %0d cycles", item.address, cycles));
    end
  endtask

  // The master shares the port's reset: in reset it drops the data phase and
  // keeps presenting its next transfer, which must be taken in the first
  // cycle after the release. Port checks and the register history are kept
  // here so that they see the same edge as the master.
  logic previous_hrst_n = 1'b0;
  int   core_reset_age = 0;

  always @(posedge hclk) begin
    hclk_count++;

    // Port checks
    if (hclk_count > 2) begin
      if (!hrst_n && !previous_hrst_n && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        fail("port not idle in reset");
      end
      if (hrst_n && $isunknown({hreadyout, hresp, hrdata})) begin
        fail("unknown AHB output");
      end
      if (hrst_n && !(data_valid && !data_item.write && hreadyout && !hresp) && hrdata !== 32'd0) begin
        fail($sformatf("hrdata %08h outside a read", hrdata));
      end
    end
    previous_hrst_n = hrst_n;

    // A core-side read near a core reset may see the reset value 0, because
    // the port learns of the reset through a synchronizer.
    core_reset_age = core_rst_n ? core_reset_age + 1 : 0;

    // Data phase
    if (!hrst_n) begin
      data_valid = 1'b0;
      model_reset();
    end else if (data_valid) begin
      data_cycles++;
      if (core_reset_age < 4) begin
        data_core_reset = 1'b1;
      end
      if (hreadyout) begin
        complete(data_item, hrdata, hresp, data_cycles, data_error_first, data_bad_early);
        data_valid = 1'b0;
      end else if (hresp) begin
        data_error_first = (data_cycles == 1);
      end else if (data_error_first) begin
        data_bad_early = 1'b1;
      end
    end

    // Address phase, unless a directed case drives the port itself
    if (!direct_drive) begin
      if (hrst_n && hreadyout) begin
        if (address_valid) begin
          data_item        = address_item;
          data_valid       = 1'b1;
          data_cycles      = 0;
          data_error_first = 1'b0;
          data_bad_early   = 1'b0;
          data_core_reset  = (core_reset_age < 4);
          if (core_address(address_item.address)) begin
            data_core_start = core_value(address_item.address);
          end
        end
        address_valid = 1'b0;
      end

      if (!address_valid && pending.size() != 0) begin
        address_item  = pending.pop_front();
        address_valid = 1'b1;
      end

      hsel   <= address_valid;
      htrans <= address_valid ? 2'b10 : 2'b00;
      haddr  <= address_valid ? address_item.address : 12'($urandom());
      hwrite <= address_valid ? address_item.write : 1'($urandom());
      hsize  <= address_valid ? address_item.size : 3'($urandom());
      hwdata <= (data_valid && data_item.write) ? data_item.wdata : $urandom();
    end

    history_update();
    core_match = core_holds_model();
  end

  // ===========================================================================
  // Core-side model
  // ===========================================================================

  // With refill_count set, an overwrite is counted again at the next clear,
  // so that only a later clear brings the count back to 0.
  int  clear_pulses = 0;
  bit  clear_last = 1'b0;
  bit  refill_count = 1'b0;
  bit  core_in_reset;
  time core_release_time = 0;

  always @(posedge core_clk) begin
    if (overwrite_clear === 1'b1) begin
      clear_pulses++;
      if (clear_last) begin
        fail("overwrite_clear longer than one cycle");
      end
    end
    clear_last = (overwrite_clear === 1'b1);

    core_in_reset = !core_rst_n;
    if (!core_rst_n) begin
      core_release_time = $time;
      lane_overflow   <= '0;
      lane_gap        <= '0;
      overtake_toggle <= 1'b0;
      lanes_live      <= '0;
      lanes_part      <= '0;
      lanes_stale     <= '0;
      overwrite_count <= '0;
      sweeps          <= '0;
      frames          <= '0;
      slots           <= '0;
      discards        <= '0;
      chip0           <= '0;
    end else if (overwrite_clear === 1'b1) begin
      overwrite_count <= refill_count ? 32'h77 : 32'd0;
      refill_count = 1'b0;
    end else if (counting_sweeps) begin
      sweeps <= sweeps + 32'd1;
    end
  end

  task automatic core_randomize();
    @(negedge core_clk);
    lanes_live      = 8'($urandom());
    lanes_part      = 8'($urandom());
    lanes_stale     = 8'($urandom());
    overwrite_count = $urandom() | 32'h1;
    sweeps          = $urandom();
    frames          = $urandom();
    slots           = $urandom();
    discards        = $urandom();
    for (int lane = 0; lane < 8; lane++) begin
      chip0[32 * lane +: 32] = $urandom();
    end
    @(negedge core_clk);
  endtask

  // ===========================================================================
  // Configuration monitor
  // ===========================================================================

  // Every core cycle the configuration must be one that the registers held
  // within the last 24 hclk cycles, taken whole. After a core reset the
  // control fields may show their reset values for as long.
  typedef struct {
    time         start;
    logic [26:0] control;
    logic [23:0] scale;
  } snapshot_t;

  localparam logic [26:0] CONTROL_RESET = {1'b0, 8'hFF, 3'd1, 15'h7FFF};

  snapshot_t history[$];
  bit        monitor_on = 1'b0;
  bit        latest_seen = 1'b1;
  time       max_follow = 0;

  function automatic logic [26:0] model_control();
    logic [2:0]  period;
    logic [14:0] seed;
    period = (model_period_log2 == 3'd0) ? 3'd1 : model_period_log2;
    seed   = (model_seed == 15'd0) ? 15'd1 : model_seed;
    return {model_run, model_lane_enable, period, seed};
  endfunction

  task automatic history_update();
    snapshot_t entry;
    if (hrst_n && (history.size() == 0 || history[$].control != model_control()
                   || history[$].scale != {model_gain, model_shift, model_mu})) begin
      entry.start   = $time;
      entry.control = model_control();
      entry.scale   = {model_gain, model_shift, model_mu};
      history.push_back(entry);
      latest_seen = 1'b0;
    end
    while (history.size() > 1 && history[1].start + FOLLOW_CYCLES * HCLK_PERIOD < $time) begin
      void'(history.pop_front());
    end
  endtask

  always @(negedge core_clk) begin
    bit          found;
    time         finish;
    logic [26:0] control;
    logic [23:0] scale;
    bit          reset_window;

    if (monitor_on) begin
      control      = {cfg_run, cfg_lane_enable, cfg_period_log2, cfg_seed};
      scale        = {cfg_gain, cfg_shift, cfg_mu};
      reset_window = core_in_reset || (core_release_time + FOLLOW_CYCLES * HCLK_PERIOD >= $time);
      found        = 1'b0;
      foreach (history[index]) begin
        finish = (index == history.size() - 1) ? $time : history[index + 1].start;
        if (finish + FOLLOW_CYCLES * HCLK_PERIOD >= $time && scale === history[index].scale) begin
          if (control === history[index].control || (reset_window && control === CONTROL_RESET)) begin
            found = 1'b1;
          end
        end
      end
      if (!found) begin
        fail($sformatf("configuration %07h %06h not held by the registers in the last %0d cycles",
                       control, scale, FOLLOW_CYCLES));
      end
      if (!latest_seen && control === history[$].control && scale === history[$].scale) begin
        latest_seen = 1'b1;
        if ($time - history[$].start > max_follow && !reset_window) begin
          max_follow = $time - history[$].start;
        end
      end
    end
  end

  // ===========================================================================
  // STATUS monitor
  // ===========================================================================

  // Edges at which bit 16 was set and cleared, taken from inside the port
  longint overtake_set_edge = -1;
  longint overtake_clear_edge = -1;
  int     same_cycle_overtake = 0;
  int     same_cycle_flag = 0;

  always @(posedge hclk) begin
    if (u_config.u_regs.overtake_set === 1'b1) begin
      overtake_set_edge = hclk_count;
    end
    if (u_config.u_regs.status_clear[16] === 1'b1) begin
      overtake_clear_edge = hclk_count;
      if (u_config.u_regs.overtake_set === 1'b1) begin
        same_cycle_overtake++;
      end
    end
    if ((u_config.u_regs.status_clear[15:0] & {u_config.u_regs.gap_set, u_config.u_regs.overflow_set}) != '0) begin
      same_cycle_flag++;
    end
  end

  // ===========================================================================
  // Reset hold
  // ===========================================================================

  // The core side of the crossing may leave reset only while the hclk side is
  // in reset with both requests at 0. The check starts once the core reset
  // has reached the crossing, because a random start state can hold anything.
  logic core_live_previous = 1'b0;
  bit   core_reset_seen = 1'b0;
  int   core_releases = 0;

  always @(negedge core_clk) begin
    if (core_reset_seen && u_config.u_cdc.core_live === 1'b1 && core_live_previous !== 1'b1) begin
      core_releases++;
      if (u_config.u_cdc.hclk_live !== 1'b0 || u_config.u_cdc.control_request !== 1'b0
          || u_config.u_cdc.status_request !== 1'b0) begin
        fail("core side of the crossing released while the hclk side was running");
      end
    end
    core_live_previous = u_config.u_cdc.core_live;
    core_reset_seen    = core_reset_seen | (core_rst_n === 1'b0);
  end

  // ===========================================================================
  // Stimulus tasks
  // ===========================================================================

  task automatic hreset_pulse(input int length);
    hresetn = 1'b0;
    #(length * HCLK_PERIOD);
    hresetn = 1'b1;
  endtask

  task automatic core_reset_pulse(input int length);
    core_reset_n = 1'b0;
    #(length * CORE_PERIOD);
    core_reset_n = 1'b1;
  endtask

  task automatic check_local_registers();
    logic [31:0] data;
    for (int address = 0; address <= 16; address += 4) begin
      read(12'(address), data);
    end
  endtask

  task automatic random_legal_transfer();
    logic [11:0] address;
    case ($urandom_range(5))
      0: address = 12'h004;
      1: address = 12'h008;
      2: address = 12'h00C;
      3: address = 12'h010;
      4: address = 12'h000;
      default: address = 12'h024 + 12'(4 * $urandom_range(14));
    endcase
    issue($urandom_range(1) == 1 && address != 12'h000 && !core_address(address), address, $urandom());
  endtask

  task automatic wait_hclk(input int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic wait_follow();
    wait_hclk(FOLLOW_CYCLES + 2);
  endtask

  // ===========================================================================
  // Directed reset cases
  // ===========================================================================

  // Smallest and largest value of each measured count
  int span_least[string];
  int span_most[string];

  function automatic void measure(input string name, input longint edges);
    int value;
    value = int'(edges);
    if (!span_least.exists(name) || value < span_least[name]) begin
      span_least[name] = value;
    end
    if (!span_most.exists(name) || value > span_most[name]) begin
      span_most[name] = value;
    end
  endfunction

  function automatic bit core_holds_model();
    return {cfg_run, cfg_lane_enable, cfg_period_log2, cfg_seed} === model_control()
           && {cfg_gain, cfg_shift, cfg_mu} === {model_gain, model_shift, model_mu};
  endfunction

  // One CTRL write driven here, with its address phase sampled at the given
  // hclk edge counted from the hresetn pin rise (edge 1 is the first edge
  // after the rise, edge 0 the last one before it). It must be taken exactly
  // from TAKE_EDGE on, and get OKAY either way.
  int first_taken_edge = 1000;

  task automatic probe_after_hreset(input int address_edge);
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0]  response;
    bit          expected;

    value    = {16'd0, 8'($urandom_range(254)), 7'd0, 1'b1};
    expected = (address_edge >= TAKE_EDGE);
    wait_idle();
    direct_drive = 1'b1;
    hsel         = 1'b0;
    htrans       = 2'b00;

    // Both pin edges fall in mid-cycle
    @(posedge hclk);
    #($urandom_range(HCLK_PERIOD - 200, 200));
    response = 2'b10;
    fork
      hreset_pulse(HRESET_LENGTH);
      for (int index = 1 - HRESET_LENGTH; index <= address_edge + 1; index++) begin
        if (index == address_edge) begin
          hsel   = 1'b1;
          htrans = 2'b10;
          haddr  = 12'h004;
          hwrite = 1'b1;
          hsize  = 3'b010;
        end
        if (index == address_edge + 1) begin
          hsel   = 1'b0;
          htrans = 2'b00;
          hwdata = value;
          @(negedge hclk);
          response = {hreadyout, hresp};
        end
        @(posedge hclk);
        #1;
      end
    join

    // The write lands at the end of its data phase
    if (expected) begin
      model_write(12'h004, value);
    end
    direct_drive = 1'b0;

    if (response !== 2'b10) begin
      fail($sformatf("write at edge %0d after hresetn got hreadyout %0b hresp %0b", address_edge,
                     response[1], response[0]));
    end
    read(12'h004, data);
    if ((data === value) !== expected) begin
      fail($sformatf("write at edge %0d after hresetn %0s", address_edge, expected ? "not taken" : "taken"));
    end
    if (data === value && address_edge < first_taken_edge) begin
      first_taken_edge = address_edge;
    end
    wait_follow();
  endtask

  // A reset while the core runs with run set, then a CTRL write. The write is
  // presented during the reset (write_delay below 0) or the given number of
  // hclk edges after the last pin rises, and must reach the core within
  // FOLLOW_CYCLES of landing in the register.
  typedef enum int {HRESET_ALONE, CORE_ALONE, BOTH_TOGETHER, HRESET_FIRST, CORE_FIRST} reset_case_t;

  task automatic reset_then_write(input reset_case_t kind, input int step, input int write_delay);
    logic [7:0]  running_enable;
    logic [31:0] value;
    longint      hreset_rise_edge;
    longint      core_rise_edge;
    longint      start_edge;
    int          offset;
    string       name;

    // The new lane mask differs from the running one, so the core cannot
    // hold it early
    name           = kind.name();
    running_enable = 8'($urandom());
    value          = {16'd0, running_enable ^ 8'($urandom_range(255, 1)), 7'd0, 1'b1};

    // Core running, traffic in flight that leaves CTRL alone
    write(12'h004, {16'd0, running_enable, 7'd0, 1'b1});
    write(12'h010, $urandom());
    wait_follow();
    core_randomize();
    if (write_delay >= 0) begin
      for (int count = 0; count < 4; count++) begin
        if ($urandom_range(1) == 1) begin
          issue(1'b0, 12'h024 + 12'(4 * $urandom_range(14)), '0);
        end else begin
          issue(1'b1, 12'h008 + 12'(4 * $urandom_range(2)), $urandom());
        end
      end
    end
    wait_hclk(1 + step % 3);
    #($urandom_range(HCLK_PERIOD - 100, 100));

    hreset_rise_edge = -1;
    core_rise_edge   = -1;
    start_edge       = hclk_count;
    case (kind)
      HRESET_FIRST: offset = (step % 8 + 1) * HRESET_LENGTH * HCLK_PERIOD / 9;
      CORE_FIRST:   offset = (step % 8 + 1) * CRESET_LENGTH * CORE_PERIOD / 9;
      default:      offset = 0;
    endcase

    fork
      if (kind != CORE_ALONE) begin
        if (kind == CORE_FIRST) begin
          #(offset);
        end
        hreset_pulse(HRESET_LENGTH);
        hreset_rise_edge = hclk_count;
      end
      if (kind != HRESET_ALONE) begin
        if (kind == HRESET_FIRST) begin
          #(offset);
        end
        core_reset_pulse(CRESET_LENGTH);
        core_rise_edge = hclk_count;
      end
      begin
        // The master drops its queue when the port is reset
        if (kind == CORE_ALONE) begin
          wait (core_reset_n === 1'b0);
        end else begin
          wait (hresetn === 1'b0);
          #1;
          pending.delete();
          address_valid = 1'b0;
        end
        if (write_delay < 0) begin
          issue_watched(12'h004, value);
          issue(1'b0, 12'h024, '0);
        end
      end
    join

    if (write_delay >= 0) begin
      wait_hclk(write_delay);
      issue_watched(12'h004, value);
    end

    // Landing and arrival at the core, sampled where the master counts edges
    forever begin
      @(posedge hclk);
      #1;
      if (watched_edge >= 0 && core_match) begin
        break;
      end
      if (watched_edge >= 0 && hclk_count - watched_edge > longint'(FOLLOW_CYCLES)) begin
        fail($sformatf("%s step %0d: CTRL write not held by the core %0d hclk cycles after it landed", name,
                       step, FOLLOW_CYCLES));
        break;
      end
      if (hclk_count - start_edge > 400) begin
        fail($sformatf("%s step %0d: CTRL write never landed", name, step));
        break;
      end
    end

    // Edge counts. A write presented during hresetn is taken in the first
    // cycle after it.
    measure({name, ": landing to core"}, hclk_count - watched_edge);
    if (write_delay < 0) begin
      if (hreset_rise_edge >= 0) begin
        if (watched_edge - hreset_rise_edge != TAKE_EDGE + 1) begin
          fail($sformatf("%s step %0d: write presented during hresetn landed at edge %0d after the rise",
                         name, step, watched_edge - hreset_rise_edge));
        end
        measure({name, ": hresetn rise to core"}, hclk_count - hreset_rise_edge);
      end
      if (core_rise_edge >= 0) begin
        measure({name, ": core_rst_n rise to core"}, hclk_count - core_rise_edge);
      end
      if (kind == CORE_ALONE) begin
        measure({name, ": core_rst_n rise to landing"}, watched_edge - core_rise_edge);
      end
    end
    wait_idle();
    if (write_delay < 0) begin
      measure({name, ": LIVE read data phase"}, last_core_read_cycles);
    end
    check_local_registers();
    wait_follow();
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  logic [31:0] data;
  int          pulses_before;

  initial begin
    hsel            = 1'b0;
    htrans          = 2'b00;
    haddr           = '0;
    hwrite          = 1'b0;
    hsize           = 3'b010;
    hwdata          = '0;
    lane_overflow   = '0;
    lane_gap        = '0;
    overtake_toggle = 1'b0;
    model_reset();

    // Power-up
    #(10 * HCLK_PERIOD + $urandom_range(HCLK_PERIOD));
    core_reset_n = 1'b1;
    #($urandom_range(3 * HCLK_PERIOD));
    hresetn = 1'b1;
    wait_follow();

    if ($isunknown({cfg_run, cfg_lane_enable, cfg_period_log2, cfg_seed, overwrite_clear})) begin
      fail("unknown control output after reset");
    end
    monitor_on  = 1'b1;
    latest_seen = 1'b1;

    // -------------------------------------------------------------------------
    $display("TEST reset values and ID");
    issue_expect(12'h000, ID_VALUE);
    issue_expect(12'h004, 32'h0000_FF00);
    issue_expect(12'h008, 32'h0000_0001);
    issue_expect(12'h00C, 32'h0000_7FFF);
    issue_expect(12'h010, 32'h0008_0100);
    issue_expect(12'h020, 32'h0000_0000);
    wait_idle();
    core_randomize();
    for (int address = 'h024; address <= 'h05C; address += 4) begin
      read(12'(address), data);
    end
    if (cfg_gain !== 16'h0100 || cfg_shift !== 5'd8 || cfg_mu !== 3'd0) begin
      fail("scaling fields not at their reset values in the core");
    end

    // -------------------------------------------------------------------------
    $display("TEST writes and reads of every register");
    for (int round = 0; round < 40; round++) begin
      for (int address = 4; address <= 16; address += 4) begin
        issue(1'b1, 12'(address), $urandom());
        issue(1'b0, 12'(address), '0);
      end
      if (round % 8 == 0) begin
        wait_follow();
      end
    end
    wait_idle();
    write(12'h008, 32'h0000_0000);
    write(12'h00C, 32'hFFFF_8000);
    wait_follow();
    if (cfg_period_log2 !== 3'd1 || cfg_seed !== 15'd1) begin
      fail("PERIOD or SEED of 0 not sent as 1");
    end
    issue_expect(12'h008, 32'h0000_0000);
    issue_expect(12'h00C, 32'h0000_0000);
    write(12'h008, 32'hFFFF_FFFF);
    write(12'h00C, 32'hFFFF_FFFF);
    write(12'h004, 32'hFFFF_FFFF);
    write(12'h010, 32'hFFFF_FFFF);
    issue_expect(12'h004, 32'h0000_FF01);
    issue_expect(12'h008, 32'h0000_0007);
    issue_expect(12'h00C, 32'h0000_7FFF);
    issue_expect(12'h010, 32'h071F_FFFF);
    wait_idle();
    wait_follow();

    // Writes to read-only words change nothing
    pulses_before = clear_pulses;
    for (int address = 'h000; address <= 'h05C; address += 4) begin
      if (legal_address(12'(address)) && address > 'h020 && address != 'h02C || address == 0) begin
        issue(1'b1, 12'(address), $urandom());
      end
    end
    wait_idle();
    wait_follow();
    if (clear_pulses != pulses_before) begin
      fail("OVERWRITE cleared by a write to another word");
    end
    check_local_registers();
    core_randomize();
    for (int address = 'h024; address <= 'h05C; address += 4) begin
      read(12'(address), data);
    end

    // -------------------------------------------------------------------------
    $display("TEST ERROR responses");
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        issue_sized(1'b1, 12'h004, 3'(size));
        issue_sized(1'b0, 12'h004, 3'(size));
        issue_sized(1'b1, 12'h020, 3'(size));
        issue_sized(1'b0, 12'h030, 3'(size));
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      issue(1'b1, 12'h004 + 12'(offset), $urandom());
      issue(1'b0, 12'h00C + 12'(offset), '0);
      issue(1'b0, 12'h02C + 12'(offset), '0);
      issue(1'b1, 12'h02C + 12'(offset), '0);
    end
    for (int address = 'h014; address < 'h020; address += 4) begin
      issue(1'b1, 12'(address), $urandom());
      issue(1'b0, 12'(address), '0);
    end
    for (int address = 'h060; address < 'h1000; address += 'h0E4) begin
      issue(1'b1, 12'(address), $urandom());
      issue(1'b0, 12'(address), '0);
    end
    issue(1'b1, 12'hFFC, $urandom());
    issue(1'b0, 12'h804, '0);
    issue(1'b1, 12'h82C, '0);
    pulses_before = clear_pulses;
    wait_idle();
    wait_follow();
    if (clear_pulses != pulses_before) begin
      fail("OVERWRITE cleared by a refused transfer");
    end
    check_local_registers();
    if (error_responses != 85) begin
      fail($sformatf("%0d ERROR responses, expected 85", error_responses));
    end

    // -------------------------------------------------------------------------
    $display("TEST core-side reads with wait states");
    for (int round = 0; round < 8; round++) begin
      core_randomize();
      for (int address = 'h024; address <= 'h05C; address += 4) begin
        issue(1'b0, 12'(address), '0);
        if ($urandom_range(1) == 1) begin
          random_legal_transfer();
        end
      end
      wait_idle();
    end

    // A changing count is taken whole
    counting_sweeps = 1'b1;
    @(negedge core_clk);
    sweeps = 32'h0000_FF00;
    for (int round = 0; round < 40; round++) begin
      issue(1'b0, 12'h030, '0);
    end
    wait_idle();
    counting_sweeps = 1'b0;

    // -------------------------------------------------------------------------
    $display("TEST OVERWRITE clear");
    for (int round = 0; round < 6; round++) begin
      @(negedge core_clk);
      overwrite_count = 32'h0000_1234 + 32'(round);
      refill_count    = (round >= 3);
      wait_hclk(2);
      issue_expect(12'h02C, 32'h0000_1234 + 32'(round));
      wait_idle();
      pulses_before = clear_pulses;
      issue(1'b1, 12'h02C, $urandom());
      if (round >= 3) begin
        issue(1'b1, 12'h02C, $urandom());
      end
      if (round == 5) begin
        issue(1'b1, 12'h004, $urandom());
      end
      issue_expect(12'h02C, 32'd0);
      wait_idle();
      if (clear_pulses == pulses_before || clear_pulses > pulses_before + ((round >= 3) ? 2 : 1)) begin
        fail($sformatf("%0d clear pulses", clear_pulses - pulses_before));
      end
    end

    // -------------------------------------------------------------------------
    $display("TEST STATUS");
    write(12'h020, 32'hFFFF_FFFF);
    issue_expect(12'h020, 32'd0);
    wait_idle();
    for (int lane = 0; lane < 8; lane++) begin
      @(negedge core_clk);
      lane_overflow[lane] = 1'b1;
      wait_hclk(4);
      issue_expect(12'h020, 32'h1 << lane);
      write(12'h020, 32'h0001_FFFF);
      issue_expect(12'h020, 32'h1 << lane);
      wait_idle();
      @(negedge core_clk);
      lane_overflow[lane] = 1'b0;
      lane_gap[lane]      = 1'b1;
      wait_hclk(4);
      write(12'h020, 32'h1 << lane);
      issue_expect(12'h020, 32'h100 << lane);
      write(12'h020, 32'h0000_00FF);
      issue_expect(12'h020, 32'h100 << lane);
      wait_idle();
      @(negedge core_clk);
      lane_gap[lane] = 1'b0;
      wait_hclk(4);
      write(12'h020, 32'h100 << lane);
      issue_expect(12'h020, 32'd0);
      wait_idle();
    end
    if (same_cycle_flag == 0) begin
      fail("no flag was set and cleared in one cycle");
    end

    // Overtake: one event sets bit 16, and so do two that are as close as
    // the toggle allows (three hclk cycles)
    for (int round = 0; round < 4; round++) begin
      @(negedge core_clk);
      overtake_toggle = ~overtake_toggle;
      if (round >= 2) begin
        repeat (14) @(negedge core_clk);
        overtake_toggle = ~overtake_toggle;
      end
      wait_hclk(6);
      issue_expect(12'h020, 32'h0001_0000);
      write(12'h020, 32'h0001_0000);
      issue_expect(12'h020, 32'd0);
      wait_idle();
    end

    // Clear stepped across an event, one core cycle at a time
    for (int step = 0; step < 40; step++) begin
      @(negedge core_clk);
      overtake_toggle = ~overtake_toggle;
      repeat (step / 2) @(negedge core_clk);
      write(12'h020, 32'h0001_0000);
      wait_hclk(8);
      read(12'h020, data);
      if (data[16] !== (overtake_set_edge >= overtake_clear_edge)) begin
        fail($sformatf("STATUS %08h after event at edge %0d and clear at edge %0d", data,
                       overtake_set_edge, overtake_clear_edge));
      end
      write(12'h020, 32'h0001_0000);
    end
    if (same_cycle_overtake == 0) begin
      fail("overtake never set and cleared in one cycle");
    end

    // -------------------------------------------------------------------------
    $display("TEST hresetn alone, mid-traffic");
    for (int step = 0; step < 24; step++) begin
      core_randomize();
      write(12'h004, $urandom());
      write(12'h010, $urandom());
      for (int count = 0; count < 12; count++) begin
        random_legal_transfer();
      end
      issue(1'b0, 12'h024, '0);
      wait_hclk(2 + step / 4);
      #((step % 4) * (HCLK_PERIOD / 4) + $urandom_range(HCLK_PERIOD / 4));
      hreset_pulse(HRESET_LENGTH);
      pending.delete();
      address_valid = 1'b0;
      if (step % 2 == 0) begin
        issue(1'b1, 12'h02C, '0);
        issue(1'b0, 12'h024, '0);
      end else begin
        issue(1'b0, 12'h024, '0);
        issue(1'b1, 12'h02C, '0);
      end
      issue_expect(12'h004, 32'h0000_FF00);
      issue_expect(12'h02C, 32'd0);
      issue(1'b1, 12'h004, 32'h0000_A501);
      issue_expect(12'h004, 32'h0000_A501);
      wait_idle();
      check_local_registers();
      wait_follow();
    end

    // A clear answered before hresetn is not repeated by the reset. The clear
    // is sent with the status request at 1, so that the reset changes it.
    for (int step = 0; step < 16; step++) begin
      @(negedge core_clk);
      overwrite_count = 32'h0000_0500;
      wait_hclk(2);
      issue(1'b1, 12'h02C, '0);
      wait_idle();
      if (u_config.u_cdc.status_request !== 1'b1) begin
        issue(1'b1, 12'h02C, '0);
        wait_idle();
      end
      wait_hclk(6);
      @(negedge core_clk);
      overwrite_count = 32'h0000_0600 + 32'(step);
      #((step % 4) * (HCLK_PERIOD / 4) + $urandom_range(HCLK_PERIOD / 4));
      pulses_before = clear_pulses;
      hreset_pulse(HRESET_LENGTH);
      pending.delete();
      address_valid = 1'b0;
      issue_expect(12'h02C, 32'h0000_0600 + 32'(step));
      wait_idle();
      if (clear_pulses != pulses_before) begin
        fail("hresetn repeated an OVERWRITE clear");
      end
      wait_follow();
    end

    // -------------------------------------------------------------------------
    $display("TEST core reset alone, mid-traffic");
    write(12'h004, 32'h0000_3C01);
    write(12'h008, 32'h0000_0005);
    write(12'h00C, 32'h0000_1234);
    wait_follow();
    for (int step = 0; step < 40; step++) begin
      core_randomize();
      @(negedge core_clk);
      overtake_toggle = 1'b1;
      wait_hclk(6);
      write(12'h020, 32'h0001_0000);
      for (int count = 0; count < 6; count++) begin
        issue(1'b0, 12'h024 + 12'(4 * $urandom_range(14)), '0);
        random_legal_transfer();
      end
      wait_hclk(1);
      #(step * (CORE_PERIOD / 3));
      core_reset_pulse(CRESET_LENGTH);

      // First hclk cycle after the release
      @(posedge hclk);
      issue(1'b0, 12'h024, '0);
      issue(1'b0, 12'h05C, '0);
      issue(1'b1, 12'h02C, '0);
      issue(1'b1, 12'h004, 32'h0000_3C01);
      wait_idle();
      core_randomize();
      read(12'h024, data);
      read(12'h020, data);
      if (data[16] !== 1'b0) begin
        fail("core reset set STATUS overtake");
      end
      check_local_registers();
      wait_follow();
      if ({cfg_run, cfg_lane_enable, cfg_period_log2, cfg_seed} !== model_control()) begin
        fail("configuration not sent again after a core reset");
      end
    end

    // -------------------------------------------------------------------------
    $display("TEST both resets together");
    for (int step = 0; step < 8; step++) begin
      write(12'h004, 32'h0000_5A01);
      for (int count = 0; count < 8; count++) begin
        random_legal_transfer();
      end
      wait_hclk(2);
      #($urandom_range(HCLK_PERIOD));
      fork
        hreset_pulse(HRESET_LENGTH);
        core_reset_pulse(CRESET_LENGTH);
      join
      pending.delete();
      address_valid = 1'b0;
      issue_expect(12'h004, 32'h0000_FF00);
      issue(1'b0, 12'h038, '0);
      wait_idle();
      wait_follow();
      if ({cfg_run, cfg_lane_enable, cfg_period_log2, cfg_seed} !== CONTROL_RESET) begin
        fail("core configuration not at reset values after both resets");
      end
    end

    // -------------------------------------------------------------------------
    $display("TEST first transfer after hresetn");
    for (int round = 0; round < 4; round++) begin
      for (int address_edge = -2; address_edge <= TAKE_EDGE + 2; address_edge++) begin
        probe_after_hreset(address_edge);
      end
    end

    // -------------------------------------------------------------------------
    $display("TEST CTRL write after each reset");
    for (int kind = HRESET_ALONE; kind <= CORE_FIRST; kind++) begin
      for (int step = 0; step < 26; step++) begin
        reset_then_write(reset_case_t'(kind), step, (step % 2 == 0) ? -1 : step / 2);
      end
    end

    // -------------------------------------------------------------------------
    wait_follow();
    $display("RESULT first transfer taken at hclk edge %0d after the hresetn pin rises (required %0d)",
             first_taken_edge, TAKE_EDGE);
    $display("RESULT counts in hclk edges, from the pin rise for a write presented during the reset");
    foreach (span_least[name]) begin
      $display("RESULT %s: %0d to %0d", name, span_least[name], span_most[name]);
    end
    $display("RESULT transfers %0d, ERROR responses %0d, core-side reads %0d", completed, error_responses,
             core_reads);
    $display("RESULT longest core-side read %0d hclk cycles (limit %0d)", max_read_cycles, READ_CYCLES);
    $display("RESULT longest configuration follow %0d ps = %0.1f hclk cycles (limit %0d)", max_follow,
             real'(max_follow) / HCLK_PERIOD, FOLLOW_CYCLES);
    $display("RESULT clear pulses %0d, same-cycle set and clear: flags %0d, overtake %0d", clear_pulses,
             same_cycle_flag, same_cycle_overtake);
    $display("RESULT crossing releases %0d", core_releases);
    if (errors != 0) begin
      $display("BENCH FAIL with %0d errors", errors);
      $fatal(1, "BENCH FAIL");
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(400_000_000);
    $display("BENCH FAIL: time-out");
    $fatal(1, "BENCH FAIL");
  end

endmodule
