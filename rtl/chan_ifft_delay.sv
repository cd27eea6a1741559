// Delay line in flops, one sample a cycle
module chan_ifft_delay #(
  parameter int DELAY = 1,
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  // Every other register holds the complement. The kit's flops have only an inverted
  // output, so the chain then needs no inverter between its registers.
  logic [WIDTH-1:0] line [DELAY];

  always_ff @(posedge clk) begin
    line[0] <= in_data;
    for (int index = 1; index < DELAY; index++) begin
      line[index] <= ~line[index-1];
    end
  end

  assign out_data = (DELAY % 2 == 0) ? ~line[DELAY-1] : line[DELAY-1];

endmodule
