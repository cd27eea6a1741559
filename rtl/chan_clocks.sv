// Clock roots, divider and reset registers of the block.
// clk_div2 and clk_div4 come from a two-bit counter on clk_core and rise together
// when the counter wraps from 3 to 0. Every root passes a clock mux that selects
// scan_clk in test mode. rst_n is synchronized into clk_core and passed on to the
// divided domains, and rst_cfg_n is synchronized into clk_cfg.
module chan_clocks (
  input  logic clk_core,
  input  logic clk_cfg,
  input  logic scan_clk,
  input  logic test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic rst_n,
  input  logic rst_cfg_n,
  input  logic div_sync,
  output logic clk_core_root,
  output logic clk_div2,
  output logic clk_div4,
  output logic clk_cfg_root,
  output logic rst_core,
  output logic rst_div2,
  output logic rst_div4,
  output logic rst_cfg,
  output logic phase_error
);

  // Root muxes
  chan_clock_mux u_core_mux (
    .clk0    (clk_core),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (clk_core_root)
  );

  chan_clock_mux u_cfg_mux (
    .clk0    (clk_cfg),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (clk_cfg_root)
  );

  // Divider
  logic [1:0] div_count;
  logic       div_sync_pin;

  chan_clock_mux u_div2_mux (
    .clk0    (~div_count[0]),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (clk_div2)
  );

  chan_clock_mux u_div4_mux (
    .clk0    (~div_count[1]),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (clk_div4)
  );

  // Datapath reset
  logic rst_n_synced;
  logic div2_seen;
  logic div4_seen;
  logic rst_to_div2;
  logic rst_to_div4;

  chan_sync u_rst_sync (
    .clk (clk_core_root),
    .d   (rst_n),
    .q   (rst_n_synced)
  );

  // Every clk_core register that depends on the count sits in this one process,
  // and the count itself is updated last with a blocking assignment. In
  // zero-delay simulation the divided clocks then rise before any clk_core
  // register takes its new value, as they do in the balanced tree, so registers
  // on clk_div2 and clk_div4 sample clk_core registers from before the edge.
  //
  // A divided domain has been reset once its reset register was asserted on
  // one of its own edges, which we predict from the counter, because a divided
  // clock rises where its counter bit falls. rst_core is held until both
  // domains have been reset, so a short rst_n pulse reaches all three.
  //
  // The divided domains' reset registers take rst_core through rst_to_div2 and
  // rst_to_div4, which change only on clk_core edges where their divided clock
  // does not rise: on the edges into counts 1 and 3, and into counts 2 and 3.
  // Each holds the value that rst_core had before the next divided edge, so the
  // crossing is a full clk_core cycle and is taken alike whichever of the two
  // clocks a zero-delay simulation of the netlist advances first.
  /* verilator lint_off BLKSEQ */
  always_ff @(posedge clk_core_root) begin
    logic [1:0] count_next;
    logic       div2_cleared;
    logic       div4_cleared;
    logic       rst_core_next;

    // The default arm also starts the count from an unknown power-up state in
    // four-state simulation. The count itself has no reset, because the
    // divided clocks run through reset.
    if (div_sync_pin & rst_core & rst_div2 & rst_div4) begin
      count_next = 2'd0;
    end else begin
      case (div_count)
        2'd0:    count_next = 2'd1;
        2'd1:    count_next = 2'd2;
        2'd2:    count_next = 2'd3;
        default: count_next = 2'd0;
      endcase
    end

    div2_cleared = div2_seen | (rst_div2 & div_count[0] & ~count_next[0]);
    div4_cleared = div4_seen | (rst_div4 & div_count[1] & ~count_next[1]);
    rst_core_next = ~rst_n_synced | (rst_core & ~(div2_cleared & div4_cleared));

    rst_core <= rst_core_next;
    if (count_next[0]) begin
      rst_to_div2 <= rst_core_next;
    end
    if (count_next[1]) begin
      rst_to_div4 <= rst_core_next;
    end
    div2_seen <= rst_core_next & div2_cleared;
    div4_seen <= rst_core_next & div4_cleared;

    if (rst_core) begin
      phase_error <= 1'b0;
    end else begin
      phase_error <= div_sync_pin & (div_count != 2'd3);
    end
    div_sync_pin <= div_sync;

    div_count = count_next;
  end
  /* verilator lint_on BLKSEQ */

  always_ff @(posedge clk_div2) begin
    rst_div2 <= rst_to_div2;
  end

  always_ff @(posedge clk_div4) begin
    rst_div4 <= rst_to_div4;
  end

  // Register port reset
  logic rst_cfg_n_synced;

  chan_sync u_rst_cfg_sync (
    .clk (clk_cfg_root),
    .d   (rst_cfg_n),
    .q   (rst_cfg_n_synced)
  );

  always_ff @(posedge clk_cfg_root) begin
    rst_cfg <= ~rst_cfg_n_synced;
  end

endmodule
