// Staysail-CHAN channelizer, top level
module chan #(
  parameter int IFFT_MAX_POINTS = 256
) (
  input  logic        clk_core,
  input  logic        div_sync,
  input  logic        clk_cfg,
  input  logic        rst_n,
  input  logic        rst_cfg_n,

  input  logic [15:0] west_i,
  input  logic [15:0] west_q,
  input  logic        west_valid,
  input  logic        west_block,

  output logic [15:0] east_i0,
  output logic [15:0] east_q0,
  output logic [15:0] east_i1,
  output logic [15:0] east_q1,
  output logic [2:0]  east_tag,
  output logic [1:0]  east_valid,
  output logic        east_block,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // The chains are stitched after placement and rewire scan_in and scan_out.
  assign scan_out = 16'd0;

  // Clocks and resets
  logic clk_core_root;
  logic clk_div2;
  logic clk_div4;
  logic clk_cfg_root;
  logic rst_core;
  logic rst_div2;
  logic rst_div4;
  logic rst_cfg;
  logic phase_error;

  chan_clocks u_clocks (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .rst_n         (rst_n),
    .rst_cfg_n     (rst_cfg_n),
    .div_sync      (div_sync),
    .clk_core_root (clk_core_root),
    .clk_div2      (clk_div2),
    .clk_div4      (clk_div4),
    .clk_cfg_root  (clk_cfg_root),
    .rst_core      (rst_core),
    .rst_div2      (rst_div2),
    .rst_div4      (rst_div4),
    .rst_cfg       (rst_cfg),
    .phase_error   (phase_error)
  );

  // Register port
  logic         wt_req;
  logic         wt_we;
  logic [8:0]   wt_addr;
  logic [31:0]  wt_wdata;
  logic         wt_done;
  logic [31:0]  wt_rdata;
  logic [7:0]   desc_enable;
  logic [7:0]   desc_loop_enable;
  logic [23:0]  desc_size;
  logic [79:0]  desc_center;
  logic [47:0]  desc_start;
  logic [4:0]   loop_kp;
  logic [4:0]   loop_ki;
  logic [23:0]  lock_level;
  logic [7:0]   lock_blocks;
  logic         align_error;
  logic         mismatch_event;
  logic         lost_event;
  logic         pass_start;
  logic [383:0] slope;
  logic [31:0]  slope_window;
  logic [191:0] tau;
  logic [127:0] slip_count;
  logic [7:0]   lock;
  logic [191:0] block_error;

  chan_regs u_regs (
    .clk_cfg          (clk_cfg_root),
    .rst_cfg          (rst_cfg),
    .clk_core         (clk_core_root),
    .rst_core         (rst_core),
    .scan_en          (scan_en),
    .cfg_req          (cfg_req),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .wt_req           (wt_req),
    .wt_we            (wt_we),
    .wt_addr          (wt_addr),
    .wt_wdata         (wt_wdata),
    .wt_done          (wt_done),
    .wt_rdata         (wt_rdata),
    .desc_enable      (desc_enable),
    .desc_loop_enable (desc_loop_enable),
    .desc_size        (desc_size),
    .desc_center      (desc_center),
    .desc_start       (desc_start),
    .loop_kp          (loop_kp),
    .loop_ki          (loop_ki),
    .lock_level       (lock_level),
    .lock_blocks      (lock_blocks),
    .align_error      (align_error),
    .phase_error      (phase_error),
    .mismatch_event   (mismatch_event),
    .lost_event       (lost_event),
    .pass_start       (pass_start),
    .tau              (tau),
    .slip_count       (slip_count),
    .lock             (lock),
    .block_error      (block_error)
  );

  // Input stage and overlap buffer
  logic        in_valid;
  logic [31:0] in_data;
  logic        in_first;

  chan_input u_input (
    .clk_div2    (clk_div2),
    .rst_div2    (rst_div2),
    .clk_core    (clk_core_root),
    .rst_core    (rst_core),
    .west_i      (west_i),
    .west_q      (west_q),
    .west_valid  (west_valid),
    .west_block  (west_block),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_first    (in_first),
    .align_error (align_error)
  );

  // Forward FFT
  logic        fft_valid;
  logic [31:0] fft_data;
  logic        fft_first;
  logic [9:0]  fft_index;
  logic        fft_parity;

  chan_fft u_fft (
    .clk        (clk_core_root),
    .rst        (rst_core),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_first   (in_first),
    .fft_valid  (fft_valid),
    .fft_data   (fft_data),
    .fft_first  (fft_first),
    .fft_index  (fft_index),
    .fft_parity (fft_parity)
  );

  // Spectrum banks
  logic         spectrum_done;
  logic         spectrum_parity;
  logic         rd_enable;
  logic         rd_bank;
  logic [7:0]   rd_word;
  logic [127:0] rd_data;

  chan_spectrum u_spectrum (
    .clk             (clk_core_root),
    .rst             (rst_core),
    .test_enable     (scan_en),
    .fft_valid       (fft_valid),
    .fft_data        (fft_data),
    .fft_first       (fft_first),
    .fft_index       (fft_index),
    .fft_parity      (fft_parity),
    .spectrum_done   (spectrum_done),
    .spectrum_parity (spectrum_parity),
    .rd_enable       (rd_enable),
    .rd_bank         (rd_bank),
    .rd_word         (rd_word),
    .rd_data         (rd_data)
  );

  // Weighting, phase ramp and rotator
  logic        rot_valid;
  logic [31:0] rot_data;
  logic [2:0]  rot_carrier;
  logic [2:0]  rot_size;
  logic [5:0]  rot_start;
  logic        rot_parity;
  logic        rot_loop_enable;
  logic        rot_first;
  logic        rot_last;
  logic        rot_extra;
  logic        rot_fewer;

  chan_weight #(
    .IFFT_MAX_POINTS (IFFT_MAX_POINTS)
  ) u_weight (
    .clk              (clk_core_root),
    .rst              (rst_core),
    .spectrum_done    (spectrum_done),
    .spectrum_parity  (spectrum_parity),
    .rd_enable        (rd_enable),
    .rd_bank          (rd_bank),
    .rd_word          (rd_word),
    .rd_data          (rd_data),
    .desc_enable      (desc_enable),
    .desc_loop_enable (desc_loop_enable),
    .desc_size        (desc_size),
    .desc_center      (desc_center),
    .desc_start       (desc_start),
    .wt_req           (wt_req),
    .wt_we            (wt_we),
    .wt_addr          (wt_addr),
    .wt_wdata         (wt_wdata),
    .wt_done          (wt_done),
    .wt_rdata         (wt_rdata),
    .slope            (slope),
    .slope_window     (slope_window),
    .pass_start       (pass_start),
    .mismatch_event   (mismatch_event),
    .lost_event       (lost_event),
    .rot_valid        (rot_valid),
    .rot_data         (rot_data),
    .rot_carrier      (rot_carrier),
    .rot_size         (rot_size),
    .rot_start        (rot_start),
    .rot_parity       (rot_parity),
    .rot_loop_enable  (rot_loop_enable),
    .rot_first        (rot_first),
    .rot_last         (rot_last),
    .rot_extra        (rot_extra),
    .rot_fewer        (rot_fewer)
  );

  // Subband IFFT
  logic        ifft_valid;
  logic [31:0] ifft_data;
  logic [2:0]  ifft_carrier;
  logic [2:0]  ifft_size;
  logic [5:0]  ifft_start;
  logic        ifft_parity;
  logic        ifft_loop_enable;
  logic        ifft_first;
  logic        ifft_last;
  logic        ifft_extra;
  logic        ifft_fewer;

  chan_ifft #(
    .IFFT_MAX_POINTS (IFFT_MAX_POINTS)
  ) u_ifft (
    .clk              (clk_core_root),
    .rst              (rst_core),
    .rot_valid        (rot_valid),
    .rot_data         (rot_data),
    .rot_carrier      (rot_carrier),
    .rot_size         (rot_size),
    .rot_start        (rot_start),
    .rot_parity       (rot_parity),
    .rot_loop_enable  (rot_loop_enable),
    .rot_first        (rot_first),
    .rot_last         (rot_last),
    .rot_extra        (rot_extra),
    .rot_fewer        (rot_fewer),
    .ifft_valid       (ifft_valid),
    .ifft_data        (ifft_data),
    .ifft_carrier     (ifft_carrier),
    .ifft_size        (ifft_size),
    .ifft_start       (ifft_start),
    .ifft_parity      (ifft_parity),
    .ifft_loop_enable (ifft_loop_enable),
    .ifft_first       (ifft_first),
    .ifft_last        (ifft_last),
    .ifft_extra       (ifft_extra),
    .ifft_fewer       (ifft_fewer)
  );

  // Output reorder
  logic        beat_valid;
  logic [63:0] beat_data;
  logic [2:0]  beat_carrier;
  logic [2:0]  beat_size;
  logic        beat_parity;
  logic        beat_loop_enable;
  logic        beat_first;
  logic        beat_last;

  chan_reorder #(
    .IFFT_MAX_POINTS (IFFT_MAX_POINTS)
  ) u_reorder (
    .clk_core         (clk_core_root),
    .rst_core         (rst_core),
    .ifft_valid       (ifft_valid),
    .ifft_data        (ifft_data),
    .ifft_carrier     (ifft_carrier),
    .ifft_size        (ifft_size),
    .ifft_start       (ifft_start),
    .ifft_parity      (ifft_parity),
    .ifft_loop_enable (ifft_loop_enable),
    .ifft_first       (ifft_first),
    .ifft_last        (ifft_last),
    .ifft_extra       (ifft_extra),
    .ifft_fewer       (ifft_fewer),
    .clk_div4         (clk_div4),
    .rst_div4         (rst_div4),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_carrier     (beat_carrier),
    .beat_size        (beat_size),
    .beat_parity      (beat_parity),
    .beat_loop_enable (beat_loop_enable),
    .beat_first       (beat_first),
    .beat_last        (beat_last)
  );

  // Timing loop
  chan_timing u_timing (
    .clk              (clk_div4),
    .rst              (rst_div4),
    .test_enable      (scan_en),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_carrier     (beat_carrier),
    .beat_size        (beat_size),
    .beat_parity      (beat_parity),
    .beat_loop_enable (beat_loop_enable),
    .beat_first       (beat_first),
    .beat_last        (beat_last),
    .loop_kp          (loop_kp),
    .loop_ki          (loop_ki),
    .lock_level       (lock_level),
    .lock_blocks      (lock_blocks),
    .slope            (slope),
    .slope_window     (slope_window),
    .tau              (tau),
    .slip_count       (slip_count),
    .lock             (lock),
    .block_error      (block_error)
  );

  // East port
  chan_packer u_packer (
    .clk          (clk_div4),
    .rst          (rst_div4),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_carrier (beat_carrier),
    .beat_first   (beat_first),
    .east_i0      (east_i0),
    .east_q0      (east_q0),
    .east_i1      (east_i1),
    .east_q1      (east_q1),
    .east_tag     (east_tag),
    .east_valid   (east_valid),
    .east_block   (east_block)
  );

endmodule
