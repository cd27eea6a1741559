// A chan whose outputs are all reset, but whose one SRAM clock gate takes its
// enable from a register with no reset, for the reset testbench with the
// clock gates' checks
module chan (
  input  logic        clk_core,
  input  logic        div_sync,
  input  logic        clk_cfg,
  input  logic        rst_n,
  input  logic        rst_cfg_n,
  input  logic [15:0] west_i,
  input  logic [15:0] west_q,
  input  logic        west_valid,
  input  logic        west_block,
  output logic [15:0] east_i0,
  output logic [15:0] east_q0,
  output logic [15:0] east_i1,
  output logic [15:0] east_q1,
  output logic [2:0]  east_tag,
  output logic [1:0]  east_valid,
  output logic        east_block,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic [1:0] core_sync;
  logic       gate_enable;
  logic [1:0] cfg_sync;

  assign scan_out = '0;
  assign east_i0 = west_i;
  assign east_q0 = west_q;
  assign east_i1 = west_i;
  assign east_q1 = west_q;

  always_ff @(posedge clk_core) begin
    core_sync <= {core_sync[0], rst_n};
    if (!core_sync[1]) begin
      east_valid <= '0;
      east_block <= 1'b0;
    end else begin
      east_valid <= {2{west_valid}};
      east_block <= west_block;
    end
    east_tag <= core_sync[1] ? west_i[2:0] : '0;
    gate_enable <= gate_enable | west_valid;
  end

  // The enable register has no reset and holds its value, so it stays
  // unknown.
  logic gated_clock;

  ICGx8DC_ASAP7_75t_SL u_icg (
    .ENA  (gate_enable),
    .SE   (scan_en),
    .CLK  (clk_core),
    .GCLK (gated_clock)
  );

  always_ff @(posedge clk_cfg) begin
    cfg_sync <= {cfg_sync[0], rst_cfg_n};
    if (!cfg_sync[1]) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= cfg_req;
    end
    cfg_rdata <= '0;
  end

endmodule
