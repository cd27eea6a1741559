// Scan shift through every chain of a stitched chan netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  // ScanChains, ScanLength and ScanInverted, traced from the netlist
  `include "scan_chains.svh"

  // Every chain shows at least this many bits of its pattern at scan_out.
  localparam int ExtraCycles = 96;
  localparam realtime HalfPeriod = 5ns;

  logic                  scan_clk;
  logic [ScanChains-1:0] scan_in;
  wire  [ScanChains-1:0] scan_out;

  // Shift mode: every clock root on scan_clk and every scan flop on its SI
  chan dut (
    .clk_core   (1'b0),
    .clk_cfg    (1'b0),
    .scan_clk   (scan_clk),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .rst_n      (1'b1),
    .rst_cfg_n  (1'b1),
    .div_sync   (1'b0),
    .west_i     ('0),
    .west_q     ('0),
    .west_valid (1'b0),
    .west_block (1'b0),
    .east_i0    (),
    .east_q0    (),
    .east_i1    (),
    .east_q1    (),
    .east_tag   (),
    .east_valid (),
    .east_block (),
    .cfg_req    (1'b0),
    .cfg_we     (1'b0),
    .cfg_addr   ('0),
    .cfg_wdata  ('0),
    .cfg_ack    (),
    .cfg_rdata  (),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Shifted in before each rising edge, and seen after it
  logic [ScanChains-1:0] sent [$];
  logic [ScanChains-1:0] seen [$];

  // Whether chain c delivers its pattern after exactly length edges, and how
  // many bits it gets wrong
  function automatic bit delivers(int c, int length, bit inverted, output int wrong);
    wrong = 0;
    for (int k = length - 1; k < seen.size(); k++) begin
      if (seen[k][c] !== (sent[k + 1 - length][c] ^ inverted)) begin
        wrong++;
      end
    end
    return wrong == 0;
  endfunction

  initial begin
    int longest;
    int failures;
    int wrong;
    int seed;

    if ($bits(scan_in) != ScanChains) begin
      $fatal(1, "FAIL scan_shift: the netlist has %0d chains, chan %0d scan inputs", ScanChains, $bits(scan_in));
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    longest = 0;
    foreach (ScanLength[c]) begin
      longest = (ScanLength[c] > longest) ? ScanLength[c] : longest;
    end

    scan_clk = 1'b0;
    scan_in = '0;
    for (int cycle = 0; cycle < longest + ExtraCycles; cycle++) begin
      scan_in = $random(seed);
      sent.push_back(scan_in);
      #HalfPeriod scan_clk = 1'b1;
      #HalfPeriod scan_clk = 1'b0;
      seen.push_back(scan_out);
    end

    failures = 0;
    for (int c = 0; c < ScanChains; c++) begin
      if (delivers(c, ScanLength[c], ScanInverted[c], wrong)) begin
        $display("PASS chain %0d: %0d flops, %s", c, ScanLength[c], ScanInverted[c] ? "inverting" : "not inverting");
        continue;
      end
      failures++;
      $display("FAIL chain %0d: %0d of %0d bits wrong for %0d flops, %s", c, wrong,
               seen.size() - ScanLength[c] + 1, ScanLength[c], ScanInverted[c] ? "inverting" : "not inverting");
      for (int length = 1; length <= longest + ExtraCycles / 2; length++) begin
        for (int inverted = 0; inverted < 2; inverted++) begin
          if (delivers(c, length, inverted[0], wrong)) begin
            $display("     chain %0d shifts as %0d flops, %s", c, length, inverted ? "inverting" : "not inverting");
          end
        end
      end
    end

    if (failures) begin
      $fatal(1, "FAIL scan_shift: %0d of %0d chains", failures, ScanChains);
    end
    $display("PASS scan_shift: %0d chains, %0d shift cycles", ScanChains, longest + ExtraCycles);
    $finish;
  end

endmodule
