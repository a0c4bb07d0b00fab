// =============================================================================
// sie_tb.sv
// Self-checking testbench of sie_top
// =============================================================================

module sie_tb;

  timeunit 1ns;
  timeprecision 1fs;

  import sie_tb_pkg::*;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  localparam real RX_PERIOD_NS   = 2.034;
  localparam real HCLK_PERIOD_NS = 4.0;

  real core_period_ns = 0.888;
  real rx_phase_ns    = 0.0;

  logic       core_clk = 1'b0;
  logic       hclk     = 1'b0;
  logic       scan_clk = 1'b0;
  logic [7:0] rx_clk   = '0;
  int         rx_stop [8] = '{default: 0};

  function automatic longint cycle();
    return longint'($realtime / core_period_ns);
  endfunction

  // Each edge is placed by its count of half periods since the period was
  // last set, so that no rounding builds up and a new period takes effect
  // from the next edge
  initial begin
    real    origin;
    real    half;
    longint edges;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.888;
    origin = 0.0;
    half = core_period_ns / 2.0;
    edges = 0;
    forever begin
      if (core_period_ns / 2.0 != half) begin
        origin = $realtime;
        half = core_period_ns / 2.0;
        edges = 0;
      end
      edges++;
      #(origin + real'(edges) * half - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;

  // Every lane has its own phase, in steps of about an eighth of a period.
  // Lanes 4 to 7 lag lanes 0 to 3 by half a period, so that their rising
  // edges meet the others' falling edges and the run has fewer time steps.
  // The workload, the longest run, uses two phases half a period apart,
  // which takes a third off its time. +rx_phase_ns=P puts lane k at k x P.
  for (genvar lane = 0; lane < 8; lane++) begin : rx_clock
    initial begin
      real offset;
      string test;
      offset = (lane % 4) * 0.254 + (lane / 4) * (RX_PERIOD_NS / 2.0);
      if ($value$plusargs("test=%s", test) && test == "workload")
        offset = (lane % 2) * (RX_PERIOD_NS / 2.0);
      if ($value$plusargs("rx_phase_ns=%f", rx_phase_ns)) offset = rx_phase_ns * lane;
      #(offset + 0.1);
      forever begin
        #(RX_PERIOD_NS / 2.0) rx_clk[lane] = ~rx_clk[lane];

        // A stopped lane holds its clock low for rx_stop whole periods
        if (!rx_clk[lane] && rx_stop[lane] > 0) begin
          #(rx_stop[lane] * RX_PERIOD_NS);
          rx_stop[lane] = 0;
        end
      end
    end
  end

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic         core_rst_n = 1'b0;
  logic         hresetn    = 1'b0;
  logic [7:0]   rx_rst_n   = '0;
  logic [127:0] rx_data [8];
  logic [7:0]   rx_valid   = '0;
  logic         slot_strobe = 1'b0;
  logic         coef_valid;
  logic         coef_last;
  logic [127:0] coef_data;
  logic         coef_ready = 1'b0;
  logic         cfg_hsel   = 1'b0;
  logic [11:0]  cfg_haddr  = '0;
  logic [1:0]   cfg_htrans = '0;
  logic         cfg_hwrite = 1'b0;
  logic [2:0]   cfg_hsize  = 3'b010;
  logic [2:0]   cfg_hburst = '0;
  logic [3:0]   cfg_hprot  = 4'b0011;
  logic [31:0]  cfg_hwdata = '0;
  logic         cfg_hready;
  logic         cfg_hreadyout;
  logic [31:0]  cfg_hrdata;
  logic         cfg_hresp;
  logic [33:0]  scan_out;
  logic         scan_mode  = 1'b0;
  logic         scan_en    = 1'b0;

  assign cfg_hready = cfg_hreadyout;

  initial foreach (rx_data[lane]) rx_data[lane] = '0;

  sie_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .rx_clk0       (rx_clk[0]),
    .rx_clk1       (rx_clk[1]),
    .rx_clk2       (rx_clk[2]),
    .rx_clk3       (rx_clk[3]),
    .rx_clk4       (rx_clk[4]),
    .rx_clk5       (rx_clk[5]),
    .rx_clk6       (rx_clk[6]),
    .rx_clk7       (rx_clk[7]),
    .rx_rst_n0     (rx_rst_n[0]),
    .rx_rst_n1     (rx_rst_n[1]),
    .rx_rst_n2     (rx_rst_n[2]),
    .rx_rst_n3     (rx_rst_n[3]),
    .rx_rst_n4     (rx_rst_n[4]),
    .rx_rst_n5     (rx_rst_n[5]),
    .rx_rst_n6     (rx_rst_n[6]),
    .rx_rst_n7     (rx_rst_n[7]),
    .rx_data0      (rx_data[0]),
    .rx_data1      (rx_data[1]),
    .rx_data2      (rx_data[2]),
    .rx_data3      (rx_data[3]),
    .rx_data4      (rx_data[4]),
    .rx_data5      (rx_data[5]),
    .rx_data6      (rx_data[6]),
    .rx_data7      (rx_data[7]),
    .rx_valid0     (rx_valid[0]),
    .rx_valid1     (rx_valid[1]),
    .rx_valid2     (rx_valid[2]),
    .rx_valid3     (rx_valid[3]),
    .rx_valid4     (rx_valid[4]),
    .rx_valid5     (rx_valid[5]),
    .rx_valid6     (rx_valid[6]),
    .rx_valid7     (rx_valid[7]),
    .slot_strobe   (slot_strobe),
    .coef_valid    (coef_valid),
    .coef_last     (coef_last),
    .coef_data     (coef_data),
    .coef_ready    (coef_ready),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .cfg_hsel      (cfg_hsel),
    .cfg_haddr     (cfg_haddr),
    .cfg_htrans    (cfg_htrans),
    .cfg_hwrite    (cfg_hwrite),
    .cfg_hsize     (cfg_hsize),
    .cfg_hburst    (cfg_hburst),
    .cfg_hprot     (cfg_hprot),
    .cfg_hwdata    (cfg_hwdata),
    .cfg_hready    (cfg_hready),
    .cfg_hreadyout (cfg_hreadyout),
    .cfg_hrdata    (cfg_hrdata),
    .cfg_hresp     (cfg_hresp),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (34'd0),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Verdict
  // ===========================================================================

  sie_tb_reference model = new();

  string test_name = "workload";
  int    errors = 0;
  int    error_limit = 12;

  string waiting_for = "start";

  function automatic void finish_run();
    errors += model.errors;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
      $error("%s failed with %0d errors", test_name, errors);
    end
    $finish;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0t %s", $time, text);
    if (errors + model.errors >= error_limit) begin
      $display("too many errors, run stopped");
      finish_run();
    end
  endfunction

  // ===========================================================================
  // AHB-Lite master
  // ===========================================================================

  // Rising hclk edges since hresetn rose
  int hclk_edges = 0;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) hclk_edges <= 0;
    else if (hclk_edges < 1000) hclk_edges <= hclk_edges + 1;
  end

  // One process carries out every transfer, in the order asked. A transfer
  // starts at the third hclk edge after hresetn rises at the earliest, where
  // the port leaves reset. A probe (at_edge 0 while hresetn is low, 1 or 2
  // after it rises) is offered earlier on purpose and must not be taken.
  typedef struct {
    logic [11:0] address;
    bit          write;
    logic [31:0] wdata;
    logic [2:0]  size;
    int          at_edge;
  } ahb_request_t;

  bit ahb_hold = 0;

  ahb_request_t ahb_requests [$];
  int           ahb_asked = 0;
  int           ahb_done = 0;
  logic [31:0]  ahb_rdata;
  bit           ahb_error;
  int           ahb_waits;

  event ahb_asked_event;

  initial begin
    ahb_request_t request;
    bit response_seen;
    forever begin
      if (ahb_requests.size() == 0) @(ahb_asked_event);
      @(negedge hclk);
      request = ahb_requests.pop_front();
      if (request.at_edge < 0) begin
        while (!hresetn || hclk_edges < 2 || ahb_hold) @(negedge hclk);
      end else if (request.at_edge > 0) begin
        while (!hresetn || hclk_edges < request.at_edge - 1) @(negedge hclk);
        if (hclk_edges != request.at_edge - 1)
          fail($sformatf("bench missed hclk edge %0d for a probe", request.at_edge));
      end
      cfg_hsel = 1'b1;
      cfg_haddr = request.address;
      cfg_htrans = 2'b10;
      cfg_hwrite = request.write;
      cfg_hsize = request.size;
      while (!cfg_hreadyout) @(negedge hclk);
      @(negedge hclk);
      cfg_hsel = 1'b0;
      cfg_htrans = 2'b00;
      cfg_hwrite = 1'b0;
      cfg_hsize = 3'b010;
      cfg_hwdata = request.wdata;
      ahb_waits = 0;
      response_seen = 0;
      while (!cfg_hreadyout) begin
        if (cfg_hresp) response_seen = 1;
        ahb_waits++;
        if (ahb_waits > 40) begin
          fail($sformatf("AHB transfer to %03h never ends", request.address));
          break;
        end
        @(negedge hclk);
      end
      ahb_rdata = cfg_hrdata;
      ahb_error = cfg_hresp;
      if (ahb_error && !(response_seen && ahb_waits == 1))
        fail($sformatf("AHB ERROR to %03h is not the two-cycle response", request.address));
      @(posedge hclk);
      ahb_done++;
    end
  end

  task automatic ahb_transfer(input logic [11:0] address, input bit write,
                              input logic [31:0] wdata, input logic [2:0] size,
                              output logic [31:0] rdata, output bit error,
                              output int waits, input int at_edge = -1);
    ahb_request_t request;
    int ticket;
    request.address = address;
    request.write = write;
    request.wdata = wdata;
    request.size = size;
    request.at_edge = at_edge;
    ticket = ahb_asked;
    ahb_asked++;
    ahb_requests.push_back(request);
    -> ahb_asked_event;
    while (ahb_done <= ticket) @(posedge hclk);
    rdata = ahb_rdata;
    error = ahb_error;
    waits = ahb_waits;
  endtask

  function automatic int wait_limit(logic [11:0] address);
    return address >= REG_LIVE ? 12 : 0;
  endfunction

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    bit error;
    int waits;
    ahb_transfer(address, 1'b1, value, 3'b010, rdata, error, waits);
    if (error) fail($sformatf("write of %03h got ERROR", address));
    if (waits != 0) fail($sformatf("write of %03h took %0d wait states", address, waits));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    int waits;
    ahb_transfer(address, 1'b0, '0, 3'b010, value, error, waits);
    if (error) fail($sformatf("read of %03h got ERROR", address));
    if (waits > wait_limit(address))
      fail($sformatf("read of %03h took %0d wait states", address, waits));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input string what);
    logic [31:0] value;
    ahb_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, value,
                     expected));
  endtask

  task automatic expect_error(input logic [11:0] address, input bit write,
                              input logic [2:0] size);
    logic [31:0] rdata;
    bit error;
    int waits;
    ahb_transfer(address, write, 32'hFFFF_FFFF, size, rdata, error, waits);
    if (!error)
      fail($sformatf("%s of %03h with size %0d was not refused", write ? "write" : "read",
                     address, size));
  endtask

  // Core-side copies follow a write after the crossing's worst case
  task automatic configure(input logic [11:0] address, input logic [31:0] value);
    ahb_write(address, value);
    fork
      begin
        repeat (26) @(posedge hclk);
        case (address)
          REG_CTRL:   model.core_ctrl = value;
          REG_PERIOD: model.core_period = value;
          REG_SEED:   model.core_seed = value;
          REG_SCALE:  model.core_scale = value;
          default: ;
        endcase
      end
    join_none
  endtask

  task automatic settle_configuration();
    repeat (28) @(posedge hclk);
  endtask

  // ===========================================================================
  // Receive lanes
  // ===========================================================================

  typedef enum int {RX_OFF, RX_RUN, RX_POISON, RX_POISON_ONCE} rx_mode_t;

  rx_mode_t rx_mode [8];
  longint   align [8];
  int       pause_left [8];
  bit [7:0] live_known = '0;

  initial foreach (rx_mode[lane]) begin
    rx_mode[lane] = RX_OFF;
    align[lane] = 0;
    pause_left[lane] = 0;
  end

  for (genvar lane = 0; lane < 8; lane++) begin : rx_driver
    always @(negedge rx_clk[lane]) begin
      case (rx_mode[lane])
        RX_RUN: if (pause_left[lane] > 0) begin
          rx_valid[lane] = 1'b0;
          pause_left[lane]--;
        end else begin
          rx_data[lane] = model.next_sample(lane, model.sent[lane] - align[lane]);
          rx_valid[lane] = 1'b1;
        end
        RX_POISON, RX_POISON_ONCE: begin
          rx_data[lane] = {8{16'h8000}};
          rx_valid[lane] = 1'b1;
          if (rx_mode[lane] == RX_POISON_ONCE) rx_mode[lane] = RX_OFF;
        end
        default: begin
          rx_valid[lane] = 1'b0;
        end
      endcase
    end
  end

  // Slot sample that a lane presents next
  function automatic longint slot_position(int lane);
    return model.sent[lane] - model.chip0[lane];
  endfunction

  task automatic wait_samples(input int lane, input longint count);
    while (model.sent[lane] < count) @(negedge rx_clk[lane]);
  endtask

  // ===========================================================================
  // Coefficient stream
  // ===========================================================================

  typedef enum int {READY_ALWAYS, READY_DUTY} ready_mode_t;

  ready_mode_t ready_mode = READY_ALWAYS;
  int          duty_numerator = 1;
  int          duty_denominator = 1;
  int          duty_phase = 0;
  bit          in_core_reset = 1;
  int          core_reset_age = 0;
  int          reset_judge_age = 16;
  bit          shift_still = 0;
  bit          stream_pending = 0;
  logic [127:0] pending_data;
  logic        pending_last;

  logic [127:0] frame_data [BEATS];
  int          beat_count = 0;
  longint      frame_start_cycle [$];
  bit          frame_ready = 0;
  logic [127:0] received [BEATS];
  int          received_frames = 0;
  event        frame_arrived;
  event        frame_checked;

  always @(negedge core_clk) begin
    bit ready;
    if (ready_mode == READY_ALWAYS) begin
      ready = 1'b1;
    end else begin
      duty_phase += duty_numerator;
      ready = 1'b0;
      if (duty_phase >= duty_denominator) begin
        duty_phase -= duty_denominator;
        ready = 1'b1;
      end
    end

    // In shift mode with scan_clk still no beat can move, and the shift
    // test drives coef_ready itself
    if (!shift_still) begin
      coef_ready = ready;
      if (in_core_reset) begin
        core_reset_age++;
        if (core_reset_age >= reset_judge_age && coef_valid)
          fail("coef_valid high while the core is in reset");
        stream_pending = 0;
        beat_count = 0;
      end else begin
        if (stream_pending && (!coef_valid || coef_data !== pending_data
                               || coef_last !== pending_last))
          fail("stream beat changed before it moved");
        stream_pending = coef_valid && !ready;
        pending_data = coef_data;
        pending_last = coef_last;
        if (coef_valid && ready) begin
          if (beat_count == 0) frame_start_cycle.push_back(cycle());
          frame_data[beat_count] = coef_data;
          if (coef_last !== (beat_count == BEATS - 1))
            fail($sformatf("coef_last is %0b on beat %0d", coef_last, beat_count));
          beat_count++;
          if (coef_last || beat_count == BEATS) begin
            if (frame_ready) fail("a frame arrived before the previous one was checked");
            received = frame_data;
            frame_ready = 1;
            beat_count = 0;
            -> frame_arrived;
          end
        end
      end
    end
  end

  // ===========================================================================
  // Frame check
  // ===========================================================================

  bit          loose_frames = 0;
  bit          unchecked_frames = 0;
  bit          overtake_seen = 0;
  int          next_period = 0;
  int          model_frame_count = 0;
  logic [127:0] model_frames [0:16383];

  // Entries that a short frames file leaves unread keep this value
  localparam logic [127:0] UNREAD = {4{32'hDEAD_0BAD}};

  task automatic load_case(input string name);
    model.load({"tests/cases/", name, ".params.hex"});
    model_frame_count = 0;
    if (model.case_frames > 0) begin
      for (int index = 0; index < $size(model_frames); index++) model_frames[index] = UNREAD;
      $readmemh({"tests/cases/", name, ".frames.hex"}, model_frames);
      model_frame_count = model.case_frames;
      if (model_frames[0] === UNREAD || model_frames[BEATS * model_frame_count - 1] === UNREAD)
        fail($sformatf("expected frames of %s are missing", name));
    end
  endtask

  function automatic bit lane_checked(sie_tb_snapshot snapshot, int beat);
    return snapshot.known[(beat >> 3) & 7];
  endfunction

  function automatic string beat_text(int beat);
    return $sformatf("stream %0d lane %0d tx %0d", beat >> 6, (beat >> 3) & 7,
                     8 * ((beat >> 1) & 3) + 4 * (beat & 1));
  endfunction

  bit dump_frames = 0;
  bit trace_slots = 0;

  task automatic check_exact(input sie_tb_snapshot snapshot);
    int mismatches, disagreements;
    logic [127:0] expected;
    mismatches = 0;
    disagreements = 0;
    if (dump_frames) begin
      for (int beat = 0; beat < BEATS; beat++)
        $display("BEAT %0d %0d %032h %032h", snapshot.period, beat, received[beat],
                 snapshot.beat(beat));
    end
    for (int beat = 0; beat < BEATS; beat++) begin
      expected = snapshot.beat(beat);
      if (snapshot.period < model_frame_count) begin
        if (model_frames[BEATS * snapshot.period + beat] !== expected) begin
          if (disagreements < 4)
            fail($sformatf("reference and model differ, frame %0d %s: %032h / %032h",
                           snapshot.period, beat_text(beat), expected,
                           model_frames[BEATS * snapshot.period + beat]));
          disagreements++;
        end
      end
      if (!lane_checked(snapshot, beat)) continue;
      if (received[beat] !== expected) begin
        if (mismatches < 4)
          fail($sformatf("frame %0d %s: got %032h expected %032h", snapshot.period,
                         beat_text(beat), received[beat], expected));
        mismatches++;
      end
    end
    if (mismatches > 0)
      $display("frame %0d: %0d of %0d beats differ", snapshot.period, mismatches, BEATS);
  endtask

  task automatic check_loose(input int oldest);
    sie_tb_snapshot live;
    sie_tb_snapshot first;
    int mismatches;
    bit found;
    mismatches = 0;
    live = model.live();
    first = model.snapshot_of(oldest);
    for (int beat = 0; beat < BEATS; beat++) begin
      found = 0;
      foreach (model.history[index]) begin
        if (model.history[index].period < oldest) continue;
        if (!lane_checked(model.history[index], beat)) begin
          found = 1;
          break;
        end
        if (received[beat] === model.history[index].beat(beat)) begin
          found = 1;
          if (first != null && received[beat] !== first.beat(beat)) overtake_seen = 1;
          break;
        end
      end
      if (!found && received[beat] === live.beat(beat)) begin
        found = 1;
        if (first != null && received[beat] !== first.beat(beat)) overtake_seen = 1;
      end
      if (!found) begin
        if (mismatches < 4)
          fail($sformatf("frame from period %0d on, %s: %032h is no solved value", oldest,
                         beat_text(beat), received[beat]));
        mismatches++;
      end
    end
  endtask

  initial begin
    sie_tb_snapshot snapshot;
    logic [31:0] value;
    int waited;
    forever begin
      if (!frame_ready) @(frame_arrived);
      @(negedge core_clk);
      if (!frame_ready) continue;
      received_frames++;
      if (unchecked_frames) begin
        $display("%0t: frame %0d taken without a value check", $time, next_period);
        next_period++;
        model.trim(model.periods);
      end else if (loose_frames) begin
        waited = 0;
        while (model.periods <= next_period && waited < 40) begin
          @(window_committed);
          waited++;
        end
        check_loose(next_period);
        $display("%0t: frame from period %0d on checked against later values", $time,
                 next_period);
        next_period++;
        model.trim(next_period - 1);
      end else begin
        waited = 0;
        snapshot = model.snapshot_of(next_period);
        while (snapshot == null && waited < 40) begin
          @(window_committed);
          waited++;
          snapshot = model.snapshot_of(next_period);
        end
        if (snapshot == null) begin
          fail($sformatf("frame %0d arrived but the reference completed no such period",
                         next_period));
        end else begin
          check_exact(snapshot);
          $display("%0t: frame %0d checked, lanes %02h known, %02h stale", $time,
                   next_period, snapshot.known, snapshot.stale);
          ahb_read(REG_STALE, value);
          if (value[7:0] !== snapshot.stale)
            fail($sformatf("STALE reads %02h after frame %0d, expected %02h", value[7:0],
                           next_period, snapshot.stale));
        end
        next_period++;
        model.trim(next_period);
      end
      frame_ready = 0;
      -> frame_checked;
    end
  end

  task automatic wait_frames(input int count);
    waiting_for = $sformatf("frame %0d", count - 1);
    while (received_frames < count || frame_ready) @(frame_checked);
    waiting_for = "";
    repeat (4) @(negedge hclk);
  endtask

  // ===========================================================================
  // Window commit
  // ===========================================================================

  bit commit_enable = 0;
  bit require_alignment = 0;

  event window_committed;

  // Rising core_clk edges since the start, and the count at the last release
  // of core_rst_n
  longint core_edges = 0;
  longint release_edges = 0;
  longint lag_until_edge = 0;

  // A lane flips stat_window for the start of window w at the third rising
  // core_clk edge after the rx_clk edge that follows the capture of the
  // window's first sample. The bench follows this for every lane taking part.
  localparam int FLIP_EDGES = 3;

  bit     flip_armed [8];
  int     armed_window [8];
  int     flip_left [8];
  int     flip_window [8];
  int     flipped [8];
  longint flip_edge [8];

  // A receive reset takes its lane out of the live state at the fourth rising
  // core_clk edge after it is asserted, or at the third after the first
  // rising rx_clk edge that follows it, whichever comes first.
  localparam int LIVE_EDGES    = 4;
  localparam int LIVE_RX_EDGES = 3;

  int     live_left [8];
  bit     live_by_rx [8];
  int     live_rx_left [8];
  bit     live_rx_armed [8];
  bit     live_race [8];

  initial foreach (flipped[lane]) begin
    flip_armed[lane] = 0;
    flip_left[lane] = 0;
    flipped[lane] = 0;
    flip_edge[lane] = 0;
    live_left[lane] = 0;
    live_rx_armed[lane] = 0;
    live_rx_left[lane] = 0;
    live_race[lane] = 0;
  end

  always @(posedge core_clk) begin
    core_edges++;
    for (int lane = 0; lane < 8; lane++) begin
      if (live_left[lane] > 0) begin
        live_left[lane]--;
        if (live_rx_left[lane] > 0) begin
          live_rx_left[lane]--;
          if (live_rx_left[lane] == 0 && live_left[lane] > 0) begin
            live_left[lane] = 0;
            live_by_rx[lane] = 1;
          end
        end
        if (live_left[lane] == 0) begin
          live_rx_armed[lane] = 0;
          live_rx_left[lane] = 0;
          if (trace_slots)
            $display("%0t: lane %0d leaves the live state at core edge %0d", $time, lane,
                     core_edges);
          if (live_race[lane]) begin
            model.lane_takes_back(lane, core_edges);
          end else begin
            model.lane_leaves_live(lane, core_edges);
            flipped[lane] = 0;
          end
        end
      end
      if (flip_left[lane] > 0) begin
        flip_left[lane]--;
        if (flip_left[lane] == 0) begin
          flipped[lane] = flip_window[lane];
          flip_edge[lane] = core_edges;
        end
      end
    end
    try_commit();
  end

  function automatic void clear_flips();
    foreach (flipped[lane]) begin
      flip_armed[lane] = 0;
      flip_left[lane] = 0;
      flipped[lane] = 0;
    end
  endfunction

  // A window is kept once every lane taking part has started the next one.
  // Its dump starts DUMP_START_EDGES after the last of those flips, on the
  // banks' ready phase, which falls on an odd count of edges from the release
  // of core_rst_n.
  function automatic void try_commit();
    int window;
    bit ready;
    longint latest, start;
    if (!commit_enable || !model.slot_open || model.taking == 0) return;
    if (model.errors > 0) fail("reference reported an error");
    model.settle_solves(core_edges);
    forever begin
      window = model.committed + 1;
      ready = 1;
      latest = 0;
      for (int lane = 0; lane < 8; lane++) begin
        if (!model.taking[lane]) continue;
        if (flipped[lane] < window + 1) ready = 0;
        else if (flip_edge[lane] > latest) latest = flip_edge[lane];
      end
      if (!ready) break;
      start = latest + DUMP_START_EDGES;
      if ((start - release_edges) % 2 == 0) start++;

      // A lane taken out by its lag holds back the keep until the top takes
      // it out, which the reference does not follow to the edge. Such a dump
      // start is unknown until lag_until_edge.
      if (core_edges < lag_until_edge) start = -lag_until_edge;
      model.dump_edge = start;
      if (trace_slots)
        $display("%0t: window %0d kept, dump from core edge %0d", $time, window, start);
      model.keep(window);
      model.committed = window;
      -> window_committed;
    end
  endfunction

  // ===========================================================================
  // Slot restart
  // ===========================================================================

  int slots_issued = 0;

  longint sent_at_strobe [8];

  // Guard on the calibrated threshold when a strobe is placed, in ns
  localparam real LANDING_MARGIN_NS = 0.15;

  // A written SLOTLEN reaches the lanes within 24 hclk cycles (47 samples).
  // The bench writes it at least SLOTLEN_MARGIN samples before any lane
  // reaches the new or the old length, and plans a strobe SLOTLEN_LEAD
  // samples ahead.
  localparam int SLOTLEN_MARGIN = 56;
  localparam int SLOTLEN_LEAD   = 160;

  // ---------------------------------------------------------------------------
  // Receive capture times
  // ---------------------------------------------------------------------------

  real    capture_time [8];
  longint capture_count [8];

  for (genvar lane = 0; lane < 8; lane++) begin : capture_watch
    always @(posedge rx_clk[lane]) begin
      longint position;
      if (live_rx_armed[lane]) begin
        live_rx_armed[lane] = 0;
        live_rx_left[lane] = LIVE_RX_EDGES;
      end
      if (flip_armed[lane]) begin
        flip_armed[lane] = 0;
        flip_left[lane] = FLIP_EDGES;
        flip_window[lane] = armed_window[lane];
      end
      if (rx_valid[lane] && rx_mode[lane] == RX_RUN) begin
        capture_time[lane] = $realtime;
        capture_count[lane] = model.sent[lane] - 1;
        position = capture_count[lane] - model.chip0[lane];
        if (model.slot_open && model.taking[lane] && position >= 256 && position % 256 == 0) begin
          flip_armed[lane] = 1;
          armed_window[lane] = int'(position / 256);
        end
      end
    end
  end

  real last_core_fall = 0.0;

  always @(negedge core_clk) last_core_fall = $realtime;

  // Time of the falling core_clk edge number count after at_time
  function automatic real core_fall_after(real at_time, int count = 1);
    real steps;
    steps = $floor((at_time - last_core_fall) / core_period_ns + 1.0e-6) + count;
    return last_core_fall + steps * core_period_ns;
  endfunction

  // Falling rx_clk edge at which a lane presents a sample
  function automatic real present_time(int lane, longint sample);
    return capture_time[lane] + real'(sample - capture_count[lane]) * RX_PERIOD_NS
           - RX_PERIOD_NS / 2.0;
  endfunction

  // ---------------------------------------------------------------------------
  // Landing of a restart
  // ---------------------------------------------------------------------------

  // A lane pops, as the first sample after a restart, the first sample that
  // it captured later than the strobe plus a fixed threshold. The threshold
  // is learnt from every chip 0 that a restart sets anew.
  real threshold_low  = -1.0e6;
  real threshold_high = 1.0e6;
  bit  threshold_known = 0;

  real      strobe_time;
  real      strobe_capture_time [8];
  longint   strobe_capture_count [8];
  longint   landing_low [8];
  longint   landing_high [8];
  longint   last_landing_low [8];
  longint   last_landing_high [8];

  function automatic longint landing_at(int lane, real at_time, real threshold);
    return capture_count[lane]
           + longint'($floor((at_time + threshold - capture_time[lane]) / RX_PERIOD_NS)) + 1;
  endfunction

  function automatic void predict_landing(int lane, real at_time);
    if (threshold_known) begin
      landing_low[lane] = landing_at(lane, at_time, threshold_low - LANDING_MARGIN_NS);
      landing_high[lane] = landing_at(lane, at_time, threshold_high + LANDING_MARGIN_NS);
    end else begin
      landing_low[lane] = capture_count[lane] - 2;
      landing_high[lane] = capture_count[lane] + 8;
    end
  endfunction

  function automatic void learn_threshold(int lane, longint value);
    real low, high;
    low = real'(value - strobe_capture_count[lane] - 1) * RX_PERIOD_NS
          - (strobe_time - strobe_capture_time[lane]);
    high = low + RX_PERIOD_NS;
    if (!threshold_known) begin
      threshold_low = low;
      threshold_high = high;
      threshold_known = 1;
    end else begin
      if (low > threshold_low) threshold_low = low;
      if (high < threshold_high) threshold_high = high;
    end
    if (threshold_low >= threshold_high)
      fail($sformatf("chip 0 of lane %0d at %0d fits no common landing threshold", lane, value));
  endfunction

  // ---------------------------------------------------------------------------
  // Chip 0 by the lane's own count
  // ---------------------------------------------------------------------------

  bit [7:0] rule_fresh = '1;
  longint   rule_chip0 [8];
  longint   slot_length = SLOTLEN_RESET;
  longint   realigns_expected = 0;
  longint   restart_offset [8];
  longint   strobe_target [8];

  initial foreach (restart_offset[lane]) begin
    restart_offset[lane] = 0;
    rule_chip0[lane] = 0;
  end

  function automatic bit [7:0] joining_lanes();
    return live_known & ((model.core_ctrl & 1) ? model.core_ctrl[15:8] : 8'h00);
  endfunction

  // Lanes that keep chip 0 at a restart that lands within one sample of it
  function automatic bit [7:0] continuing_lanes();
    return joining_lanes() & model.taking & ~rule_fresh;
  endfunction

  // SLOTLEN for the restart ahead, written before any lane that goes on
  // taking part can reach the old or the new length
  task automatic set_slot_length(input longint length);
    longint position;
    if (length == slot_length) return;
    ahb_write(REG_SLOTLEN, 32'(length));
    for (int lane = 0; lane < 8; lane++) begin
      if (!model.taking[lane] || rule_fresh[lane]) continue;
      position = model.sent[lane] - rule_chip0[lane];
      if (position + SLOTLEN_MARGIN > length || position + SLOTLEN_MARGIN > slot_length)
        fail($sformatf("bench wrote SLOTLEN %0d at slot sample %0d of lane %0d", length,
                       position, lane));
    end
    slot_length = length;
  endtask

  // Slot length that puts a strobe at at_time, and the last of its pulses,
  // within one sample of chip 0 on every lane of lanes that goes on taking part
  task automatic plan_slot(input real at_time, input int pulses = 1,
                           input bit [7:0] lanes = 8'hFF);
    longint low, high, first, last;
    real last_time;
    lanes &= continuing_lanes();
    if (lanes == 0) return;
    if (!threshold_known) begin
      fail("bench places a strobe before any restart has shown where strobes land");
      return;
    end
    low = 4;
    high = SLOTLEN_MAX;
    last_time = at_time + 2.0 * (pulses - 1) * core_period_ns;
    for (int lane = 0; lane < 8; lane++) begin
      if (!lanes[lane]) continue;
      first = landing_at(lane, at_time, threshold_low - LANDING_MARGIN_NS) - rule_chip0[lane];
      last = landing_at(lane, last_time, threshold_high + LANDING_MARGIN_NS) - rule_chip0[lane];
      if (last - 1 > low) low = last - 1;
      if (first + 1 < high) high = first + 1;
    end
    if (low > high) begin
      fail($sformatf("bench found no slot length for a strobe at %0.3f ns", at_time));
      return;
    end
    set_slot_length((low + high) / 2);
  endtask

  // ---------------------------------------------------------------------------
  // Strobe
  // ---------------------------------------------------------------------------

  task automatic pulse_strobe(input int high_cycles);
    @(negedge core_clk);
    slot_strobe = 1'b1;
    foreach (sent_at_strobe[lane]) sent_at_strobe[lane] = model.sent[lane];
    repeat (high_cycles) @(negedge core_clk);
    slot_strobe = 1'b0;
  endtask

  // Raised at a falling core_clk edge
  function automatic void raise_strobe();
    slot_strobe = 1'b1;
    commit_enable = 0;
    strobe_time = $realtime;
    for (int lane = 0; lane < 8; lane++) begin
      sent_at_strobe[lane] = model.sent[lane];
      strobe_capture_time[lane] = capture_time[lane];
      strobe_capture_count[lane] = capture_count[lane];
      predict_landing(lane, strobe_time);
    end
  endfunction

  // Strobe at the first falling core_clk edge at which every lane of lanes
  // lands between strobe_target + low and strobe_target + high for every
  // threshold within the learnt range. With bisect, and no such lanes, the
  // strobe is placed so that a sample boundary splits that range.
  task automatic rule_strobe(input bit [7:0] lanes, input int low, input int high,
                             input bit bisect);
    real now, middle;
    bit ready, late;
    longint first, last;
    for (int lane = 0; lane < 8; lane++) begin
      if (lanes[lane]) wait_samples(lane, strobe_target[lane] + low - 12);
    end
    forever begin
      @(negedge core_clk);
      now = $realtime;
      ready = 1;
      late = 0;
      for (int lane = 0; lane < 8; lane++) begin
        if (!lanes[lane]) continue;
        predict_landing(lane, now);
        if (landing_low[lane] < strobe_target[lane] + low
            || landing_high[lane] > strobe_target[lane] + high)
          ready = 0;
        if (landing_low[lane] > strobe_target[lane] + high) late = 1;
      end
      if (lanes == 0 && bisect && threshold_known) begin
        middle = (threshold_low + threshold_high) / 2.0;
        first = landing_at(0, now, middle - 0.05);
        last = landing_at(0, now, middle + 0.05);
        ready = first != last;
      end
      if (ready || late) break;
    end
    if (!ready) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (lanes[lane] && landing_low[lane] > strobe_target[lane] + high)
          fail($sformatf("bench found no strobe edge: lane %0d lands from %0d, target %0d",
                         lane, landing_low[lane], strobe_target[lane]));
      end
    end
    raise_strobe();
  endtask

  // Strobe at a falling core_clk edge planned ahead
  task automatic timed_strobe(input real at_time);
    while ($realtime < at_time - 0.001) @(negedge core_clk);
    if ($realtime > at_time + 0.001)
      fail($sformatf("bench missed its strobe edge at %0.3f ns", at_time));
    raise_strobe();
  endtask

  // Pulses after the first follow two cycles apart. A level held high
  // counts once.
  task automatic hold_strobe(input int high_cycles, input int pulses);
    real last_time;
    last_time = strobe_time;
    repeat (high_cycles) @(negedge core_clk);
    slot_strobe = 1'b0;
    for (int pulse = 1; pulse < pulses; pulse++) begin
      @(negedge core_clk);
      slot_strobe = 1'b1;
      last_time = $realtime;
      repeat (high_cycles) @(negedge core_clk);
      slot_strobe = 1'b0;
    end
    for (int lane = 0; lane < 8; lane++) begin
      last_landing_low[lane] = landing_low[lane];
      last_landing_high[lane] = landing_high[lane];
      if (threshold_known && pulses > 1) begin
        last_landing_low[lane] = landing_at(lane, last_time, threshold_low - LANDING_MARGIN_NS);
        last_landing_high[lane] = landing_at(lane, last_time,
                                             threshold_high + LANDING_MARGIN_NS);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Reference after a restart
  // ---------------------------------------------------------------------------

  // Close the open slot: windows that every lane ended well before the strobe
  // are kept, the one in progress is discarded.
  task automatic close_slot(input bit near_boundary);
    longint position, lowest, highest;
    int window;
    if (!model.slot_open) return;
    lowest = 64'h7FFF_FFFF_FFFF;
    highest = -1;
    for (int lane = 0; lane < 8; lane++) begin
      if (!model.taking[lane]) continue;
      position = slot_position(lane);
      if (position < lowest) lowest = position;
      if (position > highest) highest = position;
    end
    if (highest < 0) begin
      model.slot_open = 0;
      return;
    end
    if (!near_boundary) begin
      if (lowest / 256 != highest / 256 || lowest % 256 < 16 || highest % 256 > 240)
        fail($sformatf("bench placed a strobe at slot samples %0d to %0d", lowest, highest));
      window = int'(lowest / 256) - 1;
    end else begin
      window = int'(lowest / 256) - 1;
      if (lowest % 256 < 3) window--;
    end
    for (int keep = model.committed + 1; keep <= window; keep++) begin
      model.keep(keep);
      model.committed = keep;
    end
    if (trace_slots)
      $display("%0t: restart %0d at slot samples %0d to %0d, windows 1 to %0d kept, next %0d/%0d",
               $time, slots_issued, lowest, highest, window, model.sweep, model.group);
    model.slot_open = 0;
  endtask

  // Chip 0 of every lane by the rule: a lane that goes on taking part keeps
  // its expected count when every pulse lands within one sample of it, and
  // realigns otherwise. A lane that joins takes a new chip 0. SLOTLEN is set
  // to next_length, unless 0, as soon as the strobe has passed.
  task automatic follow_restart(input bit near_boundary, input int pulses,
                                input longint next_length);
    bit [7:0] joining, continuing, kept_lanes, realigned, wrong;
    longint expected [8];
    logic [31:0] value;
    string wrong_text;
    joining = joining_lanes();
    continuing = joining & model.taking & ~rule_fresh;
    for (int lane = 0; lane < 8; lane++) expected[lane] = rule_chip0[lane] + slot_length;
    commit_enable = 0;
    slots_issued += pulses;
    close_slot(near_boundary);
    if (next_length > 0 && next_length != slot_length) begin
      ahb_write(REG_SLOTLEN, 32'(next_length));
      slot_length = next_length;
    end
    for (int lane = 0; lane < 8; lane++) begin
      if (model.taking[lane] && !joining[lane]) model.lane_leaves(lane);
      if (!joining[lane]) rule_fresh[lane] = 1;
    end

    // Chip 0 of each lane that takes part
    kept_lanes = '0;
    realigned = '0;
    for (int lane = 0; lane < 8; lane++) begin
      if (!continuing[lane]) continue;
      if (landing_low[lane] >= expected[lane] - 1 && landing_high[lane] <= expected[lane] + 1
          && last_landing_low[lane] >= expected[lane] - 1
          && last_landing_high[lane] <= expected[lane] + 1) begin
        kept_lanes[lane] = 1;
      end else if (landing_high[lane] < expected[lane] - 1
                   || landing_low[lane] > expected[lane] + 1) begin
        realigned[lane] = 1;
        model.banks[lane] = 0;
        realigns_expected++;
      end else begin
        fail($sformatf("bench restart of lane %0d lands %0d to %0d, across the tolerance of %0d",
                       lane, landing_low[lane], last_landing_high[lane], expected[lane]));
      end
    end
    if (realigned != 0 && (model.at_period_start() || model.sweep != 0))
      fail("bench realigned a lane outside the first sweep of a period");
    model.taking = joining;
    model.set_chips(pn_seed(model.core_seed));
    for (int lane = 0; lane < 8; lane++) begin
      if (!joining[lane]) continue;
      model.chip0[lane] = kept_lanes[lane] ? expected[lane] : landing_low[lane];
      align[lane] = model.chip0[lane];
    end
    model.committed = 0;
    model.slot_open = 1;
    repeat (12) @(negedge core_clk);

    // Lanes with a new chip 0 are read first, since their samples follow it
    for (int lane = 0; lane < 8; lane++) begin
      if (!joining[lane] || kept_lanes[lane]) continue;
      ahb_read(REG_CHIP0 + 4 * lane, value);
      if (longint'(value) < landing_low[lane] || longint'(value) > landing_high[lane])
        fail($sformatf("CHIP0_%0d reads %0d, expected %0d to %0d", lane, value,
                       landing_low[lane], landing_high[lane]));
      learn_threshold(lane, longint'(value));
      model.chip0[lane] = value;
      align[lane] = value;
      if (require_alignment && model.sent[lane] - value >= 250)
        fail($sformatf("chip 0 of lane %0d known only at slot sample %0d", lane,
                       model.sent[lane] - value));
    end
    wrong = '0;
    wrong_text = "";
    for (int lane = 0; lane < 8; lane++) begin
      if (!kept_lanes[lane]) continue;
      ahb_read(REG_CHIP0 + 4 * lane, value);
      if (longint'(value) != expected[lane]) begin
        if (wrong == 0)
          wrong_text = $sformatf("CHIP0_%0d reads %0d, expected %0d", lane, value,
                                 expected[lane]);
        wrong[lane] = 1;
      end
    end
    if (wrong != 0)
      fail($sformatf("restart %0d: chip 0 moved on lanes %02h that land within one sample, %s",
                     slots_issued, wrong, wrong_text));
    for (int lane = 0; lane < 8; lane++) begin
      if (!joining[lane]) continue;
      rule_chip0[lane] = model.chip0[lane];
      rule_fresh[lane] = 0;
      restart_offset[lane] = 0;
    end
    clear_flips();
    commit_enable = 1;
    $display("%0t: restart %0d lands lane 0 at %0d, chip 0 kept on %02h, realigned on %02h, new on %02h",
             $time, slots_issued, landing_low[0], kept_lanes, realigned,
             joining & ~continuing);
    expect_taking();
    if (trace_slots) begin
      logic [31:0] discards, sweeps;
      ahb_read(REG_DISCARDS, discards);
      ahb_read(REG_SWEEPS, sweeps);
      $display("%0t: DISCARDS %0d SWEEPS %0d", $time, discards, sweeps);
    end
  endtask

  // One process carries out every restart, as for the AHB transfers, so
  // that the restart sequence is built once. The strobe comes at at_time
  // when given, else at the first edge that lands every lane going on taking
  // part between strobe_target + low and strobe_target + high.
  typedef struct {
    bit     near_boundary;
    int     high_cycles;
    int     pulses;
    real    at_time;
    longint next_length;
    int     low;
    int     high;
    bit     bisect;
  } restart_request_t;

  restart_request_t restart_request;
  bit               restart_busy = 0;

  initial forever begin
    wait (restart_busy);
    if (restart_request.at_time > 0.0)
      timed_strobe(restart_request.at_time);
    else
      rule_strobe(continuing_lanes(), restart_request.low, restart_request.high,
                  restart_request.bisect);
    hold_strobe(restart_request.high_cycles, restart_request.pulses);
    follow_restart(restart_request.near_boundary, restart_request.pulses,
                   restart_request.next_length);
    restart_busy = 0;
  end

  task automatic carry_out_restart(input restart_request_t request);
    restart_request = request;
    restart_busy = 1;
    wait (!restart_busy);
  endtask

  // Restart every lane. Without at_time the strobe lands every lane going on
  // taking part within one sample of chip 0, since lanes that joined at
  // different restarts can stand two samples apart on the slot grid (before
  // it for two pulses, whose second then lands at most one sample after).
  // SLOTLEN then returns to next_length.
  task automatic restart(input bit near_boundary, input int high_cycles = 1,
                         input int pulses = 1, input real at_time = 0.0,
                         input longint next_length = SLOTLEN_RESET);
    restart_request_t request;
    foreach (strobe_target[lane]) strobe_target[lane] = rule_chip0[lane] + slot_length;
    request.near_boundary = near_boundary;
    request.high_cycles = high_cycles;
    request.pulses = pulses;
    request.at_time = at_time;
    request.next_length = next_length;
    request.low = -1;
    request.high = pulses > 1 ? 0 : 1;
    request.bisect = 0;
    carry_out_restart(request);
  endtask

  task automatic expect_taking();
    logic [31:0] value;
    ahb_read(REG_LIVE, value);
    if (value[15:8] !== model.taking)
      fail($sformatf("LIVE shows lanes %02h taking part, expected %02h", value[15:8],
                     model.taking));
  endtask

  task automatic expect_realigns(input string what);
    expect_register(REG_REALIGNS, 32'(realigns_expected), what);
  endtask

  // First restart after a reset, before any sample: chip 0 is sample 0
  task automatic cold_restart();
    logic [31:0] value;
    bit [7:0] joining;
    pulse_strobe(1);
    slots_issued++;
    joining = joining_lanes();
    model.taking = joining;
    model.set_chips(pn_seed(model.core_seed));
    repeat (24) @(negedge core_clk);
    for (int lane = 0; lane < 8; lane++) begin
      model.chip0[lane] = 0;
      align[lane] = 0;
      rule_chip0[lane] = 0;
      rule_fresh[lane] = !joining[lane];
      if (live_known[lane]) rx_mode[lane] = RX_RUN;
    end
    model.committed = 0;
    model.slot_open = 1;
    clear_flips();
    commit_enable = 1;
    for (int lane = 0; lane < 8; lane++) begin
      if (!joining[lane]) continue;
      ahb_read(REG_CHIP0 + 4 * lane, value);
      if (value !== 0) fail($sformatf("CHIP0_%0d reads %0d after a cold start", lane, value));
    end
    expect_taking();
  endtask

  // Wait until every lane taking part is in one window, away from its ends,
  // and the schedule is away from a period start and the first final group.
  task automatic wait_strobe_point(input int offset = 128, input int spread = 40);
    bit ok;
    longint position, reference_window;
    int next_position, safe;
    forever begin
      @(negedge rx_clk[0]);
      if (!model.slot_open || model.taking == 0) continue;
      ok = 1;
      reference_window = -1;
      for (int lane = 0; lane < 8; lane++) begin
        if (!model.taking[lane]) continue;
        position = slot_position(lane);
        if (reference_window < 0) reference_window = position / 256;
        if (position / 256 != reference_window || position % 256 < offset - spread
            || position % 256 > offset + spread || position < 256)
          ok = 0;
      end
      if (!ok) continue;
      next_position = model.position_in_period() + int'(reference_window) - 1
                      - model.committed;
      safe = next_position % (GROUPS * model.sweeps);
      if (safe == 0 || safe == GROUPS * model.sweeps - 1) continue;
      break;
    end
  endtask

  // First window of the slot, SLOTLEN_LEAD samples or more ahead, whose
  // schedule position is away from a period start and the first final group
  function automatic int strobe_window(input int offset);
    int reference, window, period_windows, next_position;
    reference = 0;
    while (reference < 7 && !model.taking[reference]) reference++;
    period_windows = GROUPS * model.sweeps;
    window = int'((slot_position(reference) + SLOTLEN_LEAD - offset + 255) / 256);
    if (window < 1) window = 1;
    forever begin
      next_position = (model.position_in_period() + window - 1 - model.committed)
                      % period_windows;
      if (next_position != 0 && next_position != period_windows - 1) break;
      window++;
    end
    return window;
  endfunction

  // The restart that follows lands at offset into such a window, on the
  // slot grid of every lane that goes on taking part
  task automatic grid_strobe_point(input int offset = 128);
    set_slot_length(256 * strobe_window(offset) + offset);
  endtask

  // Wait for the schedule to reach a position within a period, mid-window
  task automatic wait_period_position(input int period, input int position);
    if (model.periods > period
        || (model.periods == period && model.position_in_period() > position))
      fail($sformatf("bench reached period %0d position %0d late, at period %0d position %0d",
                     period, position, model.periods, model.position_in_period()));
    waiting_for = $sformatf("period %0d position %0d", period, position);
    while (model.periods < period
           || (model.periods == period && model.position_in_period() < position))
      @(window_committed);
    if (model.periods > period)
      fail($sformatf("bench missed period %0d position %0d", period, position));
    wait_samples(0, model.sent[0] + 100);
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic wait_live(input bit [7:0] lanes);
    logic [31:0] value;
    int tries;
    tries = 0;
    forever begin
      ahb_read(REG_LIVE, value);
      if ((value[7:0] & lanes) == lanes) break;
      tries++;
      if (tries > 40) begin
        fail($sformatf("lanes %02h not live, LIVE reads %08h", lanes, value));
        break;
      end
    end
    live_known |= lanes;
  endtask

  function automatic void assert_rx_reset(input int lane, input bit before_strobe = 0);
    rx_rst_n[lane] = 1'b0;
    live_race[lane] = before_strobe;
    live_left[lane] = LIVE_EDGES;
    live_by_rx[lane] = 0;
    live_rx_armed[lane] = 1;
  endfunction

  task automatic core_reset_pulse(input int length);
    commit_enable = 0;
    model.slot_open = 0;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    in_core_reset = 1;
    core_reset_age = 0;
    reset_judge_age = 4;
    foreach (rx_mode[lane]) rx_mode[lane] = RX_POISON;
    live_known = '0;
    rule_fresh = '1;
    repeat (length) @(negedge core_clk);
    core_rst_n = 1'b1;
    release_edges = core_edges;
    clear_flips();
    model.core_reset();
    foreach (rx_mode[lane]) begin
      rx_mode[lane] = RX_POISON_ONCE;
      model.sent[lane] = 0;
      align[lane] = 0;
    end
    in_core_reset = 0;
    next_period = 0;
    received_frames = 0;
    frame_ready = 0;
    frame_start_cycle.delete();
  endtask

  // A receive reset of length rx_clk cycles. The reference takes the lane out
  // when it leaves the live state. With before_strobe, it is asserted at once,
  // just ahead of a strobe edge, and the core side sees the lane leave only
  // after the restart: the reference takes it out of the slot then.
  task automatic rx_reset_pulse(input int lane, input int length = 4,
                                input bit before_strobe = 0);
    live_known[lane] = 0;
    rule_fresh[lane] = 1;
    if (!before_strobe) @(negedge rx_clk[lane]);
    assert_rx_reset(lane, before_strobe);
    rx_mode[lane] = RX_POISON;
    repeat (length) @(negedge rx_clk[lane]);
    rx_rst_n[lane] = 1'b1;
    rx_mode[lane] = RX_POISON_ONCE;
    model.sent[lane] = 0;
    align[lane] = 0;
  endtask

  // A write is offered during the reset, and optionally a probe write at
  // hclk edge 1 or 2 after the release, while the synchronizer still holds
  // the port in reset. Neither may be taken.
  task automatic hreset_pulse(input int probe_edge = 0, input logic [11:0] probe_address = '0,
                              input logic [31:0] probe_value = '0);
    logic [31:0] rdata;
    bit error;
    int waits;
    @(negedge hclk);
    while (ahb_done != ahb_asked) @(negedge hclk);
    hresetn = 1'b0;
    fork
      begin
        ahb_transfer(REG_SEED, 1'b1, 32'h0000_1234, 3'b010, rdata, error, waits, 0);
      end
      begin
        repeat (4) begin
          @(negedge hclk);
          if (!cfg_hreadyout || cfg_hresp) fail("AHB port not idle while in reset");
        end
      end
    join

    // Released in the high phase, so that edge 1 is the next rising edge
    fork
      begin
        if (probe_edge > 0) begin
          ahb_transfer(probe_address, 1'b1, probe_value, 3'b010, rdata, error, waits,
                       probe_edge);
          if (error || waits != 0)
            fail($sformatf("write at hclk edge %0d after hresetn was not answered OKAY at once",
                           probe_edge));
        end
      end
      begin
        @(posedge hclk);
        #1;
        hresetn = 1'b1;
      end
    join
    slot_length = SLOTLEN_RESET;
  endtask

  // Full bring-up from every reset
  task automatic power_on(input string name);
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    rx_rst_n = '0;
    in_core_reset = 1;
    core_reset_age = 0;

    // From an unknown start state coef_valid is judged only once the reset
    // has been held for its minimum length, when it has reached every register
    reset_judge_age = 16;
    foreach (rx_mode[lane]) rx_mode[lane] = RX_POISON;
    repeat (8) @(negedge hclk);
    @(negedge rx_clk[0]);
    rx_rst_n = '1;
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    release_edges = core_edges;
    clear_flips();
    model.core_reset();
    foreach (rx_mode[lane]) begin
      rx_mode[lane] = RX_OFF;
      model.sent[lane] = 0;
    end
    in_core_reset = 0;
    next_period = 0;
    received_frames = 0;
    frame_ready = 0;
    live_known = '0;
    rule_fresh = '1;
    slot_length = SLOTLEN_RESET;
    model.core_ctrl = CTRL_RESET;
    model.core_period = PERIOD_RESET;
    model.core_seed = SEED_RESET;
    model.core_scale = SCALE_RESET;
    load_case(name);
    repeat (4) @(negedge hclk);
  endtask

  task automatic write_case_configuration();
    configure(REG_SEED, model.case_seed);
    configure(REG_PERIOD, model.case_period);
    configure(REG_SCALE, model.case_scale);
    configure(REG_CTRL, model.case_ctrl);
    settle_configuration();
  endtask

  task automatic start_case();
    expect_register(REG_ID, ID_VALUE, "identifier");
    write_case_configuration();
    wait_live(8'hFF);
    cold_restart();
  endtask

  // Traffic runs before the lanes take part, so that the restart that starts
  // the case shows where a strobe lands
  task automatic start_case_warm();
    expect_register(REG_ID, ID_VALUE, "identifier");
    configure(REG_SEED, model.case_seed);
    configure(REG_PERIOD, model.case_period);
    configure(REG_SCALE, model.case_scale);
    configure(REG_CTRL, model.case_ctrl & ~32'h1);
    settle_configuration();
    wait_live(8'hFF);
    cold_restart();
    wait_samples(0, 64);
    configure(REG_CTRL, model.case_ctrl);
    settle_configuration();
    restart(0);
  endtask

  // ===========================================================================
  // Status helpers
  // ===========================================================================

  // Time from which STATUS holds every flag that the bench has caused
  real status_due_ns = 0.0;

  // A gap or an overflow that the bench causes now is taken by a rising
  // rx_clk edge within one and a half periods, since a lane drives its bus at
  // the falling edge. The flag then reads in STATUS within one rx_clk, seven
  // core_clk and four hclk periods of that edge.
  function automatic void note_status_event();
    real due;
    due = $realtime + 2.5 * RX_PERIOD_NS + 7.0 * core_period_ns + 4.0 * HCLK_PERIOD_NS;
    if (due > status_due_ns) status_due_ns = due;
  endfunction

  // No register on a flag's path is clocked in shift mode, so the time spent
  // there is added, with one hclk period, the longest, for the phase of the
  // edge that the flag was waiting for
  function automatic void note_shift_mode(input real entered);
    if (status_due_ns > entered) status_due_ns += $realtime - entered + HCLK_PERIOD_NS;
  endfunction

  task automatic wait_status_due();
    if ($realtime < status_due_ns) #(status_due_ns - $realtime);
  endtask

  task automatic expect_status(input logic [31:0] expected, input string what);
    wait_status_due();
    expect_register(REG_STATUS, expected, what);
  endtask

  task automatic read_counter(input logic [11:0] address, output longint value);
    logic [31:0] word;
    ahb_read(address, word);
    value = word;
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  `include "sie_tb_runs.svh"
  `include "sie_tb_align.svh"
  `include "sie_tb_probes.svh"
  `include "sie_tb_leave.svh"

  // ===========================================================================
  // Watchdog and dispatch
  // ===========================================================================

  real watchdog_us = 0.0;

  initial begin
    forever begin
      #1000;
      if (watchdog_us > 0.0 && $realtime > watchdog_us * 1000.0) begin
        fail($sformatf("watchdog expired after %0.0f us, waiting for %s", watchdog_us,
                       waiting_for));
        finish_run();
      end
    end
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    dump_frames = $test$plusargs("dump_frames");
    trace_slots = $test$plusargs("trace_slots");
    $timeformat(-9, 1, " ns", 12);
    $display("sie_tb: test %s, S = %0d, core clock %0.3f ns", test_name, STREAMS,
             core_period_ns);
    #1;
    if (!(test_name inside {"workload", "directed", "strobes", "rx_resets", "resets", "config", "stream", "align", "gaps", "lag", "probes", "leave"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  // Each run is a process of its own, so that the simulator expands each
  // run's tasks into a function of its own. In one process the expanded
  // code took the compiler most of an hour.
  initial begin
    #1;
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    #1;
    if (test_name == "directed") begin
      run_directed();
      finish_run();
    end
  end

  initial begin
    #1;
    if (test_name == "strobes") begin
      run_strobes();
      finish_run();
    end
  end

  initial begin
    #1;
    if (test_name == "rx_resets") begin
      run_rx_resets();
      finish_run();
    end
  end

  initial begin
    #1;
    if (test_name == "resets") begin
      run_resets();
      finish_run();
    end
  end

  initial begin
    #1;
    if (test_name == "config") begin
      run_config();
      finish_run();
    end
  end

  initial begin
    #1;
    if (test_name == "stream") begin
      run_stream();
      finish_run();
    end
  end

  initial begin
    #1;
    if (test_name == "align") begin
      run_align();
      finish_run();
    end
  end

  initial begin
    #1;
    if (test_name == "gaps") begin
      run_gaps();
      finish_run();
    end
  end

  initial begin
    #1;
    if (test_name == "lag") begin
      run_lag();
      finish_run();
    end
  end

  initial begin
    #1;
    if (test_name == "probes") begin
      run_probes();
      finish_run();
    end
  end

  initial begin
    #1;
    if (test_name == "leave") begin
      run_leave();
      finish_run();
    end
  end

endmodule
