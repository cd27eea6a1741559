// Control outputs of chan known after reset, in four-state simulation
`timescale 1ps / 1fs

module reset_tb;

  localparam realtime CoreHalf = 470.588;
  localparam realtime CfgHalf = 2500.0;
  localparam realtime CfgOffset = 1300.0;

  // Reset entry: the east outputs are reset 8 to 11 clk_core edges after rst_n
  // falls, and the port 3 clk_cfg edges after rst_cfg_n falls.
  localparam int EastLatency = 11;
  localparam int CfgLatency = 3;

  localparam int ResetCycles = 40;
  localparam int SyncCycle = 20;
  localparam int RunCycles = 400;
  localparam int AckTimeout = 40;

  // DESC, TAU, TRACK and ERROR of carrier 0, LOOP_GAIN, STATUS, PASS_COUNT and
  // an unmapped word. The weight table is not reset, so its words are left out.
  localparam logic [9:0] ReadAddresses [8] = '{10'h200, 10'h201, 10'h202, 10'h203, 10'h220, 10'h230, 10'h232, 10'h3ff};

  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic        div_sync = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [9:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire  [15:0] east_i0;
  wire  [15:0] east_q0;
  wire  [15:0] east_i1;
  wire  [15:0] east_q1;
  wire  [2:0]  east_tag;
  wire  [1:0]  east_valid;
  wire         east_block;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  wire  [15:0] scan_out;

  chan dut (
    .clk_core   (clk_core),
    .div_sync   (div_sync),
    .clk_cfg    (clk_cfg),
    .rst_n      (rst_n),
    .rst_cfg_n  (rst_cfg_n),
    .west_i     ('0),
    .west_q     ('0),
    .west_valid (1'b0),
    .west_block (1'b0),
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
    .scan_clk   (1'b0),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  always #CoreHalf clk_core = ~clk_core;

  initial begin
    #CfgOffset;
    forever #CfgHalf clk_cfg = ~clk_cfg;
  end

  // Checks, from the reset latency on
  int core_edges = 0;
  int cfg_edges = 0;
  int errors = 0;
  bit reads_done = 1'b0;

  always @(posedge clk_core) core_edges++;
  always @(posedge clk_cfg) cfg_edges++;

  // The first unknown value of each output is shown, and every one is counted.
  int unknowns [string];

  task automatic unknown(string name, string value);
    if (!unknowns.exists(name)) begin
      unknowns[name] = 0;
      $display("FAIL %0t ps: %s is %s", $time, name, value);
    end
    unknowns[name]++;
    errors++;
  endtask

  always @(negedge clk_core) begin
    if (core_edges > EastLatency) begin
      if ($isunknown(east_valid)) unknown("east_valid", $sformatf("%b", east_valid));
      if ($isunknown(east_block)) unknown("east_block", $sformatf("%b", east_block));
      if ($isunknown(east_tag)) unknown("east_tag", $sformatf("%b", east_tag));
    end
  end

  always @(negedge clk_cfg) begin
    if (cfg_edges > CfgLatency) begin
      if ($isunknown(cfg_ack)) begin
        unknown("cfg_ack", $sformatf("%b", cfg_ack));
      end else if (cfg_ack && $isunknown(cfg_rdata)) begin
        unknown("cfg_rdata", $sformatf("%h at address %h", cfg_rdata, cfg_addr));
      end
    end
  end

  // The SRAM clock gates of the low-power configuration, listed by
  // scripts/macro_gates.tcl. Enables are sampled while clk_core is low. A
  // gated clock is only high, and so only shows the latch, just after its own
  // rising edge, so those are sampled 20 ps after each clk_core edge, past the
  // cell models' 10 ps output delay; the divided clocks rise on some of them.
`ifdef MACRO_GATES
  `include "macro_gates.svh"

  always @(negedge clk_core) begin
    if (core_edges > EastLatency) check_macro_enables();
  end

  always @(posedge clk_core) begin
    #20;
    if (core_edges > EastLatency) check_macro_clocks();
  end
`endif

  // One read through the four-phase handshake, driven between clk_cfg edges
  task automatic read(logic [9:0] address);
    int waited;
    @(negedge clk_cfg);
    cfg_we = 1'b0;
    cfg_addr = address;
    cfg_req = 1'b1;
    for (waited = 0; cfg_ack !== 1'b1 && waited < AckTimeout; waited++) begin
      @(negedge clk_cfg);
    end
    if (cfg_ack !== 1'b1) begin
      errors++;
      $display("FAIL %0t ps: no acknowledge of a read of %h", $time, address);
    end else begin
      $display("read %h: %h", address, cfg_rdata);
    end
    cfg_req = 1'b0;
    for (waited = 0; cfg_ack !== 1'b0 && waited < AckTimeout; waited++) begin
      @(negedge clk_cfg);
    end
    if (cfg_ack !== 1'b0) begin
      errors++;
      $display("FAIL %0t ps: acknowledge of %h stays high", $time, address);
    end
  endtask

  // Datapath: reset, a div_sync pulse in reset, release and run
  initial begin
    repeat (SyncCycle) @(negedge clk_core);
    div_sync = 1'b1;
    @(negedge clk_core);
    div_sync = 1'b0;
    repeat (ResetCycles - SyncCycle - 1) @(negedge clk_core);
    rst_n = 1'b1;
    repeat (RunCycles) @(negedge clk_core);
    wait (reads_done);

    if (errors) begin
      foreach (unknowns[name]) begin
        $display("FAIL %s: unknown at %0d checks", name, unknowns[name]);
      end
      $fatal(1, "FAIL reset_sim: %0d failed checks", errors);
    end
    $display("PASS reset_sim: control outputs known from %0d clk_core and %0d clk_cfg edges after reset on",
             EastLatency + 1, CfgLatency + 1);
`ifdef MACRO_GATES
    $display("PASS reset_sim: enables and gated clocks of the %0d SRAM clock gates known from %0d clk_core edges on",
             MacroGates, EastLatency + 1);
`endif
    $finish;
  end

  // Register port: reset, release, then reads as soon as the datapath is released
  initial begin
    repeat (8) @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    wait (rst_n);
    foreach (ReadAddresses[i]) begin
      read(ReadAddresses[i]);
    end
    reads_done = 1'b1;
  end

  // A gate netlist gets its divider flops started (scripts/divider_start.tcl).
`ifdef NETLIST
  `include "divider_start.svh"
`endif

endmodule
