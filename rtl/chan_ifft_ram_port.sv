// Address and lane logic of an IFFT delay line held in a register-file macro
module chan_ifft_ram_port #(
  parameter int WORDS = 64,
  parameter int PACK = 1,
  localparam int ADDRESS_BITS = $clog2(WORDS),
  localparam int TIME_BITS = ADDRESS_BITS + PACK - 1
) (
  input  logic                    clk,
  input  logic [TIME_BITS-1:0]    now,
  input  logic [31:0]             push,
  output logic                    write_enable,
  output logic [ADDRESS_BITS-1:0] write_address,
  output logic [63:0]             write_data,
  output logic [63:0]             write_mask,
  output logic                    read_enable,
  output logic [ADDRESS_BITS-1:0] read_address,
  input  logic [63:0]             read_data,
  output logic [31:0]             delayed
);

  // The line is exactly as long as the macro. The sample pushed in cycle t goes to
  // word t mod WORDS (t/2 with two to a word), is written a cycle later from a
  // register, and its word is read in cycle t + DELAY - 2. The read address is thus
  // three samples ahead of the write address, and no cycle reads and writes one word.
  logic [TIME_BITS-1:0] read_time;
  logic [31:0]          push_held;
  logic                 lane_held;

  assign read_time = now + TIME_BITS'(3);

  always_ff @(posedge clk) begin
    push_held <= push;
    lane_held <= PACK == 2 && now[0];
    write_address <= ADDRESS_BITS'(now >> (PACK - 1));
    read_address <= ADDRESS_BITS'(read_time >> (PACK - 1));
  end

  assign write_enable = 1'b1;
  assign write_data = {push_held, push_held};
  assign write_mask = lane_held ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
  assign read_enable = 1'b1;

  // lane of the read word
  // The delay is even, so the lane of the sample that leaves in cycle t is t mod 2.
  assign delayed = (PACK == 2 && now[0]) ? read_data[63:32] : read_data[31:0];

endmodule
