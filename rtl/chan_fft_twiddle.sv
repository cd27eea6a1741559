// Twiddle multiplier that follows a radix-2^2 stage pair with frames of POINTS samples.
// Quarter t of each frame at offset p is multiplied by W-(POINTS, p*r(t)) with r = 0, 2, 1, 3.
// The start pulse comes four cycles ahead of the first sample, so the position counter runs
// three cycles ahead of data_in and the exponent register and the ROM deliver each twiddle
// together with its sample. The product takes three cycles: Booth rows reduced in carry-save
// form, the carry-propagate add, and saturation.
module chan_fft_twiddle #(
  parameter int POINTS = 1024
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        start_in,
  input  logic [31:0] data_in,
  output logic        start_out,
  output logic [31:0] data_out
);

  localparam int INDEX_BITS = $clog2(POINTS);
  localparam logic [INDEX_BITS-1:0] START_POSITION = INDEX_BITS'(4);

  logic [INDEX_BITS-1:0] position;
  logic                  pending;
  logic [1:0]            quarter;
  logic [INDEX_BITS-3:0] offset;
  logic [INDEX_BITS-1:0] exponent;
  logic [INDEX_BITS-1:0] index;
  logic [15:0]           cosine;
  logic [15:0]           sine;

  logic [15:0]           sample_i;
  logic [15:0]           sample_q;

  logic [18:0][31:0]     real_rows;
  logic [18:0][31:0]     imag_rows;
  logic [31:0]           real_sum;
  logic [31:0]           real_carry;
  logic [31:0]           imag_sum;
  logic [31:0]           imag_carry;
  logic [31:0]           real_total;
  logic [31:0]           imag_total;
  logic [17:0]           real_scaled;
  logic [17:0]           imag_scaled;

  // Each Booth row has its sign bit inverted, which adds 2^17 at the row's weight.
  // ROW_OFFSET takes these 16 terms of a product pair back off and adds the rounding term 8192.
  localparam logic [31:0] ROW_OFFSET = 32'haaac_2000;
  localparam int TREE_ROWS = 19;
  localparam int TREE_LEVELS = 6;
  localparam int SAVED_LEVEL = 4;

  // rows left after a number of compressor levels
  function automatic int tree_rows(input int levels);
    int count;
    count = TREE_ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  // one radix-4 Booth row of sample times a digit of the twiddle, {negate, row}
  function automatic logic [18:0] booth_row(input logic [15:0] sample, input logic [2:0] digit, input logic invert);
    logic        one;
    logic        two;
    logic        negate;
    logic [17:0] magnitude;
    logic [17:0] pattern;
    one = digit[1] ^ digit[0];
    two = (digit[2] & !digit[1] & !digit[0]) | (!digit[2] & digit[1] & digit[0]);
    negate = digit[2] ^ invert;
    magnitude = one ? {{2{sample[15]}}, sample} : (two ? {sample[15], sample, 1'b0} : 18'h0);
    pattern = magnitude ^ {18{negate}};
    return {negate, !pattern[17], pattern[16:0]};
  endfunction

  // the eight rows of a 16 by 16 product and the word of their negate bits
  function automatic logic [8:0][31:0] product_rows(input logic [15:0] sample, input logic [15:0] twiddle,
                                                    input logic invert);
    logic [8:0][31:0] rows;
    logic [16:0]      digits;
    logic [18:0]      row;
    digits = {twiddle, 1'b0};
    rows[8] = '0;
    for (int digit = 0; digit < 8; digit++) begin
      row = booth_row(sample, digits[2*digit +: 3], invert);
      rows[digit] = 32'(row[17:0]) << (2 * digit);
      rows[8][2*digit] = row[18];
    end
    return rows;
  endfunction

  function automatic logic [15:0] saturate(input logic [17:0] value);
    if (value[17:15] == 3'b000 || value[17:15] == 3'b111) begin
      return value[15:0];
    end
    return value[17] ? 16'h8000 : 16'h7fff;
  endfunction

  // position of the sample at data_in three cycles later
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

  // exponent p * r(t)
  assign quarter = position[INDEX_BITS-1 -: 2];
  assign offset = position[INDEX_BITS-3:0];

  always_comb begin
    case (quarter)
      2'd0: exponent = '0;
      2'd1: exponent = {1'b0, offset, 1'b0};
      2'd2: exponent = {2'b00, offset};
      default: exponent = {1'b0, offset, 1'b0} + {2'b00, offset};
    endcase
  end

  always_ff @(posedge clk) begin
    index <= exponent;
  end

  chan_twiddle_rom #(
    .POINTS(POINTS)
  ) u_rom (
    .clk(clk),
    .index(index),
    .cosine(cosine),
    .sine(sine)
  );

  // re = xi*cos + xq*sin and im = xq*cos - xi*sin, as W- has the negated sine of the ROM
  assign sample_i = data_in[15:0];
  assign sample_q = data_in[31:16];

  assign real_rows = {ROW_OFFSET, product_rows(sample_q, sine, 1'b0), product_rows(sample_i, cosine, 1'b0)};
  assign imag_rows = {ROW_OFFSET, product_rows(sample_i, sine, 1'b1), product_rows(sample_q, cosine, 1'b0)};

  // Carry-save trees of three-to-two compressors, real part first. The four rows left after
  // SAVED_LEVEL levels are registered, because six levels and the Booth select do not fit
  // in one cycle, and the last two levels go with the carry-propagate add.
  for (genvar part = 0; part < 2; part++) begin : g_tree
    logic [tree_rows(SAVED_LEVEL)-1:0][31:0] saved;

    for (genvar level = 0; level <= TREE_LEVELS; level++) begin : g_level
      localparam int COUNT = tree_rows(level);
      logic [COUNT-1:0][31:0] operands;

      if (level == 0) begin : g_rows
        assign operands = (part == 0) ? real_rows : imag_rows;
      end
      else begin : g_compress
        localparam int PREVIOUS = tree_rows(level - 1);
        localparam int GROUPS = PREVIOUS / 3;
        logic [PREVIOUS-1:0][31:0] inputs;

        if (level == SAVED_LEVEL + 1) begin : g_saved
          assign inputs = saved;
        end
        else begin : g_direct
          assign inputs = g_level[level-1].operands;
        end

        for (genvar group = 0; group < GROUPS; group++) begin : g_group
          logic [31:0] a;
          logic [31:0] b;
          logic [31:0] c;

          assign a = inputs[3*group];
          assign b = inputs[3*group+1];
          assign c = inputs[3*group+2];
          assign operands[2*group] = a ^ b ^ c;
          assign operands[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
        end

        for (genvar rest = 0; rest < PREVIOUS % 3; rest++) begin : g_rest
          assign operands[2*GROUPS+rest] = inputs[3*GROUPS+rest];
        end
      end
    end

    always_ff @(posedge clk) begin
      saved <= g_level[SAVED_LEVEL].operands;
    end
  end

  assign real_sum = g_tree[0].g_level[TREE_LEVELS].operands[0];
  assign real_carry = g_tree[0].g_level[TREE_LEVELS].operands[1];
  assign imag_sum = g_tree[1].g_level[TREE_LEVELS].operands[0];
  assign imag_carry = g_tree[1].g_level[TREE_LEVELS].operands[1];

  // last levels, carry-propagate add and shift by 14
  assign real_total = real_sum + real_carry;
  assign imag_total = imag_sum + imag_carry;

  always_ff @(posedge clk) begin
    real_scaled <= 18'(real_total >> 14);
    imag_scaled <= 18'(imag_total >> 14);
  end

  // saturation
  always_ff @(posedge clk) begin
    data_out <= {saturate(imag_scaled), saturate(real_scaled)};
  end

endmodule
