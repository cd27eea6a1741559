// One radix-2 stage of the single-path delay feedback FFT, with its own position counter.
// While the position's delay bit is 0 the stage sends the delay line's output on and fills
// the line with its input. While it is 1 it sends the halved sum of line output and input on
// and feeds the halved difference back, which then leaves DELAY cycles later. With ROTATE set
// the later sample of the frame's second half is first turned by -j.
module chan_fft_butterfly #(
  parameter int DELAY = 512,
  parameter int ROTATE = 0,
  parameter int START_LEAD = 1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        start_in,
  input  logic [31:0] data_in,
  input  logic [31:0] delayed,
  output logic [31:0] feedback,
  output logic        start_out,
  output logic [31:0] data_out
);

  localparam int DELAY_BITS = $clog2(DELAY);
  localparam int POSITION_BITS = DELAY_BITS + 1 + ROTATE;
  localparam logic [POSITION_BITS-1:0] START_POSITION = POSITION_BITS'(DELAY - START_LEAD);

  logic [POSITION_BITS-1:0] position;
  logic                     pending;
  logic                     butterfly;
  logic                     rotate;

  logic signed [15:0] line_i;
  logic signed [15:0] line_q;
  logic signed [15:0] input_i;
  logic signed [15:0] input_q;
  logic signed [15:0] operand_i;
  logic signed [15:0] operand_q;
  logic signed [15:0] sum_i;
  logic signed [15:0] difference_i;
  logic signed [15:0] plus_q;
  logic signed [15:0] minus_q;
  logic signed [15:0] sum_q;
  logic signed [15:0] difference_q;

  // position of the sample at data_in, start_out START_LEAD cycles before the first output
  always_ff @(posedge clk) begin
    if (rst) begin
      position <= '0;
      pending <= 1'b0;
      start_out <= 1'b0;
    end
    else begin
      position <= start_in ? '0 : position + 1'b1;
      pending <= start_in | (pending & (position != START_POSITION));
      start_out <= pending & (position == START_POSITION);
    end
  end

  assign butterfly = position[DELAY_BITS];

  if (ROTATE != 0) begin : g_rotate
    assign rotate = position[POSITION_BITS-1];
  end
  else begin : g_plain
    assign rotate = 1'b0;
  end

  // halved sums and differences, computed on 17 bits
  assign line_i = delayed[15:0];
  assign line_q = delayed[31:16];
  assign input_i = data_in[15:0];
  assign input_q = data_in[31:16];

  assign operand_i = rotate ? input_q : input_i;
  assign operand_q = rotate ? input_i : input_q;

  assign sum_i = 16'((17'(line_i) + 17'(operand_i)) >>> 1);
  assign difference_i = 16'((17'(line_i) - 17'(operand_i)) >>> 1);
  assign plus_q = 16'((17'(line_q) + 17'(operand_q)) >>> 1);
  assign minus_q = 16'((17'(line_q) - 17'(operand_q)) >>> 1);

  // -j turns (i, q) into (q, -i), which swaps the roles of plus and minus on q
  assign sum_q = rotate ? minus_q : plus_q;
  assign difference_q = rotate ? plus_q : minus_q;

  assign feedback = butterfly ? {difference_q, difference_i} : data_in;

  always_ff @(posedge clk) begin
    data_out <= butterfly ? {sum_q, sum_i} : delayed;
  end

endmodule
