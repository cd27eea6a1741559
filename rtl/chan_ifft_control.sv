// Carrier sequencing of one IFFT stage.
// A start pulse says that a carrier's first sample arrives next cycle. The counter
// then gives the position of the sample at the stage input and the carrier's size,
// and the start waits in a small queue to be passed on exactly LATENCY cycles later.
// The counter runs on past the carrier's end, which is harmless: the stage drains its
// delay line in the first half of the next frame, and nothing later is marked valid.
module chan_ifft_control #(
  parameter int POSITION_BITS = 8,
  parameter int LATENCY = 2,
  localparam int DUE_BITS = $clog2(LATENCY),
  localparam int DEPTH = (LATENCY + 14) / 16,
  localparam int INDEX_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic [DUE_BITS-1:0]      now,
  input  logic                     start,
  input  logic [2:0]               start_size,
  output logic [POSITION_BITS-1:0] position,
  output logic [2:0]               size,
  output logic                     next_start,
  output logic [2:0]               next_size
);

  // position counter
  always_ff @(posedge clk) begin
    if (rst) begin
      position <= '0;
      size <= '0;
    end else if (start) begin
      position <= '0;
      size <= start_size;
    end else begin
      position <= position + 1'b1;
    end
  end

  // start queue
  // An entry lives LATENCY - 1 cycles and carriers start at least 16 cycles apart,
  // so at most (LATENCY - 1) / 16 rounded up are held at once. A push and a pop in
  // one cycle may meet on a full queue's entry, and the push then wins.
  logic [DUE_BITS-1:0]   due [2**INDEX_BITS];
  logic [2:0]            queued_size [2**INDEX_BITS];
  logic [2**INDEX_BITS-1:0] queued;
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic                  leave;

  assign leave = queued[read_index] && due[read_index] == now;

  always_ff @(posedge clk) begin
    if (rst) begin
      queued <= '0;
      write_index <= '0;
      read_index <= '0;
      next_start <= 1'b0;
    end else begin
      next_start <= leave;
      if (leave) begin
        queued[read_index] <= 1'b0;
        read_index <= (read_index == INDEX_BITS'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
      if (start) begin
        queued[write_index] <= 1'b1;
        write_index <= (write_index == INDEX_BITS'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      due[write_index] <= now + DUE_BITS'(LATENCY - 1);
      queued_size[write_index] <= start_size;
    end
    if (leave) begin
      next_size <= queued_size[read_index];
    end
  end

endmodule
