// Spectrum ping-pong banks between the FFT and the weighting pass.
// Output position j of the FFT holds bin bitrev10(j), so the four bins of one bank word
// (k, k+256, k+512, k+768) leave in four consecutive cycles. They are gathered in four
// clock-gated lane registers and written as one word in the cycle after the fourth, to the
// bank of the block's parity. The weighting pass reads the other bank through the read port.
module chan_spectrum (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         fft_valid,
  input  logic [31:0]  fft_data,
  input  logic         fft_first,
  input  logic [9:0]   fft_index,
  input  logic         fft_parity,
  output logic         spectrum_done,
  output logic         spectrum_parity,
  input  logic         rd_enable,
  input  logic         rd_bank,
  input  logic [7:0]   rd_word,
  output logic [127:0] rd_data
);

  logic [1:0]   lane;
  logic [3:0]   lane_clock;
  logic [31:0]  lanes [4];
  logic         block_bank;
  logic         bank;
  logic         write_pending;
  logic         write_last;
  logic         write_bank;
  logic [7:0]   write_word;
  logic [127:0] write_data;

  logic [1:0]   bank_select;
  logic [1:0]   bank_write;
  logic [7:0]   bank_address [2];
  logic [127:0] bank_data [2];
  logic         read_bank_delayed;
  logic         read_bank_data;

  // gather
  assign lane = {fft_index[0], fft_index[1]};

  for (genvar lane_index = 0; lane_index < 4; lane_index++) begin : g_lane
    chan_clock_gate u_gate (
      .clk(clk),
      .enable(fft_valid && lane == lane_index),
      .test_enable(test_enable),
      .gclk(lane_clock[lane_index])
    );

    logic [31:0] value;

    always_ff @(posedge lane_clock[lane_index]) begin
      value <= fft_data;
    end

    assign lanes[lane_index] = value;
  end

  assign write_data = {lanes[3], lanes[2], lanes[1], lanes[0]};

  // bank of the block, taken with its first bin
  assign bank = (fft_valid && fft_first) ? fft_parity : block_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      block_bank <= 1'b0;
      write_pending <= 1'b0;
      write_last <= 1'b0;
      spectrum_done <= 1'b0;
      spectrum_parity <= 1'b0;
    end
    else begin
      block_bank <= bank;
      write_pending <= fft_valid && fft_index[1:0] == 2'b11;
      write_last <= fft_index == 10'd1023;
      spectrum_done <= write_pending && write_last;
      if (write_pending && write_last) begin
        spectrum_parity <= write_bank;
      end
    end
  end

  // word address bitrev8(j >> 2)
  always_ff @(posedge clk) begin
    write_bank <= bank;
    write_word <= {fft_index[2], fft_index[3], fft_index[4], fft_index[5],
                   fft_index[6], fft_index[7], fft_index[8], fft_index[9]};
  end

  // banks, written by the gather and read by the weighting pass
  for (genvar bank_index = 0; bank_index < 2; bank_index++) begin : g_bank
    assign bank_write[bank_index] = write_pending && write_bank == bank_index;
    assign bank_select[bank_index] = bank_write[bank_index] || (rd_enable && rd_bank == bank_index);
    assign bank_address[bank_index] = bank_write[bank_index] ? write_word : rd_word;
  end

  chan_sram_1rw #(
    .WORDS(256),
    .BITS(128)
  ) u_bank0 (
    .clk(clk),
    .ce(bank_select[0]),
    .we(bank_write[0]),
    .addr(bank_address[0]),
    .wdata(write_data),
    .rdata(bank_data[0])
  );

  chan_sram_1rw #(
    .WORDS(256),
    .BITS(128)
  ) u_bank1 (
    .clk(clk),
    .ce(bank_select[1]),
    .we(bank_write[1]),
    .addr(bank_address[1]),
    .wdata(write_data),
    .rdata(bank_data[1])
  );

  // read data two cycles after the request
  always_ff @(posedge clk) begin
    read_bank_delayed <= rd_bank;
    read_bank_data <= read_bank_delayed;
  end

  assign rd_data = read_bank_data ? bank_data[1] : bank_data[0];

  // the weighting pass reads only the bank that the FFT is not writing
  always_ff @(posedge clk) begin
    if (!rst && write_pending && rd_enable) begin
      assert (rd_bank != write_bank);
    end
  end

endmodule
