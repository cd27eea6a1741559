// Gardner timing detector and loop filter, shared by the eight carriers.
// Every beat gives one error term from its mid sample and the change of the on-time
// sample since the carrier's previous beat, and the terms are summed over the block.
// After the carrier's last beat the loop filter updates its delay, slip count, lock,
// window count and the slope of the block's parity, in registers behind the
// carrier's clock gates.
module chan_timing (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  input  logic         beat_valid,
  input  logic [63:0]  beat_data,
  input  logic [2:0]   beat_carrier,
  input  logic [2:0]   beat_size,
  input  logic         beat_parity,
  input  logic         beat_loop_enable,
  input  logic         beat_first,
  input  logic         beat_last,

  input  logic [4:0]   loop_kp,
  input  logic [4:0]   loop_ki,
  input  logic [23:0]  lock_level,
  input  logic [7:0]   lock_blocks,

  output logic [383:0] slope,
  output logic [31:0]  slope_window,
  output logic [191:0] tau,
  output logic [127:0] slip_count,
  output logic [7:0]   lock,
  output logic [191:0] block_error
);

  // previous on-time sample
  // Within a block the previous beat of the stream is the carrier's own, since a
  // carrier's beats are consecutive. The first beat of a block takes the sample that
  // the carrier left at the end of its previous block.
  logic [31:0] held_on [8];
  logic [31:0] last_on;
  logic [31:0] previous;

  assign previous = beat_first ? held_on[beat_carrier] : last_on;

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      last_on <= beat_data[63:32];
    end
  end

  // Gardner error
  logic signed [15:0] mid_i;
  logic signed [15:0] mid_q;
  logic signed [16:0] change_i;
  logic signed [16:0] change_q;

  assign mid_i = beat_data[15:0];
  assign mid_q = beat_data[31:16];
  assign change_i = 17'(signed'(beat_data[47:32])) - 17'(signed'(previous[15:0]));
  assign change_q = 17'(signed'(beat_data[63:48])) - 17'(signed'(previous[31:16]));

  logic               error_valid;
  logic signed [33:0] error_value;
  logic               error_first;
  logic               error_last;
  logic [2:0]         error_carrier;
  logic [2:0]         error_size;
  logic               error_parity;
  logic               error_loop_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= beat_valid;
    end
  end

  // loop settings
  // They are clk_core registers, taken here with the carrier's last beat. The
  // capture keeps the crossing to a plain register path.
  logic [4:0]  kp;
  logic [4:0]  ki;
  logic [23:0] level;
  logic [7:0]  blocks;

  always_ff @(posedge clk) begin
    if (beat_valid && beat_last) begin
      kp <= loop_kp;
      ki <= loop_ki;
      level <= lock_level;
      blocks <= lock_blocks;
    end
  end

  always_ff @(posedge clk) begin
    error_value <= 34'(mid_i * change_i) + 34'(mid_q * change_q);
    error_first <= beat_first;
    error_last <= beat_last;
    error_carrier <= beat_carrier;
    error_size <= beat_size;
    error_parity <= beat_parity;
    error_loop_enable <= beat_loop_enable;
  end

  // block sum
  // Only bits 16 to 39 of the sum are kept, so a 40-bit sum that wraps is exact.
  logic signed [39:0] sum;
  logic signed [39:0] total;

  assign total = (error_first ? 40'sd0 : sum) + 40'(error_value);

  always_ff @(posedge clk) begin
    if (error_valid) begin
      sum <= total;
    end
  end

  logic               update_valid;
  logic signed [23:0] update_error;
  logic [2:0]         update_carrier;
  logic [2:0]         update_size;
  logic               update_parity;
  logic               update_loop_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= error_valid && error_last;
    end
  end

  always_ff @(posedge clk) begin
    if (error_valid && error_last) begin
      update_error <= total[39:16];
      update_carrier <= error_carrier;
      update_size <= error_size;
      update_parity <= error_parity;
      update_loop_enable <= error_loop_enable;
    end
  end

  // carrier state of the update
  logic signed [23:0] tau_state [8];
  logic signed [23:0] integral_state [8];
  logic [15:0]        slip_state [8];
  logic [7:0]         run_state [8];
  logic [3:0]         age_state [8];
  logic               direction_state [8];
  logic               wrapped_state [8];
  logic [1:0]         window_state [8];

  logic signed [23:0] old_tau;
  logic signed [23:0] old_integral;
  logic [15:0]        old_slip;
  logic [7:0]         old_run;
  logic [3:0]         old_age;
  logic               old_direction;
  logic               old_wrapped;
  logic [1:0]         old_window;

  assign old_tau = tau_state[update_carrier];
  assign old_integral = integral_state[update_carrier];
  assign old_slip = slip_state[update_carrier];
  assign old_run = run_state[update_carrier];
  assign old_age = age_state[update_carrier];
  assign old_direction = direction_state[update_carrier];
  assign old_wrapped = wrapped_state[update_carrier];
  assign old_window = window_state[update_carrier];

  // loop filter
  logic signed [23:0] integral_step;
  logic signed [23:0] proportional_step;
  logic signed [23:0] new_integral;
  logic signed [25:0] delay_sum;
  logic signed [23:0] new_tau;

  assign integral_step = update_error >>> ki;
  assign proportional_step = update_error >>> kp;
  assign new_integral = old_integral + integral_step;
  assign delay_sum = 26'(old_tau) + 26'(proportional_step) + 26'(new_integral);
  assign new_tau = delay_sum[23:0];

  // symbol slips
  // A wrap that undoes the carrier's previous wrap within eight of its blocks
  // cancels it. The age counts the carrier's loop updates since its last wrap.
  logic       wrap_up;
  logic       wrap_down;
  logic       wrap;
  logic [3:0] age_now;
  logic       cancel;
  logic [15:0] new_slip;
  logic [3:0]  new_age;
  logic        new_direction;

  assign wrap_up = delay_sum >= 26'sd8388608;
  assign wrap_down = delay_sum < -26'sd8388608;
  assign wrap = wrap_up | wrap_down;
  assign age_now = (old_age == 4'd15) ? old_age : old_age + 4'd1;
  assign cancel = wrap && old_wrapped && old_direction != wrap_up && age_now <= 4'd8;
  assign new_slip = !wrap ? old_slip : cancel ? old_slip - 16'd1 : old_slip + 16'd1;
  assign new_age = wrap ? 4'd0 : age_now;
  assign new_direction = wrap ? wrap_up : old_direction;

  // window count
  // Counts wraps up less wraps down, modulo 4. The weighting pass compares the
  // count stored with each slope against the one it last used, and adds or
  // drops a beat where they differ.
  logic [1:0] new_window;

  assign new_window = wrap_up ? old_window + 2'd1 : wrap_down ? old_window - 2'd1 : old_window;

  // lock
  logic [23:0] magnitude;
  logic [7:0]  new_run;
  logic        new_lock;

  assign magnitude = update_error[23] ? -update_error : update_error;
  assign new_run = (magnitude >= level) ? 8'd0 : (old_run == 8'd255) ? old_run : old_run + 8'd1;
  assign new_lock = new_run >= blocks;

  // slope and window count of the block's parity
  // Written after every block, from the held delay when the loop is off, so two
  // blocks later both parities agree and no beat is added or dropped.
  logic signed [23:0] slope_tau;
  logic [1:0]         kept_window;
  logic signed [25:0] twice_delay;
  logic [23:0]        new_slope;

  assign slope_tau = update_loop_enable ? new_tau : old_tau;
  assign kept_window = update_loop_enable ? new_window : old_window;
  assign twice_delay = -(26'(slope_tau) <<< 1);
  assign new_slope = 24'(twice_delay >>> (int'(update_size) + 4));

  // per-carrier registers
  for (genvar carrier = 0; carrier < 8; carrier++) begin : g_carrier
    logic select;
    logic loop_clock;
    logic error_clock;
    logic sample_clock;

    assign select = update_valid && update_carrier == 3'(carrier);

    chan_clock_gate u_loop_gate (
      .clk(clk),
      .enable(rst || (select && update_loop_enable)),
      .test_enable(test_enable),
      .gclk(loop_clock)
    );

    chan_clock_gate u_error_gate (
      .clk(clk),
      .enable(rst || select),
      .test_enable(test_enable),
      .gclk(error_clock)
    );

    chan_clock_gate u_sample_gate (
      .clk(clk),
      .enable(rst || (beat_valid && beat_last && beat_carrier == 3'(carrier))),
      .test_enable(test_enable),
      .gclk(sample_clock)
    );

    logic signed [23:0] tau_register;
    logic signed [23:0] integral_register;
    logic [15:0]        slip_register;
    logic [7:0]         run_register;
    logic [3:0]         age_register;
    logic               direction_register;
    logic               wrapped_register;
    logic [1:0]         window_register;
    logic               lock_register;
    logic [23:0]        error_register;
    logic [31:0]        on_register;

    always_ff @(posedge loop_clock) begin
      if (rst) begin
        tau_register <= '0;
        integral_register <= '0;
        slip_register <= '0;
        run_register <= '0;
        age_register <= '0;
        direction_register <= 1'b0;
        wrapped_register <= 1'b0;
        window_register <= '0;
        lock_register <= 1'b0;
      end else begin
        tau_register <= new_tau;
        integral_register <= new_integral;
        slip_register <= new_slip;
        run_register <= new_run;
        age_register <= new_age;
        direction_register <= new_direction;
        wrapped_register <= (old_wrapped | wrap) & ~cancel;
        window_register <= new_window;
        lock_register <= new_lock;
      end
    end

    always_ff @(posedge error_clock) begin
      if (rst) begin
        error_register <= '0;
      end else begin
        error_register <= update_error;
      end
    end

    always_ff @(posedge sample_clock) begin
      if (rst) begin
        on_register <= '0;
      end else begin
        on_register <= beat_data[63:32];
      end
    end

    assign tau_state[carrier] = tau_register;
    assign integral_state[carrier] = integral_register;
    assign slip_state[carrier] = slip_register;
    assign run_state[carrier] = run_register;
    assign age_state[carrier] = age_register;
    assign direction_state[carrier] = direction_register;
    assign wrapped_state[carrier] = wrapped_register;
    assign window_state[carrier] = window_register;
    assign held_on[carrier] = on_register;

    assign tau[24*carrier +: 24] = tau_register;
    assign slip_count[16*carrier +: 16] = slip_register;
    assign lock[carrier] = lock_register;
    assign block_error[24*carrier +: 24] = error_register;

    // slopes by parity
    for (genvar parity = 0; parity < 2; parity++) begin : g_parity
      logic        slope_clock;
      logic [23:0] slope_register;
      logic [1:0]  slope_window_register;

      chan_clock_gate u_slope_gate (
        .clk(clk),
        .enable(rst || (select && update_parity == 1'(parity))),
        .test_enable(test_enable),
        .gclk(slope_clock)
      );

      always_ff @(posedge slope_clock) begin
        if (rst) begin
          slope_register <= '0;
          slope_window_register <= '0;
        end else begin
          slope_register <= new_slope;
          slope_window_register <= kept_window;
        end
      end

      assign slope[24*(2*carrier+parity) +: 24] = slope_register;
      assign slope_window[2*(2*carrier+parity) +: 2] = slope_window_register;
    end
  end

endmodule
