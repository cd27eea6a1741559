// Saturating butterfly of one IFFT stage, between the stage input and its delay line
module chan_ifft_butterfly (
  input  logic        clk,
  input  logic [31:0] in_data,
  input  logic [31:0] delayed,
  input  logic        combine,
  input  logic        rotate,
  output logic [31:0] out_data,
  output logic [31:0] push
);

  function automatic logic [15:0] saturate(input logic [17:0] value);
    if (!value[17] && value[16:15] != 2'b00) begin
      saturate = 16'h7fff;
    end else if (value[17] && value[16:15] != 2'b11) begin
      saturate = 16'h8000;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  // operands
  // The incoming sample is b and the delay line holds a. Times +j turns (b_i, b_q)
  // into (-b_q, b_i), which needs the 17th bit for -(-32768).
  logic signed [16:0] a_i;
  logic signed [16:0] a_q;
  logic signed [16:0] b_i;
  logic signed [16:0] b_q;

  assign a_i = {delayed[15], delayed[15:0]};
  assign a_q = {delayed[31], delayed[31:16]};
  assign b_i = rotate ? -{in_data[31], in_data[31:16]} : {in_data[15], in_data[15:0]};
  assign b_q = rotate ? {in_data[15], in_data[15:0]} : {in_data[31], in_data[31:16]};

  // sum and difference
  logic signed [17:0] sum_i;
  logic signed [17:0] sum_q;
  logic signed [17:0] difference_i;
  logic signed [17:0] difference_q;

  assign sum_i = 18'(a_i) + 18'(b_i);
  assign sum_q = 18'(a_q) + 18'(b_q);
  assign difference_i = 18'(a_i) - 18'(b_i);
  assign difference_q = 18'(a_q) - 18'(b_q);

  // The sum leaves now and the difference waits in the delay line. Outside the second
  // half of a frame the stage only delays.
  assign push = combine ? {saturate(difference_q), saturate(difference_i)} : in_data;

  always_ff @(posedge clk) begin
    out_data <= combine ? {saturate(sum_q), saturate(sum_i)} : delayed;
  end

endmodule
