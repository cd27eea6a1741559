// Bit-exact reference model of the channelizer, block by block
package chan_model_pkg;

  // The largest subband IFFT, from the configuration's design file; the
  // released size where none is set
`ifdef CHAN_IFFT_MAX_POINTS
  localparam int IFFT_MAX_POINTS = `CHAN_IFFT_MAX_POINTS;
`else
  localparam int IFFT_MAX_POINTS = 256;
`endif
  localparam int FFT_POINTS = 1024;
  localparam int HOP = 512;
  localparam int SLOTS = 1024;
  localparam int CARRIERS = 8;
  localparam int WEIGHT_WORDS = 256;

  // Slope hold at 512 points. A carrier's slope is stored LOOP_DELAY clk_core cycles after the
  // end of its east port time, which starts once its last slot has passed and the carriers
  // before it have gone out. The port time leaves out the IFFT's latency, so LOOP_DELAY also
  // takes in N_max + P; it is fitted to the 512-point RTL with a 512-point carrier at slot 512
  // behind a 16-point one at slot 0, the b2 run's arrangement. A first slot closer to the store
  // than HOLD_UNSURE cycles keeps both outcomes, since the clk_div4 phase of the pass moves the
  // store by up to two cycles.
  localparam bit SLOPE_HOLD = IFFT_MAX_POINTS >= 512;
  localparam int LOOP_DELAY = 572;
  localparam int HOLD_UNSURE = 4;

  // the largest net move down of a start slot over two blocks that keeps every carrier's update
  // in time for its first slot in block b+2, also after an extra beat of the carrier in block b
  localparam int MOVE_BOUND = SLOPE_HOLD ? 432 : SLOTS - 16;

  // register map
  localparam int ADDR_WEIGHT_END = 'h200;
  localparam int ADDR_DESC = 'h200;
  localparam int ADDR_LOOP_GAIN = 'h220;
  localparam int ADDR_LOCK_LEVEL = 'h221;
  localparam int ADDR_LOCK_BLOCKS = 'h222;
  localparam int ADDR_STATUS = 'h230;
  localparam int ADDR_MISMATCH = 'h231;
  localparam int ADDR_PASS_COUNT = 'h232;
  localparam int ADDR_LOST = 'h233;

  localparam bit [31:0] DESC_MASK = 32'h3F03_FF73;
  localparam bit [31:0] LOOP_GAIN_MASK = 32'h0000_1F1F;
  localparam bit [31:0] LOCK_LEVEL_MASK = 32'h00FF_FFFF;
  localparam bit [31:0] LOCK_BLOCKS_MASK = 32'h0000_00FF;

  // CORDIC angles, 2^24 per turn
  localparam int CORDIC_ANGLE [16] = '{2097152, 1238021, 654136, 332050, 166669, 83416,
                                       41718, 20860, 10430, 5215, 2608, 1304, 652, 326,
                                       163, 81};

  typedef struct packed {
    int i;
    int q;
  } cplx_t;

  // one east beat as the port shows it, with what the checker needs to place it
  typedef struct packed {
    int block;
    int index;
    int tag;
    int i0;
    int q0;
    int i1;
    int q1;
    bit first;
    bit last;
    bit follow;
  } beat_t;

  // loop registers of one carrier after one of its blocks
  typedef struct packed {
    bit [31:0] tau;
    bit [31:0] track;
    bit [31:0] error;
  } loop_view_t;

  // a register change, the first block whose pass can see it and the last block by which every
  // pass does
  typedef enum int {
    WRITE_REGISTER,
    WRITE_WEIGHT_WORD,
    CLEAR_MISMATCH
  } write_kind_t;

  typedef struct packed {
    int effective;
    int last;
    write_kind_t kind;
    int addr;
    bit [63:0] data;
  } scheduled_write_t;

  // how one pass served one carrier: slope, +1 extra beat, -1 beat left out, 0 as normal, the
  // loop enable, and +1 or -1 where the block's loop update wrapped; the block whose loop update
  // gave the slope and window count, and whether the pass held an earlier pair
  typedef struct packed {
    int block;
    int carrier;
    int slope;
    int adjust;
    bit lost;
    bit loop_enable;
    int wrap;
    int pair_block;
    bit held;
    int next_slope;
  } carrier_pass_t;

  // arithmetic helpers

  function automatic longint wrap_bits(longint value, int bits);
    longint low;
    low = value & ((64'sd1 <<< bits) - 1);
    if (low >= (64'sd1 <<< (bits - 1))) low = low - (64'sd1 <<< bits);
    return low;
  endfunction

  function automatic int sat16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  function automatic int bitrev(int value, int bits);
    int result;
    result = 0;
    for (int k = 0; k < bits; k++) result = (result << 1) | ((value >> k) & 1);
    return result;
  endfunction

  function automatic int log2i(int value);
    int bits;
    bits = 0;
    while ((1 << bits) < value) bits++;
    return bits;
  endfunction

  function automatic int round_away(real value);
    if (value >= 0.0) return int'($floor(value + 0.5));
    return -int'($floor(-value + 0.5));
  endfunction

  function automatic bit [31:0] desc_word(bit enable, bit loop_enable, int size_code, int centre,
                                          int start_slot);
    bit [31:0] word;
    word = 0;
    word[0] = enable;
    word[1] = loop_enable;
    word[6:4] = size_code[2:0];
    word[17:8] = centre[9:0];
    word[29:24] = start_slot[9:4];
    return word;
  endfunction

  // twiddle tables, 1.0 = 16,384, indexed in 1/1024 turns
  int twiddle_cos [FFT_POINTS];
  int twiddle_sin [FFT_POINTS];
  bit twiddles_built;

  function automatic void build_twiddles();
    real angle;
    if (twiddles_built) return;
    for (int k = 0; k < FFT_POINTS; k++) begin
      angle = 2.0 * 3.14159265358979323846 * real'(k) / real'(FFT_POINTS);
      twiddle_cos[k] = round_away(16384.0 * $cos(angle));
      twiddle_sin[k] = round_away(16384.0 * $sin(angle));
    end
    twiddles_built = 1;
  endfunction

  // product of a sample and the twiddle W(span, exponent), sign -1 forward, +1 inverse
  function automatic cplx_t twiddle_product(cplx_t x, int span, int exponent, int sign);
    longint w_re;
    longint w_im;
    cplx_t result;
    int index;
    index = (exponent * (FFT_POINTS / span)) % FFT_POINTS;
    w_re = twiddle_cos[index];
    w_im = (sign < 0) ? -twiddle_sin[index] : twiddle_sin[index];
    result.i = sat16((longint'(x.i) * w_re - longint'(x.q) * w_im + 8192) >>> 14);
    result.q = sat16((longint'(x.i) * w_im + longint'(x.q) * w_re + 8192) >>> 14);
    return result;
  endfunction

  // e^(j 2 pi phase / 2^24) by the 16-iteration CORDIC on 18-bit data
  function automatic cplx_t cordic_rotate(cplx_t v, int phase);
    int quadrant;
    longint x;
    longint y;
    longint z;
    longint next_x;
    longint next_y;
    cplx_t result;
    quadrant = ((phase + (1 << 21)) >> 22) & 3;
    z = wrap_bits(longint'(phase) - longint'(quadrant) * (64'sd1 <<< 22), 24);
    case (quadrant)
      0: begin x = v.i; y = v.q; end
      1: begin x = -longint'(v.q); y = v.i; end
      2: begin x = -longint'(v.i); y = -longint'(v.q); end
      default: begin x = v.q; y = -longint'(v.i); end
    endcase
    x = wrap_bits(x, 18);
    y = wrap_bits(y, 18);
    for (int k = 0; k < 16; k++) begin
      if (z >= 0) begin
        next_x = x - (y >>> k);
        next_y = y + (x >>> k);
        z = z - CORDIC_ANGLE[k];
      end else begin
        next_x = x + (y >>> k);
        next_y = y - (x >>> k);
        z = z + CORDIC_ANGLE[k];
      end
      x = wrap_bits(next_x, 18);
      y = wrap_bits(next_y, 18);
      z = wrap_bits(z, 24);
    end
    result.i = sat16(x);
    result.q = sat16(y);
    return result;
  endfunction

  // west samples taken since the end of the datapath reset
  class chan_sample_store;
    int sample_i[$];
    int sample_q[$];
    longint complete_edge[$];

    function void push(int value_i, int value_q);
      sample_i.push_back(value_i);
      sample_q.push_back(value_q);
    endfunction

    function int count();
      return sample_i.size();
    endfunction

    // the clk_core edge of each block's last sample
    function void mark_complete(longint edge_index);
      complete_edge.push_back(edge_index);
    endfunction

    // cycles between the passes of two blocks, or the nominal spacing where not known
    function int spacing(int block, int blocks);
      if (block - blocks < 0 || block >= complete_edge.size()) return blocks * SLOTS;
      return int'(complete_edge[block] - complete_edge[block - blocks]);
    endfunction

    // blocks whose 1,024 samples are all present
    function int complete_blocks();
      int total;
      total = sample_i.size();
      if (total < FFT_POINTS) return 0;
      return (total - FFT_POINTS) / HOP + 1;
    endfunction
  endclass

  // the block's arithmetic: forward FFT, weighting, rotation and subband IFFT
  class chan_datapath;
    cplx_t fft_data [FFT_POINTS];
    cplx_t spectrum [FFT_POINTS];
    cplx_t subband [IFFT_MAX_POINTS];
    int clamps;

    function new();
      build_twiddles();
      clamps = 0;
    endfunction

    // spectrum[k] of samples[first .. first+1023]
    function void forward_fft(chan_sample_store store, int first);
      int span;
      cplx_t a;
      cplx_t b;
      int rotation [4];
      rotation = '{0, 2, 1, 3};
      for (int n = 0; n < FFT_POINTS; n++) begin
        fft_data[n].i = store.sample_i[first + n];
        fft_data[n].q = store.sample_q[first + n];
      end
      for (int pair = 0; pair < 5; pair++) begin
        span = FFT_POINTS >> (2 * pair);
        for (int base = 0; base < FFT_POINTS; base += span) begin
          // butterfly I
          for (int p = 0; p < span / 2; p++) begin
            a = fft_data[base + p];
            b = fft_data[base + p + span / 2];
            fft_data[base + p].i = (a.i + b.i) >>> 1;
            fft_data[base + p].q = (a.q + b.q) >>> 1;
            fft_data[base + p + span / 2].i = (a.i - b.i) >>> 1;
            fft_data[base + p + span / 2].q = (a.q - b.q) >>> 1;
          end

          // butterfly II, -j on the second half
          for (int half = 0; half < 2; half++) begin
            for (int p = 0; p < span / 4; p++) begin
              a = fft_data[base + half * span / 2 + p];
              b = fft_data[base + half * span / 2 + p + span / 4];
              if (half == 1) b = '{i: b.q, q: -b.i};
              fft_data[base + half * span / 2 + p].i = (a.i + b.i) >>> 1;
              fft_data[base + half * span / 2 + p].q = (a.q + b.q) >>> 1;
              fft_data[base + half * span / 2 + p + span / 4].i = (a.i - b.i) >>> 1;
              fft_data[base + half * span / 2 + p + span / 4].q = (a.q - b.q) >>> 1;
            end
          end

          // twiddles
          if (span > 4) begin
            for (int quarter = 0; quarter < 4; quarter++) begin
              for (int p = 0; p < span / 4; p++) begin
                fft_data[base + quarter * span / 4 + p] = twiddle_product(
                    fft_data[base + quarter * span / 4 + p], span, p * rotation[quarter], -1);
              end
            end
          end
        end
      end
      for (int j = 0; j < FFT_POINTS; j++) spectrum[bitrev(j, 10)] = fft_data[j];
    endfunction

    // saturation that the inverse transform counts, so that a bench can show its level has headroom
    function int clamp(longint value);
      if (value > 32767 || value < -32768) clamps++;
      return sat16(value);
    endfunction

    // radix-2^2 pair of the inverse transform on frames of span points
    function void inverse_pair(int points, int span);
      cplx_t a;
      cplx_t b;
      int rotation [4];
      rotation = '{0, 2, 1, 3};
      for (int base = 0; base < points; base += span) begin
        for (int p = 0; p < span / 2; p++) begin
          a = subband[base + p];
          b = subband[base + p + span / 2];
          subband[base + p] = '{i: clamp(a.i + b.i), q: clamp(a.q + b.q)};
          subband[base + p + span / 2] = '{i: clamp(a.i - b.i), q: clamp(a.q - b.q)};
        end
        for (int half = 0; half < 2; half++) begin
          for (int p = 0; p < span / 4; p++) begin
            a = subband[base + half * span / 2 + p];
            b = subband[base + half * span / 2 + p + span / 4];
            if (half == 1) b = '{i: -b.q, q: b.i};
            subband[base + half * span / 2 + p] = '{i: clamp(a.i + b.i), q: clamp(a.q + b.q)};
            subband[base + half * span / 2 + p + span / 4] =
                '{i: clamp(a.i - b.i), q: clamp(a.q - b.q)};
          end
        end
        if (span > 4) begin
          for (int quarter = 0; quarter < 4; quarter++) begin
            for (int p = 0; p < span / 4; p++) begin
              subband[base + quarter * span / 4 + p] = twiddle_product(
                  subband[base + quarter * span / 4 + p], span, p * rotation[quarter], 1);
            end
          end
        end
      end
    endfunction

    // unscaled inverse FFT of subband[0 .. points-1], output left in bit-reversed positions
    function void inverse_fft(int points);
      int span;
      cplx_t a;
      cplx_t b;
      cplx_t difference;
      span = points;
      if (log2i(points) % 2 == 1) begin
        for (int p = 0; p < points / 2; p++) begin
          a = subband[p];
          b = subband[p + points / 2];
          subband[p] = '{i: clamp(a.i + b.i), q: clamp(a.q + b.q)};
          difference = '{i: clamp(a.i - b.i), q: clamp(a.q - b.q)};
          subband[p + points / 2] = twiddle_product(difference, points, p, 1);
        end
        span = points / 2;
      end
      while (span >= 4) begin
        inverse_pair(points, span);
        span = span / 4;
      end
    endfunction

    // output sample n of the last inverse transform
    function cplx_t subband_sample(int points, int n);
      return subband[bitrev(n, log2i(points))];
    endfunction
  endclass

  // decoded carrier descriptor
  class chan_carrier_setting;
    bit enable;
    bit loop_enable;
    int size_code;
    int points;
    int centre;
    int start;

    function void decode(bit [31:0] word);
      enable = word[0];
      loop_enable = word[1];
      size_code = int'(word[6:4]);
      points = 16 << size_code;
      centre = int'(word[17:8]);
      start = 16 * int'(word[29:24]);
    endfunction

    // an enabled carrier that fits the slots and the IFFT
    function bit active();
      return enable && points <= IFFT_MAX_POINTS && start + points <= SLOTS;
    endfunction
  endclass

  // one possible history of the block: registers as its passes saw them, loop state, outputs
  class chan_model;
    chan_sample_store store;
    chan_datapath datapath;

    // register file as the passes see it
    bit [31:0] desc [CARRIERS];
    bit [31:0] loop_gain;
    bit [31:0] lock_level;
    bit [31:0] lock_blocks;
    bit [63:0] weight_table [WEIGHT_WORDS];
    scheduled_write_t schedule[$];
    chan_model spawned[$];

    // loop state per carrier
    int tau [CARRIERS];
    int integ [CARRIERS];
    int slope [CARRIERS][2];
    int run_count [CARRIERS];
    int slip_count [CARRIERS];
    bit lock [CARRIERS];
    int block_error [CARRIERS];
    int previous_i [CARRIERS];
    int previous_q [CARRIERS];
    bit wrap_seen [CARRIERS];
    int wrap_direction [CARRIERS];
    int blocks_since_wrap [CARRIERS];
    int window [CARRIERS];
    int window_stored [CARRIERS][2];
    int window_last [CARRIERS];
    int served_block [CARRIERS];

    // the pair each parity held before its last store, which update each holds, when that
    // update is stored (cycles from its own pass start), and the east port's reorder read
    int slope_earlier [CARRIERS][2];
    int window_earlier [CARRIERS][2];
    int stored_block [CARRIERS][2];
    int earlier_block [CARRIERS][2];
    int stored_ready [CARRIERS][2];
    int port_free;
    int hold_forced [CARRIERS];
    int used_slope;
    int wraps_up [CARRIERS];
    int wraps_down [CARRIERS];
    int mismatch;
    int lost;
    bit symbol_lost;

    // position: the open block and the next of its carriers to emit
    int blocks_begun;
    int blocks_done;
    bit block_open;
    int order[$];
    int next_carrier;
    int slots_used;

    string label;
    string fault;
    beat_t expected[$];
    loop_view_t history [CARRIERS][$];
    int mismatch_after[$];
    int lost_after[$];
    bit symbol_lost_after[$];
    int slots_used_after[$];
    carrier_pass_t passes[$];

    // per-block scratch
    cplx_t carrier_input [IFFT_MAX_POINTS];
    int slot_owner [SLOTS];
    chan_carrier_setting setting [CARRIERS];

    function new(chan_sample_store samples);
      store = samples;
      datapath = new();
      for (int c = 0; c < CARRIERS; c++) setting[c] = new();
      for (int w = 0; w < WEIGHT_WORDS; w++) weight_table[w] = 0;
      reset_state();
      label = "";
      fault = "";
    endfunction

    // the datapath reset: everything but the weight table
    function void reset_state();
      for (int c = 0; c < CARRIERS; c++) begin
        desc[c] = 0;
        tau[c] = 0;
        integ[c] = 0;
        slope[c][0] = 0;
        slope[c][1] = 0;
        run_count[c] = 0;
        slip_count[c] = 0;
        lock[c] = 0;
        block_error[c] = 0;
        previous_i[c] = 0;
        previous_q[c] = 0;
        wrap_seen[c] = 0;
        wrap_direction[c] = 0;
        blocks_since_wrap[c] = 0;
        window[c] = 0;
        window_stored[c][0] = 0;
        window_stored[c][1] = 0;
        window_last[c] = 0;
        served_block[c] = -1;
        for (int p = 0; p < 2; p++) begin
          slope_earlier[c][p] = 0;
          window_earlier[c][p] = 0;
          stored_block[c][p] = -1;
          earlier_block[c][p] = -1;
          stored_ready[c][p] = 0;
        end
        hold_forced[c] = -1;
        wraps_up[c] = 0;
        wraps_down[c] = 0;
        history[c].delete();
        history[c].push_back(loop_view(c));
      end
      loop_gain = 0;
      lock_level = 0;
      lock_blocks = 0;
      mismatch = 0;
      lost = 0;
      symbol_lost = 0;
      blocks_begun = 0;
      blocks_done = 0;
      block_open = 0;
      port_free = 0;
      order.delete();
      next_carrier = 0;
      slots_used = 0;
      schedule.delete();
      expected.delete();
      mismatch_after.delete();
      mismatch_after.push_back(0);
      lost_after.delete();
      lost_after.push_back(0);
      symbol_lost_after.delete();
      symbol_lost_after.push_back(0);
      slots_used_after.delete();
      passes.delete();
    endfunction

    // shallow copy: arrays and queues are values, the sample store stays shared
    function chan_model fork_copy();
      chan_model twin;
      twin = new this;
      twin.spawned.delete();
      for (int c = 0; c < CARRIERS; c++) begin
        twin.setting[c] = new();
        twin.setting[c].decode(desc[c]);
        twin.setting[c].enable = setting[c].enable;
        twin.setting[c].loop_enable = setting[c].loop_enable;
        twin.setting[c].size_code = setting[c].size_code;
        twin.setting[c].points = setting[c].points;
        twin.setting[c].centre = setting[c].centre;
        twin.setting[c].start = setting[c].start;
      end
      twin.datapath = new();
      twin.datapath.spectrum = datapath.spectrum;
      return twin;
    endfunction

    function loop_view_t loop_view(int c);
      loop_view_t view;
      view.tau = 32'(tau[c]) & 32'h00FF_FFFF;
      view.track = {15'd0, lock[c], 16'(slip_count[c])};
      view.error = 32'(block_error[c]) & 32'h00FF_FFFF;
      return view;
    endfunction

    // first block a new write can still reach in this history
    function int earliest_effective(write_kind_t kind, int addr);
      int c;
      if (kind != WRITE_WEIGHT_WORD || !block_open) return blocks_begun;
      c = slot_owner[4 * addr];
      if (c < 0) return blocks_begun;
      foreach (order[k]) if (order[k] == c && k < next_carrier) return blocks_begun;
      return blocks_begun - 1;
    endfunction

    // writes to one address take effect in the order they were made
    function int latest_scheduled(write_kind_t kind, int addr);
      int latest;
      latest = -1;
      foreach (schedule[k])
        if (schedule[k].kind == kind && schedule[k].addr == addr && schedule[k].effective > latest)
          latest = schedule[k].effective;
      return latest;
    endfunction

    function void add_write(int effective, int last, write_kind_t kind, int addr, bit [63:0] data);
      scheduled_write_t entry;
      entry.effective = effective;
      entry.last = last;
      entry.kind = kind;
      entry.addr = addr;
      entry.data = data;
      schedule.push_back(entry);
    endfunction

    function void apply_write(scheduled_write_t entry);
      if (entry.kind == WRITE_WEIGHT_WORD) weight_table[entry.addr] = entry.data;
      else if (entry.addr >= ADDR_DESC && entry.addr < ADDR_DESC + 4 * CARRIERS &&
               entry.addr % 4 == 0)
        desc[(entry.addr - ADDR_DESC) / 4] = entry.data[31:0] & DESC_MASK;
      else if (entry.addr == ADDR_LOOP_GAIN) loop_gain = entry.data[31:0] & LOOP_GAIN_MASK;
      else if (entry.addr == ADDR_LOCK_LEVEL) lock_level = entry.data[31:0] & LOCK_LEVEL_MASK;
      else if (entry.addr == ADDR_LOCK_BLOCKS) lock_blocks = entry.data[31:0] & LOCK_BLOCKS_MASK;
    endfunction

    // the scheduled writes of one kind that a block sees, in the order they were made
    function void apply_schedule(int block, write_kind_t kind);
      scheduled_write_t later[$];
      foreach (schedule[k]) begin
        if (schedule[k].kind == kind && schedule[k].effective <= block) apply_write(schedule[k]);
        else later.push_back(schedule[k]);
      end
      schedule = later;
    endfunction

    // Weight commits as carrier c of the block is weighted. A commit whose pass is still open
    // forks the history only where c reads the word and the word changes: the twin takes the
    // commit from the next block on. Where the block cannot show the commit, it moves on.
    function void apply_weight_writes(int block, int c);
      scheduled_write_t entry;
      chan_model twin;
      int owner;
      int k;
      k = 0;
      while (k < schedule.size()) begin
        entry = schedule[k];
        if (entry.kind != WRITE_WEIGHT_WORD || entry.effective > block || earlier_commit(k)) begin
          k++;
          continue;
        end
        if (entry.last <= block || weight_table[entry.addr] == entry.data) begin
          apply_write(entry);
          schedule.delete(k);
          continue;
        end
        owner = slot_owner[4 * entry.addr];
        if (owner == c) begin
          twin = fork_copy();
          twin.schedule[k].effective = block + 1;
          spawned.push_back(twin);
          apply_write(entry);
          schedule.delete(k);
          continue;
        end
        if (owner < 0 || weighted_before(owner)) schedule[k].effective = block + 1;
        k++;
      end
    endfunction

    // commits to one word land in the order they were made
    function bit earlier_commit(int k);
      for (int j = 0; j < k; j++)
        if (schedule[j].kind == WRITE_WEIGHT_WORD && schedule[j].addr == schedule[k].addr) return 1;
      return 0;
    endfunction

    function bit weighted_before(int c);
      for (int j = 0; j < next_carrier; j++) if (order[j] == c) return 1;
      return 0;
    endfunction

    // MISMATCH, LOST or SYMBOL_LOST cleared by a write between passes
    function void clear_mismatch();
      mismatch = 0;
      mismatch_after[mismatch_after.size() - 1] = 0;
    endfunction

    function void clear_lost();
      lost = 0;
      lost_after[lost_after.size() - 1] = 0;
    endfunction

    function void clear_symbol_lost();
      symbol_lost = 0;
      symbol_lost_after[symbol_lost_after.size() - 1] = 0;
    endfunction

    // slot owners for the pass; returns 0 when two carriers' ranges overlap
    function bit build_schedule();
      bit clean;
      clean = 1;
      slots_used = 0;
      for (int s = 0; s < SLOTS; s++) slot_owner[s] = -1;
      for (int c = 0; c < CARRIERS; c++) begin
        setting[c].decode(desc[c]);
        if (!setting[c].active()) continue;
        for (int s = setting[c].start; s < setting[c].start + setting[c].points; s++) begin
          if (slot_owner[s] < 0) begin
            slot_owner[s] = c;
            slots_used++;
          end else clean = 0;
        end
      end
      return clean;
    endfunction

    // weighting, phase ramp and rotation of one slot
    function void weight_slot(int block, int s);
      int c;
      int m;
      int offset;
      int points;
      bit [15:0] entry;
      longint weight;
      longint step;
      longint phase;
      cplx_t bin;
      cplx_t weighted;
      c = slot_owner[s];
      points = setting[c].points;
      m = s - setting[c].start;
      offset = (m < points / 2) ? m : m - points;
      entry = weight_table[s / 4][16 * (s % 4) +: 16];
      weight = entry[12:0];
      if (int'(entry[15:13]) != c) begin
        weight = 0;
        if (mismatch < 65535) mismatch++;
      end
      bin = datapath.spectrum[(setting[c].centre + offset) & (FFT_POINTS - 1)];
      weighted.i = int'((longint'(bin.i) * weight) >>> 12);
      weighted.q = int'((longint'(bin.q) * weight) >>> 12);
      step = longint'(used_slope) - (64'sd1 <<< 22);
      phase = longint'(offset) * step;
      if ((block % 2 == 1) && (setting[c].centre % 2 == 1)) phase = phase + (64'sd1 <<< 23);
      phase = phase & 64'hFF_FFFF;
      carrier_input[m] = cordic_rotate(weighted, int'(phase));
    endfunction

    // Gardner sum, loop filter, slope for block+2, lock and slips
    function void loop_update(int block, int c, longint error_sum, int ready);
      longint error;
      longint total;
      longint magnitude;
      int kp;
      int ki;
      int direction;
      error = wrap_bits(error_sum >>> 16, 24);
      block_error[c] = int'(error);

      // the pair this store replaces
      slope_earlier[c][block % 2] = slope[c][block % 2];
      window_earlier[c][block % 2] = window_stored[c][block % 2];
      earlier_block[c][block % 2] = stored_block[c][block % 2];
      stored_block[c][block % 2] = block;
      stored_ready[c][block % 2] = ready;

      // loop off: the held delay's slope and the held count are still stored
      if (!setting[c].loop_enable) begin
        slope[c][block % 2] = int'(wrap_bits((-2 * longint'(tau[c])) >>> log2i(setting[c].points), 24));
        window_stored[c][block % 2] = window[c];
        return;
      end
      kp = int'(loop_gain[4:0]);
      ki = int'(loop_gain[12:8]);
      integ[c] = int'(wrap_bits(longint'(integ[c]) + (error >>> ki), 24));
      total = longint'(tau[c]) + (error >>> kp) + longint'(integ[c]);
      tau[c] = int'(wrap_bits(total, 24));
      slope[c][block % 2] = int'(wrap_bits((-2 * longint'(tau[c])) >>> log2i(setting[c].points), 24));

      // window count, stored with the slope
      if (total >= (64'sd1 <<< 23)) begin
        window[c] = (window[c] + 1) & 3;
        wraps_up[c]++;
      end else if (total < -(64'sd1 <<< 23)) begin
        window[c] = (window[c] + 3) & 3;
        wraps_down[c]++;
      end
      window_stored[c][block % 2] = window[c];

      // slips: a wrap back within eight loop updates cancels the previous one
      if (total >= (64'sd1 <<< 23) || total < -(64'sd1 <<< 23)) begin
        direction = (total >= 0) ? 1 : -1;
        if (wrap_seen[c] && wrap_direction[c] != direction && blocks_since_wrap[c] < 8) begin
          slip_count[c] = (slip_count[c] - 1) & 16'hFFFF;
          wrap_seen[c] = 0;
        end else begin
          slip_count[c] = (slip_count[c] + 1) & 16'hFFFF;
          wrap_seen[c] = 1;
          wrap_direction[c] = direction;
        end
        blocks_since_wrap[c] = 0;
      end else if (wrap_seen[c] && blocks_since_wrap[c] < 255) blocks_since_wrap[c]++;

      // lock
      magnitude = (error < 0) ? -error : error;
      if (magnitude < longint'(lock_level)) begin
        if (run_count[c] < 255) run_count[c]++;
      end else run_count[c] = 0;
      lock[c] = run_count[c] >= int'(lock_blocks);
    endfunction

    // start of a pass: shadow descriptors, spectrum, slot owners and carrier order
    function void begin_block();
      int block;
      block = blocks_begun;
      port_free -= store.spacing(block, 1);
      apply_schedule(block, WRITE_REGISTER);
      if (!build_schedule() && fault == "")
        $sformat(fault, "block %0d: carrier ranges overlap, outside the specification", block);
      datapath.forward_fft(store, block * HOP);
      order.delete();
      for (int s = 0; s < SLOTS; s++)
        if (slot_owner[s] >= 0 && setting[slot_owner[s]].start == s) order.push_back(slot_owner[s]);
      next_carrier = 0;
      block_open = 1;
      blocks_begun++;
    endfunction

    function void finish_block();
      mismatch_after.push_back(mismatch);
      lost_after.push_back(lost);
      symbol_lost_after.push_back(symbol_lost);
      slots_used_after.push_back(slots_used);
      block_open = 0;
      blocks_done++;
    endfunction

    // Whether carrier c's first slot in this block comes before its update of two blocks ago is
    // stored, so that the pass holds the pair stored before it. Passes are as far apart as the
    // blocks' last samples. Near the store time both outcomes are kept, in a twin.
    function bit hold_pair(int block, int c);
      int margin;
      chan_model twin;
      if (!SLOPE_HOLD || stored_block[c][block % 2] != block - 2) return 0;
      if (hold_forced[c] >= 0) begin
        hold_pair = hold_forced[c] == 1;
        hold_forced[c] = -1;
        return hold_pair;
      end
      margin = store.spacing(block, 2) + setting[c].start - stored_ready[c][block % 2];
      if (margin >= HOLD_UNSURE) return 0;
      if (margin <= -HOLD_UNSURE) return 1;
      twin = fork_copy();
      twin.hold_forced[c] = 1;
      spawned.push_back(twin);
      return 0;
    endfunction

    // one carrier of the open block: weighting of its slots, IFFT, beats and loop update
    function void emit_carrier();
      int block;
      int c;
      int points;
      int first_beat;
      int beats;
      int difference;
      bit room;
      carrier_pass_t served;
      beat_t beat;
      cplx_t mid;
      cplx_t on_time;
      longint error_sum;
      int wraps_before;
      int used_window;
      int port_start;
      bit held;
      block = blocks_begun - 1;
      c = order[next_carrier];
      apply_weight_writes(block, c);
      points = setting[c].points;

      // slope and window count, taken together at the first slot
      held = hold_pair(block, c);
      used_slope = held ? slope_earlier[c][block % 2] : slope[c][block % 2];
      used_window = held ? window_earlier[c][block % 2] : window_stored[c][block % 2];

      // window adjustment at the carrier's first slot, none where the pass before did not serve it
      difference = (used_window - window_last[c]) & 3;
      if (served_block[c] != block - 1) difference = 0;
      window_last[c] = used_window;
      served_block[c] = block;
      room = setting[c].start >= 16 && slot_owner[setting[c].start - 1] < 0;
      served = '{block: block, carrier: c, slope: used_slope, adjust: 0, lost: 0,
                 loop_enable: setting[c].loop_enable, wrap: 0,
                 pair_block: held ? earlier_block[c][block % 2] : stored_block[c][block % 2],
                 held: held, next_slope: 0};
      first_beat = 0;
      if (difference == 1 && room) begin
        first_beat = -1;
        served.adjust = 1;
      end else if (difference == 1) begin
        served.lost = 1;
        symbol_lost = 1;
        if (lost < 65535) lost++;
      end else if (difference == 3) begin
        first_beat = 1;
        served.adjust = -1;
      end
      passes.push_back(served);

      for (int s = setting[c].start; s < setting[c].start + points; s++) weight_slot(block, s);
      for (int m = 0; m < points; m++) datapath.subband[m] = carrier_input[m];
      datapath.inverse_fft(points);
      beats = points / 4;
      error_sum = 0;
      for (int n = first_beat; n < beats; n++) begin
        mid = datapath.subband_sample(points, points / 2 + 2 * n);
        on_time = datapath.subband_sample(points, points / 2 + 2 * n + 1);
        error_sum += longint'(mid.i) * (longint'(on_time.i) - longint'(previous_i[c])) +
                     longint'(mid.q) * (longint'(on_time.q) - longint'(previous_q[c]));
        previous_i[c] = on_time.i;
        previous_q[c] = on_time.q;
        beat.block = block;
        beat.index = n;
        beat.tag = c;
        beat.i0 = mid.i;
        beat.q0 = mid.q;
        beat.i1 = on_time.i;
        beat.q1 = on_time.q;
        beat.first = (n == first_beat);
        beat.last = (n == beats - 1);
        beat.follow = (n != first_beat);
        expected.push_back(beat);
      end
      // east port time in slot order, one beat every fourth cycle
      port_start = setting[c].start + points;
      if (port_start > port_free) port_free = port_start;
      port_free += 4 * (beats - first_beat);

      wraps_before = wraps_up[c] - wraps_down[c];
      loop_update(block, c, error_sum, port_free + LOOP_DELAY);
      passes[passes.size() - 1].wrap = wraps_up[c] - wraps_down[c] - wraps_before;
      passes[passes.size() - 1].next_slope = slope[c][block % 2];
      history[c].push_back(loop_view(c));
      next_carrier++;
    endfunction

    // one step of modelling; 0 when the samples for the next block are not all there
    function bit step();
      if (block_open && next_carrier < order.size()) begin
        emit_carrier();
        if (next_carrier == order.size()) finish_block();
        return 1;
      end
      if (block_open) begin
        finish_block();
        return 1;
      end
      if (store.complete_blocks() <= blocks_begun) return 0;
      begin_block();
      if (order.size() == 0) finish_block();
      return 1;
    endfunction

    // whether two histories can no longer be told apart from here on
    function bit same_state(chan_model other);
      if (blocks_begun != other.blocks_begun || blocks_done != other.blocks_done) return 0;
      if (block_open != other.block_open || next_carrier != other.next_carrier) return 0;
      if (schedule.size() != 0 || other.schedule.size() != 0) return 0;
      if (expected.size() != other.expected.size() || mismatch != other.mismatch) return 0;
      if (lost != other.lost || symbol_lost != other.symbol_lost) return 0;
      if (loop_gain != other.loop_gain || lock_level != other.lock_level) return 0;
      if (lock_blocks != other.lock_blocks || order != other.order) return 0;
      foreach (expected[k]) if (expected[k] != other.expected[k]) return 0;
      for (int w = 0; w < WEIGHT_WORDS; w++) if (weight_table[w] != other.weight_table[w]) return 0;
      for (int c = 0; c < CARRIERS; c++) begin
        if (desc[c] != other.desc[c] || tau[c] != other.tau[c] || integ[c] != other.integ[c]) return 0;
        if (slope[c][0] != other.slope[c][0] || slope[c][1] != other.slope[c][1]) return 0;
        if (run_count[c] != other.run_count[c] || slip_count[c] != other.slip_count[c]) return 0;
        if (lock[c] != other.lock[c] || block_error[c] != other.block_error[c]) return 0;
        if (previous_i[c] != other.previous_i[c] || previous_q[c] != other.previous_q[c]) return 0;
        if (wrap_seen[c] != other.wrap_seen[c] || wrap_direction[c] != other.wrap_direction[c])
          return 0;
        if (blocks_since_wrap[c] != other.blocks_since_wrap[c]) return 0;
        if (window[c] != other.window[c] || window_last[c] != other.window_last[c]) return 0;
        if (served_block[c] != other.served_block[c]) return 0;
        if (window_stored[c][0] != other.window_stored[c][0]) return 0;
        if (window_stored[c][1] != other.window_stored[c][1]) return 0;
        if (SLOPE_HOLD && (slope_earlier[c] != other.slope_earlier[c] ||
                           window_earlier[c] != other.window_earlier[c] ||
                           stored_ready[c] != other.stored_ready[c]))
          return 0;
        if (history[c].size() != other.history[c].size()) return 0;
      end
      return 1;
    endfunction
  endclass

  // every history of the block still consistent with what the ports showed
  class chan_outcomes;
    chan_sample_store store;
    chan_model live[$];
    int forks;
    string last_fault;

    function new(chan_sample_store samples);
      chan_model first;
      store = samples;
      first = new(samples);
      first.label = "A";
      live.delete();
      live.push_back(first);
      forks = 0;
      last_fault = "";
    endfunction

    // a datapath reset: one history, the weight table carried over
    function void restart(chan_sample_store samples, bit [63:0] table_words [WEIGHT_WORDS]);
      chan_model fresh;
      store = samples;
      fresh = new(samples);
      fresh.weight_table = table_words;
      fresh.label = "A";
      live.delete();
      live.push_back(fresh);
    endfunction

    // a write that takes effect from one of the blocks first .. last
    function void schedule_write(int first, int last, write_kind_t kind, int addr, bit [63:0] data);
      chan_model grown[$];
      chan_model twin;
      int low;
      int high;
      merge();
      foreach (live[k]) begin
        low = first;
        if (low < live[k].earliest_effective(kind, addr)) low = live[k].earliest_effective(kind, addr);
        if (low < live[k].latest_scheduled(kind, addr)) low = live[k].latest_scheduled(kind, addr);
        high = (last < low) ? low : last;
        if (kind == WRITE_WEIGHT_WORD) begin
          live[k].add_write(low, high, kind, addr, data);
          grown.push_back(live[k]);
          continue;
        end
        for (int effective = low; effective <= high; effective++) begin
          if (effective == high) twin = live[k];
          else begin
            twin = live[k].fork_copy();
            forks++;
            $sformat(twin.label, "%s.%0d", live[k].label, effective);
          end
          twin.add_write(effective, effective, kind, addr, data);
          grown.push_back(twin);
        end
      end
      live = grown;
      if (live.size() > 16 && last_fault == "")
        $sformat(last_fault, "%0d open outcomes after a write to 0x%03h", live.size(), addr);
    endfunction

    function void note_faults(chan_model model);
      if (model.fault != "" && last_fault == "") last_fault = model.fault;
    endfunction

    // one step of history k; twins that a weight commit split off join the live histories
    function bit step_history(int k);
      chan_model twin;
      bit stepped;
      stepped = live[k].step();
      note_faults(live[k]);
      while (live[k].spawned.size() > 0) begin
        twin = live[k].spawned.pop_front();
        forks++;
        $sformat(twin.label, "%s.%0d", live[k].label, twin.blocks_begun);
        live.push_back(twin);
        if (live.size() > 16 && last_fault == "")
          $sformat(last_fault, "%0d open outcomes at a weight commit in block %0d", live.size(),
                   twin.blocks_begun - 1);
      end
      return stepped;
    endfunction

    // model every history up to the given number of finished blocks
    function void advance(int blocks);
      for (int k = 0; k < live.size(); k++)
        while (live[k].blocks_done < blocks && step_history(k));
      merge();
    endfunction

    // drop histories that have become identical
    function void merge();
      chan_model kept[$];
      bit duplicate;
      foreach (live[k]) begin
        duplicate = 0;
        foreach (kept[j]) if (kept[j].same_state(live[k])) duplicate = 1;
        if (!duplicate) kept.push_back(live[k]);
      end
      live = kept;
    endfunction

    // the next expected beat of history k, modelling further if needed
    function bit next_expected(int k, output beat_t beat);
      while (live[k].expected.size() == 0) if (!step_history(k)) return 0;
      beat = live[k].expected[0];
      return 1;
    endfunction

    // match one observed beat; keeps the histories that predicted it
    function bit match_beat(beat_t seen, output beat_t wanted, output bit found);
      chan_model kept[$];
      beat_t candidate;
      found = 0;
      wanted = '0;
      for (int k = 0; k < live.size(); k++) begin
        if (!next_expected(k, candidate)) continue;
        if (!found) begin
          wanted = candidate;
          found = 1;
        end
        if (candidate.tag == seen.tag && candidate.i0 == seen.i0 && candidate.q0 == seen.q0 &&
            candidate.i1 == seen.i1 && candidate.q1 == seen.q1 && candidate.first == seen.first) begin
          void'(live[k].expected.pop_front());
          wanted = candidate;
          kept.push_back(live[k]);
        end
      end
      if (kept.size() == 0) return 0;
      live = kept;
      return 1;
    endfunction

    // fewest beats any history still owes for the blocks whose samples are complete
    function int owed_beats();
      int fewest;
      advance(store.complete_blocks());
      fewest = -1;
      foreach (live[k])
        if (fewest < 0 || live[k].expected.size() < fewest) fewest = live[k].expected.size();
      return fewest;
    endfunction

    // oldest block with beats owed in every history, or -1
    function int oldest_owed_block();
      int oldest;
      oldest = -1;
      foreach (live[k]) begin
        if (live[k].expected.size() == 0) return -1;
        if (live[k].expected[0].block > oldest) oldest = live[k].expected[0].block;
      end
      return oldest;
    endfunction

    // a loop register read, legal after any of the carrier's updates first .. last
    function bit match_loop_read(int c, int field, bit [31:0] value, int first, int last);
      chan_model kept[$];
      loop_view_t view;
      bit [31:0] expected_value;
      bit hit;
      foreach (live[k]) begin
        hit = 0;
        for (int u = (first < 0 ? 0 : first); u <= last && u < live[k].history[c].size(); u++) begin
          view = live[k].history[c][u];
          expected_value = (field == 0) ? view.tau : (field == 1) ? view.track : view.error;
          if (expected_value == value) hit = 1;
        end
        if (hit) kept.push_back(live[k]);
      end
      if (kept.size() == 0) return 0;
      live = kept;
      return 1;
    endfunction

    // MISMATCH read between passes, exact once every finished block is modelled
    function bit match_mismatch(bit [31:0] value);
      chan_model kept[$];
      foreach (live[k])
        if (int'(value) == live[k].mismatch_after[live[k].mismatch_after.size() - 1])
          kept.push_back(live[k]);
      if (kept.size() == 0) return 0;
      live = kept;
      return 1;
    endfunction

    function void clear_mismatch();
      foreach (live[k]) live[k].clear_mismatch();
    endfunction

    // LOST and SYMBOL_LOST, exact between passes like MISMATCH
    function bit match_lost(bit [31:0] value);
      chan_model kept[$];
      foreach (live[k])
        if (int'(value) == live[k].lost_after[live[k].lost_after.size() - 1]) kept.push_back(live[k]);
      if (kept.size() == 0) return 0;
      live = kept;
      return 1;
    endfunction

    function bit match_symbol_lost(bit value);
      chan_model kept[$];
      foreach (live[k])
        if (value == live[k].symbol_lost_after[live[k].symbol_lost_after.size() - 1])
          kept.push_back(live[k]);
      if (kept.size() == 0) return 0;
      live = kept;
      return 1;
    endfunction

    function void clear_lost();
      foreach (live[k]) live[k].clear_lost();
    endfunction

    function void clear_symbol_lost();
      foreach (live[k]) live[k].clear_symbol_lost();
    endfunction

    function loop_view_t latest_view(int c);
      return live[0].history[c][live[0].history[c].size() - 1];
    endfunction
  endclass

endpackage
