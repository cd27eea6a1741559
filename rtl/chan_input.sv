// West input stage and overlap buffer.
// Samples are written in clk_div2, two to a word, into a ring of four macros that
// holds two half-blocks. Block b is read in clk_core, one sample a cycle, as soon
// as half-block b+1 is complete, while half-block b+2 overwrites half-block b behind
// the reader. The first word of each half-block is held back in a register and
// written with the next sample, because the reader needs the old word 0 only a
// cycle before the writer would otherwise overwrite it.
module chan_input (
  input  logic        clk_div2,
  input  logic        rst_div2,
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic [15:0] west_i,
  input  logic [15:0] west_q,
  input  logic        west_valid,
  input  logic        west_block,
  output logic        in_valid,
  output logic [31:0] in_data,
  output logic        in_first,
  output logic        align_error
);

  // West pin registers
  logic [31:0] west_sample;
  logic        west_valid_pin;
  logic        west_block_pin;

  always_ff @(posedge clk_div2) begin
    west_sample <= {west_q, west_i};
    west_valid_pin <= west_valid;
    west_block_pin <= west_block;
  end

  // Sample count
  logic       take;
  logic [2:0] write_half;
  logic [8:0] write_index;

  assign take = west_valid_pin & ~rst_div2;

  always_ff @(posedge clk_div2) begin
    if (rst_div2) begin
      write_half <= 3'd0;
      write_index <= 9'd0;
    end else if (take) begin
      write_index <= write_index + 9'd1;
      if (write_index == 9'd511) begin
        write_half <= write_half + 3'd1;
      end
    end
  end

  // Alignment check
  always_ff @(posedge clk_div2) begin
    if (rst_div2) begin
      align_error <= 1'b0;
    end else begin
      align_error <= take & (west_block_pin != (write_index == 9'd0));
    end
  end

  // Word assembly
  logic [31:0] even_sample;
  logic [63:0] first_word;

  always_ff @(posedge clk_div2) begin
    if (take & ~write_index[0]) begin
      even_sample <= west_sample;
    end
    if (take & (write_index == 9'd1)) begin
      first_word <= {west_sample, even_sample};
    end
  end

  // Buffer write
  logic       word_write;
  logic       first_write;
  logic       write_enable;
  logic [7:0] write_word;
  logic [1:0] write_macro;
  logic [63:0] write_data;

  assign word_write = take & write_index[0] & (write_index[8:1] != 8'd0);
  assign first_write = take & (write_index == 9'd2);
  assign write_enable = word_write | first_write;
  assign write_word = first_write ? 8'd0 : write_index[8:1];
  assign write_macro = {write_half[0], write_word[7]};
  assign write_data = first_write ? first_word : {west_sample, even_sample};

  // Write count crossing into clk_core, timed as a synchronous path
  logic [2:0] write_half_core;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      write_half_core <= 3'd0;
    end else begin
      write_half_core <= write_half;
    end
  end

  // Block reader
  logic [2:0] read_block;
  logic [2:0] block_lead;
  logic       read_active;
  logic [9:0] read_count;
  logic       block_ready;
  logic       block_start;
  logic       read_enable;
  logic [1:0] read_macro;

  assign block_lead = write_half_core - read_block;
  assign block_ready = (block_lead == 3'd2) || (block_lead == 3'd3);
  assign block_start = block_ready & (~read_active | (read_count == 10'd1023));

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      read_active <= 1'b0;
      read_block <= 3'd0;
      read_count <= 10'd0;
    end else if (block_start) begin
      read_active <= 1'b1;
      read_block <= read_block + 3'd1;
      read_count <= 10'd0;
    end else if (read_active) begin
      read_count <= read_count + 10'd1;
      if (read_count == 10'd1023) begin
        read_active <= 1'b0;
      end
    end
  end

  // The block being read is read_block - 1, so its first half sits in ring half
  // ~read_block[0].
  assign read_enable = read_active & ~read_count[0];
  assign read_macro = {~read_block[0] ^ read_count[9], read_count[8]};

  // Overlap buffer
  logic [63:0] ovl_rdata [4];

  chan_sram_1r1w #(.WORDS(128), .BITS(64)) u_ovl0 (
    .wclk  (clk_div2),
    .wen   (write_enable & (write_macro == 2'd0)),
    .waddr (write_word[6:0]),
    .wdata (write_data),
    .wmask ({64{1'b1}}),
    .rclk  (clk_core),
    .ren   (read_enable & (read_macro == 2'd0)),
    .raddr (read_count[7:1]),
    .rdata (ovl_rdata[0])
  );

  chan_sram_1r1w #(.WORDS(128), .BITS(64)) u_ovl1 (
    .wclk  (clk_div2),
    .wen   (write_enable & (write_macro == 2'd1)),
    .waddr (write_word[6:0]),
    .wdata (write_data),
    .wmask ({64{1'b1}}),
    .rclk  (clk_core),
    .ren   (read_enable & (read_macro == 2'd1)),
    .raddr (read_count[7:1]),
    .rdata (ovl_rdata[1])
  );

  chan_sram_1r1w #(.WORDS(128), .BITS(64)) u_ovl2 (
    .wclk  (clk_div2),
    .wen   (write_enable & (write_macro == 2'd2)),
    .waddr (write_word[6:0]),
    .wdata (write_data),
    .wmask ({64{1'b1}}),
    .rclk  (clk_core),
    .ren   (read_enable & (read_macro == 2'd2)),
    .raddr (read_count[7:1]),
    .rdata (ovl_rdata[2])
  );

  chan_sram_1r1w #(.WORDS(128), .BITS(64)) u_ovl3 (
    .wclk  (clk_div2),
    .wen   (write_enable & (write_macro == 2'd3)),
    .waddr (write_word[6:0]),
    .wdata (write_data),
    .wmask ({64{1'b1}}),
    .rclk  (clk_core),
    .ren   (read_enable & (read_macro == 2'd3)),
    .raddr (read_count[7:1]),
    .rdata (ovl_rdata[3])
  );

  // Read pipeline, two cycles to the registered macro data
  logic [1:0] fetch_valid;
  logic [1:0] fetch_lane;
  logic [1:0] fetch_first;
  logic [1:0] fetch_macro [2];
  logic [63:0] fetch_word;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      fetch_valid <= 2'b00;
    end else begin
      fetch_valid <= {fetch_valid[0], read_active};
    end
    fetch_lane <= {fetch_lane[0], read_count[0]};
    fetch_first <= {fetch_first[0], read_count == 10'd0};
    fetch_macro[0] <= read_macro;
    fetch_macro[1] <= fetch_macro[0];
  end

  assign fetch_word = ovl_rdata[fetch_macro[1]];

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
    end else begin
      in_valid <= fetch_valid[1];
      in_first <= fetch_valid[1] & fetch_first[1];
    end
    in_data <= fetch_lane[1] ? fetch_word[63:32] : fetch_word[31:0];
  end

  // Start rules
  // A block starts only once both of its half-blocks are complete, and the
  // writer never runs more than one half-block ahead of the block being read.
  a_start_complete: assert property (@(posedge clk_core) disable iff (rst_core !== 1'b0)
    block_start |-> block_ready);

  a_writer_behind: assert property (@(posedge clk_core) disable iff (rst_core !== 1'b0)
    block_lead <= 3'd3);

  // A word of ring half p is rewritten by half-block g only after block g-2, which
  // reads ring half p first, has read it. Sampled on the write edge, the read of
  // word j must lie in an earlier cycle (read_count > 2j).
  logic [2:0] reader_lead;

  assign reader_lead = read_block - write_half + 3'd2;

  a_read_before_overwrite: assert property (@(posedge clk_div2) disable iff (rst_div2 !== 1'b0 || rst_core !== 1'b0)
    write_enable |-> (reader_lead != 3'd0)
      && !(read_active && (reader_lead == 3'd1) && (read_count <= {1'b0, write_word, 1'b0})));

endmodule
