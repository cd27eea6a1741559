// Delay line of DELAY cycles in a two-port register file, two samples to a word.
// A cycle counter pairs the samples: the word is written on one phase and read on the other,
// so the memory never sees a read and a write in one cycle. The read address runs a fixed
// number of words behind the write address, chosen so that the input register, the two read
// cycles and the output register add up to exactly DELAY. WORDS must be at least DELAY/2 - 2.
module chan_delay_line #(
  parameter int DELAY = 256,
  parameter int WORDS = 128
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic [31:0]              data_in,
  output logic [31:0]              data_out,
  output logic                     write_enable,
  output logic [$clog2(WORDS)-1:0] write_address,
  output logic [63:0]              write_data,
  output logic                     read_enable,
  output logic [$clog2(WORDS)-1:0] read_address,
  input  logic [63:0]              read_data
);

  localparam int ADDRESS_BITS = $clog2(WORDS);
  localparam int READ_LEAD = 2 - DELAY / 2;
  localparam logic [ADDRESS_BITS-1:0] READ_OFFSET = ADDRESS_BITS'(((READ_LEAD % WORDS) + WORDS) % WORDS);

  logic [ADDRESS_BITS:0]   count;
  logic                    phase;
  logic [ADDRESS_BITS-1:0] word;
  logic [31:0]             sample;
  logic [31:0]             first_sample;
  logic [31:0]             second_sample;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end
    else begin
      count <= count + 1'b1;
    end
  end

  assign phase = count[0];
  assign word = count[ADDRESS_BITS:1];

  // pack
  always_ff @(posedge clk) begin
    sample <= data_in;
  end

  always_ff @(posedge clk) begin
    if (!phase) begin
      first_sample <= sample;
    end
  end

  assign write_enable = phase;
  assign write_address = word;
  assign write_data = {sample, first_sample};

  // read and unpack, low half first
  assign read_enable = !phase;
  assign read_address = word + READ_OFFSET;

  always_ff @(posedge clk) begin
    if (!phase) begin
      second_sample <= read_data[63:32];
    end
  end

  always_ff @(posedge clk) begin
    data_out <= phase ? second_sample : read_data[31:0];
  end

endmodule
