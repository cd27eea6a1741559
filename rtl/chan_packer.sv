// East port registers, loaded from the beat stream
module chan_packer (
  input  logic        clk,
  input  logic        rst,
  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic [2:0]  beat_carrier,
  input  logic        beat_first,
  output logic [15:0] east_i0,
  output logic [15:0] east_q0,
  output logic [15:0] east_i1,
  output logic [15:0] east_q1,
  output logic [2:0]  east_tag,
  output logic [1:0]  east_valid,
  output logic        east_block
);

  // Beats without data leave every output but east_valid at its last value.
  always_ff @(posedge clk) begin
    if (rst) begin
      east_valid <= 2'b00;
      east_block <= 1'b0;
      east_tag <= 3'd0;
    end else begin
      east_valid <= {2{beat_valid}};
      if (beat_valid) begin
        east_block <= beat_first;
        east_tag <= beat_carrier;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      east_i0 <= beat_data[15:0];
      east_q0 <= beat_data[31:16];
      east_i1 <= beat_data[47:32];
      east_q1 <= beat_data[63:48];
    end
  end

endmodule
