// Single-port RAM macro of 256 words, read data registered at the macro
module chan_sram_1rw #(
  parameter int WORDS = 256,
  parameter int BITS = 128,
  localparam int ADDR_BITS = (WORDS > 128) ? 8 : (WORDS > 64) ? 7 : 6
) (
  input  logic                 clk,
  input  logic                 ce,
  input  logic                 we,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [BITS-1:0]      wdata,
  output logic [BITS-1:0]      rdata
);

  logic [BITS-1:0] macro_rdata;

  if (BITS == 128) begin : g_128
    fakeram_256x128 u_macro (
      .clk     (clk),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (macro_rdata)
    );
  end else begin : g_64
    fakeram_256x64 u_macro (
      .clk     (clk),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (macro_rdata)
    );
  end

  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

endmodule
