// Subband inverse FFT, radix-2 squared single-path delay feedback.
// Carriers of 16 to IFFT_MAX_POINTS points run back to back through one chain of
// stages with delays IFFT_MAX_POINTS/2 down to 1. A stage whose frame is larger than
// the carrier only delays it, so every carrier leaves a fixed time after it enters
// and never meets the drain of the one before. For an odd log2 of the size, the
// second stage of the pair where the carrier starts is a plain radix-2 stage, and the
// pair's multiplier applies W+(N, p) to the second half.
module chan_ifft #(
  parameter int IFFT_MAX_POINTS = 256
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        rot_valid,
  input  logic [31:0] rot_data,
  input  logic [2:0]  rot_carrier,
  input  logic [2:0]  rot_size,
  input  logic [5:0]  rot_start,
  input  logic        rot_parity,
  input  logic        rot_loop_enable,
  input  logic        rot_first,
  input  logic        rot_last,
  input  logic        rot_extra,
  input  logic        rot_fewer,

  output logic        ifft_valid,
  output logic [31:0] ifft_data,
  output logic [2:0]  ifft_carrier,
  output logic [2:0]  ifft_size,
  output logic [5:0]  ifft_start,
  output logic        ifft_parity,
  output logic        ifft_loop_enable,
  output logic        ifft_first,
  output logic        ifft_last,
  output logic        ifft_extra,
  output logic        ifft_fewer
);

  localparam int STAGES = $clog2(IFFT_MAX_POINTS);
  localparam int ODD = STAGES % 2;

  // stage shapes
  // Stage s has delay 2^(STAGES-1-s). With an odd number of stages the first one is
  // a lone radix-2 stage with its own twiddle, and the rest form pairs.
  function automatic int delay_shift(input int stage);
    delay_shift = STAGES - 1 - stage;
  endfunction

  function automatic bit radix2_stage(input int stage);
    radix2_stage = ODD == 1 && stage == 0;
  endfunction

  function automatic bit second_stage(input int stage);
    second_stage = stage >= ODD && (stage - ODD) % 2 == 1;
  endfunction

  function automatic bit twiddle_stage(input int stage);
    twiddle_stage = radix2_stage(stage) || (second_stage(stage) && delay_shift(stage) >= 2);
  endfunction

  // time base
  logic [STAGES-1:0] now;

  always_ff @(posedge clk) begin
    if (rst) begin
      now <= '0;
    end else begin
      now <= now + 1'b1;
    end
  end

  // input register
  logic [31:0] stage_input [STAGES+1];
  logic        stage_start [STAGES+1];
  logic [2:0]  stage_start_size [STAGES+1];

  always_ff @(posedge clk) begin
    stage_input[0] <= rot_data;
  end

  assign stage_start[0] = rot_valid & rot_first;
  assign stage_start_size[0] = rot_size;

  // stage chain
  logic [31:0] stage_push [STAGES];
  logic [31:0] stage_delayed [STAGES];

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int SHIFT = delay_shift(stage);
    localparam int DELAY = 1 << SHIFT;
    localparam int POSITION_BITS = (SHIFT + 2 < STAGES) ? SHIFT + 2 : STAGES;

    // Controls start one cycle ahead of their first sample, and a twiddle control
    // four cycles ahead, for its index register and the two ROM stages. The stage
    // itself takes DELAY + 1 cycles and the multiplier three.
    localparam int LATENCY = twiddle_stage(stage) ? DELAY - 2 : DELAY + 1;

    logic [POSITION_BITS-1:0] position;
    logic [2:0]               size;
    logic                     combine;
    logic                     rotate;
    logic                     next_start;
    logic [2:0]               next_size;
    logic [31:0]              output_data;

    chan_ifft_control #(
      .POSITION_BITS(POSITION_BITS),
      .LATENCY(LATENCY)
    ) u_control (
      .clk(clk),
      .rst(rst),
      .now(now[$clog2(LATENCY)-1:0]),
      .start(stage_start[stage]),
      .start_size(stage_start_size[stage]),
      .position(position),
      .size(size),
      .next_start(next_start),
      .next_size(next_size)
    );

    // The butterfly works on carriers of 2*DELAY points or more, in the second half
    // of each frame. The +j of the second stage of a pair needs the whole pair frame.
    assign combine = 32'(size) + 4 > SHIFT && position[SHIFT];

    if (second_stage(stage)) begin : g_rotate
      assign rotate = 32'(size) + 4 > SHIFT + 1 && position[SHIFT+1];
    end else begin : g_plain
      assign rotate = 1'b0;
    end

    chan_ifft_butterfly u_butterfly (
      .clk(clk),
      .in_data(stage_input[stage]),
      .delayed(stage_delayed[stage]),
      .combine(combine),
      .rotate(rotate),
      .out_data(output_data),
      .push(stage_push[stage])
    );

    if (DELAY <= 32) begin : g_flop_delay
      chan_ifft_delay #(
        .DELAY(DELAY)
      ) u_delay (
        .clk(clk),
        .in_data(stage_push[stage]),
        .out_data(stage_delayed[stage])
      );
    end

    if (twiddle_stage(stage)) begin : g_twiddle
      localparam int POINTS = radix2_stage(stage) ? 2 * DELAY : 4 * DELAY;
      localparam int INDEX_BITS = $clog2(POINTS);

      logic [POSITION_BITS-1:0] twiddle_position;
      logic [2:0]               twiddle_size;
      logic [SHIFT-1:0]         offset;
      logic [INDEX_BITS-1:0]    index;

      chan_ifft_control #(
        .POSITION_BITS(POSITION_BITS),
        .LATENCY(6)
      ) u_twiddle_control (
        .clk(clk),
        .rst(rst),
        .now(now[2:0]),
        .start(next_start),
        .start_size(next_size),
        .position(twiddle_position),
        .size(twiddle_size),
        .next_start(stage_start[stage+1]),
        .next_size(stage_start_size[stage+1])
      );

      assign offset = twiddle_position[SHIFT-1:0];

      // Quarter t of the pair frame at offset p takes W+(4*DELAY, p*r(t)) with
      // r = 0, 2, 1, 3. A carrier that starts at this pair (N = 2*DELAY) takes
      // W+(N, p) = W+(4*DELAY, 2p) on its second half, and so does the lone radix-2
      // stage with its own table of 2*DELAY points.
      if (radix2_stage(stage)) begin : g_radix2_index
        always_comb begin
          index = '0;
          if (32'(twiddle_size) + 4 == SHIFT + 1 && twiddle_position[SHIFT]) begin
            index = INDEX_BITS'(offset);
          end
        end
      end else begin : g_pair_index
        logic [1:0] quarter;

        assign quarter = twiddle_position[SHIFT+1:SHIFT];

        always_comb begin
          index = '0;
          if (32'(twiddle_size) + 4 > SHIFT + 1) begin
            case (quarter)
              2'd1:    index = INDEX_BITS'({offset, 1'b0});
              2'd2:    index = INDEX_BITS'(offset);
              2'd3:    index = INDEX_BITS'(offset) + INDEX_BITS'({offset, 1'b0});
              default: index = '0;
            endcase
          end else if (32'(twiddle_size) + 4 == SHIFT + 1 && twiddle_position[SHIFT]) begin
            index = INDEX_BITS'({offset, 1'b0});
          end
        end
      end

      chan_ifft_twiddle #(
        .POINTS(POINTS)
      ) u_twiddle (
        .clk(clk),
        .index(index),
        .in_data(output_data),
        .out_data(stage_input[stage+1])
      );
    end else begin : g_direct
      assign stage_input[stage+1] = output_data;
      assign stage_start[stage+1] = next_start;
      assign stage_start_size[stage+1] = next_size;
    end
  end

  // delay lines in register-file macros
  // Delays of 128 and 256 keep two samples to a word and 64 keeps one.
  if (IFFT_MAX_POINTS >= 512) begin : g_dl0
    localparam int STAGE = STAGES - 9;

    logic        write_enable;
    logic [6:0]  write_address;
    logic [63:0] write_data;
    logic [63:0] write_mask;
    logic        read_enable;
    logic [6:0]  read_address;
    logic [63:0] read_data;

    chan_ifft_ram_port #(
      .WORDS(128),
      .PACK(2)
    ) u_port (
      .clk(clk),
      .now(now[7:0]),
      .push(stage_push[STAGE]),
      .write_enable(write_enable),
      .write_address(write_address),
      .write_data(write_data),
      .write_mask(write_mask),
      .read_enable(read_enable),
      .read_address(read_address),
      .read_data(read_data),
      .delayed(stage_delayed[STAGE])
    );

    chan_sram_1r1w #(
      .WORDS(128),
      .BITS(64)
    ) u_dl0 (
      .wclk(clk),
      .wen(write_enable),
      .waddr(write_address),
      .wdata(write_data),
      .wmask(write_mask),
      .rclk(clk),
      .ren(read_enable),
      .raddr(read_address),
      .rdata(read_data)
    );
  end

  if (IFFT_MAX_POINTS >= 256) begin : g_dl1
    localparam int STAGE = STAGES - 8;

    logic        write_enable;
    logic [5:0]  write_address;
    logic [63:0] write_data;
    logic [63:0] write_mask;
    logic        read_enable;
    logic [5:0]  read_address;
    logic [63:0] read_data;

    chan_ifft_ram_port #(
      .WORDS(64),
      .PACK(2)
    ) u_port (
      .clk(clk),
      .now(now[6:0]),
      .push(stage_push[STAGE]),
      .write_enable(write_enable),
      .write_address(write_address),
      .write_data(write_data),
      .write_mask(write_mask),
      .read_enable(read_enable),
      .read_address(read_address),
      .read_data(read_data),
      .delayed(stage_delayed[STAGE])
    );

    chan_sram_1r1w #(
      .WORDS(64),
      .BITS(64)
    ) u_dl1 (
      .wclk(clk),
      .wen(write_enable),
      .waddr(write_address),
      .wdata(write_data),
      .wmask(write_mask),
      .rclk(clk),
      .ren(read_enable),
      .raddr(read_address),
      .rdata(read_data)
    );
  end

  localparam int DL2_STAGE = STAGES - 7;

  logic        dl2_write_enable;
  logic [5:0]  dl2_write_address;
  logic [63:0] dl2_write_data;
  logic [63:0] dl2_write_mask;
  logic        dl2_read_enable;
  logic [5:0]  dl2_read_address;
  logic [63:0] dl2_read_data;

  chan_ifft_ram_port #(
    .WORDS(64),
    .PACK(1)
  ) u_dl2_port (
    .clk(clk),
    .now(now[5:0]),
    .push(stage_push[DL2_STAGE]),
    .write_enable(dl2_write_enable),
    .write_address(dl2_write_address),
    .write_data(dl2_write_data),
    .write_mask(dl2_write_mask),
    .read_enable(dl2_read_enable),
    .read_address(dl2_read_address),
    .read_data(dl2_read_data),
    .delayed(stage_delayed[DL2_STAGE])
  );

  chan_sram_1r1w #(
    .WORDS(64),
    .BITS(64)
  ) u_dl2 (
    .wclk(clk),
    .wen(dl2_write_enable),
    .waddr(dl2_write_address),
    .wdata(dl2_write_data),
    .wmask(dl2_write_mask),
    .rclk(clk),
    .ren(dl2_read_enable),
    .raddr(dl2_read_address),
    .rdata(dl2_read_data)
  );

  // output sequencing
  // The last stage passes the start on one cycle before its first output sample.
  logic [STAGES-1:0] output_position;
  logic [STAGES-1:0] output_final;

  assign output_final = STAGES'((32'd16 << ifft_size) - 32'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      ifft_valid <= 1'b0;
      ifft_first <= 1'b0;
      ifft_last <= 1'b0;
    end else if (stage_start[STAGES]) begin
      ifft_valid <= 1'b1;
      ifft_first <= 1'b1;
      ifft_last <= 1'b0;
    end else begin
      ifft_first <= 1'b0;
      if (ifft_valid) begin
        ifft_valid <= !ifft_last;
        ifft_last <= output_position + 1'b1 == output_final;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_start[STAGES]) begin
      output_position <= '0;
      ifft_size <= stage_start_size[STAGES];
    end else if (ifft_valid) begin
      output_position <= output_position + 1'b1;
    end
  end

  assign ifft_data = stage_input[STAGES];

  // carrier tags in flight
  // Every carrier in the chain has an entry, and at most two passes of eight carriers
  // fit in the chain's latency.
  logic [12:0] tag_queue [16];
  logic [3:0]  tag_write;
  logic [3:0]  tag_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_write <= '0;
      tag_read <= '0;
    end else begin
      if (stage_start[0]) begin
        tag_write <= tag_write + 1'b1;
      end
      if (stage_start[STAGES]) begin
        tag_read <= tag_read + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_start[0]) begin
      tag_queue[tag_write] <= {rot_carrier, rot_start, rot_parity, rot_loop_enable, rot_extra, rot_fewer};
    end
    if (stage_start[STAGES]) begin
      {ifft_carrier, ifft_start, ifft_parity, ifft_loop_enable, ifft_extra, ifft_fewer} <= tag_queue[tag_read];
    end
  end

endmodule
