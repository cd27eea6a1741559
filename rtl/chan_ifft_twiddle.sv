// Twiddle multiplier of the IFFT.
// The index is registered here and looked up in the twiddle ROM, so the cosine and
// sine arrive three cycles after the index, together with the sample. The 16 x 16
// products are split at bit 8 of the twiddle. The second stage adds the halves, the
// complex terms and the rounding constant, and the third saturates.
module chan_ifft_twiddle #(
  parameter int POINTS = 256,
  localparam int INDEX_BITS = $clog2(POINTS)
) (
  input  logic                  clk,
  input  logic [INDEX_BITS-1:0] index,
  input  logic [31:0]           in_data,
  output logic [31:0]           out_data
);

  // twiddle lookup
  logic [INDEX_BITS-1:0] index_held;
  logic [15:0]           cosine;
  logic [15:0]           sine;

  always_ff @(posedge clk) begin
    index_held <= index;
  end

  chan_twiddle_rom #(
    .POINTS(POINTS)
  ) u_rom (
    .clk(clk),
    .index(index_held),
    .cosine(cosine),
    .sine(sine)
  );

  // half products
  logic signed [15:0] x_i;
  logic signed [15:0] x_q;
  logic signed [7:0]  cosine_high;
  logic signed [8:0]  cosine_low;
  logic signed [7:0]  sine_high;
  logic signed [8:0]  sine_low;
  logic signed [23:0] ii_high;
  logic signed [23:0] ii_low;
  logic signed [23:0] qq_high;
  logic signed [23:0] qq_low;
  logic signed [23:0] iq_high;
  logic signed [23:0] iq_low;
  logic signed [23:0] qi_high;
  logic signed [23:0] qi_low;

  assign x_i = in_data[15:0];
  assign x_q = in_data[31:16];
  assign cosine_high = cosine[15:8];
  assign cosine_low = {1'b0, cosine[7:0]};
  assign sine_high = sine[15:8];
  assign sine_low = {1'b0, sine[7:0]};

  always_ff @(posedge clk) begin
    ii_high <= x_i * cosine_high;
    ii_low <= x_i * cosine_low;
    qq_high <= x_q * sine_high;
    qq_low <= x_q * sine_low;
    iq_high <= x_i * sine_high;
    iq_low <= x_i * sine_low;
    qi_high <= x_q * cosine_high;
    qi_low <= x_q * cosine_low;
  end

  // complex sums, rounded
  logic signed [18:0] real_rounded;
  logic signed [18:0] imaginary_rounded;

  always_ff @(posedge clk) begin
    real_rounded <= 19'(((33'(ii_high) <<< 8) + 33'(ii_low) - (33'(qq_high) <<< 8) - 33'(qq_low) + 33'sd8192) >>> 14);
    imaginary_rounded <= 19'(((33'(iq_high) <<< 8) + 33'(iq_low) + (33'(qi_high) <<< 8) + 33'(qi_low) + 33'sd8192) >>> 14);
  end

  // shift and saturate
  function automatic logic [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      saturate = 16'h7fff;
    end else if (value < -19'sd32768) begin
      saturate = 16'h8000;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    out_data <= {saturate(imaginary_rounded), saturate(real_rounded)};
  end

endmodule
