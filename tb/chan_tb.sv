// Self-checking testbench of chan against the bit-exact model
module chan_tb;
  import chan_model_pkg::*;
  import chan_stimulus_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime SAMPLE_LEAD = 0.1;
  localparam realtime DRIVE_LAG = 0.1;
  localparam realtime CORE_START = 2.0;
  localparam realtime WATCHDOG_NS = 1500000.0;
  localparam int ACK_TIMEOUT = 400;

  // from the last sample of a block to its last beat: FFT read and transform, the pass,
  // the subband IFFT and a full block of east beats, with margin
  localparam int LIVENESS_CYCLES = 6144;

  // ports
  logic        clk_core;
  logic        div_sync;
  logic        clk_cfg;
  logic        rst_n;
  logic        rst_cfg_n;
  logic [15:0] west_i;
  logic [15:0] west_q;
  logic        west_valid;
  logic        west_block;
  logic [15:0] east_i0;
  logic [15:0] east_q0;
  logic [15:0] east_i1;
  logic [15:0] east_q1;
  logic [2:0]  east_tag;
  logic [1:0]  east_valid;
  logic        east_block;
  logic        cfg_req;
  logic        cfg_we;
  logic [9:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [15:0] scan_out;
  logic        scan_clk;
  logic        test_mode;

  chan dut (
    .clk_core   (clk_core),
    .div_sync   (div_sync),
    .clk_cfg    (clk_cfg),
    .rst_n      (rst_n),
    .rst_cfg_n  (rst_cfg_n),
    .west_i     (west_i),
    .west_q     (west_q),
    .west_valid (west_valid),
    .west_block (west_block),
    .east_i0    (east_i0),
    .east_q0    (east_q0),
    .east_i1    (east_i1),
    .east_q1    (east_q1),
    .east_tag   (east_tag),
    .east_valid (east_valid),
    .east_block (east_block),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (1'b0),
    .scan_in    (16'h0000),
    .scan_out   (scan_out)
  );

  // run settings
  string test_name;
  typedef enum int {RUN_NONE, RUN_WORKLOAD, RUN_SIZES, RUN_DESCRIPTORS, RUN_LOCK, RUN_SLIP, RUN_RESETS,
                    RUN_WEST, RUN_B2, RUN_DIRECT, RUN_REGISTERS, RUN_WRAPS, RUN_TESTMODE} run_t;
  run_t started = RUN_NONE;
  bit finished = 0;
  bit failed = 0;
  real core_period;
  real cfg_period;
  real cfg_start;
  bit clocks_ready;
  bit scan_clocks;

  // edges, and the divided-clock phase: core edges e with (e - div_phase) mod 4 = 0 are common
  longint core_edge;
  longint cfg_edge;
  int div_phase;
  longint sync_pulse_edge;
  event core_pre;
  event core_post;
  event cfg_pre;
  event cfg_post;

  // model, stimulus and carrier plans
  chan_sample_store store;
  chan_outcomes outcomes;
  chan_west_source source;
  chan_random rng;
  chan_carrier_wave waves [CARRIERS];
  bit plan_used [CARRIERS];
  int plan_points [CARRIERS];
  int plan_start [CARRIERS];
  int plan_centre [CARRIERS];
  real plan_amplitude [CARRIERS];
  real plan_delay [CARRIERS];
  real plan_rate [CARRIERS];
  real plan_rolloff [CARRIERS];
  real plan_scale [CARRIERS];
  bit plan_loop [CARRIERS];
  longint plan_seed [CARRIERS];

  // register shadows
  bit [31:0] desc_shadow [CARRIERS];
  bit [31:0] loop_gain_shadow;
  bit [31:0] lock_level_shadow;
  bit [31:0] lock_blocks_shadow;
  bit [63:0] table_shadow [WEIGHT_WORDS];
  bit table_known [WEIGHT_WORDS];
  bit [31:0] staging_low;
  bit status_align;
  bit status_phase;
  longint status_event_edge;

  // west driver
  bit west_on;
  bit west_hold;
  bit west_junk;
  bit west_alternate;
  bit west_sent_last;
  int west_gap_percent;
  int west_gap_left;
  int misplace_request;
  longint block_done_edge[$];

  // two stages of the reset with a wrap pending, in a loop that the compiler keeps rolled
  int window_stages;

  // east monitor and checker
  bit east_watch;
  bit east_hold_ready;
  longint east_quiet_from;
  longint east_quiet_until;
  logic [69:0] east_last;
  longint div4_count;
  beat_t observed_beat[$];
  longint observed_div4[$];
  longint observed_edge[$];
  int checker_hold;
  longint last_div4;
  int last_block;
  int blocks_seen;
  int carrier_updates [CARRIERS];
  bit strict_gaps;
  int strict_from_block;
  longint carrier0_first_edge[$];
  int carrier0_beats;
  int carrier0_beats_before[$];
  int beats_checked;
  bit record_beats;
  beat_t recorded[$];
  beat_t recorded_seen[$];

  // register port master
  typedef enum int {CFG_IDLE, CFG_WAIT_ACK, CFG_WAIT_RELEASE} cfg_state_t;
  cfg_state_t cfg_state;
  bit cfg_watch;
  bit cfg_ack_seen;
  logic [31:0] cfg_rdata_seen;
  longint cfg_quiet_from;
  longint cfg_quiet_until;
  longint cfg_ack_grace;
  longint reset_activity_edge;
  longint reset_fall_cfg_edge;
  longint reset_rise_cfg_edge;
  bit cfg_aborted;
  bit is_quiet;
  longint last_ack_cfg_edge;
  int scan_ack_latency;

  // failure

  function automatic void fail(string message);
    failed = 1;
    $display("ERROR at %0t ns (core edge %0d, test %s): %s", $realtime, core_edge, test_name, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // in test mode every root steps on every scan_clk edge
  function automatic bit common_edge(longint edge_index);
    if (scan_clocks) return 1;
    return ((edge_index - div_phase) % 4 + 4) % 4 == 0;
  endfunction

  function automatic bit div2_edge(longint edge_index);
    if (scan_clocks) return 1;
    return ((edge_index - div_phase) % 2 + 2) % 2 == 0;
  endfunction

  // clocks

  // In test mode this process drives scan_clk instead, with clk_core held low, and each scan_clk
  // edge is also the clk_cfg edge of the register port master.
  initial begin : core_clock
    realtime edge_time;
    clk_core = 1'b0;
    scan_clk = 1'b0;
    core_edge = 0;
    wait (clocks_ready);
    forever begin
      edge_time = CORE_START + real'(core_edge + 1) * core_period;
      #(edge_time - SAMPLE_LEAD - $realtime);
      core_sample(core_edge + 1);
      if (scan_clocks) cfg_sample();
      ->core_pre;
      if (scan_clocks) ->cfg_pre;
      #(edge_time - $realtime);
      if (scan_clocks) begin
        scan_clk = 1'b1;
        cfg_edge++;
      end else clk_core = 1'b1;
      core_edge++;
      #(edge_time + DRIVE_LAG - $realtime);
      core_drive(core_edge);
      ->core_post;
      if (scan_clocks) ->cfg_post;
      #(edge_time + core_period / 2.0 - $realtime);
      clk_core = 1'b0;
      scan_clk = 1'b0;
    end
  end

  initial begin : cfg_clock
    realtime edge_time;
    clk_cfg = 1'b0;
    cfg_edge = 0;
    wait (clocks_ready);
    if (scan_clocks) wait (0);
    forever begin
      edge_time = cfg_start + real'(cfg_edge + 1) * cfg_period;
      #(edge_time - SAMPLE_LEAD - $realtime);
      cfg_sample();
      ->cfg_pre;
      #(edge_time - $realtime);
      clk_cfg = 1'b1;
      cfg_edge++;
      #(edge_time + DRIVE_LAG - $realtime);
      ->cfg_post;
      #(edge_time + cfg_period / 2.0 - $realtime);
      clk_cfg = 1'b0;
    end
  end

  initial begin : watchdog
    #(WATCHDOG_NS);
    fail("watchdog: the run did not finish");
  end

  // what happens just before and just after each clk_core edge

  function automatic void core_sample(longint edge_index);
    if (common_edge(edge_index)) east_sample(edge_index);
  endfunction

  function automatic void core_drive(longint edge_index);
    div_sync = (sync_pulse_edge == edge_index + 1);
    if (div2_edge(edge_index)) west_drive(edge_index);
  endfunction

  // west port

  function automatic void west_drive(longint edge_index);
    int sample_i;
    int sample_q;
    bit send;
    int position;
    send = 0;
    if (west_on && !west_hold && !west_junk) begin
      if (west_gap_left > 0) west_gap_left--;
      else if (west_alternate && west_sent_last) send = 0;
      else if (west_gap_percent == 0 || rng.range(0, 99) >= west_gap_percent) send = 1;
    end
    west_sent_last = send;
    if (west_junk && !west_hold) begin
      west_valid = 1'b1;
      west_i = 16'(rng.next());
      west_q = 16'(rng.next());
      west_block = rng.next() % 2 == 0;
      return;
    end
    if (!send) begin
      west_valid = 1'b0;
      west_i = 16'(rng.next());
      west_q = 16'(rng.next());
      west_block = rng.next() % 2 == 0;
      return;
    end
    source.next(sample_i, sample_q);
    position = store.count();
    west_i = 16'(sample_i);
    west_q = 16'(sample_q);
    west_valid = 1'b1;
    west_block = (position % HOP == 0);
    if (misplace_request != 0) begin
      if ((misplace_request > 0 && position % HOP == misplace_request) ||
          (misplace_request < 0 && position % HOP == 0)) begin
        west_block = !west_block;
        misplace_request = 0;
        status_align = 1;
        status_event_edge = edge_index;
      end
    end
    store.push(sample_i, sample_q);
    if (store.count() >= FFT_POINTS && store.count() % HOP == 0) begin
      block_done_edge.push_back(edge_index);
      store.mark_complete(edge_index);
    end
  endfunction

  // east port

  function automatic void east_sample(longint edge_index);
    logic [69:0] now;
    beat_t seen;
    now = {east_i0, east_q0, east_i1, east_q1, east_tag, east_valid, east_block};
    if (!east_watch) return;
    if ($isunknown(now)) fail($sformatf("east outputs unknown: %b", now));
    if (edge_index >= east_quiet_from && edge_index <= east_quiet_until) begin
      if (east_valid != 2'b00) fail($sformatf("east_valid %b while the datapath is in reset", east_valid));
      east_hold_ready = 0;
      div4_count++;
      return;
    end
    if (east_valid == 2'b11) begin
      seen = '0;
      seen.tag = int'(east_tag);
      seen.i0 = int'($signed(east_i0));
      seen.q0 = int'($signed(east_q0));
      seen.i1 = int'($signed(east_i1));
      seen.q1 = int'($signed(east_q1));
      seen.first = east_block;
      observed_beat.push_back(seen);
      observed_div4.push_back(div4_count);
      observed_edge.push_back(edge_index);
    end else if (east_valid == 2'b00) begin
      if (east_hold_ready && {now[69:3], now[0]} != {east_last[69:3], east_last[0]})
        fail($sformatf("east outputs changed while east_valid was 0: %h to %h", east_last, now));
    end else fail($sformatf("east_valid %b: the lanes always go in pairs", east_valid));
    east_last = now;
    east_hold_ready = 1;
    div4_count++;
    drain_observed();
  endfunction

  // compare observed beats with the model, in order
  function automatic void drain_observed();
    beat_t seen;
    beat_t wanted;
    bit found;
    longint div4_index;
    longint edge_index;
    if (checker_hold != 0) return;
    while (observed_beat.size() > 0) begin
      seen = observed_beat.pop_front();
      div4_index = observed_div4.pop_front();
      edge_index = observed_edge.pop_front();
      if (!outcomes.match_beat(seen, wanted, found)) begin
        if (!found)
          fail($sformatf("unexpected beat: tag %0d first %0d lanes %0d %0d %0d %0d, no block owes one",
                         seen.tag, seen.first, seen.i0, seen.q0, seen.i1, seen.q1));
        fail($sformatf("beat differs from the model in block %0d, carrier %0d%s:\n  seen     tag %0d east_block %0d lane0 (%0d, %0d) lane1 (%0d, %0d)\n  expected tag %0d east_block %0d lane0 (%0d, %0d) lane1 (%0d, %0d)",
                       wanted.block, wanted.tag, wanted.first ? ", first beat" : "",
                       seen.tag, seen.first, seen.i0, seen.q0, seen.i1, seen.q1,
                       wanted.tag, wanted.first, wanted.i0, wanted.q0, wanted.i1, wanted.q1));
      end
      if (outcomes.last_fault != "") fail(outcomes.last_fault);

      // a beat of block b needs all of block b's samples
      assert (wanted.block < store.complete_blocks())
      else fail($sformatf("a beat of block %0d came before its samples", wanted.block));

      // a carrier's beats are consecutive, and at steady full load carriers follow each other
      if (wanted.follow && div4_index != last_div4 + 1)
        fail($sformatf("carrier %0d of block %0d: beat not in the clk_div4 cycle after the previous one",
                       wanted.tag, wanted.block));
      if (strict_gaps && wanted.first && wanted.block == last_block &&
          wanted.block >= strict_from_block && div4_index != last_div4 + 1)
        fail($sformatf("idle cycles before carrier %0d in block %0d at full load", wanted.tag,
                       wanted.block));
      last_div4 = div4_index;
      last_block = wanted.block;
      if (wanted.block + 1 > blocks_seen) blocks_seen = wanted.block + 1;
      if (wanted.last) carrier_updates[wanted.tag]++;
      if (wanted.tag == 0 && wanted.first) begin
        carrier0_first_edge.push_back(edge_index);
        carrier0_beats_before.push_back(carrier0_beats);
      end
      if (wanted.tag == 0) carrier0_beats++;
      if (record_beats) begin
        recorded.push_back(wanted);
        seen.block = wanted.block;
        seen.index = wanted.index;
        recorded_seen.push_back(seen);
      end
      beats_checked++;
    end
  endfunction

  // register port

  function automatic void cfg_sample();
    cfg_ack_seen = cfg_ack;
    cfg_rdata_seen = cfg_rdata;
    if (!cfg_watch) return;
    if ($isunknown(cfg_ack) || (cfg_ack === 1'b1 && $isunknown(cfg_rdata)))
      fail($sformatf("register port outputs unknown: ack %b rdata %h", cfg_ack, cfg_rdata));
    if (cfg_edge + 1 >= cfg_quiet_from && cfg_edge + 1 <= cfg_quiet_until && cfg_ack !== 1'b0)
      fail("cfg_ack high while the clk_cfg side of the port is in reset");
    if (cfg_ack === 1'b0 && cfg_rdata !== 32'h0)
      fail($sformatf("cfg_rdata %h while cfg_ack is low", cfg_rdata));
    if (cfg_ack === 1'b1 && cfg_state == CFG_IDLE && cfg_edge > cfg_ack_grace)
      fail("cfg_ack high without a request");
  endfunction

  // one four-phase access; checks the acknowledge latencies unless a reset is near
  task automatic cfg_access(input bit write, input int addr, input bit [31:0] data,
                            output bit [31:0] rdata);
    longint raised;
    longint lowered;
    int latency;
    bit relaxed;
    @(cfg_post);
    cfg_we = write;
    cfg_addr = 10'(addr);
    cfg_wdata = write ? data : rng.next();
    cfg_req = 1'b1;
    cfg_state = CFG_WAIT_ACK;
    cfg_aborted = 0;
    raised = cfg_edge;
    forever begin
      @(cfg_pre);
      if (!rst_cfg_n) begin
        cfg_aborted = 1;
        break;
      end
      if (cfg_ack_seen) break;
      if (cfg_edge - raised > ACK_TIMEOUT)
        fail($sformatf("no acknowledge for the %s of 0x%03h", write ? "write" : "read", addr));
    end
    if (cfg_aborted) begin
      @(cfg_post);
      cfg_req = 1'b0;
      cfg_state = CFG_IDLE;
      cfg_ack_grace = cfg_edge + 4;
      rdata = 0;
      return;
    end
    rdata = cfg_rdata_seen;
    latency = int'(cfg_edge - raised);
    relaxed = reset_activity_edge + 12 >= raised || scan_clocks;
    if (scan_clocks && cfg_edge - raised != scan_ack_latency) begin
      scan_ack_latency = int'(cfg_edge - raised);
      $display("test mode: 0x%03h acknowledged on the %0dth scan_clk edge after the request", addr,
               scan_ack_latency);
    end
    if (!relaxed) begin
      if (addr < ADDR_WEIGHT_END) begin
        if (latency < 5 || latency > 7)
          fail($sformatf("WEIGHT access 0x%03h acknowledged on edge %0d after the request, not 5 to 7",
                         addr, latency));
      end else if (latency != 5)
        fail($sformatf("access to 0x%03h acknowledged on edge %0d after the request, not 5", addr,
                       latency));
    end
    last_ack_cfg_edge = cfg_edge;
    @(cfg_post);
    cfg_req = 1'b0;
    cfg_addr = 10'(rng.next());
    cfg_wdata = rng.next();
    cfg_we = rng.next() % 2 == 0;
    cfg_state = CFG_WAIT_RELEASE;
    lowered = cfg_edge;
    forever begin
      @(cfg_pre);
      if (!cfg_ack_seen || !rst_cfg_n) break;
      if (cfg_edge - lowered > ACK_TIMEOUT) fail("cfg_ack stays high after the request fell");
    end
    latency = int'(cfg_edge - lowered);
    relaxed = reset_activity_edge + 12 >= raised || scan_clocks;
    if (!relaxed && rst_cfg_n && (latency < 2 || latency > 3))
      fail($sformatf("cfg_ack fell on edge %0d after the request, not 2 or 3", latency));
    cfg_state = CFG_IDLE;
  endtask

  task automatic reg_write(input int addr, input bit [31:0] data);
    bit [31:0] ignored;
    cfg_access(1, addr, data, ignored);
    if (cfg_aborted) fail($sformatf("write of 0x%03h aborted", addr));
  endtask

  task automatic reg_read(input int addr, output bit [31:0] data);
    cfg_access(0, addr, 32'h0, data);
    if (cfg_aborted) fail($sformatf("read of 0x%03h aborted", addr));
  endtask

  task automatic read_pass_count(output int passes);
    bit [31:0] value;
    reg_read(ADDR_PASS_COUNT, value);
    passes = pass_count(value);
  endtask

  // PASS_COUNT, within what the ports allow: no fewer than the blocks seen, no more than complete
  function automatic int pass_count(bit [31:0] value);
    int passes;
    passes = int'(value[15:0]);
    if (value[31:16] != 0) fail($sformatf("PASS_COUNT upper bits set: %h", value));
    if (is_quiet && passes != store.complete_blocks())
      fail($sformatf("PASS_COUNT %0d, expected %0d after %0d samples", passes, store.complete_blocks(),
                     store.count()));
    if (passes < blocks_seen || passes > store.complete_blocks())
      fail($sformatf("PASS_COUNT %0d outside %0d .. %0d", passes, blocks_seen, store.complete_blocks()));
    return passes;
  endfunction

  // register writes that the model sees

  task automatic write_desc(input int c, input bit [31:0] word);
    int first_pass;
    int last_pass;
    write_desc_counted(c, word, first_pass, last_pass);
  endtask

  // a descriptor write that must apply from one known pass
  task automatic write_desc_at(input int c, input bit [31:0] word, input int pass);
    int first_pass;
    int last_pass;
    write_desc_counted(c, word, first_pass, last_pass);
    if (first_pass != pass || last_pass != pass)
      fail($sformatf("descriptor %0d was meant for pass %0d, but PASS_COUNT read %0d and %0d around the write",
                     c, pass, first_pass, last_pass));
  endtask

  task automatic write_desc_counted(input int c, input bit [31:0] word, output int first_pass,
                                    output int last_pass);
    checker_hold++;
    read_pass_count(first_pass);
    reg_write(ADDR_DESC + 4 * c, word);
    read_pass_count(last_pass);
    outcomes.schedule_write(first_pass, last_pass, WRITE_REGISTER, ADDR_DESC + 4 * c, 64'(word));
    desc_shadow[c] = word & DESC_MASK;
    checker_hold--;
    drain_observed();
  endtask

  // a table word through the staging register; a pass in flight may see either value
  task automatic write_weight_word(input int w, input bit [63:0] word);
    int first_pass;
    int last_pass;
    checker_hold++;
    read_pass_count(first_pass);
    reg_write(2 * w, word[31:0]);
    reg_write(2 * w + 1, word[63:32]);
    read_pass_count(last_pass);
    staging_low = word[31:0];
    commit_word(w, word, first_pass, last_pass);
    checker_hold--;
    drain_observed();
  endtask

  // a table word between blocks, which the next pass sees
  task automatic write_weight_quiet(input int w, input bit [63:0] word);
    if (!is_quiet) fail("a table word written as quiet in traffic");
    reg_write(2 * w, word[31:0]);
    reg_write(2 * w + 1, word[63:32]);
    staging_low = word[31:0];
    commit_word(w, word, store.complete_blocks(), store.complete_blocks());
  endtask

  // an odd write alone commits what the staging register holds
  task automatic write_weight_high(input int w, input bit [31:0] high);
    int first_pass;
    int last_pass;
    checker_hold++;
    read_pass_count(first_pass);
    reg_write(2 * w + 1, high);
    read_pass_count(last_pass);
    commit_word(w, {high, staging_low}, first_pass, last_pass);
    checker_hold--;
    drain_observed();
  endtask

  // The pass in flight at the first PASS_COUNT read may still see the commit, and the pass after
  // the last count read does, because the commit lands before that read is performed.
  function automatic void commit_word(int w, bit [63:0] word, int first_pass, int last_pass);
    if (is_quiet) outcomes.schedule_write(first_pass, first_pass, WRITE_WEIGHT_WORD, w, word);
    else outcomes.schedule_write(first_pass - 1, last_pass, WRITE_WEIGHT_WORD, w, word);
    table_shadow[w] = word;
    table_known[w] = 1;
  endfunction

  // loop gains and lock settings, only between blocks so that every update sees one value
  task automatic write_setting(input int addr, input bit [31:0] value);
    if (!is_quiet && store.count() != 0) fail("loop settings are written only while quiet");
    reg_write(addr, value);
    outcomes.schedule_write(store.complete_blocks(), store.complete_blocks(), WRITE_REGISTER, addr,
                            64'(value));
    case (addr)
      ADDR_LOOP_GAIN: loop_gain_shadow = value & LOOP_GAIN_MASK;
      ADDR_LOCK_LEVEL: lock_level_shadow = value & LOCK_LEVEL_MASK;
      default: lock_blocks_shadow = value & LOCK_BLOCKS_MASK;
    endcase
  endtask

  task automatic clear_status(input bit [31:0] value);
    if (value[2] && !is_quiet) fail("SYMBOL_LOST is cleared only while quiet");
    reg_write(ADDR_STATUS, value);
    if (value[0]) status_align = 0;
    if (value[1]) status_phase = 0;
    if (value[2]) outcomes.clear_symbol_lost();
  endtask

  task automatic clear_lost(input bit [31:0] value);
    if (!is_quiet) fail("LOST is cleared only while quiet");
    reg_write(ADDR_LOST, value);
    outcomes.clear_lost();
  endtask

  task automatic clear_mismatch(input bit [31:0] value);
    if (!is_quiet) fail("MISMATCH is cleared only while quiet");
    reg_write(ADDR_MISMATCH, value);
    outcomes.clear_mismatch();
  endtask

  // read one register and compare it with the model or the shadows
  task automatic check_register(input int addr);
    bit [31:0] value;
    bit [31:0] wanted;
    int c;
    int field;
    int first;
    int last;
    loop_view_t view;
    c = (addr - ADDR_DESC) / 4;
    field = (addr - ADDR_DESC) % 4;
    first = (addr >= ADDR_DESC && addr < ADDR_DESC + 4 * CARRIERS) ? carrier_updates[c] : 0;
    reg_read(addr, value);
    if (addr == ADDR_PASS_COUNT) begin
      void'(pass_count(value));
      return;
    end
    if (addr < ADDR_WEIGHT_END) begin
      if (!table_known[addr / 2]) return;
      wanted = addr % 2 ? table_shadow[addr / 2][63:32] : table_shadow[addr / 2][31:0];
    end else if (addr >= ADDR_DESC && addr < ADDR_DESC + 4 * CARRIERS) begin
      if (field == 0) wanted = desc_shadow[c];
      else begin
        last = carrier_updates[c];
        if (is_quiet) first = last;
        else first = first - 1;
        if (!outcomes.match_loop_read(c, field - 1, value, first, last)) begin
          view = outcomes.latest_view(c);
          fail($sformatf("%s[%0d] reads %h; the model gives %h after update %0d (window %0d .. %0d)",
                         field == 1 ? "TAU" : field == 2 ? "TRACK" : "ERROR", c, value,
                         field == 1 ? view.tau : field == 2 ? view.track : view.error,
                         outcomes.live[0].history[c].size() - 1, first, last));
        end
        return;
      end
    end else if (addr == ADDR_LOOP_GAIN) wanted = loop_gain_shadow;
    else if (addr == ADDR_LOCK_LEVEL) wanted = lock_level_shadow;
    else if (addr == ADDR_LOCK_BLOCKS) wanted = lock_blocks_shadow;
    else if (addr == ADDR_STATUS) begin
      if (!lost_consistent(value[2], 1))
        fail($sformatf("STATUS reads %h, SYMBOL_LOST differs from the model (%0d)", value,
                       outcomes.live[0].symbol_lost_after[outcomes.live[0].symbol_lost_after.size() - 1]));
      if (core_edge - status_event_edge < 200) return;
      value[2] = 0;
      wanted = {30'd0, status_phase, status_align};
    end else if (addr == ADDR_LOST) begin
      if (!lost_consistent(value, 0))
        fail($sformatf("LOST reads %0d; the model gives %0d", value,
                       outcomes.live[0].lost_after[outcomes.live[0].lost_after.size() - 1]));
      return;
    end else if (addr == ADDR_MISMATCH) begin
      if (!is_quiet) return;
      if (!outcomes.match_mismatch(value))
        fail($sformatf("MISMATCH reads %0d; the model gives %0d", value,
                       outcomes.live[0].mismatch_after[outcomes.live[0].mismatch_after.size() - 1]));
      return;
    end else wanted = 0;
    if (value !== wanted) fail($sformatf("register 0x%03h reads %h, expected %h", addr, value, wanted));
  endtask

  // SYMBOL_LOST or LOST: exact while quiet; in traffic only a model that has lost nothing by the
  // last complete block fixes the value, since both are sticky or count up
  function automatic bit lost_consistent(bit [31:0] value, bit flag);
    bit settled;
    if (is_quiet) return flag ? outcomes.match_symbol_lost(value[0]) : outcomes.match_lost(value);
    outcomes.advance(store.complete_blocks());
    settled = 1;
    foreach (outcomes.live[k]) begin
      if (flag && outcomes.live[k].symbol_lost_after[outcomes.live[k].symbol_lost_after.size() - 1])
        settled = 0;
      if (!flag && outcomes.live[k].lost_after[outcomes.live[k].lost_after.size() - 1] != 0)
        settled = 0;
    end
    return !settled || value == 0;
  endfunction

  task automatic check_all_registers();
    int addresses[$];
    for (int c = 0; c < CARRIERS; c++)
      for (int field = 0; field < 4; field++) addresses.push_back(ADDR_DESC + 4 * c + field);
    addresses.push_back(ADDR_LOOP_GAIN);
    addresses.push_back(ADDR_LOCK_LEVEL);
    addresses.push_back(ADDR_LOCK_BLOCKS);
    addresses.push_back(ADDR_STATUS);
    addresses.push_back(ADDR_MISMATCH);
    addresses.push_back(ADDR_LOST);
    addresses.push_back(ADDR_PASS_COUNT);
    foreach (addresses[k]) check_register(addresses[k]);
  endtask

  // waiting

  task automatic wait_core(input int edges);
    repeat (edges) @(core_post);
  endtask

  task automatic wait_cfg(input int edges);
    repeat (edges) @(cfg_post);
  endtask

  // until carrier c's block count (as compared at the east port) reaches a value; each of its
  // blocks must follow the one before within four liveness windows
  task automatic wait_carrier_blocks(input int c, input int count);
    longint progress;
    int updates;
    progress = core_edge;
    updates = carrier_updates[c];
    while (carrier_updates[c] < count) begin
      @(core_post);
      if (carrier_updates[c] != updates) begin
        progress = core_edge;
        updates = carrier_updates[c];
      end
      if (core_edge - progress > 4 * LIVENESS_CYCLES)
        fail($sformatf("carrier %0d stopped at %0d blocks, waiting for %0d", c, carrier_updates[c],
                       count));
    end
  endtask

  task automatic wait_samples(input int count);
    while (store.count() < count) @(core_post);
  endtask

  // stop the west port, and every block whose samples are complete must come out in time
  task automatic quiesce();
    longint start;
    int owed;
    west_on = 0;
    start = core_edge;
    forever begin
      wait_core(32);
      drain_observed();
      if (checker_hold == 0) begin
        owed = outcomes.owed_beats();
        if (owed == 0) break;
        if (core_edge - start > LIVENESS_CYCLES)
          fail($sformatf("%0d beats owed %0d cycles after the last sample (block %0d)", owed,
                         core_edge - start, outcomes.live[0].expected[0].block));
      end
    end
    wait_core(400);
    drain_observed();
    if (observed_beat.size() != 0 || outcomes.owed_beats() != 0) fail("beats after the last block");
    is_quiet = 1;
  endtask

  task automatic resume();
    is_quiet = 0;
    west_on = 1;
  endtask

  // carriers

  function automatic void plan_carrier(int c, int points, int start, int centre, real amplitude,
                                       real delay, real rolloff, real scale, bit loop);
    plan_used[c] = 1;
    plan_points[c] = points;
    plan_start[c] = start;
    plan_centre[c] = centre;
    plan_amplitude[c] = amplitude;
    plan_delay[c] = delay;
    plan_rate[c] = 0.0;
    plan_rolloff[c] = rolloff;
    plan_scale[c] = scale;
    plan_loop[c] = loop;
    plan_seed[c] = 20 + c;
  endfunction

  function automatic void build_source();
    source = new();
    for (int c = 0; c < CARRIERS; c++) begin
      waves[c] = null;
      if (!plan_used[c] || plan_amplitude[c] == 0.0) continue;
      waves[c] = new(plan_points[c], plan_centre[c], plan_amplitude[c], plan_delay[c], plan_seed[c]);
      waves[c].rolloff = plan_rolloff[c];
      waves[c].set_rate_offset(plan_rate[c]);
      source.add(waves[c]);
    end
  endfunction

  function automatic bit [31:0] plan_desc(int c, bit enable);
    return desc_word(enable, plan_loop[c], log2i(plan_points[c]) - 4, plan_centre[c], plan_start[c]);
  endfunction

  function automatic bit [63:0] plan_weight_word(int c, int w);
    bit [63:0] word;
    int m;
    int offset;
    word = 0;
    for (int k = 0; k < 4; k++) begin
      m = 4 * w + k - plan_start[c];
      offset = (m < plan_points[c] / 2) ? m : m - plan_points[c];
      word[16 * k +: 16] = weight_entry(c, plan_points[c], offset, plan_rolloff[c], plan_scale[c]);
    end
    return word;
  endfunction

  task automatic load_weights(input int c);
    for (int w = plan_start[c] / 4; w < (plan_start[c] + plan_points[c]) / 4; w++)
      write_weight_word(w, plan_weight_word(c, w));
  endtask

  task automatic enable_planned();
    for (int c = 0; c < CARRIERS; c++) if (plan_used[c]) write_desc(c, plan_desc(c, 1));
  endtask

  // resets

  function automatic void new_epoch();
    store = new();
    block_done_edge.delete();
    outcomes.restart(store, table_shadow);
    for (int c = 0; c < CARRIERS; c++) begin
      desc_shadow[c] = 0;
      carrier_updates[c] = 0;
    end
    loop_gain_shadow = 0;
    lock_level_shadow = 0;
    lock_blocks_shadow = 0;
    staging_low = 0;
    status_align = 0;
    status_phase = 0;
    blocks_seen = 0;
    last_block = -1;
    observed_beat.delete();
    observed_div4.delete();
    observed_edge.delete();
    is_quiet = 1;
  endfunction

  // rst_n low for a time; junk samples while it is low must all be dropped
  task automatic datapath_reset(input realtime length, input bit junk);
    longint fall;
    @(core_post);
    #(0.2);
    rst_n = 1'b0;
    fall = core_edge;
    reset_activity_edge = cfg_edge;
    reset_fall_cfg_edge = cfg_edge;
    east_quiet_from = fall + 12;
    east_quiet_until = 64'h7FFF_FFFF_FFFF_FFFF;
    west_junk = junk;
    #(length);
    west_junk = 0;
    west_hold = 1;
    wait_core(4);
    #(0.2);
    rst_n = 1'b1;
    reset_activity_edge = cfg_edge;
    reset_rise_cfg_edge = cfg_edge;
    wait_core(24);
    finish_reset();
  endtask

  function automatic void finish_reset();
    drain_observed();
    new_epoch();
    east_quiet_until = core_edge;
    west_hold = 0;
    reset_activity_edge = cfg_edge;
  endfunction

  task automatic port_reset(input realtime length);
    @(cfg_post);
    #(0.3);
    rst_cfg_n = 1'b0;

    // the side enters reset on the third edge and cfg_ack falls on the fourth, so an ack that
    // rises on the third edge is still seen for one cycle
    cfg_quiet_from = cfg_edge + 5;
    cfg_quiet_until = 64'h7FFF_FFFF_FFFF_FFFF;
    reset_activity_edge = cfg_edge;
    #(length);
    @(cfg_post);
    #(0.3);
    rst_cfg_n = 1'b1;
    cfg_quiet_until = cfg_edge + 3;
    reset_activity_edge = cfg_edge;
  endtask

  // a div_sync pulse sampled at a given core edge; a re-phase makes edge+5 common
  task automatic sync_pulse(input longint edge_index, input bit rephase);
    if (core_edge > edge_index - 2) fail("div_sync pulse planned too late");
    while (core_edge < edge_index - 2) @(core_post);
    sync_pulse_edge = edge_index;
    wait_core(2);
    if (rephase) div_phase = int'((edge_index + 1) % 4);
  endtask

  function automatic longint sync_edge(longint earliest, int shift);
    longint edge_index;
    edge_index = earliest;
    while (((edge_index + 1 - div_phase) % 4 + 4) % 4 != shift) edge_index++;
    return edge_index;
  endfunction

  task automatic initial_reset();
    rst_n = 1'b0;
    rst_cfg_n = 1'b0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = 0;
    cfg_wdata = 0;
    div_sync = 1'b0;
    west_valid = 1'b0;
    west_i = 0;
    west_q = 0;
    west_block = 1'b0;
    wait_core(1);
    sync_pulse(24, 1);
    while (core_edge < 40) @(core_post);
    #(0.2);
    rst_n = 1'b1;
    wait_cfg(2);
    #(0.3);
    rst_cfg_n = 1'b1;
    cfg_quiet_until = cfg_edge + 3;
    wait_core(30);
    east_quiet_until = core_edge;
    east_watch = 1;
    cfg_watch = 1;
    wait_cfg(4);
    reset_activity_edge = -100;
  endtask

  // runs

  // Sustained full load with the loop on, and the block rate: eight 128-point carriers, or with
  // a 512-point IFFT a carrier of that size as carrier 0 in place of the first four
  task automatic run_workload();
    int centres [CARRIERS];
    longint spacing;
    int intervals;
    int symbols;
    real widest_mbaud;
    centres = '{60, 189, 317, 444, 571, 702, 829, 958};
    if (IFFT_MAX_POINTS >= 512) begin
      plan_carrier(0, 512, 0, 256, 2600.0, 0.5, 0.5, 1.0, 1);
      for (int c = 1; c < 5; c++)
        plan_carrier(c, 128, 384 + 128 * c, centres[c + 3], 2600.0, 0.2 * c, 0.5, 1.0, 1);
    end else begin
      for (int c = 0; c < CARRIERS; c++)
        plan_carrier(c, 128, 128 * c, centres[c], 2600.0, 0.2 * c, 0.5, 1.0, 1);
    end
    build_source();
    write_setting(ADDR_LOOP_GAIN, 32'h0000_0300);
    write_setting(ADDR_LOCK_LEVEL, 32'd20000);
    write_setting(ADDR_LOCK_BLOCKS, 32'd4);
    for (int c = 0; c < CARRIERS; c++) if (plan_used[c]) load_weights(c);
    enable_planned();
    strict_gaps = 1;
    strict_from_block = 4;
    resume();
    wait_carrier_blocks(0, 14);
    quiesce();
    check_all_registers();
    intervals = carrier0_first_edge.size() - 3;
    if (intervals < 8) fail("fewer than eight block intervals measured");
    spacing = carrier0_first_edge[carrier0_first_edge.size() - 1] - carrier0_first_edge[2];
    if (spacing % intervals == 0) $display("FIGURE block_cycles %0d", spacing / intervals);
    else $display("FIGURE block_cycles %0.2f", real'(spacing) / real'(intervals));
    if (spacing > 1024 * intervals)
      fail($sformatf("%0.2f clk_core cycles per block, more than 1,024", real'(spacing) / intervals));

    // symbols of the widest carrier, one a beat, over the same blocks
    if (IFFT_MAX_POINTS >= 512) begin
      symbols = carrier0_beats_before[carrier0_beats_before.size() - 1] - carrier0_beats_before[2];
      widest_mbaud = 1000.0 * real'(symbols) / (real'(spacing) * core_period);
      $display("FIGURE widest_mbaud %0.2f", widest_mbaud);
      if (widest_mbaud < 132.0)
        fail($sformatf("the %0d-point carrier gave %0d symbols in %0d blocks, %0.2f Mbaud", plan_points[0],
                       symbols, intervals, widest_mbaud));
    end
  endtask

  // a 128-point carrier next to 16-point ones both ways, within and across block boundaries
  task automatic run_sizes();
    if (IFFT_MAX_POINTS >= 512) begin
      run_sizes_wide();
      return;
    end
    plan_carrier(0, 16, 0, 40, 3000.0, 0.4, 0.5, 1.0, 1);
    plan_carrier(1, 128, 16, 150, 5000.0, 1.3, 0.5, 1.0, 1);
    plan_carrier(2, 128, 144, 333, 5000.0, 0.7, 0.5, 1.0, 0);
    plan_carrier(3, 16, 272, 470, 3000.0, 1.9, 0.5, 1.0, 1);
    plan_carrier(4, 64, 288, 545, 4000.0, 0.2, 0.5, 1.0, 1);
    plan_carrier(5, 32, 352, 623, 3500.0, 1.1, 0.5, 1.0, 1);
    plan_carrier(6, 128, 880, 781, 5000.0, 0.5, 0.5, 1.0, 1);
    plan_carrier(7, 16, 1008, 905, 3000.0, 1.6, 0.5, 1.0, 1);
    build_source();
    write_setting(ADDR_LOOP_GAIN, 32'h0000_1F01);
    write_setting(ADDR_LOCK_LEVEL, 32'd8000);
    write_setting(ADDR_LOCK_BLOCKS, 32'd2);
    for (int c = 0; c < CARRIERS; c++) load_weights(c);
    enable_planned();
    resume();
    wait_carrier_blocks(0, 4);

    // the 128-point carrier last, the 16-point one first in the next block
    plan_start[7] = 384;
    for (int w = 96; w < 100; w++) write_weight_word(w, plan_weight_word(7, w));
    write_desc(7, plan_desc(7, 1));
    wait_carrier_blocks(0, 8);

    // a 16-point carrier last, a 128-point one first
    write_desc(0, plan_desc(0, 0));
    plan_start[0] = 1008;
    for (int w = 252; w < 256; w++) write_weight_word(w, plan_weight_word(0, w));
    write_desc(0, plan_desc(0, 1));
    wait_carrier_blocks(1, 12);
    plan_start[1] = 0;
    write_desc(1, plan_desc(1, 0));
    for (int w = 0; w < 32; w++) write_weight_word(w, plan_weight_word(1, w));
    write_desc(1, plan_desc(1, 1));
    wait_carrier_blocks(1, 18);
    quiesce();
    check_all_registers();
  endtask

  // With a 512-point IFFT: sizes 16 to 128 and 512 points (256 is left to the released runs),
  // the 512-point carrier next to 16-point ones both ways, within and across block boundaries,
  // and enabled descriptors of sizes 6 and 7 over the live carriers' slots, which the block
  // treats as disabled. Only size 6 at slot 0 ends within slot 1,023; size 7 there and both
  // sizes in the second part also run past it, which alone makes a carrier disabled. In the
  // second part they are numbered below carriers 6 and 7, so a lookup that took them would take
  // those carriers' slots.
  task automatic run_sizes_wide();
    plan_carrier(0, 16, 0, 40, 3000.0, 0.4, 0.5, 1.0, 1);
    plan_carrier(1, 512, 16, 290, 4000.0, 1.3, 0.5, 1.0, 1);
    plan_carrier(2, 16, 528, 560, 3000.0, 0.7, 0.5, 1.0, 0);
    plan_carrier(3, 128, 560, 640, 5000.0, 1.9, 0.5, 1.0, 1);
    plan_carrier(4, 64, 704, 730, 4000.0, 0.2, 0.5, 1.0, 1);
    plan_carrier(5, 32, 768, 790, 3500.0, 1.1, 0.5, 1.0, 1);
    plan_carrier(6, 16, 1008, 905, 3000.0, 1.6, 0.5, 1.0, 1);
    build_source();
    write_setting(ADDR_LOOP_GAIN, 32'h0000_1F01);
    write_setting(ADDR_LOCK_LEVEL, 32'd8000);
    write_setting(ADDR_LOCK_BLOCKS, 32'd2);
    for (int c = 0; c < 7; c++) load_weights(c);
    for (int c = 0; c < 7; c++) write_desc(c, plan_desc(c, 1));
    write_desc(7, desc_word(1, 1, 6, 100, 0));
    resume();
    wait_carrier_blocks(0, 3);
    write_desc(7, desc_word(1, 1, 7, 100, 0));
    wait_carrier_blocks(0, 5);

    // The 512-point carrier last, the 16-point one first in the next block. Carrier 6 moves
    // below it, and descriptors 1 and 2 become sizes 6 and 7. The new weights go in between
    // blocks, since they are half the table.
    quiesce();
    for (int c = 1; c < 8; c++) write_desc(c, 0);
    for (int c = 1; c < 6; c++) plan_amplitude[c] = 0.0;
    plan_carrier(7, 512, 512, 700, 4000.0, 0.9, 0.5, 1.0, 1);
    plan_start[6] = 480;
    build_source();
    for (int w = 120; w < 124; w++) write_weight_word(w, plan_weight_word(6, w));
    load_weights(7);
    write_desc(6, plan_desc(6, 1));
    write_desc(7, plan_desc(7, 1));
    write_desc(1, desc_word(1, 1, 6, 300, 0));
    write_desc(2, desc_word(1, 1, 7, 600, 0));
    resume();
    wait_carrier_blocks(7, 6);
    quiesce();
    check_all_registers();
  endtask

  // descriptor rewrites in traffic: resize, move, disable, enable, loop and centre changes
  task automatic run_descriptors();
    int passes;
    int moves;
    plan_carrier(0, 128, 0, 100, 5000.0, 0.3, 0.5, 1.0, 1);
    plan_carrier(1, 64, 128, 290, 4000.0, 0.9, 0.5, 1.0, 1);
    plan_carrier(2, 32, 192, 401, 3500.0, 1.5, 0.5, 1.0, 1);
    plan_carrier(3, 16, 224, 512, 3000.0, 0.1, 0.5, 1.0, 1);
    plan_carrier(4, 128, 512, 655, 5000.0, 1.2, 0.5, 1.0, 1);
    plan_carrier(5, 64, 768, 803, 4000.0, 0.6, 0.5, 1.0, 0);
    build_source();
    write_setting(ADDR_LOOP_GAIN, 32'h0000_0601);
    write_setting(ADDR_LOCK_LEVEL, 32'd10000);
    write_setting(ADDR_LOCK_BLOCKS, 32'd3);
    for (int c = 0; c < 6; c++) load_weights(c);
    for (int w = 0; w < 256; w++) if (!table_known[w]) write_weight_word(w, 64'h0);
    enable_planned();
    resume();
    wait_carrier_blocks(0, 3);

    // resize carrier 0 to 64 and back, in mid block and just after a pass starts
    write_desc(0, desc_word(1, 1, 2, 100, 0));
    wait_carrier_blocks(0, 5);
    await_pass_start(passes);
    write_desc(0, plan_desc(0, 1));
    wait_carrier_blocks(0, 7);

    // move carrier 2 up into idle slots and carrier 3 down, then back
    write_desc(2, desc_word(1, 1, 1, 401, 320));
    await_pass_start(passes);
    write_desc(3, desc_word(1, 1, 0, 512, 192));
    wait_carrier_blocks(0, 10);
    write_desc(3, plan_desc(3, 1));
    write_desc(2, plan_desc(2, 1));
    wait_carrier_blocks(0, 12);

    // disable and enable, loop enable off and on, a new centre bin
    write_desc(4, plan_desc(4, 0));
    write_desc(1, desc_word(1, 0, 2, 290, 128));
    wait_carrier_blocks(0, 14);
    await_pass_start(passes);
    write_desc(4, plan_desc(4, 1));
    write_desc(5, desc_word(1, 1, 2, 804, 768));
    wait_carrier_blocks(0, 16);
    write_desc(1, plan_desc(1, 1));

    // descriptors the block treats as disabled: past slot 1,023, larger than the IFFT
    write_desc(6, desc_word(1, 1, 3, 10, 960));
    write_desc(7, desc_word(1, 1, log2i(IFFT_MAX_POINTS) - 3, 20, 0));
    wait_carrier_blocks(0, 18);
    write_desc(6, 0);
    write_desc(7, 0);

    // quick moves in a row
    for (moves = 0; moves < 6; moves++) begin
      write_desc(3, desc_word(1, 1, 0, 512, moves % 2 ? 224 : 240));
      wait_core(300 + 137 * moves);
    end
    wait_carrier_blocks(0, 22);
    quiesce();
    check_all_registers();
  endtask

  // poll PASS_COUNT until it reaches a value; returns the count read
  task automatic await_pass_count(input int target, output int passes);
    do read_pass_count(passes);
    while (passes < target);
  endtask

  // The first block from first_block on whose loop update wraps carrier c, from a copy of the
  // model run over the samples already sent; -1 when none of them does.
  function automatic int predicted_wrap(int c, int first_block);
    chan_model ahead;
    ahead = outcomes.live[0].fork_copy();
    while (ahead.step());
    foreach (ahead.passes[k])
      if (ahead.passes[k].carrier == c && ahead.passes[k].block >= first_block &&
          ahead.passes[k].wrap != 0)
        return ahead.passes[k].block;
    return -1;
  endfunction

  // Wait for a wrap of carrier c in a block b whose pass has begun while pass b+1 has not, so
  // that a descriptor written now applies from pass b+1. Returns b. Fails when 40 blocks bring
  // none.
  task automatic await_wrap(input int c, output int wrap_block);
    int passes;
    int first_block;
    int checked;
    int limit;
    first_block = store.complete_blocks() < 2 ? 0 : store.complete_blocks() - 2;
    limit = store.complete_blocks() + 40;
    checked = -1;
    wrap_block = -1;
    forever begin
      @(core_post);
      if (wrap_block < 0) begin
        if (store.complete_blocks() > limit)
          fail($sformatf("carrier %0d did not wrap in 40 blocks", c));
        if (store.complete_blocks() != checked) begin
          checked = store.complete_blocks();
          wrap_block = predicted_wrap(c, first_block);
        end
        continue;
      end
      read_pass_count(passes);
      if (passes == wrap_block + 1) return;
      if (passes > wrap_block + 1) begin
        first_block = wrap_block + 1;
        wrap_block = -1;
        checked = -1;
      end
    end
  endtask

  // poll PASS_COUNT until it moves, so that the next write lands just after a pass start
  task automatic await_pass_start(output int passes);
    int first;
    read_pass_count(first);
    passes = first;
    while (passes == first) read_pass_count(passes);
  endtask

  // a known delay: the loop converges to it and sets lock; a slip back and forth cancels
  task automatic run_lock();
    bit [31:0] tau_value;
    bit [31:0] track_value;
    real tau_read;
    real target;
    int lock_block;
    int wrap_blocks [$];
    int previous_slips;
    bit [31:0] error_value;
    bit [31:0] smallest_error;
    loop_view_t view;
    plan_carrier(0, 128, 0, 100, 12000.0, 0.7, 1.0, 2.6, 1);
    plan_carrier(1, 128, 128, 403, 12000.0, 0.1, 1.0, 2.6, 1);
    plan_carrier(2, 128, 256, 707, 0.0, 0.6, 1.0, 2.6, 1);
    build_source();
    write_setting(ADDR_LOOP_GAIN, 32'h0000_1F00);
    write_setting(ADDR_LOCK_LEVEL, 32'd16000);
    write_setting(ADDR_LOCK_BLOCKS, 32'd8);
    for (int c = 0; c < 3; c++) load_weights(c);
    enable_planned();
    resume();

    // carrier 1 is pushed across +1 and brought back within eight updates
    wait_samples(36 * HOP);
    waves[1].step_delay(-0.4);
    wait_carrier_blocks(0, 45);

    // lock within 45 blocks, and tau within LOCK_LEVEL over the detector gain of the delay
    lock_block = -1;
    for (int b = 1; b < outcomes.live[0].history[0].size(); b++)
      if (outcomes.live[0].history[0][b].track[16] && lock_block < 0) lock_block = b - 1;
    if (lock_block < 0) fail("carrier 0 did not lock within 45 blocks");
    check_register(ADDR_DESC + 1);
    check_register(ADDR_DESC + 2);
    reg_read(ADDR_DESC + 1, tau_value);
    reg_read(ADDR_DESC + 2, track_value);
    target = 1.0 - plan_delay[0];
    tau_read = real'($signed(tau_value[23:0])) / 8388608.0;
    $display("carrier 0: lock at block %0d, TAU %0.4f samples for a delay of %0.4f", lock_block,
             tau_read, target);

    // the detector gives about 4.9e5 per sample at this level, so |E| < 16,000 holds tau within
    // 0.033 samples of the delay
    if (tau_read - target > 0.04 || target - tau_read > 0.04)
      fail($sformatf("TAU[0] is %0.4f samples, the delay is %0.4f", tau_read, target));
    if (!track_value[16]) fail("TRACK[0] shows no lock");

    wait_samples(54 * HOP);
    waves[1].step_delay(0.4);
    while (carrier_updates[1] < 62) begin
      check_register(ADDR_DESC + 4 + 2);
      wait_core(900);
    end
    quiesce();
    check_all_registers();

    // the model's own record must show the pair, so that the run keeps testing it
    previous_slips = 0;
    for (int b = 1; b < outcomes.live[0].history[1].size(); b++) begin
      view = outcomes.live[0].history[1][b];
      if (int'(view.track[15:0]) != previous_slips) wrap_blocks.push_back(b);
      previous_slips = int'(view.track[15:0]);
    end
    if (wrap_blocks.size() != 2 || previous_slips != 0 || wrap_blocks[1] - wrap_blocks[0] > 8)
      fail($sformatf("carrier 1 did not slip and slip back within eight blocks (%0d changes)",
                     wrap_blocks.size()));
    $display("carrier 1: slips at blocks %0d and %0d cancel", wrap_blocks[0] - 1, wrap_blocks[1] - 1);

    // LOCK_LEVEL 0 admits no block error, so no carrier may show lock; with LOCK_BLOCKS 1
    // lock follows each block's error alone, so a threshold that is too high shows at once
    write_setting(ADDR_LOCK_LEVEL, 32'd0);
    write_setting(ADDR_LOCK_BLOCKS, 32'd1);
    resume();
    for (int c = 0; c < 3; c++) wait_carrier_blocks(c, carrier_updates[c] + 2);
    lock_block = carrier_updates[0];
    smallest_error = 32'h00FF_FFFF;
    while (carrier_updates[0] < lock_block + 8) begin
      for (int c = 0; c < 3; c++) begin
        reg_read(ADDR_DESC + 4 * c + 2, track_value);
        if (track_value[16]) fail($sformatf("TRACK[%0d] shows lock with LOCK_LEVEL 0", c));
        reg_read(ADDR_DESC + 4 * c + 3, error_value);
        error_value = error_value[23] ? 32'(-$signed(error_value[23:0])) : 32'(error_value[23:0]);
        if (error_value < smallest_error) smallest_error = error_value;
        check_register(ADDR_DESC + 4 * c + 3);
      end
      wait_core(900);
    end
    quiesce();
    check_all_registers();
    $display("LOCK_LEVEL 0: no lock shown, smallest |E| read %0d", smallest_error);
  endtask

  // a symbol-rate offset each way: slips counted, lock kept across them
  task automatic run_slip();
    loop_view_t earlier;
    loop_view_t later;
    int locked_slips [CARRIERS];
    int direction [CARRIERS];
    int left_out;
    int lost_symbols;
    plan_carrier(0, 128, 0, 100, 0.0, 0.7, 1.0, 2.6, 1);
    plan_carrier(1, 128, 128, 403, 12000.0, 1.4, 1.0, 2.6, 1);
    plan_carrier(2, 128, 256, 707, 12000.0, 0.6, 1.0, 2.6, 1);
    plan_rate[1] = 600.0e-6;
    plan_rate[2] = -600.0e-6;
    build_source();
    write_setting(ADDR_LOOP_GAIN, 32'h0000_0300);
    write_setting(ADDR_LOCK_LEVEL, 32'd40000);
    write_setting(ADDR_LOCK_BLOCKS, 32'd8);
    for (int c = 0; c < 3; c++) load_weights(c);
    enable_planned();
    resume();
    wait_carrier_blocks(1, 58);
    while (carrier_updates[1] < 72) begin
      check_register(ADDR_DESC + 4 + 2);
      check_register(ADDR_DESC + 8 + 2);
      check_register(ADDR_DESC + 4 + 1);
      wait_core(700);
    end
    quiesce();
    check_all_registers();
    for (int c = 1; c < 3; c++) begin
      locked_slips[c] = 0;
      direction[c] = 0;
      for (int b = 2; b < outcomes.live[0].history[c].size(); b++) begin
        earlier = outcomes.live[0].history[c][b - 1];
        later = outcomes.live[0].history[c][b];
        if (earlier.track[15:0] != later.track[15:0] && earlier.track[16] && later.track[16]) begin
          locked_slips[c]++;
          direction[c] = $signed(later.tau[23:0]) > 0 ? -1 : 1;
          $display("carrier %0d: slip %s at block %0d with lock kept", c,
                   direction[c] > 0 ? "up" : "down", b - 1);
        end
      end
    end
    if (locked_slips[1] == 0 || locked_slips[2] == 0 || direction[1] != -1 || direction[2] != 1)
      fail("each carrier must slip once, one each way, with lock set before and after");

    // Carrier 1's wrap down leaves out a beat. Carrier 2's guard group belongs to carrier 1, so
    // its wrap up has no room and the symbol is lost, which STATUS and LOST showed above.
    left_out = 0;
    lost_symbols = 0;
    foreach (outcomes.live[0].passes[k]) begin
      if (outcomes.live[0].passes[k].carrier == 1 && outcomes.live[0].passes[k].adjust == -1) left_out++;
      if (outcomes.live[0].passes[k].carrier == 2 && outcomes.live[0].passes[k].lost) lost_symbols++;
      if (outcomes.live[0].passes[k].adjust == 1) fail("an extra beat in the slip run, where no carrier has room");
    end
    $display("carrier 1: %0d blocks with a beat left out; carrier 2: %0d symbols lost, LOST %0d", left_out,
             lost_symbols, outcomes.live[0].lost);
    if (left_out == 0 || lost_symbols == 0 || outcomes.live[0].lost != lost_symbols)
      fail("the slips must leave out a beat of carrier 1 and lose a symbol of carrier 2");
    clear_status(32'h0000_0004);
    check_register(ADDR_STATUS);
    clear_lost(32'h0);
    check_register(ADDR_LOST);
  endtask

  // each reset alone in traffic, accesses around them, and div_sync in and out of phase
  task automatic run_resets();
    bit [31:0] value;
    bit [63:0] word;
    longint fall;
    longint commit_ack;
    plan_carrier(0, 64, 0, 90, 6000.0, 0.5, 0.5, 1.0, 1);
    plan_carrier(1, 32, 64, 300, 5000.0, 1.2, 0.5, 1.0, 1);
    plan_carrier(2, 16, 512, 611, 4000.0, 0.8, 0.5, 1.0, 0);
    start_resets_traffic();
    wait_carrier_blocks(0, 3);

    // clk_cfg side alone: the datapath and the register file go on; the write caught by the
    // reset goes to a disabled descriptor, so that either outcome leaves the datapath alone
    fork
      begin
        bit [31:0] ignored;
        cfg_access(1, ADDR_DESC + 28, 32'h0A00_1230, ignored);
      end
      begin
        wait_cfg(2);
        port_reset(60.0);
      end
    join
    wait_cfg(3);
    reg_read(ADDR_DESC + 28, value);
    if (value != 32'h0A00_1230 && value != desc_shadow[7])
      fail($sformatf("DESC[7] %h after a write at the port reset", value));
    write_desc(7, 32'h0B00_4560);
    check_register(ADDR_DESC + 28);
    check_register(ADDR_DESC);
    check_register(ADDR_DESC + 4);

    // the first cycle after the port leaves reset, and a request held through the reset
    port_reset(40.0);
    wait_cfg(2);
    check_register(ADDR_DESC + 8);
    fork
      begin
        @(cfg_post);
        cfg_we = 1'b0;
        cfg_addr = 10'(ADDR_DESC);
        cfg_req = 1'b1;
        cfg_state = CFG_WAIT_ACK;
      end
      port_reset(30.0);
    join
    while (!cfg_ack_seen) @(cfg_pre);
    if (cfg_rdata_seen != desc_shadow[0]) fail("a request held through the port reset read wrongly");
    @(cfg_post);
    cfg_req = 1'b0;
    cfg_state = CFG_WAIT_RELEASE;
    while (cfg_ack_seen) @(cfg_pre);
    cfg_state = CFG_IDLE;
    wait_carrier_blocks(0, 6);

    // div_sync out of phase in traffic: ignored, PHASE_ERROR set
    sync_pulse(sync_edge(core_edge + 10, 2), 0);
    status_phase = 1;
    status_event_edge = core_edge;
    wait_carrier_blocks(0, 8);
    check_register(ADDR_STATUS);
    clear_status(32'h0000_0001);
    check_register(ADDR_STATUS);
    clear_status(32'h0000_0002);
    check_register(ADDR_STATUS);

    // rst_n alone in traffic, with samples during it that must be dropped
    datapath_reset(300.0, 1);
    check_register(ADDR_DESC);
    check_register(ADDR_PASS_COUNT);
    check_register(ADDR_DESC + 1);
    check_register(ADDR_DESC + 2);
    check_register(ADDR_LOOP_GAIN);
    start_resets_traffic();
    wait_carrier_blocks(0, 3);

    // a short pulse resets all three domains together
    @(core_post);
    #(0.3);
    rst_n = 1'b0;
    fall = core_edge;
    reset_activity_edge = cfg_edge;
    west_hold = 1;
    east_quiet_from = fall + 12;
    east_quiet_until = 64'h7FFF_FFFF_FFFF_FFFF;
    #(2.0);
    rst_n = 1'b1;
    wait_core(40);
    finish_reset();
    check_register(ADDR_DESC + 4);
    check_register(ADDR_PASS_COUNT);
    start_resets_traffic();
    wait_carrier_blocks(0, 4);
    quiesce();

    // accesses at reset entry: the commit is done once, before the reset or after it
    for (int offset = 0; offset < 6; offset++) begin
      reg_write(2 * 200, 32'hA5A5_0000 + offset);
      fork
        begin
          bit [31:0] ignored;
          cfg_access(1, 2 * 200 + 1, 32'h1234_0000 + offset, ignored);
        end
        begin
          #(4.0 + 3.0 * offset);
          datapath_reset(150.0, 0);
        end
      join
      commit_ack = last_ack_cfg_edge;
      reg_read(2 * 200, value);
      word[31:0] = value;
      reg_read(2 * 200 + 1, value);
      word[63:32] = value;
      $display("commit at reset entry, offset %0d: acknowledged %0d clk_cfg edges after the fall, word %h",
               offset, commit_ack - reset_fall_cfg_edge, word);
      if (word[63:32] != 32'h1234_0000 + offset) fail("the commit at reset entry was lost");
      if (commit_ack < reset_rise_cfg_edge && word[31:0] != 32'hA5A5_0000 + offset)
        fail($sformatf("a commit acknowledged during the reset was done again after it: %h", word));
      if (commit_ack > reset_rise_cfg_edge && word[31:0] != 0)
        fail($sformatf("a commit done after the reset used the staging register of before: %h", word));
      table_shadow[200] = word;
      table_known[200] = 1;
      outcomes.schedule_write(store.complete_blocks(), store.complete_blocks(), WRITE_WEIGHT_WORD, 200,
                              word);
    end

    // div_sync in phase, out of phase before the window, and out of phase in it
    for (int trial = 0; trial < 3; trial++) begin
      @(core_post);
      #(0.2);
      rst_n = 1'b0;
      fall = core_edge;
      reset_activity_edge = cfg_edge;
      west_hold = 1;
      east_quiet_from = fall + 12;
      east_quiet_until = 64'h7FFF_FFFF_FFFF_FFFF;
      if (trial == 0) sync_pulse(sync_edge(fall + 20, 0), 0);
      if (trial == 1) sync_pulse(sync_edge(fall + 2, 2), 0);
      if (trial == 2) sync_pulse(sync_edge(fall + 20, 1), 1);
      wait_core(40);
      #(0.2);
      rst_n = 1'b1;
      wait_core(24);
      finish_reset();
      check_register(ADDR_STATUS);
      start_resets_traffic();
      wait_carrier_blocks(0, 3);
      quiesce();
    end
    check_all_registers();
    run_window_reset();
  endtask

  // A datapath reset right after a wrap up, with the wrapped slope still pending, then a wrap
  // down within eight updates of the reset. The blocks after the reset follow a model that starts
  // from zero, so no beat is added or left out for the old wrap, and the new wrap counts as a slip
  // of its own instead of undoing the old one. The integral gain is at its largest and the symbol
  // rate 2,000 ppm off before the reset and 1,200 ppm the other way after it, so that the loop
  // moves a sample within a few blocks. After the reset the delay starts 0.1 sample from the
  // loop's, and every decided symbol is checked.
  task automatic run_window_reset();
    int wrap_block;
    int first_wrap;
    int direction;
    int passes;
    chan_symbol_stream stream;
    chan_model model;
    for (int stage = 0; stage < window_stages; stage++) begin
      datapath_reset(100.0, 0);
      plan_carrier(0, 256, 16, 150, 12000.0, stage == 0 ? 1.0 : 1.1, 1.0, 2.8, 1);
      plan_rate[0] = stage == 0 ? -2000.0e-6 : 1200.0e-6;
      build_source();
      write_setting(ADDR_LOOP_GAIN, 32'h0000_0000);
      write_setting(ADDR_LOCK_LEVEL, 32'd60000);
      write_setting(ADDR_LOCK_BLOCKS, 32'd4);
      if (stage == 0) load_weights(0);
      write_desc(0, plan_desc(0, 1));
      record_beats = 1;
      recorded.delete();
      recorded_seen.delete();
      resume();
      if (stage > 0) break;

      // stop the west port once the wrap's update is done, before the block that uses it
      await_wrap(0, wrap_block);
      while (carrier_updates[0] < wrap_block + 1) @(core_post);
      west_on = 0;
      wait_core(64);
      direction = 0;
      foreach (outcomes.live[0].passes[k])
        if (outcomes.live[0].passes[k].carrier == 0 && outcomes.live[0].passes[k].block == wrap_block)
          direction = outcomes.live[0].passes[k].wrap;
      if (direction != 1) fail("the first wrap before the reset is not a wrap up");
      read_pass_count(passes);
      if (carrier_updates[0] != wrap_block + 1 || passes > wrap_block + 2)
        fail("the reset does not come between the wrap and the block that uses it");
      $display("carrier 0: wrap up in block %0d, datapath reset after update %0d and %0d passes",
               wrap_block, carrier_updates[0], passes);
    end

    // TRACK read after every update or so, so that a slip cancelled against the old wrap shows
    while (carrier_updates[0] < 14) begin
      check_register(ADDR_DESC + 2);
      wait_core(700);
    end
    quiesce();
    check_all_registers();
    model = outcomes.live[0];
    first_wrap = -1;
    foreach (model.passes[k])
      if (model.passes[k].carrier == 0 && model.passes[k].wrap != 0 && first_wrap < 0) begin
        first_wrap = model.passes[k].block;
        direction = model.passes[k].wrap;
      end
    $display("carrier 0: first wrap after the reset in block %0d, %s", first_wrap,
             direction > 0 ? "up" : "down");
    if (first_wrap < 0 || first_wrap > 7 || direction != -1)
      fail("no wrap down within eight updates of the reset");
    stream = decided_stream(0, 0, store.complete_blocks());
    if (stream.deleted != 0) fail("carrier 0 lost a symbol after the reset");
  endtask

  task automatic start_resets_traffic();
    build_source();
    write_setting(ADDR_LOOP_GAIN, 32'h0000_1F02);
    write_setting(ADDR_LOCK_LEVEL, 32'd9000);
    write_setting(ADDR_LOCK_BLOCKS, 32'd2);
    for (int c = 0; c < 3; c++) if (!table_known[plan_start[c] / 4]) load_weights(c);
    enable_planned();
    resume();
  endtask

  // west_block out of place, valid gaps random and long, at full load
  task automatic run_west();
    int centres [CARRIERS];
    centres = '{61, 190, 316, 445, 570, 703, 828, 957};
    for (int c = 0; c < CARRIERS; c++)
      plan_carrier(c, 128, 128 * c, centres[c], 2600.0, 0.25 * c, 0.5, 1.0, c % 2);
    build_source();
    write_setting(ADDR_LOOP_GAIN, 32'h0000_0502);
    write_setting(ADDR_LOCK_LEVEL, 32'd12000);
    write_setting(ADDR_LOCK_BLOCKS, 32'd3);
    for (int c = 0; c < CARRIERS; c++) load_weights(c);
    enable_planned();
    resume();
    wait_carrier_blocks(0, 2);

    // a strobe in the middle of a half-block
    misplace_request = 137;
    wait_carrier_blocks(0, 4);
    check_register(ADDR_STATUS);
    clear_status(32'h0000_0001);
    check_register(ADDR_STATUS);

    // no strobe on a half-block's first sample
    misplace_request = -1;
    wait_carrier_blocks(0, 6);
    check_register(ADDR_STATUS);
    clear_status(32'h0000_0003);

    // random gaps
    west_gap_percent = 35;
    wait_carrier_blocks(0, 10);
    west_gap_percent = 0;

    // long gaps: in mid half-block and right at a block boundary
    wait_samples(store.count() + 300);
    west_gap_left = 3000;
    wait_carrier_blocks(0, 12);
    quiesce();
    wait_core(2000);
    resume();
    wait_samples((store.count() / HOP + 1) * HOP);
    west_gap_left = 1500;
    west_gap_percent = 80;
    wait_samples(store.count() + 700);
    west_gap_percent = 0;
    wait_carrier_blocks(0, 16);
    quiesce();
    check_all_registers();
  endtask

  // weight commits in traffic, a lone odd write, and the mismatch counter
  task automatic run_weights();
    bit [63:0] word;
    plan_carrier(0, 128, 0, 120, 6000.0, 0.5, 0.5, 1.0, 1);
    plan_carrier(1, 64, 128, 350, 5000.0, 1.1, 0.5, 1.0, 1);
    plan_carrier(2, 32, 256, 600, 4000.0, 0.3, 0.5, 1.0, 0);
    plan_carrier(3, 16, 288, 800, 4000.0, 1.7, 0.5, 1.0, 1);
    build_source();
    write_setting(ADDR_LOOP_GAIN, 32'h0000_0401);
    write_setting(ADDR_LOCK_LEVEL, 32'd9000);
    write_setting(ADDR_LOCK_BLOCKS, 32'd2);

    // the lone odd write right after reset commits a low half of 0
    write_weight_high(0, 32'h1357_2468);
    check_register(0);
    check_register(1);
    for (int c = 0; c < 4; c++) load_weights(c);
    enable_planned();
    resume();
    wait_carrier_blocks(0, 3);

    // new passbands word by word, each commit against a running pass
    for (int k = 0; k < 8; k++) begin
      int w;
      w = (k % 2 == 0) ? 3 + 5 * k : 32 + 2 * k;
      plan_scale[k % 2 == 0 ? 0 : 1] = 0.7 + 0.05 * k;
      word = plan_weight_word(k % 2 == 0 ? 0 : 1, w);
      write_weight_word(w, word);
      check_register(2 * w);
      check_register(2 * w + 1);
      wait_core(700 + 211 * k);
    end

    // a lone odd write in traffic commits the low half staged last
    write_weight_high(70, 32'h0000_7FFF);
    wait_carrier_blocks(0, 8);

    // entries that name another carrier count in MISMATCH and weigh 0
    write_weight_word(66, {16'h0800, 16'h4800, 16'h2800, 16'h2800});
    write_weight_word(10, {16'h2400, 16'h0400, 16'hE400, 16'h0400});
    wait_carrier_blocks(0, 11);
    quiesce();
    check_all_registers();
    clear_mismatch(32'h0);
    check_register(ADDR_MISMATCH);
    resume();
    wait_carrier_blocks(0, 13);
    quiesce();
    check_all_registers();
    clear_mismatch(32'hFFFF_FFFF);
    check_register(ADDR_MISMATCH);
  endtask

  // the slope measured in block b is used in block b+2 at the worst setting allowed at 256
  // points: a 16-point carrier last behind a 128-point one, then moved down to slot 0; at 512
  // points the rule on moves bounds this, which run_b2_wide checks
  task automatic run_b2();
    int centres [7];
    loop_view_t earlier;
    loop_view_t later;
    int changes;
    centres = '{70, 199, 330, 455, 580, 700, 815};
    for (int c = 0; c < 6; c++)
      plan_carrier(c, 128, 16 + 128 * c, centres[c], 2800.0, 0.3 * c, 0.5, 1.0, 1);
    plan_carrier(6, 128, 880, centres[6], 2800.0, 0.9, 0.5, 1.0, 1);
    plan_carrier(7, 16, 1008, 935, 9000.0, 0.4, 0.5, 1.6, 1);
    build_source();
    write_setting(ADDR_LOOP_GAIN, 32'h0000_0600);
    write_setting(ADDR_LOCK_LEVEL, 32'd8000);
    write_setting(ADDR_LOCK_BLOCKS, 32'd2);
    for (int c = 0; c < CARRIERS; c++) load_weights(c);
    for (int w = 0; w < 4; w++) begin
      plan_start[7] = 0;
      write_weight_word(w, plan_weight_word(7, w));
      plan_start[7] = 1008;
    end
    enable_planned();
    resume();
    wait_samples(8 * HOP);
    waves[7].step_delay(0.6);
    wait_carrier_blocks(7, 12);
    plan_start[7] = 0;
    write_desc(7, plan_desc(7, 1));
    wait_carrier_blocks(7, 16);
    waves[7].step_delay(-0.5);
    wait_carrier_blocks(7, 22);
    quiesce();
    check_all_registers();

    // the run only tests b+2 while carrier 7's delay keeps moving
    changes = 0;
    for (int b = 2; b < outcomes.live[0].history[7].size(); b++) begin
      earlier = outcomes.live[0].history[7][b - 1];
      later = outcomes.live[0].history[7][b];
      if (earlier.tau != later.tau) changes++;
    end
    if (changes < outcomes.live[0].history[7].size() / 2)
      fail($sformatf("carrier 7's delay changed in only %0d blocks", changes));
    if (IFFT_MAX_POINTS >= 512) begin
      datapath_reset(100.0, 0);
      run_b2_wide();
    end
  endtask

  // With a 512-point IFFT the loop's latency is over half of the 2,048 cycles to a carrier's
  // first slot two blocks on. It is longest for the 512-point carrier itself, whose own beats
  // take 512 cycles of the east port. Its start slot moves down from block b to block b+2: a
  // move within the bound must apply block b's update in block b+2. Past the bound the update is
  // in time or not as the model's timing says (with no extra beat in block b it still is at
  // MOVE_BOUND + 16), and one that is late holds the earlier pair for the whole carrier in b+2
  // and applies the update of b+2 in b+4. One-step moves of MOVE_BOUND - 16 to MOVE_BOUND + 32
  // give the latency to within 16 cycles; which outcome is expected comes from the model's
  // fitted store delay, not from the port. The held move of MOVE_BOUND + 32 comes two blocks
  // after a wrap of the loop, so that the held pair's window count is not that of block b, and
  // the next trial moves by the bound with the wrap's extra beat in its block b. Last come a net
  // move over the bound and one at it, each in two steps after a step of the delay.
  task automatic run_b2_wide();
    localparam int HOME_SLOT = 512;
    int moves[$];
    int first_steps[$];
    int trial_block[$];
    int move;
    int passes;
    int block;
    int wrap_block;
    int wrap_trial;
    int extra_trial;
    int on_time_move;
    int held_move;
    string steps;
    string outcome;
    string direction;
    carrier_pass_t prior;
    carrier_pass_t tested;
    carrier_pass_t moved;
    carrier_pass_t after;
    carrier_pass_t next;

    // Carrier 0 is stronger than in the other runs so that its loop follows a delay step within
    // a few blocks. At 5,000 and a scale of 1.0 tau moves about 0.005 samples a block.
    for (int c = 0; c < CARRIERS; c++) plan_used[c] = 0;
    plan_carrier(0, 512, HOME_SLOT, 700, 12000.0, 0.6, 0.5, 2.6, 1);
    plan_carrier(1, 16, 0, 90, 3000.0, 0.6, 0.5, 1.0, 0);
    build_source();
    write_setting(ADDR_LOOP_GAIN, 32'h0000_0600);
    write_setting(ADDR_LOCK_LEVEL, 32'd8000);
    write_setting(ADDR_LOCK_BLOCKS, 32'd2);

    // carrier 0's weights are flat, so that they hold wherever it starts
    for (int w = 0; w < 4; w++) write_weight_quiet(w, plan_weight_word(1, w));
    for (int w = 8; w < 256; w++)
      write_weight_quiet(w, {4{weight_entry(0, 512, 0, plan_rolloff[0], plan_scale[0])}});
    enable_planned();
    resume();
    wait_carrier_blocks(0, 4);

    // one step down in block b+2 and back up in b+3, so that b+3 starts the next trial; the
    // delay steps keep tau between 0.4 and 0.7 samples, clear of the wrap at 1
    read_pass_count(passes);
    block = passes + 1;
    for (int k = 0; k < 3; k++) begin
      move = MOVE_BOUND - 16 + 16 * k;
      waves[0].step_delay(k % 2 == 0 ? -0.3 : 0.3);
      wide_trial(block, 0, move);
      moves.push_back(move);
      first_steps.push_back(0);
      trial_block.push_back(block);
      block += 3;
    end

    // tau from 0.7 towards 1.3, so that it wraps up within a few blocks
    waves[0].step_delay(-0.6);
    await_wrap(0, wrap_block);
    block = wrap_block;
    wrap_trial = moves.size();
    extra_trial = wrap_trial + 1;
    wide_trial(block, 0, MOVE_BOUND + 32);
    moves.push_back(MOVE_BOUND + 32);
    first_steps.push_back(0);
    trial_block.push_back(block);
    block += 3;
    wide_trial(block, 0, MOVE_BOUND);
    moves.push_back(MOVE_BOUND);
    first_steps.push_back(0);
    trial_block.push_back(block);
    block += 3;

    // two steps, in b+1 and b+2: 480 slots net as 240 and 240, then the bound as 208 and 224
    waves[0].step_delay(-0.3);
    wide_trial(block, (HOME_SLOT - 32) / 2, HOME_SLOT - 32);
    moves.push_back(HOME_SLOT - 32);
    first_steps.push_back((HOME_SLOT - 32) / 2);
    trial_block.push_back(block);
    block += 3;
    waves[0].step_delay(0.3);
    wide_trial(block, 16 * (MOVE_BOUND / 32), MOVE_BOUND);
    moves.push_back(MOVE_BOUND);
    first_steps.push_back(16 * (MOVE_BOUND / 32));
    trial_block.push_back(block);
    wait_carrier_blocks(0, block + 6);
    quiesce();
    check_all_registers();

    // every trial against the model's record of the history the port showed
    if (outcomes.live.size() != 1) fail($sformatf("%0d histories still fit the port", outcomes.live.size()));
    on_time_move = -1;
    held_move = -1;
    foreach (moves[k]) begin
      block = trial_block[k];
      move = moves[k];
      prior = wide_pass(block - 2);
      tested = wide_pass(block);
      moved = wide_pass(block + 2);
      after = wide_pass(block + 4);
      steps = first_steps[k] == 0 ? "one step" : $sformatf("two steps (%0d first)", first_steps[k]);
      outcome = moved.held ? "held" : "in time";
      if (tested.adjust == 1) outcome = {outcome, $sformatf(", extra beat in block %0d", block)};
      $display("b2: move of %0d slots in %s, block %0d: pair of block %0d, %s", move, steps, block + 2,
               moved.pair_block, outcome);
      if (tested.next_slope == prior.next_slope)
        fail($sformatf("blocks %0d and %0d stored the same slope, so the trial tells nothing", block - 2, block));
      if (moved.held) begin
        if (moved.pair_block != block - 2 || moved.slope != prior.next_slope)
          fail($sformatf("block %0d held a pair other than that of block %0d", block + 2, block - 2));
        if (after.held || after.pair_block != block + 2 || after.slope != moved.next_slope)
          fail($sformatf("block %0d did not apply the update of block %0d", block + 4, block + 2));
        if (first_steps[k] == 0 && (held_move < 0 || move < held_move)) held_move = move;
      end else begin
        if (moved.pair_block != block || moved.slope != tested.next_slope)
          fail($sformatf("block %0d did not apply the update of block %0d", block + 2, block));
        if (first_steps[k] == 0 && move > on_time_move) on_time_move = move;
      end
      if (moved.held && move <= MOVE_BOUND)
        fail($sformatf("a move of %0d slots held the earlier pair, against a bound of %0d", move, MOVE_BOUND));
      if (first_steps[k] > 0 && !moved.held && held_move >= 0 && move >= held_move)
        fail($sformatf("a net move of %0d slots in two steps was in time, though one of %0d in one step held",
                       move, held_move));

      // The wrap's trial. Block b's window count differs from that of b-2 only if b-1 and b
      // together wrap, and the pair held in b+2 must leave the window step to b+3.
      if (k == wrap_trial) begin
        next = wide_pass(block + 3);
        direction = tested.wrap > 0 ? "up" : "down";
        $display("b2: wrap %s in the update of block %0d, window step %0d in block %0d and %0d in block %0d",
                 direction, block, moved.adjust, block + 2, next.adjust, block + 3);
        if (tested.wrap == 0 || wide_pass(block - 1).wrap != 0 || wide_pass(block + 1).wrap != 0)
          fail($sformatf("the update of block %0d is not the one wrap of blocks %0d to %0d, so the trial tells nothing",
                         block, block - 1, block + 1));
        if (!moved.held)
          fail($sformatf("the move of %0d slots after the wrap in block %0d was in time, so the held window count goes untested",
                         move, block));
        if (moved.adjust != 0 || next.adjust != tested.wrap)
          fail($sformatf("blocks %0d and %0d did not take the window step of block %0d's wrap after the held pair",
                         block + 2, block + 3, block));
      end
      if (k == extra_trial && tested.adjust != 1)
        fail($sformatf("block %0d has no extra beat, so the move of %0d slots misses the bound's worst case",
                       block, move));
    end
    if (on_time_move < 0 || held_move < 0 || held_move < on_time_move)
      fail("the moves did not bracket the loop's latency");
    if (held_move > MOVE_BOUND + 32)
      fail($sformatf("no move within 32 slots over the bound of %0d held the earlier pair", MOVE_BOUND));
    $display("b2: measured loop latency L = %0d to %0d cycles (in time at a move of %0d, held at %0d)",
             2 * SLOTS + 1 - held_move, 2 * SLOTS - on_time_move, on_time_move, held_move);
  endtask

  // carrier 0 down by first_step slots in block b+1 (none for 0), by move in b+2, home in b+3
  task automatic wide_trial(input int block, input int first_step, input int move);
    int passes;
    if (first_step > 0) begin
      await_pass_count(block + 1, passes);
      write_desc_at(0, desc_word(1, 1, 5, 700, plan_start[0] - first_step), block + 1);
    end
    await_pass_count(block + 2, passes);
    write_desc_at(0, desc_word(1, 1, 5, 700, plan_start[0] - move), block + 2);
    await_pass_count(block + 3, passes);
    write_desc_at(0, plan_desc(0, 1), block + 3);
  endtask

  // carrier 0's pass of a block in the one history left
  function automatic carrier_pass_t wide_pass(int block);
    foreach (outcomes.live[0].passes[k])
      if (outcomes.live[0].passes[k].carrier == 0 && outcomes.live[0].passes[k].block == block)
        return outcomes.live[0].passes[k];
    fail($sformatf("carrier 0 was not served in block %0d", block));
    return '0;
  endfunction

  // the model's kept half against a direct linear filter in real arithmetic
  task automatic run_direct();
    plan_carrier(0, 128, 64, 301, 12000.0, 0.3, 1.0, 1.0, 0);
    plan_carrier(1, 64, 704, 700, 6000.0, 0.0, 1.0, 1.0, 0);
    build_source();
    for (int c = 0; c < 2; c++) load_weights(c);
    enable_planned();
    record_beats = 1;
    resume();
    wait_carrier_blocks(0, 10);
    quiesce();
    check_all_registers();
    for (int c = 0; c < 2; c++) direct_filter_check(c, 2, 0, 1.5, 5.0);
  endtask

  // Direct linear filter: h(lag) from the slot weights, the rotator gain and the block's phase
  // ramp, taken over one period centred on the delay of N/4 subband samples, convolved with the
  // demodulated input and decimated. The tolerance is quantization: each passband slot adds
  // about 2.3 LSB^2 per component, mostly from the rotator's truncations, and these add up in
  // the unscaled IFFT, so sigma = sqrt(2 * 2.3 * slots) for the complex error. The extra beat's
  // samples lie outside the kept half and are reported on their own.
  task automatic direct_filter_check(input int c, input int first_block, input bit near_wraps,
                                    input real rms_limit, input real worst_limit);
    int points;
    int decimation;
    int slots;
    int n;
    int lag;
    int centre_lag;
    int slope;
    bit have_filter;
    bit selected [int];
    real h_re [-1024:1023];
    real h_im [-1024:1023];
    real w_re [IFFT_MAX_POINTS];
    real w_im [IFFT_MAX_POINTS];
    real turn_cos [FFT_POINTS];
    real turn_sin [FFT_POINTS];
    real x_re[$];
    real x_im[$];
    real angle;
    real sum_re;
    real sum_im;
    real error;
    real sigma;
    real worst [2];
    real total [2];
    int count [2];
    int kind;
    bit [15:0] entry;
    beat_t beat;
    chan_model model;
    points = plan_points[c];
    decimation = FFT_POINTS / points;
    centre_lag = decimation * points / 4;
    model = outcomes.live[0];
    for (int k = 0; k < FFT_POINTS; k++) begin
      turn_cos[k] = $cos(2.0 * PI * real'(k) / real'(FFT_POINTS));
      turn_sin[k] = $sin(2.0 * PI * real'(k) / real'(FFT_POINTS));
    end

    // blocks to compare: all from first_block, or those next to a window adjustment
    foreach (model.passes[k]) begin
      if (model.passes[k].carrier != c || model.passes[k].block < first_block) continue;
      if (!near_wraps || model.passes[k].adjust != 0)
        for (int b = model.passes[k].block - (near_wraps ? 1 : 0);
             b <= model.passes[k].block + (near_wraps ? 1 : 0); b++)
          selected[b] = 1;
    end

    for (int k = 0; k < store.count(); k++) begin
      angle = -2.0 * PI * real'((plan_centre[c] * k) % FFT_POINTS) / real'(FFT_POINTS);
      x_re.push_back(store.sample_i[k] * $cos(angle) - store.sample_q[k] * $sin(angle));
      x_im.push_back(store.sample_i[k] * $sin(angle) + store.sample_q[k] * $cos(angle));
    end
    for (int k = 0; k < 2; k++) begin
      worst[k] = 0.0;
      total[k] = 0.0;
      count[k] = 0;
    end
    have_filter = 0;
    slope = 0;
    slots = 0;
    foreach (recorded[k]) begin
      beat = recorded[k];
      if (beat.tag != c || !selected.exists(beat.block)) continue;

      // the filter of this block's slope
      foreach (model.passes[j])
        if (model.passes[j].carrier == c && model.passes[j].block == beat.block) begin
          if (!have_filter || model.passes[j].slope != slope) begin
            slope = model.passes[j].slope;
            have_filter = 0;
          end
        end
      if (!have_filter) begin
        slots = 0;
        for (int m = 0; m < points; m++) begin
          int offset;
          offset = (m < points / 2) ? m : m - points;
          entry = table_shadow[(plan_start[c] + m) / 4][16 * ((plan_start[c] + m) % 4) +: 16];
          angle = 2.0 * PI * real'(offset) * (real'(slope) - 4194304.0) / 16777216.0;
          w_re[m] = real'(entry[12:0]) / 4096.0 * ROTATOR_GAIN * $cos(angle);
          w_im[m] = real'(entry[12:0]) / 4096.0 * ROTATOR_GAIN * $sin(angle);
          if (entry[12:0] != 0) slots++;
        end
        for (lag = centre_lag - 512; lag < centre_lag + 512; lag++) begin
          sum_re = 0.0;
          sum_im = 0.0;
          for (int m = 0; m < points; m++) begin
            int offset;
            int turn;
            offset = (m < points / 2) ? m : m - points;
            turn = (offset * lag) & (FFT_POINTS - 1);
            sum_re += w_re[m] * turn_cos[turn] - w_im[m] * turn_sin[turn];
            sum_im += w_re[m] * turn_sin[turn] + w_im[m] * turn_cos[turn];
          end
          h_re[lag] = sum_re / 1024.0;
          h_im[lag] = sum_im / 1024.0;
        end
        have_filter = 1;
      end

      kind = beat.index < 0;
      for (int lane = 0; lane < 2; lane++) begin
        int t;
        n = points / 2 + 2 * beat.index + lane;
        t = HOP * beat.block + n * decimation;
        sum_re = 0.0;
        sum_im = 0.0;
        for (int m = t - centre_lag - 511; m <= t - centre_lag + 512; m++) begin
          if (m < 0 || m >= store.count()) continue;
          lag = t - m;
          sum_re += x_re[m] * h_re[lag] - x_im[m] * h_im[lag];
          sum_im += x_re[m] * h_im[lag] + x_im[m] * h_re[lag];
        end
        error = $sqrt(((lane ? beat.i1 : beat.i0) - sum_re) ** 2 +
                      ((lane ? beat.q1 : beat.q0) - sum_im) ** 2);
        total[kind] += error * error;
        count[kind]++;
        if (error > worst[kind]) worst[kind] = error;
      end
    end
    if (count[0] == 0) fail("no kept samples to compare with the direct filter");
    sigma = $sqrt(2.0 * 2.3 * real'(slots));
    $display("carrier %0d, %0d points: kept half against the direct filter, %0d samples: rms %0.1f, worst %0.1f LSB (sigma %0.1f)",
             c, points, count[0], $sqrt(total[0] / count[0]), worst[0], sigma);
    if (count[1] > 0)
      $display("carrier %0d: extra beats against the direct filter, %0d samples: rms %0.1f, worst %0.1f LSB",
               c, count[1], $sqrt(total[1] / count[1]), worst[1]);
    if ($sqrt(total[0] / count[0]) > rms_limit * sigma || worst[0] > worst_limit * sigma)
      fail($sformatf("carrier %0d's kept half departs from the direct linear filter", c));
    if (count[1] > 0 && ($sqrt(total[1] / count[1]) > rms_limit * sigma || worst[1] > worst_limit * sigma))
      fail($sformatf("carrier %0d's extra beats depart from the direct linear filter", c));
  endtask

  // carriers 1 to 7 keep their start slots while carrier 0 shrinks and is disabled
  // The weights are those of the west run, which has the same slots, so they stay.
  task automatic run_case3();
    int centres [CARRIERS];
    int updates;
    centres = '{62, 191, 318, 446, 573, 701, 830, 959};
    for (int c = 0; c < CARRIERS; c++)
      plan_carrier(c, 128, 128 * c, centres[c], 2600.0, 0.3 * c, 0.5, 1.0, 1);
    build_source();
    write_setting(ADDR_LOOP_GAIN, 32'h0000_0402);
    write_setting(ADDR_LOCK_LEVEL, 32'd15000);
    write_setting(ADDR_LOCK_BLOCKS, 32'd3);
    for (int c = 0; c < CARRIERS; c++) if (!table_known[plan_start[c] / 4]) load_weights(c);
    enable_planned();
    resume();
    updates = carrier_updates[1];
    wait_carrier_blocks(1, updates + 4);
    write_desc(0, desc_word(1, 1, 2, centres[0], 0));
    wait_carrier_blocks(1, updates + 8);
    write_desc(0, desc_word(0, 1, 2, centres[0], 0));
    wait_carrier_blocks(1, updates + 12);
    quiesce();
    check_all_registers();
    check_register(ADDR_MISMATCH);
    if (outcomes.live[0].mismatch_after[outcomes.live[0].mismatch_after.size() - 1] != 0)
      fail("the model counts mismatches for the live carriers");
  endtask

  // Two 256-point carriers at opposite symbol-rate offsets, so that each wraps every 16 blocks
  // or so. They run alone, then with the tracked carriers and their guard groups filling all
  // 1,024 slots, then with carrier 0's guard group given to another carrier. Each is then
  // disabled for a gap with a wrap pending, and last carrier 0's loop is turned off right after
  // a wrap and its guard group given away.
  task automatic run_wraps();
    localparam real OFFSET = 990.0e-6;
    localparam int CHECK_FROM = 20;
    localparam int PHASES = 5;
    chan_symbol_stream before_gap [2];
    chan_symbol_stream after_gap [2];
    chan_model model;
    int phase_end [PHASES];
    int extra [PHASES];
    int left_out [PHASES];
    int lost_in [PHASES];
    int gap_length [2];
    int gap_first [2];
    int gap_end [2];
    int gap_order[$];
    int c;
    int wrap_block;
    int loop_off_block;
    int passes;
    int phase;
    int adjusted;
    int lost_seen;
    bit guard_given;
    bit [31:0] value;
    plan_carrier(0, 256, 16, 150, 12000.0, 0.5, 1.0, 2.8, 1);
    plan_carrier(1, 256, 288, 421, 12000.0, 0.5, 1.0, 2.8, 1);
    plan_carrier(2, 256, 560, 700, 0.0, 0.0, 1.0, 1.0, 1);
    plan_carrier(3, 64, 832, 850, 0.0, 0.0, 1.0, 1.0, 1);
    plan_carrier(4, 64, 912, 920, 0.0, 0.0, 1.0, 1.0, 1);
    plan_carrier(5, 32, 992, 985, 0.0, 0.0, 1.0, 1.0, 1);
    plan_carrier(6, 16, 0, 1010, 0.0, 0.0, 1.0, 1.0, 0);
    build_source();
    write_setting(ADDR_LOOP_GAIN, 32'h0000_0200);
    write_setting(ADDR_LOCK_LEVEL, 32'd60000);
    write_setting(ADDR_LOCK_BLOCKS, 32'd4);
    for (int c = 0; c < 7; c++) load_weights(c);
    write_desc(0, plan_desc(0, 1));
    write_desc(1, plan_desc(1, 1));
    record_beats = 1;
    resume();

    // the offsets come in over 16 blocks, which the loop follows without slipping
    for (int step = 1; step <= 16; step++) begin
      wait_samples(HOP * (step + 1));
      waves[0].set_rate_offset(-OFFSET * real'(step) / 16.0);
      waves[1].set_rate_offset(OFFSET * real'(step) / 16.0);
    end
    wait_carrier_blocks(0, 50);
    quiesce();
    phase_end[0] = store.complete_blocks();

    // Allocation full: guard groups at 0, 272, 544, 816, 896 and 976. Descriptor 7 is enabled
    // but larger than the IFFT, so the block treats it as disabled, and the guard groups of
    // carriers 0 and 1 that its range covers stay idle.
    for (int c = 2; c < 6; c++) write_desc(c, plan_desc(c, 1));
    write_desc(7, desc_word(1, 1, log2i(IFFT_MAX_POINTS) - 3, 40, 0));
    resume();
    wait_carrier_blocks(0, 84);
    quiesce();
    phase_end[1] = store.complete_blocks();

    // carrier 6 takes slots 0 to 15, so carrier 0's wraps up lose a symbol each
    write_desc(6, plan_desc(6, 1));
    resume();
    wait_carrier_blocks(0, 104);
    check_register(ADDR_LOST);
    check_register(ADDR_STATUS);
    wait_carrier_blocks(0, 120);
    quiesce();
    phase_end[2] = store.complete_blocks();
    check_all_registers();
    if (!outcomes.live[0].lock[0] || !outcomes.live[0].lock[1])
      fail("carriers 0 and 1 are not locked after three phases of wraps");

    // Each carrier disabled from the block after a wrap, so that the wrapped slope is still
    // pending, and enabled again after a gap of three passes (carrier 1) or two (carrier 0). The
    // other parity then holds the slope from before the wrap.
    write_desc(6, plan_desc(6, 0));
    resume();
    gap_length = '{2, 3};
    gap_order.push_back(1);
    gap_order.push_back(0);
    foreach (gap_order[k]) begin
      c = gap_order[k];
      await_wrap(c, wrap_block);
      gap_first[c] = wrap_block + 1;
      gap_end[c] = gap_first[c] + gap_length[c];
      write_desc_at(c, plan_desc(c, 0), gap_first[c]);
      await_pass_count(gap_end[c], passes);
      if (passes != gap_end[c]) fail($sformatf("carrier %0d's gap ran past pass %0d", c, gap_end[c]));
      write_desc_at(c, plan_desc(c, 1), gap_end[c]);
      $display("carrier %0d: wrap in block %0d, disabled for blocks %0d to %0d", c, wrap_block,
               gap_first[c], gap_end[c] - 1);
    end
    wait_carrier_blocks(0, carrier_updates[0] + 8);
    quiesce();
    phase_end[3] = store.complete_blocks();

    // Carrier 0's loop turned off in the block right after a wrap, and its symbol rate made
    // nominal so that the held delay stays right. Its guard group goes to carrier 6 from the
    // third block after the wrap, the first that the software rule allows.
    resume();
    await_wrap(0, wrap_block);
    loop_off_block = wrap_block + 1;
    plan_loop[0] = 0;
    write_desc_at(0, plan_desc(0, 1), loop_off_block);
    waves[0].set_rate_offset(0.0);
    await_pass_count(loop_off_block + 2, passes);
    if (passes != loop_off_block + 2) fail("the guard group was given away late");
    write_desc_at(6, plan_desc(6, 1), loop_off_block + 2);
    $display("carrier 0: wrap in block %0d, loop off from block %0d, guard group taken from block %0d",
             wrap_block, loop_off_block, loop_off_block + 2);
    wait_carrier_blocks(0, carrier_updates[0] + 12);
    quiesce();
    phase_end[4] = store.complete_blocks();
    check_all_registers();

    // the model's record of each phase
    model = outcomes.live[0];
    for (int k = 0; k < PHASES; k++) begin
      extra[k] = 0;
      left_out[k] = 0;
      lost_in[k] = 0;
    end
    foreach (model.passes[k]) begin
      phase = 0;
      while (phase < PHASES - 1 && model.passes[k].block >= phase_end[phase]) phase++;
      if (model.passes[k].block < CHECK_FROM) continue;
      if (model.passes[k].adjust == 1) extra[phase]++;
      if (model.passes[k].adjust == -1) left_out[phase]++;
      if (model.passes[k].lost) lost_in[phase]++;
      if (model.passes[k].carrier > 1 && (model.passes[k].adjust != 0 || model.passes[k].lost))
        fail($sformatf("carrier %0d without a signal wrapped in block %0d", model.passes[k].carrier,
                       model.passes[k].block));
    end
    for (int k = 0; k < PHASES; k++)
      $display("phase %0d (blocks to %0d): %0d extra beats, %0d beats left out, %0d wraps up losing a symbol",
               k + 1, phase_end[k] - 1, extra[k], left_out[k], lost_in[k]);
    $display("wraps up %0d, wraps down %0d in all, carrier 0 %0d up %0d down, carrier 1 %0d up %0d down",
             model.wraps_up[0] + model.wraps_up[1], model.wraps_down[0] + model.wraps_down[1],
             model.wraps_up[0], model.wraps_down[0], model.wraps_up[1], model.wraps_down[1]);
    if (extra[0] < 2 || left_out[0] < 2 || extra[1] < 1 || left_out[1] < 1 || lost_in[2] < 1 ||
        lost_in[0] + lost_in[1] + lost_in[3] + lost_in[4] != 0 || extra[2] != 0)
      fail("the phases do not show the wraps they are meant to test");

    // the gaps: no pass in them, a fresh start after them, and a stale slope met after that
    for (int c = 0; c < 2; c++) begin
      adjusted = 0;
      foreach (model.passes[k]) begin
        if (model.passes[k].carrier != c) continue;
        if (model.passes[k].block >= gap_first[c] && model.passes[k].block < gap_end[c])
          fail($sformatf("carrier %0d was served in block %0d of its gap", c, model.passes[k].block));
        if (model.passes[k].block == gap_end[c] && model.passes[k].adjust != 0)
          fail($sformatf("carrier %0d's first block after its gap was adjusted", c));
        if (model.passes[k].block > gap_end[c] && model.passes[k].block <= gap_end[c] + 2 &&
            model.passes[k].adjust != 0) begin
          adjusted++;
          $display("carrier %0d: %s in block %0d, %0d after the gap", c,
                   model.passes[k].adjust > 0 ? "an extra beat" : "a beat left out", model.passes[k].block,
                   model.passes[k].block - gap_end[c]);
        end
      end
      if (adjusted == 0) fail($sformatf("carrier %0d met no stale slope after its gap", c));
    end

    // the loop turned off: the wrap's extra beat comes with the guard group idle, and from then on
    // no beat is added or left out, with the guard group taken
    guard_given = 0;
    foreach (model.passes[k]) begin
      if (model.passes[k].carrier == 6 && model.passes[k].block == loop_off_block + 2) guard_given = 1;
      if (model.passes[k].carrier != 0 || model.passes[k].block < loop_off_block - 1) continue;
      if (model.passes[k].block == loop_off_block - 1 && model.passes[k].wrap != 1)
        fail("carrier 0's loop was turned off after a block that did not wrap up");
      if (model.passes[k].block >= loop_off_block && model.passes[k].loop_enable)
        fail($sformatf("carrier 0's loop was still on in block %0d", model.passes[k].block));
      if (model.passes[k].block == loop_off_block + 1 && model.passes[k].adjust != 1)
        fail("carrier 0 gave no extra beat for the wrap before its loop was turned off");
      if (model.passes[k].block >= loop_off_block + 2 && (model.passes[k].adjust != 0 || model.passes[k].lost))
        fail($sformatf("carrier 0 adjusted block %0d with its loop off", model.passes[k].block));
    end
    if (!guard_given) fail("carrier 6 did not take carrier 0's guard group when the rule allows");

    // Every sent symbol exactly once and in order, from the port's on-time samples, on each side
    // of the gaps. After a gap the stream starts afresh, later than where it stopped.
    lost_seen = 0;
    for (int c = 0; c < 2; c++) begin
      before_gap[c] = decided_stream(c, CHECK_FROM, gap_first[c]);
      after_gap[c] = decided_stream(c, gap_end[c], phase_end[4]);
      if (after_gap[c].start < before_gap[c].stop)
        fail($sformatf("carrier %0d sent symbol %0d again after its gap", c, after_gap[c].start));
      $display("carrier %0d: symbols %0d to %0d, then %0d to %0d after the gap", c, before_gap[c].start,
               before_gap[c].stop - 1, after_gap[c].start, after_gap[c].stop - 1);
      foreach (before_gap[c].deleted_block[k])
        if (before_gap[c].deleted_block[k] < phase_end[1] || before_gap[c].deleted_block[k] >= phase_end[2])
          fail($sformatf("carrier %0d lost a symbol in block %0d, where its guard group is idle", c,
                         before_gap[c].deleted_block[k]));
      if (after_gap[c].deleted != 0)
        fail($sformatf("carrier %0d lost a symbol after its gap", c));
      lost_seen += before_gap[c].deleted;
    end
    reg_read(ADDR_LOST, value);
    $display("LOST reads %0d, %0d symbols missing from the decided streams", value, lost_seen);
    if (int'(value) != lost_seen || lost_seen != lost_in[2])
      fail("LOST does not count the symbols missing from the stream");

    // The port against the direct filter around each wrap. At this level the IFFT saturates a few
    // samples a block and the full-band filters' tails wrap into the kept half, so the bounds
    // are wider than the direct run's; a wrong slope or beat index misses by thousands.
    for (int c = 0; c < 2; c++) direct_filter_check(c, CHECK_FROM, 1, 3.0, 50.0);

    clear_status(32'h0000_0004);
    check_register(ADDR_STATUS);
    clear_lost(32'h0000_0000);
    check_register(ADDR_LOST);
  endtask

  // Decided symbols of carrier c in blocks first_block to end_block - 1 against the sent ones.
  // A missing symbol is returned for the caller to judge; a repeated or wrong one fails.
  function automatic chan_symbol_stream decided_stream(int c, int first_block, int end_block);
    chan_symbol_stream stream;
    stream = new(waves[c]);
    foreach (recorded_seen[k])
      if (recorded_seen[k].tag == c && recorded_seen[k].block >= first_block &&
          recorded_seen[k].block < end_block)
        stream.decide(recorded_seen[k].i1, recorded_seen[k].q1, recorded_seen[k].block);
    if (!stream.compare())
      fail($sformatf("carrier %0d, blocks %0d to %0d: the decided symbols do not align with the sent ones",
                     c, first_block, end_block - 1));
    $display("carrier %0d, blocks %0d to %0d: %0d symbols checked, %0d missing, %0d repeated, %0d wrong",
             c, first_block, end_block - 1, stream.checked, stream.deleted, stream.inserted, stream.errors);
    foreach (stream.deleted_block[k])
      $display("carrier %0d: a symbol is missing at the start of block %0d", c, stream.deleted_block[k]);
    foreach (stream.inserted_block[k])
      $display("carrier %0d: a symbol is repeated in block %0d", c, stream.inserted_block[k]);
    foreach (stream.error_block[k])
      $display("carrier %0d: a wrong decision in block %0d", c, stream.error_block[k]);
    if (stream.inserted != 0 || stream.errors != 0)
      fail($sformatf("carrier %0d's symbol stream is not continuous", c));
    return stream;
  endfunction

  // Test mode with scan_en low: every root on scan_clk. The west side takes a sample on every edge
  // with west_valid high, and valid comes at most every other edge with random gaps, so a divided
  // clock left at half rate would miss samples and set ALIGN_ERROR.
  task automatic run_test_mode();
    plan_carrier(0, 64, 0, 77, 6000.0, 0.9, 0.5, 1.0, 1);
    plan_carrier(1, 32, 64, 300, 5000.0, 0.4, 0.5, 1.0, 1);
    plan_carrier(2, 16, 512, 611, 4000.0, 0.8, 0.5, 1.0, 0);
    build_source();
    write_setting(ADDR_LOOP_GAIN, 32'h0000_1F02);
    write_setting(ADDR_LOCK_LEVEL, 32'd9000);
    write_setting(ADDR_LOCK_BLOCKS, 32'd2);
    for (int c = 0; c < 3; c++) load_weights(c);
    enable_planned();
    west_alternate = 1;
    west_gap_percent = 30;
    resume();
    wait_carrier_blocks(0, 3);
    check_register(ADDR_STATUS);
    wait_carrier_blocks(0, 6);
    quiesce();
    check_all_registers();
    check_register(ADDR_STATUS);
  endtask

  // every register read back, masks, read-only and unmapped addresses, reset values
  task automatic run_registers();
    bit [31:0] value;
    bit [31:0] pattern;
    bit [63:0] word;
    int unmapped [12];
    plan_carrier(0, 64, 0, 77, 6000.0, 0.9, 0.5, 1.0, 1);
    plan_carrier(1, 16, 64, 600, 4000.0, 0.4, 0.5, 1.0, 1);
    build_source();
    for (int w = 0; w < WEIGHT_WORDS; w++) begin
      pattern = 32'h9E37_79B9 * (w + 1);
      word = {pattern ^ 32'h5A5A_A5A5, pattern};
      for (int k = 0; k < 4; k++) word[16 * k + 13 +: 3] = 3'(w / 32 + 1);
      write_weight_word(w, word);
    end
    for (int a = 0; a < ADDR_WEIGHT_END; a++) check_register(a);

    // every slot's entry names the next carrier, so MISMATCH counts 1,024 a pass and stops
    for (int c = 0; c < CARRIERS; c++) write_desc(c, desc_word(1, 0, 3, 64 + 128 * c, 128 * c));
    resume();
    wait_carrier_blocks(0, 62);
    quiesce();
    check_register(ADDR_MISMATCH);
    resume();
    wait_carrier_blocks(0, 66);
    quiesce();
    check_register(ADDR_MISMATCH);
    if (outcomes.live[0].mismatch != 65535 || outcomes.live[0].blocks_done * SLOTS < 65536 + SLOTS)
      fail("the mismatch count did not pass 65,535");
    $display("MISMATCH reads 65,535 after %0d passes of 1,024 mismatched slots", outcomes.live[0].blocks_done);
    clear_mismatch(32'h1);
    check_register(ADDR_MISMATCH);
    for (int c = 0; c < CARRIERS; c++) write_desc(c, 32'h0);
    write_setting(ADDR_LOOP_GAIN, 32'hFFFF_FFFF);
    write_setting(ADDR_LOCK_LEVEL, 32'hFFFF_FFFF);
    write_setting(ADDR_LOCK_BLOCKS, 32'hFFFF_FFFF);
    for (int c = 0; c < CARRIERS; c++) write_desc(c, 32'hFFFF_FFFF);
    check_all_registers();
    for (int c = 0; c < CARRIERS; c++) write_desc(c, 32'h0);
    write_setting(ADDR_LOOP_GAIN, 32'h0000_1F03);
    write_setting(ADDR_LOCK_LEVEL, 32'h00AB_CDEF);
    write_setting(ADDR_LOCK_BLOCKS, 32'h0000_0003);
    check_all_registers();
    write_setting(ADDR_LOCK_LEVEL, 32'd9000);
    for (int c = 0; c < 2; c++) load_weights(c);
    enable_planned();
    resume();
    wait_carrier_blocks(0, 6);
    quiesce();

    // read-only registers keep their values, unmapped addresses read 0
    for (int c = 0; c < CARRIERS; c++)
      for (int field = 1; field < 4; field++) reg_write(ADDR_DESC + 4 * c + field, 32'hFFFF_FFFF);
    reg_write(ADDR_PASS_COUNT, 32'hFFFF_FFFF);
    clear_status(32'h0);
    clear_lost(32'hFFFF_FFFF);
    unmapped = '{'h223, 'h22A, 'h22F, 'h234, 'h23F, 'h240, 'h2AA, 'h300, 'h355, 'h3C0, 'h3FE, 'h3FF};
    foreach (unmapped[k]) begin
      reg_write(unmapped[k], 32'hFFFF_FFFF);
      reg_read(unmapped[k], value);
      if (value != 0) fail($sformatf("unmapped address 0x%03h reads %h", unmapped[k], value));
    end
    check_all_registers();
    for (int a = 0; a < 24; a++) check_register(a);

    // reset values
    datapath_reset(100.0, 0);
    check_all_registers();
    for (int a = 0; a < 8; a++) check_register(a);
    write_weight_high(5, 32'hCAFE_F00D);
    check_register(10);
    check_register(11);
  endtask

  // Each run stands in a process of its own. With all twelve in the main process, the compiled
  // bench held one function of 430,000 lines, which took over 20 minutes to compile.

  initial begin : workload_process
    wait (started == RUN_WORKLOAD);
    run_workload();
    finished = 1;
  end

  initial begin : sizes_process
    wait (started == RUN_SIZES);
    run_sizes();
    finished = 1;
  end

  initial begin : descriptors_process
    wait (started == RUN_DESCRIPTORS);
    run_descriptors();
    finished = 1;
  end

  initial begin : lock_process
    wait (started == RUN_LOCK);
    run_lock();
    finished = 1;
  end

  initial begin : slip_process
    wait (started == RUN_SLIP);
    run_slip();
    finished = 1;
  end

  initial begin : resets_process
    wait (started == RUN_RESETS);
    run_resets();
    finished = 1;
  end

  initial begin : west_process
    wait (started == RUN_WEST);
    run_west();
    run_case3();
    finished = 1;
  end

  initial begin : b2_process
    wait (started == RUN_B2);
    run_b2();
    finished = 1;
  end

  initial begin : direct_process
    wait (started == RUN_DIRECT);
    run_direct();
    finished = 1;
  end

  initial begin : registers_process
    wait (started == RUN_REGISTERS);
    run_registers();
    run_weights();
    finished = 1;
  end

  initial begin : wraps_process
    wait (started == RUN_WRAPS);
    run_wraps();
    finished = 1;
  end

  initial begin : testmode_process
    wait (started == RUN_TESTMODE);
    run_test_mode();
    finished = 1;
  end

  // main

  initial begin : main
    rng = new(1);
    clocks_ready = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.941176;
    scan_clocks = test_name == "testmode";
    window_stages = 2;
    test_mode = scan_clocks;
    if (scan_clocks) core_period = 10.0;
    cfg_period = 5.0;
    cfg_start = 1.3;
    if (test_name == "resets" || test_name == "registers" || test_name == "descriptors") begin
      cfg_period = 4.97;
      cfg_start = 0.37;
    end
    div_phase = 0;
    sync_pulse_edge = -10;
    west_on = 0;
    west_hold = 0;
    west_junk = 0;
    west_alternate = 0;
    west_sent_last = 0;
    west_gap_percent = 0;
    west_gap_left = 0;
    misplace_request = 0;
    east_watch = 0;
    east_hold_ready = 0;
    east_quiet_from = 0;
    east_quiet_until = 64'h7FFF_FFFF_FFFF_FFFF;
    east_last = 0;
    div4_count = 0;
    checker_hold = 0;
    last_div4 = -10;
    strict_gaps = 0;
    strict_from_block = 0;
    beats_checked = 0;
    carrier0_beats = 0;
    record_beats = 0;
    cfg_state = CFG_IDLE;
    cfg_watch = 0;
    cfg_ack_seen = 0;
    cfg_rdata_seen = 0;
    cfg_quiet_from = 0;
    cfg_quiet_until = 64'h7FFF_FFFF_FFFF_FFFF;
    cfg_ack_grace = 0;
    reset_activity_edge = 0;
    cfg_aborted = 0;
    last_ack_cfg_edge = 0;
    status_event_edge = 0;
    for (int c = 0; c < CARRIERS; c++) plan_used[c] = 0;
    for (int w = 0; w < WEIGHT_WORDS; w++) begin
      table_shadow[w] = 0;
      table_known[w] = 0;
    end
    store = new();
    outcomes = new(store);
    new_epoch();
    build_source();
    clocks_ready = 1;

    initial_reset();
    case (test_name)
      "workload": started = RUN_WORKLOAD;
      "sizes": started = RUN_SIZES;
      "descriptors": started = RUN_DESCRIPTORS;
      "lock": started = RUN_LOCK;
      "slip": started = RUN_SLIP;
      "resets": started = RUN_RESETS;
      "west": started = RUN_WEST;
      "b2": started = RUN_B2;
      "direct": started = RUN_DIRECT;
      "registers": started = RUN_REGISTERS;
      "wraps": started = RUN_WRAPS;
      "testmode": started = RUN_TESTMODE;
      default: fail($sformatf("no test named %s", test_name));
    endcase
    wait (finished);
    if (!is_quiet) quiesce();
    if (beats_checked == 0 && test_name != "registers") fail("no east beat was checked");
    $display("%0d beats checked against the model, %0d outcome forks, %0d core cycles", beats_checked,
             outcomes.forks, core_edge);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
