// =============================================================================
// sie_tb_pkg.sv
// Testbench stimulus and reference computation
// =============================================================================

package sie_tb_pkg;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int STREAMS    = sie_pkg::STREAMS;
  localparam int GROUPS     = sie_pkg::GROUPS;
  localparam int LANES      = 8;
  localparam int ANTENNAS   = 4;
  localparam int RING       = 2048;
  localparam int PN_PERIOD  = 32767;
  localparam int BEATS      = 2048;
  localparam int HISTORY    = 6;
  localparam int MAGIC      = 32'h51E00001;
  localparam int COEFS      = LANES * 32 * 32;

  // Register map
  localparam logic [11:0] REG_ID        = 12'h000;
  localparam logic [11:0] REG_CTRL      = 12'h004;
  localparam logic [11:0] REG_PERIOD    = 12'h008;
  localparam logic [11:0] REG_SEED      = 12'h00C;
  localparam logic [11:0] REG_SCALE     = 12'h010;
  localparam logic [11:0] REG_SLOTLEN   = 12'h014;
  localparam logic [11:0] REG_STATUS    = 12'h020;
  localparam logic [11:0] REG_LIVE      = 12'h024;
  localparam logic [11:0] REG_STALE     = 12'h028;
  localparam logic [11:0] REG_OVERWRITE = 12'h02C;
  localparam logic [11:0] REG_SWEEPS    = 12'h030;
  localparam logic [11:0] REG_FRAMES    = 12'h034;
  localparam logic [11:0] REG_SLOTS     = 12'h038;
  localparam logic [11:0] REG_DISCARDS  = 12'h03C;
  localparam logic [11:0] REG_CHIP0     = 12'h040;
  localparam logic [11:0] REG_REALIGNS  = 12'h060;
  localparam logic [11:0] REG_LAGS      = 12'h064;

  localparam int unsigned ID_VALUE      = 32'h53494501;
  localparam int unsigned CTRL_RESET    = 32'h0000FF00;
  localparam int unsigned PERIOD_RESET  = 32'h00000001;
  localparam int unsigned SEED_RESET    = 32'h00007FFF;
  localparam int unsigned SCALE_RESET   = 32'h00080100;
  localparam int unsigned SLOTLEN_RESET = 32'h0003C000;
  localparam int unsigned SLOTLEN_MAX   = 32'h000FFFFF;

  // ===========================================================================
  // Arithmetic helpers
  // ===========================================================================

  function automatic int walsh(int tx, int chip);
    return ($countones(tx & chip) & 1) ? -1 : 1;
  endfunction

  function automatic int unsigned mix32(int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB352D;
    value = value ^ (value >> 15);
    value = value * 32'h846CA68B;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic int clip16(int value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  function automatic longint sat16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  function automatic longint scale_value(longint acc, int unsigned scale);
    longint product;
    int shift;
    product = acc * longint'(scale & 32'hFFFF);
    shift = (scale >> 16) & 32'h1F;
    if (shift > 0) product = (product + (64'sd1 <<< (shift - 1))) >>> shift;
    return sat16(product);
  endfunction

  // Flat index of lane, stream and tx
  function automatic int coef_index(int lane, int stream, int tx);
    return (lane << 10) | (stream << 5) | tx;
  endfunction

  function automatic longint smooth_value(longint coef, longint x, int mu, bit loaded);
    if (mu == 0 || !loaded) return x;
    return coef + ((x - coef + (64'sd1 <<< (mu - 1))) >>> mu);
  endfunction

  function automatic int period_sweeps(int unsigned word);
    int log2;
    log2 = word & 7;
    if (log2 == 0) log2 = 1;
    return 1 << log2;
  endfunction

  function automatic int unsigned pn_seed(int unsigned word);
    return (word & 32'h7FFF) == 0 ? 1 : (word & 32'h7FFF);
  endfunction

  // ===========================================================================
  // Expected frame
  // ===========================================================================

  class sie_tb_snapshot;
    shortint     coef_i [COEFS];
    shortint     coef_q [COEFS];
    bit [7:0]    known;
    bit [7:0]    stale;
    int          period;

    function void copy_from(const ref shortint source_i [COEFS],
                            const ref shortint source_q [COEFS]);
      for (int index = 0; index < COEFS; index++) begin
        coef_i[index] = source_i[index];
        coef_q[index] = source_q[index];
      end
    endfunction

    function logic [127:0] beat(int number);
      int base;
      logic [127:0] word;
      base = coef_index((number >> 3) & 7, number >> 6, 8 * ((number >> 1) & 3) + 4 * (number & 1));
      for (int j = 0; j < 4; j++) begin
        word[32*j+16 +: 16] = coef_i[base + j];
        word[32*j +: 16] = coef_q[base + j];
      end
      return word;
    endfunction
  endclass

  // ===========================================================================
  // Reference
  // ===========================================================================

  typedef struct {
    int lane;
    int antenna;
    int tx;
    int tap;
    int kind;
    int windows;
    int gain_i;
    int gain_q;
  } coupling_t;

  typedef struct {
    int       lane;
    int       antenna;
    int       sample;
    shortint  value_i;
    shortint  value_q;
  } override_t;

  // A lane's stream solved at a keep, with the edge at which its last final
  // update leaves the lane and the values that it replaced
  typedef struct {
    int      lane;
    int      stream;
    int      period;
    longint  last_edge;
    bit      was_known;
    shortint old_i [32];
    shortint old_q [32];
  } solve_entry_t;

  // Edges of the dump of a kept window, counted from its first update
  localparam int DUMP_START_EDGES = 53;
  localparam int STREAM_EDGES     = 64;
  localparam int LAST_UPDATE_EDGE = 62;

  class sie_tb_reference;

    // -------------------------------------------------------------------------
    // Case parameters
    // -------------------------------------------------------------------------
    int unsigned  case_seed;
    int unsigned  case_period;
    int unsigned  case_scale;
    int unsigned  case_ctrl;
    int           noise;
    int unsigned  noise_seed;
    int unsigned  noise_mask;
    int           case_frames;
    int           case_windows;
    int           scenario;
    coupling_t    couplings [$];
    override_t    overrides [$];
    int           lane_couplings [LANES][ANTENNAS][$];
    bit           lane_overrides [LANES][ANTENNAS];

    // -------------------------------------------------------------------------
    // Samples and code
    // -------------------------------------------------------------------------
    byte          chips [PN_PERIOD];
    int unsigned  chips_seed;
    shortint      ring_i [LANES][ANTENNAS][RING];
    shortint      ring_q [LANES][ANTENNAS][RING];
    longint       sent [LANES];

    // -------------------------------------------------------------------------
    // Core-side configuration
    // -------------------------------------------------------------------------
    int unsigned  core_ctrl;
    int unsigned  core_period;
    int unsigned  core_seed;
    int unsigned  core_scale;

    // -------------------------------------------------------------------------
    // Schedule and accumulators
    // -------------------------------------------------------------------------
    longint       acc_i [COEFS];
    longint       acc_q [COEFS];
    int           updates [COEFS];
    shortint      coef_i [COEFS];
    shortint      coef_q [COEFS];
    bit [7:0]     known;
    bit [7:0]     loaded;
    bit [7:0]     banks;
    bit [7:0]     taking;
    int           group;
    int           sweep;
    int           sweeps;
    int unsigned  period_scale;
    int           periods;
    longint       kept;
    longint       sweeps_done;

    // -------------------------------------------------------------------------
    // Slot
    // -------------------------------------------------------------------------
    longint       chip0 [LANES];
    int           committed;
    bit           slot_open;

    // -------------------------------------------------------------------------
    // Frames
    // -------------------------------------------------------------------------
    sie_tb_snapshot history [$];
    int           errors;

    // -------------------------------------------------------------------------
    // Streams solved at a keep that a receive reset can still take back
    // -------------------------------------------------------------------------
    solve_entry_t solves [$];
    longint       dump_edge;
    int           kept_group;
    bit           kept_final;
    longint       left_edge [LANES];

    function new();
      errors = 0;
      noise = 0;
      noise_seed = 0;
      noise_mask = '1;
      case_frames = 0;
      case_windows = 0;
      scenario = 0;
      chips_seed = 0;
      core_ctrl = CTRL_RESET;
      core_period = PERIOD_RESET;
      core_seed = SEED_RESET;
      core_scale = SCALE_RESET;
      foreach (sent[lane]) sent[lane] = 0;
      core_reset();
    endfunction

    function void fail(string text);
      errors++;
      $display("ERROR %0t %s", $time, text);
    endfunction

    // -------------------------------------------------------------------------
    // Case file
    // -------------------------------------------------------------------------
    function void load(string path);
      logic [31:0] words [0:4095];
      int position;
      int count;
      int override_count;
      for (int index = 0; index < $size(words); index++) words[index] = '0;
      $readmemh(path, words);
      if (words[0] !== MAGIC) begin
        fail($sformatf("case file %s is missing or has no header", path));
        return;
      end
      case_seed = words[1];
      case_period = words[2];
      case_scale = words[3];
      case_ctrl = words[4];
      noise = words[5];
      noise_seed = words[6];
      noise_mask = words[7];
      case_frames = words[8];
      count = words[9];
      override_count = words[10];
      case_windows = words[11];
      scenario = words[12];
      position = 13;
      couplings.delete();
      overrides.delete();
      for (int index = 0; index < count; index++) begin
        coupling_t item;
        item.lane = words[position][31:28];
        item.antenna = words[position][25:24];
        item.tx = words[position][20:16];
        item.tap = words[position][10:8];
        item.kind = words[position][5:4];
        item.windows = words[position][1:0];
        item.gain_i = words[position + 1];
        item.gain_q = words[position + 2];
        couplings.push_back(item);
        position += 3;
      end
      for (int index = 0; index < override_count; index++) begin
        override_t item;
        item.lane = words[position][31:28];
        item.antenna = words[position][25:24];
        item.sample = words[position][23:0];
        item.value_i = words[position + 1][31:16];
        item.value_q = words[position + 1][15:0];
        overrides.push_back(item);
        position += 2;
      end
      foreach (lane_overrides[lane, antenna]) begin
        lane_couplings[lane][antenna].delete();
        lane_overrides[lane][antenna] = 0;
      end
      foreach (couplings[index])
        lane_couplings[couplings[index].lane][couplings[index].antenna].push_back(index);
      foreach (overrides[index])
        lane_overrides[overrides[index].lane][overrides[index].antenna] = 1;
    endfunction

    // -------------------------------------------------------------------------
    // Code
    // -------------------------------------------------------------------------
    function void set_chips(int unsigned seed);
      logic [14:0] state;
      if (seed == chips_seed) return;
      state = seed[14:0];
      for (int n = 0; n < PN_PERIOD; n++) begin
        chips[n] = state[14] ? -1 : 1;
        state = {state[13:0], state[14] ^ state[13]};
      end
      chips_seed = seed;
    endfunction

    function int chip(longint slot_sample);
      return chips[int'(slot_sample % PN_PERIOD)];
    endfunction

    // -------------------------------------------------------------------------
    // Stimulus
    // -------------------------------------------------------------------------
    function int noise_of(int lane, int antenna, int part, longint sample);
      int unsigned key;
      if (noise == 0 || !noise_mask[4 * lane + antenna]) return 0;
      key = noise_seed ^ (lane << 28) ^ (antenna << 26) ^ (part << 25) ^ int'(sample);
      return int'(mix32(key) % (2 * noise + 1)) - noise;
    endfunction

    function void sample_of(int lane, int antenna, longint sample, output shortint value_i,
                            output shortint value_q);
      int sum_i, sum_q, delayed, signed_chip, index;
      coupling_t item;
      if (sample < 0) begin
        value_i = 0;
        value_q = 0;
        return;
      end
      sum_i = noise_of(lane, antenna, 1, sample);
      sum_q = noise_of(lane, antenna, 0, sample);
      foreach (lane_couplings[lane][antenna][position]) begin
        index = lane_couplings[lane][antenna][position];
        item = couplings[index];
        delayed = int'(sample) - item.tap;
        if (delayed < 0) continue;
        if (!item.windows[(sample >> 8) & 1]) continue;
        signed_chip = chip(delayed);
        if (item.kind == 0) begin
          sum_i += item.gain_i * signed_chip * walsh(item.tx, delayed & 31);
          sum_q += item.gain_q * signed_chip * walsh(item.tx, delayed & 31);
        end else begin
          sum_i += signed_chip < 0 ? -32768 : 32767;
          sum_q += signed_chip < 0 ? -32768 : 32767;
        end
      end
      value_i = shortint'(clip16(sum_i));
      value_q = shortint'(clip16(sum_q));
      if (lane_overrides[lane][antenna]) begin
        foreach (overrides[position]) begin
          if (overrides[position].lane == lane && overrides[position].antenna == antenna
              && overrides[position].sample == sample) begin
            value_i = overrides[position].value_i;
            value_q = overrides[position].value_q;
          end
        end
      end
    endfunction

    // One sample sent on a lane, slot_sample as the bench aligns it
    function logic [127:0] next_sample(int lane, longint slot_sample);
      logic [127:0] bus;
      shortint value_i, value_q;
      int position;
      position = int'(sent[lane] % RING);
      for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
        sample_of(lane, antenna, slot_sample, value_i, value_q);
        ring_i[lane][antenna][position] = value_i;
        ring_q[lane][antenna][position] = value_q;
        bus[32*antenna+16 +: 16] = value_i;
        bus[32*antenna +: 16] = value_q;
      end
      sent[lane]++;
      return bus;
    endfunction

    // -------------------------------------------------------------------------
    // Lane datapath
    // -------------------------------------------------------------------------
    function void window_result(int lane, int window, int stream, output longint out_i [32],
                                output longint out_q [32]);
      longint bin_i [32];
      longint bin_q [32];
      longint first, value_i, value_q, lower_i, upper_i, lower_q, upper_q;
      int antenna, tap, signed_chip, bin, position;
      antenna = stream >> 3;
      tap = stream & 7;
      first = chip0[lane] + 256 * window;
      if (first < 0 || sent[lane] - first > RING - 8) begin
        fail($sformatf("reference lost the samples of lane %0d window %0d", lane, window));
      end
      foreach (bin_i[index]) begin
        bin_i[index] = 0;
        bin_q[index] = 0;
      end
      for (int index = 0; index < 256; index++) begin
        position = int'((first + index) % RING);
        value_i = ring_i[lane][antenna][position];
        value_q = ring_q[lane][antenna][position];
        if (value_i == -32768) value_i = -32767;
        if (value_q == -32768) value_q = -32767;
        signed_chip = chip(256 * window + index - tap);
        bin = (index - tap) & 31;
        bin_i[bin] += value_i * signed_chip;
        bin_q[bin] += value_q * signed_chip;
      end
      foreach (bin_i[index]) begin
        if (bin_i[index] >= (1 << 18) || bin_i[index] < -(1 << 18)
            || bin_q[index] >= (1 << 18) || bin_q[index] < -(1 << 18))
          fail($sformatf("reference bin outside 19 bits, lane %0d stream %0d", lane, stream));
      end
      for (int span = 1; span < 32; span = span * 2) begin
        for (int base = 0; base < 32; base += 2 * span) begin
          for (int offset = base; offset < base + span; offset++) begin
            lower_i = bin_i[offset];
            upper_i = bin_i[offset + span];
            lower_q = bin_q[offset];
            upper_q = bin_q[offset + span];
            bin_i[offset] = lower_i + upper_i;
            bin_i[offset + span] = lower_i - upper_i;
            bin_q[offset] = lower_q + upper_q;
            bin_q[offset + span] = lower_q - upper_q;
          end
        end
      end
      foreach (bin_i[index]) begin
        out_i[index] = bin_i[index];
        out_q[index] = bin_q[index];
      end
    endfunction

    // -------------------------------------------------------------------------
    // Block
    // -------------------------------------------------------------------------
    function void core_reset();
      for (int index = 0; index < COEFS; index++) begin
        acc_i[index] = 0;
        acc_q[index] = 0;
        updates[index] = 0;
      end
      known = '0;
      loaded = '0;
      banks = '0;
      taking = '0;
      group = 0;
      sweep = 0;
      sweeps = 2;
      periods = 0;
      kept = 0;
      sweeps_done = 0;
      committed = 0;
      slot_open = 0;
      history.delete();
      solves.delete();
      dump_edge = 0;
    endfunction

    // The next kept window starts a period
    function bit at_period_start();
      return group == 0 && sweep == 0;
    endfunction

    function int position_in_period();
      return sweep * GROUPS + group;
    endfunction

    // A lane that leaves the live state drops out of the period in progress
    function void lane_leaves(int lane);
      taking[lane] = 0;
      banks[lane] = 0;
    endfunction

    // A lane that leaves the live state at live_edge loses each stream whose
    // last final update had not left it by then. Its solved values are taken
    // back, in the frames not yet shown too, and the lane is stale and not
    // loaded for that period.
    function void lane_leaves_live(int lane, longint live_edge);
      lane_takes_back(lane, live_edge);
      lane_leaves(lane);
    endfunction

    function void lane_takes_back(int lane, longint live_edge);
      int index;
      bit lost;
      lost = 0;
      left_edge[lane] = live_edge;
      foreach (solves[position]) begin
        if (solves[position].lane != lane) continue;
        if (solves[position].last_edge < 0 && -solves[position].last_edge > live_edge) begin
          fail($sformatf("reference: lane %0d left in a dump whose start a lag held back", lane));
          continue;
        end
        if (solves[position].last_edge <= live_edge) continue;
        lost = 1;
        for (int tx = 0; tx < 32; tx++) begin
          index = coef_index(lane, solves[position].stream, tx);
          coef_i[index] = solves[position].old_i[tx];
          coef_q[index] = solves[position].old_q[tx];
          foreach (history[frame]) begin
            if (history[frame].period < solves[position].period) continue;
            history[frame].coef_i[index] = solves[position].old_i[tx];
            history[frame].coef_q[index] = solves[position].old_q[tx];
            history[frame].stale[lane] = 1;
            if (!solves[position].was_known) history[frame].known[lane] = 0;
          end
        end
        if (!solves[position].was_known) known[lane] = 0;
      end
      if (lost) loaded[lane] = 0;
      solves = solves.find(entry) with (entry.lane != lane);
    endfunction

    // Solves whose last update has left every lane can no longer be lost
    function void settle_solves(longint now_edge);
      solves = solves.find(entry) with (entry.last_edge > now_edge || -entry.last_edge > now_edge);
    endfunction

    function void keep(int window);
      bit first, last;
      longint out_i [32];
      longint out_q [32];
      int stream, index;
      if (at_period_start()) begin
        sweeps = period_sweeps(core_period);
        banks = taking;
      end
      first = sweep == 0;
      last = sweep == sweeps - 1;
      kept_group = group;
      kept_final = last;
      if (last && group == 0) period_scale = core_scale;
      for (int lane = 0; lane < LANES; lane++) begin
        if (!taking[lane]) continue;
        for (int slot = 0; slot < STREAMS; slot++) begin
          stream = group * STREAMS + slot;
          if (stream > 31) break;
          window_result(lane, window, stream, out_i, out_q);
          for (int tx = 0; tx < 32; tx++) begin
            index = coef_index(lane, stream, tx);
            if (first) begin
              acc_i[index] = out_i[tx];
              acc_q[index] = out_q[tx];
              updates[index] = 1;
            end else begin
              acc_i[index] += out_i[tx];
              acc_q[index] += out_q[tx];
              updates[index]++;
            end
          end
        end
      end
      if (last) solve_group(group);
      kept++;
      group++;
      if (group == GROUPS) begin
        group = 0;
        sweep++;
        sweeps_done++;
        if (sweep == sweeps) begin
          sweep = 0;
          finish_period();
        end
      end
    endfunction

    function void solve_group(int solved_group);
      int stream, index, mu;
      solve_entry_t entry;
      mu = (period_scale >> 24) & 7;
      for (int lane = 0; lane < LANES; lane++) begin
        if (!banks[lane]) continue;
        for (int slot = 0; slot < STREAMS; slot++) begin
          stream = solved_group * STREAMS + slot;
          if (stream > 31) break;
          entry.lane = lane;
          entry.stream = stream;
          entry.period = periods;
          entry.last_edge = dump_edge < 0 ? dump_edge
                            : dump_edge + STREAM_EDGES * slot + LAST_UPDATE_EDGE;
          entry.was_known = known[lane];
          for (int tx = 0; tx < 32; tx++) begin
            entry.old_i[tx] = coef_i[coef_index(lane, stream, tx)];
            entry.old_q[tx] = coef_q[coef_index(lane, stream, tx)];
          end
          solves.push_back(entry);
          for (int tx = 0; tx < 32; tx++) begin
            index = coef_index(lane, stream, tx);
            if (updates[index] != sweeps)
              fail($sformatf("reference: accumulator %0d/%0d/%0d has %0d updates", lane,
                             stream, tx, updates[index]));
            coef_i[index] = shortint'(smooth_value(coef_i[index],
                scale_value(acc_i[index], period_scale), mu, loaded[lane]));
            coef_q[index] = shortint'(smooth_value(coef_q[index],
                scale_value(acc_q[index], period_scale), mu, loaded[lane]));
          end
        end
      end
    endfunction

    function void finish_period();
      sie_tb_snapshot snapshot;
      for (int lane = 0; lane < LANES; lane++) begin
        loaded[lane] = banks[lane];
        if (banks[lane]) known[lane] = 1;
      end
      snapshot = new();
      snapshot.copy_from(coef_i, coef_q);
      snapshot.known = known;
      snapshot.stale = ~banks;
      snapshot.period = periods;
      history.push_back(snapshot);
      periods++;
    endfunction

    function sie_tb_snapshot snapshot_of(int period);
      foreach (history[index])
        if (history[index].period == period) return history[index];
      return null;
    endfunction

    // Drop snapshots that no later frame can show
    function void trim(int oldest);
      while (history.size() > 0 && history[0].period < oldest) void'(history.pop_front());
    endfunction

    // Live coefficients, including groups solved since the last period
    function sie_tb_snapshot live();
      sie_tb_snapshot snapshot;
      snapshot = new();
      snapshot.copy_from(coef_i, coef_q);
      snapshot.known = known;
      snapshot.stale = ~banks;
      snapshot.period = periods;
      return snapshot;
    endfunction

  endclass

endpackage
