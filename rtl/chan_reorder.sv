// Output reorder between the IFFT (clk_core) and the beat stream (clk_div4).
// The write side keeps the odd output positions of each carrier, the samples N/2 to
// N-1, and writes each to its natural place in the buffer half of the block's parity.
// After the carrier's last sample it posts the carrier's tag into a small queue, and
// the read side reads the posted carriers' words back to back, one beat per cycle.
// A block that gains a beat after a wrap also keeps samples N/2-2 and N/2-1, in the
// last word of the idle guard group below the carrier, and starts its read there;
// a block that loses one starts a word later.
module chan_reorder #(
  parameter int IFFT_MAX_POINTS = 256
) (
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        ifft_valid,
  input  logic [31:0] ifft_data,
  input  logic [2:0]  ifft_carrier,
  input  logic [2:0]  ifft_size,
  input  logic [5:0]  ifft_start,
  input  logic        ifft_parity,
  input  logic        ifft_loop_enable,
  input  logic        ifft_first,
  input  logic        ifft_last,
  input  logic        ifft_extra,
  input  logic        ifft_fewer,

  input  logic        clk_div4,
  input  logic        rst_div4,
  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic [2:0]  beat_carrier,
  output logic [2:0]  beat_size,
  output logic        beat_parity,
  output logic        beat_loop_enable,
  output logic        beat_first,
  output logic        beat_last
);

  localparam int POSITION_BITS = $clog2(IFFT_MAX_POINTS);
  localparam int LARGEST_SIZE = POSITION_BITS - 4;
  localparam int BEAT_BITS = POSITION_BITS - 1;

  // output position
  logic [POSITION_BITS-1:0] next_position;
  logic [POSITION_BITS-1:0] position;

  assign position = ifft_first ? '0 : next_position;

  always_ff @(posedge clk_core) begin
    if (ifft_valid) begin
      next_position <= position + 1'b1;
    end
  end

  // natural index of a kept sample
  // Odd position j holds sample n = bitrev(j) >= N/2, and n - N/2 is j/2 reversed
  // over log2(N) - 1 bits. Reversing over the widest case and shifting right by the
  // size difference gives the same for every size.
  logic [POSITION_BITS-2:0] reversed;
  logic [POSITION_BITS-2:0] offset;
  logic [8:0]               index;

  always_comb begin
    for (int bit_index = 0; bit_index < POSITION_BITS - 1; bit_index++) begin
      reversed[bit_index] = position[POSITION_BITS-1-bit_index];
    end
  end

  assign offset = reversed >> (LARGEST_SIZE - int'(ifft_size));

  // Samples N/2-2 and N/2-1 leave at even positions N/2-2 and N-2.
  logic extra_low;
  logic extra_high;

  assign extra_low = ifft_extra && position == POSITION_BITS'((32'd8 << ifft_size) - 32'd2);
  assign extra_high = ifft_extra && position == POSITION_BITS'((32'd16 << ifft_size) - 32'd2);

  always_comb begin
    if (extra_low) begin
      index = {ifft_start, 3'b000} - 9'd2;
    end else if (extra_high) begin
      index = {ifft_start, 3'b000} - 9'd1;
    end else begin
      index = {ifft_start, 3'b000} + 9'(offset);
    end
  end

  // buffer write
  // Word {parity, index/2} of the four macros, lane index mod 2.
  logic [3:0]  write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic        write_lane;
  logic [63:0] write_mask;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      write_enable <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        write_enable[bank] <= ifft_valid && (position[0] || extra_low || extra_high) &&
                              {ifft_parity, index[8]} == 2'(bank);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    write_address <= index[7:1];
    write_data <= {ifft_data, ifft_data};
    write_lane <= index[0];
  end

  assign write_mask = write_lane ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // carrier queue
  // Written in clk_core and read in clk_div4. Both clocks share their rising edges and
  // the paths are timed, so the pointers cross without synchronizers. An entry is
  // posted together with the write register of the carrier's last sample, and the
  // read side cannot address that word before the next clk_div4 edge.
  logic [15:0] queue [16];
  logic [4:0]  queue_write;
  logic [4:0]  queue_read;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      queue_write <= '0;
    end else if (ifft_valid && ifft_last) begin
      queue_write <= queue_write + 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (ifft_valid && ifft_last) begin
      queue[queue_write[3:0]] <= {ifft_carrier, ifft_size, ifft_start, ifft_parity, ifft_loop_enable, ifft_extra,
                                  ifft_fewer};
    end
  end

  // read sequencing
  logic [2:0]           head_carrier;
  logic [2:0]           head_size;
  logic [5:0]           head_start;
  logic                 head_parity;
  logic                 head_loop_enable;
  logic                 head_extra;
  logic                 head_fewer;
  logic                 posted;
  logic                 reading;
  logic [BEAT_BITS-1:0] beat;
  logic [BEAT_BITS-1:0] final_beat;
  logic                 advance;
  logic [8:0]           read_word;
  logic [2:0]           read_carrier;
  logic [2:0]           read_size;
  logic                 read_parity;
  logic                 read_loop_enable;
  logic                 read_extra;
  logic                 read_fewer;

  assign {head_carrier, head_size, head_start, head_parity, head_loop_enable, head_extra, head_fewer} =
    queue[queue_read[3:0]];
  assign posted = queue_write != queue_read;
  assign final_beat = BEAT_BITS'((32'd4 << read_size) - 32'd1 + 32'(read_extra) - 32'(read_fewer));
  assign advance = !reading || beat == final_beat;

  always_ff @(posedge clk_div4) begin
    if (rst_div4) begin
      reading <= 1'b0;
      queue_read <= '0;
    end else if (advance) begin
      reading <= posted;
      if (posted) begin
        queue_read <= queue_read + 1'b1;
      end
    end
  end

  always_ff @(posedge clk_div4) begin
    if (advance && posted) begin
      beat <= '0;
      read_word <= {head_parity, {head_start, 2'b00} + 8'(head_fewer) - 8'(head_extra)};
      read_carrier <= head_carrier;
      read_size <= head_size;
      read_parity <= head_parity;
      read_loop_enable <= head_loop_enable;
      read_extra <= head_extra;
      read_fewer <= head_fewer;
    end else if (!advance) begin
      beat <= beat + 1'b1;
      read_word <= read_word + 1'b1;
    end
  end

  // buffer read
  // A half is rewritten two blocks later, long after its carriers have been read,
  // so a read never meets a write of the same word.
  logic [3:0]  read_enable;
  logic [63:0] read_data [4];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      read_enable[bank] = reading && read_word[8:7] == 2'(bank);
    end
  end

  chan_sram_1r1w #(
    .WORDS(128),
    .BITS(64)
  ) u_buf0 (
    .wclk(clk_core),
    .wen(write_enable[0]),
    .waddr(write_address),
    .wdata(write_data),
    .wmask(write_mask),
    .rclk(clk_div4),
    .ren(read_enable[0]),
    .raddr(read_word[6:0]),
    .rdata(read_data[0])
  );

  chan_sram_1r1w #(
    .WORDS(128),
    .BITS(64)
  ) u_buf1 (
    .wclk(clk_core),
    .wen(write_enable[1]),
    .waddr(write_address),
    .wdata(write_data),
    .wmask(write_mask),
    .rclk(clk_div4),
    .ren(read_enable[1]),
    .raddr(read_word[6:0]),
    .rdata(read_data[1])
  );

  chan_sram_1r1w #(
    .WORDS(128),
    .BITS(64)
  ) u_buf2 (
    .wclk(clk_core),
    .wen(write_enable[2]),
    .waddr(write_address),
    .wdata(write_data),
    .wmask(write_mask),
    .rclk(clk_div4),
    .ren(read_enable[2]),
    .raddr(read_word[6:0]),
    .rdata(read_data[2])
  );

  chan_sram_1r1w #(
    .WORDS(128),
    .BITS(64)
  ) u_buf3 (
    .wclk(clk_core),
    .wen(write_enable[3]),
    .waddr(write_address),
    .wdata(write_data),
    .wmask(write_mask),
    .rclk(clk_div4),
    .ren(read_enable[3]),
    .raddr(read_word[6:0]),
    .rdata(read_data[3])
  );

  // tag alongside the two-cycle read
  logic       tag_valid [2];
  logic [1:0] tag_bank [2];
  logic [2:0] tag_carrier [2];
  logic [2:0] tag_size [2];
  logic       tag_parity [2];
  logic       tag_loop_enable [2];
  logic       tag_first [2];
  logic       tag_last [2];

  always_ff @(posedge clk_div4) begin
    if (rst_div4) begin
      tag_valid[0] <= 1'b0;
      tag_valid[1] <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      tag_valid[0] <= reading;
      tag_valid[1] <= tag_valid[0];
      beat_valid <= tag_valid[1];
    end
  end

  always_ff @(posedge clk_div4) begin
    tag_bank[0] <= read_word[8:7];
    tag_carrier[0] <= read_carrier;
    tag_size[0] <= read_size;
    tag_parity[0] <= read_parity;
    tag_loop_enable[0] <= read_loop_enable;
    tag_first[0] <= beat == '0;
    tag_last[0] <= beat == final_beat;
    tag_bank[1] <= tag_bank[0];
    tag_carrier[1] <= tag_carrier[0];
    tag_size[1] <= tag_size[0];
    tag_parity[1] <= tag_parity[0];
    tag_loop_enable[1] <= tag_loop_enable[0];
    tag_first[1] <= tag_first[0];
    tag_last[1] <= tag_last[0];
  end

  // beat registers
  always_ff @(posedge clk_div4) begin
    beat_data <= read_data[tag_bank[1]];
    beat_carrier <= tag_carrier[1];
    beat_size <= tag_size[1];
    beat_parity <= tag_parity[1];
    beat_loop_enable <= tag_loop_enable[1];
    beat_first <= tag_valid[1] && tag_first[1];
    beat_last <= tag_valid[1] && tag_last[1];
  end

endmodule
