// Phase ramp of the slot stream.
// The phase of a slot with bin offset o is o times the step (slope minus a quarter
// turn) plus the half-turn term h. A single 24-bit accumulator follows the slot
// stream: it adds the step every slot and loads a precomputed value on load slots.
// The step and the load value are prepared a few stages ahead, so the loop itself is
// only the add and the load mux. The phase of a slot appears five cycles after it.
module chan_phase_ramp (
  input  logic         clk,
  input  logic         rst,
  input  logic         slot_load,
  input  logic [2:0]   slot_carrier,
  input  logic         slot_parity,
  input  logic [5:0]   slot_offset,
  input  logic         slot_half_turn,
  input  logic [383:0] slope,
  output logic [23:0]  phase
);

  // input stage
  logic       load_input;
  logic [2:0] carrier_input;
  logic       parity_input;
  logic [5:0] offset_input;
  logic       half_turn_input;

  always_ff @(posedge clk) begin
    carrier_input <= slot_carrier;
    parity_input <= slot_parity;
    offset_input <= slot_offset;
    half_turn_input <= slot_half_turn;
  end

  // slope capture
  // The slope register belongs to clk_div4 and is sampled here only on load slots.
  // Loads fall inside the carrier's own slot range, where the timing loop leaves
  // the carrier's slope untouched, so every sample of one carrier agrees.
  logic [23:0] slope_sample;
  logic [23:0] step_early;
  logic        load_product;
  logic [5:0]  offset_product;
  logic        half_turn_product;

  assign slope_sample = slope[{carrier_input, parity_input} * 24 +: 24];

  always_ff @(posedge clk) begin
    if (load_input) begin
      step_early <= {slope_sample[23:22] - 2'd1, slope_sample[21:0]};
    end
    offset_product <= offset_input;
    half_turn_product <= half_turn_input;
  end

  // load value
  // Load slots have o a multiple of 8, given here as o / 8. The product takes two
  // stages, split at bit 3 of o / 8, and only its low 21 bits reach the phase.
  logic signed [2:0]  offset_high;
  logic signed [17:0] step_part;
  logic [20:0]        product_low;
  logic signed [17:0] product_high;
  logic               half_turn_sum;
  logic [23:0]        load_value;
  logic               load_late;
  logic [20:0]        product;

  assign offset_high = offset_product[5:3];
  assign step_part = step_early[17:0];

  always_ff @(posedge clk) begin
    if (load_product) begin
      product_low <= offset_product[2:0] * step_early[20:0];
      product_high <= offset_high * step_part;
      half_turn_sum <= half_turn_product;
    end
  end

  assign product = product_low + {product_high, 3'b000};

  always_ff @(posedge clk) begin
    if (load_late) begin
      load_value <= {product[20] ^ half_turn_sum, product[19:0], 3'b000};
    end
  end

  // step for the accumulator
  // This copy changes one cycle before the load slot reaches the accumulator, so the
  // slot ahead of it still steps with the old carrier's step.
  logic [23:0] step_late;
  logic        load_accumulate;

  always_ff @(posedge clk) begin
    if (load_late) begin
      step_late <= step_early;
    end
  end

  // accumulator
  always_ff @(posedge clk) begin
    if (load_accumulate) begin
      phase <= load_value;
    end else begin
      phase <= phase + step_late;
    end
  end

  // load pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      load_input <= 1'b0;
      load_product <= 1'b0;
      load_late <= 1'b0;
      load_accumulate <= 1'b0;
    end else begin
      load_input <= slot_load;
      load_product <= load_input;
      load_late <= load_product;
      load_accumulate <= load_late;
    end
  end

endmodule
