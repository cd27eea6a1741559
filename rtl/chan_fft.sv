// Forward FFT of 1,024 points, radix-2^2 single-path delay feedback, decimation in frequency.
// Samples enter in natural order, one a cycle for 1,024 cycles per block, and bins leave in
// bit-reversed order after a fixed latency. Every stage shifts every cycle, so a block drains
// without further input. Each stage keeps its own position counter, loaded by a start pulse
// that the stage before it sends one cycle ahead of the block's first sample (four ahead for
// a twiddle multiplier, whose ROM needs the lead).
module chan_fft (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic        in_first,
  output logic        fft_valid,
  output logic [31:0] fft_data,
  output logic        fft_first,
  output logic [9:0]  fft_index,
  output logic        fft_parity
);

  logic [31:0] input_data;
  logic        input_start;

  logic [31:0] stage1_data;
  logic [31:0] stage2_data;
  logic [31:0] stage3_data;
  logic [31:0] stage4_data;
  logic [31:0] stage5_data;
  logic [31:0] stage6_data;
  logic [31:0] stage7_data;
  logic [31:0] stage8_data;
  logic [31:0] stage9_data;
  logic [31:0] twiddle1_data;
  logic [31:0] twiddle2_data;
  logic [31:0] twiddle3_data;
  logic [31:0] twiddle4_data;

  logic stage1_start;
  logic stage2_start;
  logic stage3_start;
  logic stage4_start;
  logic stage5_start;
  logic stage6_start;
  logic stage7_start;
  logic stage8_start;
  logic stage9_start;
  logic stage10_start;
  logic twiddle1_start;
  logic twiddle2_start;
  logic twiddle3_start;
  logic twiddle4_start;

  logic [31:0] feedback1;
  logic [31:0] feedback2;
  logic [31:0] feedback3;
  logic [31:0] feedback4;
  logic [31:0] feedback5;
  logic [31:0] feedback6;
  logic [31:0] feedback7;
  logic [31:0] feedback8;
  logic [31:0] feedback9;
  logic [31:0] feedback10;
  logic [31:0] delayed1;
  logic [31:0] delayed1_half;
  logic [31:0] delayed2;
  logic [31:0] delayed3;
  logic [31:0] delayed4;
  logic [31:0] delayed5;
  logic [31:0] delayed6;
  logic [31:0] delayed7;
  logic [31:0] delayed8;
  logic [31:0] delayed9;
  logic [31:0] delayed10;

  logic        line1a_write_enable;
  logic [6:0]  line1a_write_address;
  logic [63:0] line1a_write_data;
  logic        line1a_read_enable;
  logic [6:0]  line1a_read_address;
  logic [63:0] line1a_read_data;
  logic        line1b_write_enable;
  logic [6:0]  line1b_write_address;
  logic [63:0] line1b_write_data;
  logic        line1b_read_enable;
  logic [6:0]  line1b_read_address;
  logic [63:0] line1b_read_data;
  logic        line2_write_enable;
  logic [6:0]  line2_write_address;
  logic [63:0] line2_write_data;
  logic        line2_read_enable;
  logic [6:0]  line2_read_address;
  logic [63:0] line2_read_data;
  logic        line3_write_enable;
  logic [5:0]  line3_write_address;
  logic [63:0] line3_write_data;
  logic        line3_read_enable;
  logic [5:0]  line3_read_address;
  logic [63:0] line3_read_data;
  logic        line4_write_enable;
  logic [5:0]  line4_write_address;
  logic [63:0] line4_write_data;
  logic        line4_read_enable;
  logic [5:0]  line4_read_address;
  logic [63:0] line4_read_data;

  // input register
  always_ff @(posedge clk) begin
    input_data <= in_data;
  end

  assign input_start = in_valid & in_first;

  // pair 1, frames of 1,024
  chan_fft_butterfly #(
    .DELAY(512)
  ) u_stage1 (
    .clk(clk),
    .rst(rst),
    .start_in(input_start),
    .data_in(input_data),
    .delayed(delayed1),
    .feedback(feedback1),
    .start_out(stage1_start),
    .data_out(stage1_data)
  );

  chan_delay_line #(
    .DELAY(256),
    .WORDS(128)
  ) u_line1a (
    .clk(clk),
    .rst(rst),
    .data_in(feedback1),
    .data_out(delayed1_half),
    .write_enable(line1a_write_enable),
    .write_address(line1a_write_address),
    .write_data(line1a_write_data),
    .read_enable(line1a_read_enable),
    .read_address(line1a_read_address),
    .read_data(line1a_read_data)
  );

  chan_sram_1r1w #(
    .WORDS(128),
    .BITS(64)
  ) u_dl1a (
    .wclk(clk),
    .wen(line1a_write_enable),
    .waddr(line1a_write_address),
    .wdata(line1a_write_data),
    .wmask({64{1'b1}}),
    .rclk(clk),
    .ren(line1a_read_enable),
    .raddr(line1a_read_address),
    .rdata(line1a_read_data)
  );

  chan_delay_line #(
    .DELAY(256),
    .WORDS(128)
  ) u_line1b (
    .clk(clk),
    .rst(rst),
    .data_in(delayed1_half),
    .data_out(delayed1),
    .write_enable(line1b_write_enable),
    .write_address(line1b_write_address),
    .write_data(line1b_write_data),
    .read_enable(line1b_read_enable),
    .read_address(line1b_read_address),
    .read_data(line1b_read_data)
  );

  chan_sram_1r1w #(
    .WORDS(128),
    .BITS(64)
  ) u_dl1b (
    .wclk(clk),
    .wen(line1b_write_enable),
    .waddr(line1b_write_address),
    .wdata(line1b_write_data),
    .wmask({64{1'b1}}),
    .rclk(clk),
    .ren(line1b_read_enable),
    .raddr(line1b_read_address),
    .rdata(line1b_read_data)
  );

  chan_fft_butterfly #(
    .DELAY(256),
    .ROTATE(1),
    .START_LEAD(4)
  ) u_stage2 (
    .clk(clk),
    .rst(rst),
    .start_in(stage1_start),
    .data_in(stage1_data),
    .delayed(delayed2),
    .feedback(feedback2),
    .start_out(stage2_start),
    .data_out(stage2_data)
  );

  chan_delay_line #(
    .DELAY(256),
    .WORDS(128)
  ) u_line2 (
    .clk(clk),
    .rst(rst),
    .data_in(feedback2),
    .data_out(delayed2),
    .write_enable(line2_write_enable),
    .write_address(line2_write_address),
    .write_data(line2_write_data),
    .read_enable(line2_read_enable),
    .read_address(line2_read_address),
    .read_data(line2_read_data)
  );

  chan_sram_1r1w #(
    .WORDS(128),
    .BITS(64)
  ) u_dl2 (
    .wclk(clk),
    .wen(line2_write_enable),
    .waddr(line2_write_address),
    .wdata(line2_write_data),
    .wmask({64{1'b1}}),
    .rclk(clk),
    .ren(line2_read_enable),
    .raddr(line2_read_address),
    .rdata(line2_read_data)
  );

  chan_fft_twiddle #(
    .POINTS(1024)
  ) u_twiddle1 (
    .clk(clk),
    .rst(rst),
    .start_in(stage2_start),
    .data_in(stage2_data),
    .start_out(twiddle1_start),
    .data_out(twiddle1_data)
  );

  // pair 2, frames of 256
  chan_fft_butterfly #(
    .DELAY(128)
  ) u_stage3 (
    .clk(clk),
    .rst(rst),
    .start_in(twiddle1_start),
    .data_in(twiddle1_data),
    .delayed(delayed3),
    .feedback(feedback3),
    .start_out(stage3_start),
    .data_out(stage3_data)
  );

  chan_delay_line #(
    .DELAY(128),
    .WORDS(64)
  ) u_line3 (
    .clk(clk),
    .rst(rst),
    .data_in(feedback3),
    .data_out(delayed3),
    .write_enable(line3_write_enable),
    .write_address(line3_write_address),
    .write_data(line3_write_data),
    .read_enable(line3_read_enable),
    .read_address(line3_read_address),
    .read_data(line3_read_data)
  );

  chan_sram_1r1w #(
    .WORDS(64),
    .BITS(64)
  ) u_dl3 (
    .wclk(clk),
    .wen(line3_write_enable),
    .waddr(line3_write_address),
    .wdata(line3_write_data),
    .wmask({64{1'b1}}),
    .rclk(clk),
    .ren(line3_read_enable),
    .raddr(line3_read_address),
    .rdata(line3_read_data)
  );

  chan_fft_butterfly #(
    .DELAY(64),
    .ROTATE(1),
    .START_LEAD(4)
  ) u_stage4 (
    .clk(clk),
    .rst(rst),
    .start_in(stage3_start),
    .data_in(stage3_data),
    .delayed(delayed4),
    .feedback(feedback4),
    .start_out(stage4_start),
    .data_out(stage4_data)
  );

  chan_delay_line #(
    .DELAY(64),
    .WORDS(64)
  ) u_line4 (
    .clk(clk),
    .rst(rst),
    .data_in(feedback4),
    .data_out(delayed4),
    .write_enable(line4_write_enable),
    .write_address(line4_write_address),
    .write_data(line4_write_data),
    .read_enable(line4_read_enable),
    .read_address(line4_read_address),
    .read_data(line4_read_data)
  );

  chan_sram_1r1w #(
    .WORDS(64),
    .BITS(64)
  ) u_dl4 (
    .wclk(clk),
    .wen(line4_write_enable),
    .waddr(line4_write_address),
    .wdata(line4_write_data),
    .wmask({64{1'b1}}),
    .rclk(clk),
    .ren(line4_read_enable),
    .raddr(line4_read_address),
    .rdata(line4_read_data)
  );

  chan_fft_twiddle #(
    .POINTS(256)
  ) u_twiddle2 (
    .clk(clk),
    .rst(rst),
    .start_in(stage4_start),
    .data_in(stage4_data),
    .start_out(twiddle2_start),
    .data_out(twiddle2_data)
  );

  // pair 3, frames of 64
  chan_fft_butterfly #(
    .DELAY(32)
  ) u_stage5 (
    .clk(clk),
    .rst(rst),
    .start_in(twiddle2_start),
    .data_in(twiddle2_data),
    .delayed(delayed5),
    .feedback(feedback5),
    .start_out(stage5_start),
    .data_out(stage5_data)
  );

  chan_shift_line #(
    .DEPTH(32)
  ) u_line5 (
    .clk(clk),
    .data_in(feedback5),
    .data_out(delayed5)
  );

  chan_fft_butterfly #(
    .DELAY(16),
    .ROTATE(1),
    .START_LEAD(4)
  ) u_stage6 (
    .clk(clk),
    .rst(rst),
    .start_in(stage5_start),
    .data_in(stage5_data),
    .delayed(delayed6),
    .feedback(feedback6),
    .start_out(stage6_start),
    .data_out(stage6_data)
  );

  chan_shift_line #(
    .DEPTH(16)
  ) u_line6 (
    .clk(clk),
    .data_in(feedback6),
    .data_out(delayed6)
  );

  chan_fft_twiddle #(
    .POINTS(64)
  ) u_twiddle3 (
    .clk(clk),
    .rst(rst),
    .start_in(stage6_start),
    .data_in(stage6_data),
    .start_out(twiddle3_start),
    .data_out(twiddle3_data)
  );

  // pair 4, frames of 16
  chan_fft_butterfly #(
    .DELAY(8)
  ) u_stage7 (
    .clk(clk),
    .rst(rst),
    .start_in(twiddle3_start),
    .data_in(twiddle3_data),
    .delayed(delayed7),
    .feedback(feedback7),
    .start_out(stage7_start),
    .data_out(stage7_data)
  );

  chan_shift_line #(
    .DEPTH(8)
  ) u_line7 (
    .clk(clk),
    .data_in(feedback7),
    .data_out(delayed7)
  );

  chan_fft_butterfly #(
    .DELAY(4),
    .ROTATE(1),
    .START_LEAD(4)
  ) u_stage8 (
    .clk(clk),
    .rst(rst),
    .start_in(stage7_start),
    .data_in(stage7_data),
    .delayed(delayed8),
    .feedback(feedback8),
    .start_out(stage8_start),
    .data_out(stage8_data)
  );

  chan_shift_line #(
    .DEPTH(4)
  ) u_line8 (
    .clk(clk),
    .data_in(feedback8),
    .data_out(delayed8)
  );

  chan_fft_twiddle #(
    .POINTS(16)
  ) u_twiddle4 (
    .clk(clk),
    .rst(rst),
    .start_in(stage8_start),
    .data_in(stage8_data),
    .start_out(twiddle4_start),
    .data_out(twiddle4_data)
  );

  // pair 5, frames of 4, no twiddle
  chan_fft_butterfly #(
    .DELAY(2)
  ) u_stage9 (
    .clk(clk),
    .rst(rst),
    .start_in(twiddle4_start),
    .data_in(twiddle4_data),
    .delayed(delayed9),
    .feedback(feedback9),
    .start_out(stage9_start),
    .data_out(stage9_data)
  );

  chan_shift_line #(
    .DEPTH(2)
  ) u_line9 (
    .clk(clk),
    .data_in(feedback9),
    .data_out(delayed9)
  );

  chan_fft_butterfly #(
    .DELAY(1),
    .ROTATE(1)
  ) u_stage10 (
    .clk(clk),
    .rst(rst),
    .start_in(stage9_start),
    .data_in(stage9_data),
    .delayed(delayed10),
    .feedback(feedback10),
    .start_out(stage10_start),
    .data_out(fft_data)
  );

  chan_shift_line #(
    .DEPTH(1)
  ) u_line10 (
    .clk(clk),
    .data_in(feedback10),
    .data_out(delayed10)
  );

  // Output tags. The parity resets to 1 so that it toggles to 0 for the first block.
  always_ff @(posedge clk) begin
    if (rst) begin
      fft_valid <= 1'b0;
      fft_first <= 1'b0;
      fft_index <= '0;
      fft_parity <= 1'b1;
    end
    else begin
      fft_valid <= stage10_start | (fft_valid & (fft_index != 10'd1023));
      fft_first <= stage10_start;
      fft_index <= stage10_start ? 10'd0 : fft_index + 10'd1;
      if (stage10_start) begin
        fft_parity <= !fft_parity;
      end
    end
  end

endmodule
