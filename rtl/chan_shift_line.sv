// Delay line of DEPTH cycles in flip-flops.
module chan_shift_line #(
  parameter int DEPTH = 32,
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stages [DEPTH];

  always_ff @(posedge clk) begin
    stages[0] <= data_in;
    for (int position = 1; position < DEPTH; position++) begin
      stages[position] <= stages[position-1];
    end
  end

  assign data_out = stages[DEPTH-1];

endmodule
