// Register-file macro with separate write and read clocks, read data registered at the macro
module chan_sram_1r1w #(
  parameter int WORDS = 128,
  parameter int BITS = 64,
  localparam int ADDR_BITS = (WORDS > 128) ? 8 : (WORDS > 64) ? 7 : 6
) (
  input  logic                 wclk,
  input  logic                 wen,
  input  logic [ADDR_BITS-1:0] waddr,
  input  logic [BITS-1:0]      wdata,
  input  logic [BITS-1:0]      wmask,
  input  logic                 rclk,
  input  logic                 ren,
  input  logic [ADDR_BITS-1:0] raddr,
  output logic [BITS-1:0]      rdata
);

  logic [BITS-1:0] macro_rdata;

  if (WORDS == 128) begin : g_128
    fakeregfile_128x64 u_macro (
      .wclk      (wclk),
      .wen_in    (wen),
      .waddr_in  (waddr),
      .wdata_in  (wdata),
      .wmask_in  (wmask),
      .rclk      (rclk),
      .ren_in    (ren),
      .raddr_in  (raddr),
      .rdata_out (macro_rdata)
    );
  end else begin : g_64
    fakeregfile_64x64 u_macro (
      .wclk      (wclk),
      .wen_in    (wen),
      .waddr_in  (waddr),
      .wdata_in  (wdata),
      .wmask_in  (wmask),
      .rclk      (rclk),
      .ren_in    (ren),
      .raddr_in  (raddr),
      .rdata_out (macro_rdata)
    );
  end

  always_ff @(posedge rclk) begin
    rdata <= macro_rdata;
  end

endmodule
