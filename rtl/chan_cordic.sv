// CORDIC rotator of the weighted slot samples.
// The phase first picks a quadrant and the sample is turned by whole quarter turns,
// which leaves a residual angle in [-1/8, +1/8) turn for the 16 iterations. Each
// pipeline stage does two iterations on 18-bit x and y and the last stage saturates
// to 16 bits. The directions depend on the angle alone, so the angle runs one stage
// ahead and hands each x and y stage its two directions from flops. The tag travels
// alongside with the same latency.
module chan_cordic #(
  parameter int TAG_BITS = 16
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                in_valid,
  input  logic [16:0]         in_i,
  input  logic [16:0]         in_q,
  input  logic [23:0]         in_phase,
  input  logic [TAG_BITS-1:0] in_tag,
  output logic                out_valid,
  output logic [31:0]         out_data,
  output logic [TAG_BITS-1:0] out_tag
);

  localparam int STAGES = 8;

  // atan(2^-i) in turns times 2^24
  function automatic logic [23:0] angle(input int index);
    case (index)
      0:       angle = 24'd2097152;
      1:       angle = 24'd1238021;
      2:       angle = 24'd654136;
      3:       angle = 24'd332050;
      4:       angle = 24'd166669;
      5:       angle = 24'd83416;
      6:       angle = 24'd41718;
      7:       angle = 24'd20860;
      8:       angle = 24'd10430;
      9:       angle = 24'd5215;
      10:      angle = 24'd2608;
      11:      angle = 24'd1304;
      12:      angle = 24'd652;
      13:      angle = 24'd326;
      14:      angle = 24'd163;
      default: angle = 24'd81;
    endcase
  endfunction

  function automatic logic [15:0] saturate(input logic [17:0] value);
    if (!value[17] && value[16:15] != 2'b00) begin
      saturate = 16'h7fff;
    end else if (value[17] && value[16:15] != 2'b11) begin
      saturate = 16'h8000;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  logic signed [17:0]  x_stage [STAGES+1];
  logic signed [17:0]  y_stage [STAGES+1];
  logic [1:0]          direction [STAGES];
  logic [1:0]          direction_y [STAGES];
  logic signed [23:0]  z_stage [1:STAGES-1];
  logic [TAG_BITS-1:0] tag_stage [STAGES+1];
  logic [STAGES:0]     valid_stage;

  // quadrant pre-rotation
  logic [1:0]         quadrant;
  logic signed [17:0] x_in;
  logic signed [17:0] y_in;
  logic signed [17:0] x_turned;
  logic signed [17:0] y_turned;

  assign quadrant = in_phase[23:22] + {1'b0, in_phase[21]};
  assign x_in = {in_i[16], in_i};
  assign y_in = {in_q[16], in_q};

  always_comb begin
    case (quadrant)
      2'd0: begin
        x_turned = x_in;
        y_turned = y_in;
      end
      2'd1: begin
        x_turned = -y_in;
        y_turned = x_in;
      end
      2'd2: begin
        x_turned = -x_in;
        y_turned = -y_in;
      end
      default: begin
        x_turned = y_in;
        y_turned = -x_in;
      end
    endcase
  end

  // first two angle iterations
  // The residual angle is phase[21:0] as a signed number. The first step of exactly
  // an eighth turn only flips its sign bits, so it costs no adder.
  logic signed [23:0] z_first;
  logic signed [23:0] z_second;

  assign z_first = {{3{~in_phase[21]}}, in_phase[20:0]};
  assign z_second = z_first[23] ? z_first + angle(1) : z_first - angle(1);

  always_ff @(posedge clk) begin
    x_stage[0] <= x_turned;
    y_stage[0] <= y_turned;
    direction[0] <= {z_first[23], in_phase[21]};
    direction_y[0] <= {z_first[23], in_phase[21]};
    z_stage[1] <= z_second;
    tag_stage[0] <= in_tag;
  end

  // angle stages, one ahead of x and y
  // The angle stays within an eighth turn, so z -/+ A never wraps and the sign after
  // the first iteration of a stage is a compare against the angle. Each direction is
  // kept twice, once for x and once for y, to halve its load.
  for (genvar stage = 1; stage < STAGES; stage++) begin : g_angle
    localparam logic signed [23:0] FIRST = angle(2 * stage);
    localparam logic signed [23:0] SECOND = angle(2 * stage + 1);

    logic first_negative;
    logic second_negative;

    assign first_negative = z_stage[stage][23];
    assign second_negative = first_negative ? z_stage[stage] < -FIRST : z_stage[stage] < FIRST;

    always_ff @(posedge clk) begin
      direction[stage] <= {second_negative, first_negative};
      direction_y[stage] <= {second_negative, first_negative};
    end

    if (stage < STAGES - 1) begin : g_next
      logic signed [23:0] step;

      always_comb begin
        case ({second_negative, first_negative})
          2'b00:   step = -FIRST - SECOND;
          2'b01:   step = FIRST - SECOND;
          2'b10:   step = -FIRST + SECOND;
          default: step = FIRST + SECOND;
        endcase
      end

      always_ff @(posedge clk) begin
        z_stage[stage+1] <= z_stage[stage] + step;
      end
    end
  end

  // x and y stages
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic signed [17:0] x_mid;
    logic signed [17:0] y_mid;
    logic signed [17:0] x_next;
    logic signed [17:0] y_next;

    always_comb begin
      if (!direction[stage][0]) begin
        x_mid = x_stage[stage] - (y_stage[stage] >>> (2 * stage));
      end else begin
        x_mid = x_stage[stage] + (y_stage[stage] >>> (2 * stage));
      end
      if (!direction_y[stage][0]) begin
        y_mid = y_stage[stage] + (x_stage[stage] >>> (2 * stage));
      end else begin
        y_mid = y_stage[stage] - (x_stage[stage] >>> (2 * stage));
      end

      if (!direction[stage][1]) begin
        x_next = x_mid - (y_mid >>> (2 * stage + 1));
      end else begin
        x_next = x_mid + (y_mid >>> (2 * stage + 1));
      end
      if (!direction_y[stage][1]) begin
        y_next = y_mid + (x_mid >>> (2 * stage + 1));
      end else begin
        y_next = y_mid - (x_mid >>> (2 * stage + 1));
      end
    end

    always_ff @(posedge clk) begin
      x_stage[stage+1] <= x_next;
      y_stage[stage+1] <= y_next;
      tag_stage[stage+1] <= tag_stage[stage];
    end
  end

  // valid pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_stage <= '0;
      out_valid <= 1'b0;
    end else begin
      valid_stage <= {valid_stage[STAGES-1:0], in_valid};
      out_valid <= valid_stage[STAGES];
    end
  end

  // saturated output
  always_ff @(posedge clk) begin
    out_data <= {saturate(y_stage[STAGES]), saturate(x_stage[STAGES])};
    out_tag <= tag_stage[STAGES];
  end

endmodule
