// Weighting pass over the spectrum of one block.
// A pass starts on spectrum_done, copies the carrier descriptors to shadow registers
// and walks slots 0 to 1,023, one per cycle. Each slot is looked up in the shadow
// descriptors, its bin is read from the spectrum bank and its weight from the table,
// and the weighted sample goes through the phase ramp and the CORDIC rotator with the
// carrier's tag. At a carrier's first slot the tag also says whether a wrap of its
// delay adds or drops a beat. The register port reaches the weight table in the
// cycles the pass leaves free. Every slot leaves 17 cycles after its lookup.
module chan_weight #(
  parameter int IFFT_MAX_POINTS = 256
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         spectrum_done,
  input  logic         spectrum_parity,
  output logic         rd_enable,
  output logic         rd_bank,
  output logic [7:0]   rd_word,
  input  logic [127:0] rd_data,

  input  logic [7:0]   desc_enable,
  input  logic [7:0]   desc_loop_enable,
  input  logic [23:0]  desc_size,
  input  logic [79:0]  desc_center,
  input  logic [47:0]  desc_start,

  input  logic         wt_req,
  input  logic         wt_we,
  input  logic [8:0]   wt_addr,
  input  logic [31:0]  wt_wdata,
  output logic         wt_done,
  output logic [31:0]  wt_rdata,

  input  logic [383:0] slope,
  input  logic [31:0]  slope_window,

  output logic         pass_start,
  output logic         mismatch_event,
  output logic         lost_event,

  output logic         rot_valid,
  output logic [31:0]  rot_data,
  output logic [2:0]   rot_carrier,
  output logic [2:0]   rot_size,
  output logic [5:0]   rot_start,
  output logic         rot_parity,
  output logic         rot_loop_enable,
  output logic         rot_first,
  output logic         rot_last,
  output logic         rot_extra,
  output logic         rot_fewer
);

  localparam logic [2:0] MAX_SIZE = (IFFT_MAX_POINTS == 512) ? 3'd5 :
                                    (IFFT_MAX_POINTS == 128) ? 3'd3 : 3'd4;
  localparam int TAG_BITS = 18;

  // pass control
  logic       running;
  logic [9:0] slot_count;
  logic       lookup_active;

  assign lookup_active = spectrum_done | running;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      slot_count <= '0;
      pass_start <= 1'b0;
    end else begin
      pass_start <= spectrum_done;
      if (spectrum_done) begin
        slot_count <= 10'd1;
        running <= 1'b1;
      end else if (running) begin
        slot_count <= slot_count + 10'd1;
        running <= slot_count != 10'd1023;
      end
    end
  end

  // shadow descriptors
  // Next to the fields, the shadow keeps whether each carrier can own slots at all
  // and the group just past its range, to keep those sums out of the lookup.
  logic [7:0]  shadow_usable;
  logic [7:0]  shadow_loop_enable;
  logic [23:0] shadow_size;
  logic [79:0] shadow_center;
  logic [47:0] shadow_start;
  logic [55:0] shadow_end;
  logic        shadow_parity;
  logic [7:0]  usable;
  logic [55:0] range_end;

  always_comb begin
    logic [7:0] limit;

    for (int index = 0; index < 8; index++) begin
      limit = {2'b00, desc_start[6*index +: 6]} + (8'd1 << desc_size[3*index +: 3]);
      usable[index] = desc_enable[index] && desc_size[3*index +: 3] <= MAX_SIZE && limit <= 8'd64;
      range_end[7*index +: 7] = limit[6:0];
    end
  end

  always_ff @(posedge clk) begin
    if (spectrum_done) begin
      shadow_usable <= usable;
      shadow_loop_enable <= desc_loop_enable;
      shadow_size <= desc_size;
      shadow_center <= desc_center;
      shadow_start <= desc_start;
      shadow_end <= range_end;
      shadow_parity <= spectrum_parity;
    end
  end

  // slot lookup
  // The first slot of a pass is looked up in the cycle of spectrum_done, from the
  // live descriptors that the shadow takes at the same edge, which saves the cycle
  // that the bank's rewrite window does not have. Slot 0 can only belong to a
  // carrier that starts at 0, so that lookup is short.
  logic [5:0]  group;
  logic [7:0]  claim;
  logic [7:0]  owner;
  logic [5:0]  owner_group;
  logic [47:0] difference;

  assign group = slot_count[9:4];

  always_comb begin
    logic taken;

    for (int index = 0; index < 8; index++) begin
      difference[6*index +: 6] = group - shadow_start[6*index +: 6];
      if (spectrum_done) begin
        claim[index] = desc_enable[index] && desc_size[3*index +: 3] <= MAX_SIZE &&
                       desc_start[6*index +: 6] == 6'd0;
      end else begin
        claim[index] = shadow_usable[index] && group >= shadow_start[6*index +: 6] &&
                       {1'b0, group} < shadow_end[7*index +: 7];
      end
    end

    owner = '0;
    owner_group = '0;
    taken = 1'b0;
    for (int index = 0; index < 8; index++) begin
      if (claim[index] && !taken) begin
        owner[index] = 1'b1;
        owner_group = difference[6*index +: 6];
      end
      taken = taken | claim[index];
    end
    if (spectrum_done) begin
      owner_group = '0;
    end
  end

  logic       lookup_valid;
  logic [7:0] lookup_owner;
  logic [5:0] lookup_group;
  logic [3:0] lookup_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= lookup_active && claim != 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    lookup_owner <= owner;
    lookup_group <= owner_group;
    lookup_index <= spectrum_done ? 4'd0 : slot_count[3:0];
  end

  // bin address and tag
  logic [2:0] carrier;
  logic [2:0] size;
  logic [5:0] start;
  logic [9:0] center;
  logic       loop_enable;
  logic [9:0] position;
  logic       upper;
  logic [9:0] offset;
  logic [9:0] bin;
  logic [5:0] size_mask;
  logic       first;
  logic       last;
  logic       load;

  always_comb begin
    carrier = '0;
    size = '0;
    start = '0;
    center = '0;
    for (int index = 0; index < 8; index++) begin
      if (lookup_owner[index]) begin
        carrier = carrier | 3'(index);
        size = size | shadow_size[3*index +: 3];
        start = start | shadow_start[6*index +: 6];
        center = center | shadow_center[10*index +: 10];
      end
    end
  end

  assign loop_enable = |(lookup_owner & shadow_loop_enable);
  assign position = {lookup_group, lookup_index};
  assign size_mask = ~(6'h3f << size);

  // Offsets from N/2 on are position - N, which is the position sign-extended from
  // bit 3 + size.
  always_comb begin
    case (size)
      3'd0:    upper = position[3];
      3'd1:    upper = position[4];
      3'd2:    upper = position[5];
      3'd3:    upper = position[6];
      3'd4:    upper = position[7];
      default: upper = position[8];
    endcase
  end

  assign offset = upper ? position | ~{size_mask, 4'hf} : position;
  assign bin = center + offset;
  assign first = position == 10'd0;
  assign last = lookup_group == size_mask && lookup_index == 4'hf;

  // window adjustment
  // At a carrier's first slot the window count stored with its slope is compared
  // with the count the carrier took at its first slot of the pass before, if that
  // pass served it. An extra beat needs the guard group below the carrier idle, and
  // with groups of 16 slots the lookup of the slot just before tells. The counts
  // taken are an array: a part-select written at a variable offset came out of
  // the mutation tool's reading as a select that simulators read as 0.
  logic        previous_valid;
  logic [7:0]  served;
  logic [7:0]  served_before;
  logic        continued;
  logic [1:0]  last_window [8];
  logic [1:0]  stored_window;
  logic [1:0]  window_step;
  logic        room;
  logic        extra;
  logic        fewer;
  logic        lost;

  always_ff @(posedge clk) begin
    if (rst) begin
      previous_valid <= 1'b0;
    end else begin
      previous_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      served <= '0;
      served_before <= '0;
    end else begin
      if (spectrum_done) begin
        served_before <= served;
      end
      served <= (spectrum_done ? 8'd0 : served) | ((lookup_valid && first) ? 8'd1 << carrier : 8'd0);
    end
  end

  assign continued = served_before[carrier];
  assign stored_window = slope_window[{carrier, shadow_parity} * 2 +: 2];
  assign window_step = stored_window - last_window[carrier];
  assign room = start != 6'd0 && !previous_valid;
  assign extra = first && continued && window_step == 2'd1 && room;
  assign fewer = first && continued && window_step == 2'd3;
  assign lost = lookup_valid && first && continued && window_step == 2'd1 && !room;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int index = 0; index < 8; index++) begin
        last_window[index] <= '0;
      end
    end else if (lookup_valid && first) begin
      last_window[carrier] <= stored_window;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lost_event <= 1'b0;
    end else begin
      lost_event <= lost;
    end
  end

  // Reloading the ramp at every group start keeps it exact when a lower carrier
  // takes part of this carrier's range. A 16-point carrier also reloads at N/2.
  assign load = lookup_index == 4'd0 || (size == 3'd0 && lookup_index == 4'd8);

  logic                address_valid;
  logic [1:0]          address_lane;
  logic [1:0]          address_entry;
  logic [TAG_BITS-1:0] address_tag;
  logic                ramp_load;
  logic [2:0]          ramp_carrier;
  logic                ramp_parity;
  logic [5:0]          ramp_offset;
  logic                ramp_half_turn;

  always_ff @(posedge clk) begin
    if (rst) begin
      address_valid <= 1'b0;
      ramp_load <= 1'b0;
    end else begin
      address_valid <= lookup_valid;
      ramp_load <= lookup_valid & load;
    end
  end

  always_ff @(posedge clk) begin
    rd_bank <= shadow_parity;
    rd_word <= bin[7:0];
    address_lane <= bin[9:8];
    address_entry <= lookup_index[1:0];
    address_tag <= {carrier, size, start, shadow_parity, loop_enable, first, last, extra, fewer};
    ramp_carrier <= carrier;
    ramp_parity <= shadow_parity;
    ramp_offset <= offset[8:3];
    ramp_half_turn <= shadow_parity & center[0];
  end

  assign rd_enable = address_valid;

  // bank read latency
  logic                wait_valid;
  logic [1:0]          wait_lane;
  logic [1:0]          wait_entry;
  logic [TAG_BITS-1:0] wait_tag;
  logic                fetch_valid;
  logic [1:0]          fetch_lane;
  logic [1:0]          fetch_entry;
  logic [TAG_BITS-1:0] fetch_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_valid <= 1'b0;
      fetch_valid <= 1'b0;
    end else begin
      wait_valid <= address_valid;
      fetch_valid <= wait_valid;
    end
  end

  always_ff @(posedge clk) begin
    wait_lane <= address_lane;
    wait_entry <= address_entry;
    wait_tag <= address_tag;
    fetch_lane <= wait_lane;
    fetch_entry <= wait_entry;
    fetch_tag <= wait_tag;
  end

  // weight table port
  // The pass reads one word every fourth cycle, when its lookup is at a word's first
  // slot. Register accesses take the other cycles.
  logic        table_enable;
  logic        table_write;
  logic [7:0]  table_address;
  logic [63:0] table_write_data;
  logic [63:0] table_read_data;
  logic        pass_read;
  logic        request_pending;
  logic        request_write;
  logic [8:0]  request_address;
  logic [31:0] request_data;
  logic        request_issue;
  logic [31:0] staging_low;
  logic        table_pass_read;
  logic        table_port_read;
  logic        returning_pass;
  logic        returning_port;
  logic        table_half;
  logic        returning_half;

  assign pass_read = spectrum_done || (running && slot_count[1:0] == 2'd0);
  assign request_issue = request_pending & !pass_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_pending <= 1'b0;
    end else if (wt_req) begin
      request_pending <= 1'b1;
    end else if (request_issue) begin
      request_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (wt_req) begin
      request_write <= wt_we;
      request_address <= wt_addr;
      request_data <= wt_wdata;
    end
  end

  // Only the low half of the staging register is kept: the high half is written
  // together with the commit.
  always_ff @(posedge clk) begin
    if (rst) begin
      staging_low <= '0;
    end else if (request_issue && request_write && !request_address[0]) begin
      staging_low <= request_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      table_enable <= 1'b0;
      table_write <= 1'b0;
      table_pass_read <= 1'b0;
      table_port_read <= 1'b0;
    end else begin
      table_enable <= pass_read || (request_issue && !(request_write && !request_address[0]));
      table_write <= request_issue && request_write && request_address[0];
      table_pass_read <= pass_read;
      table_port_read <= request_issue && !request_write;
    end
  end

  always_ff @(posedge clk) begin
    if (spectrum_done) begin
      table_address <= 8'd0;
    end else if (pass_read) begin
      table_address <= slot_count[9:2];
    end else begin
      table_address <= request_address[8:1];
    end
    table_write_data <= {request_data, staging_low};
    table_half <= request_address[0];
  end

  chan_sram_1rw #(
    .WORDS(256),
    .BITS(64)
  ) u_table (
    .clk(clk),
    .ce(table_enable),
    .we(table_write),
    .addr(table_address),
    .wdata(table_write_data),
    .rdata(table_read_data)
  );

  logic read_pending_pass;
  logic read_pending_port;
  logic read_pending_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending_pass <= 1'b0;
      read_pending_port <= 1'b0;
      returning_pass <= 1'b0;
      returning_port <= 1'b0;
    end else begin
      read_pending_pass <= table_pass_read;
      read_pending_port <= table_port_read;
      returning_pass <= read_pending_pass;
      returning_port <= read_pending_port;
    end
  end

  always_ff @(posedge clk) begin
    read_pending_half <= table_half;
    returning_half <= read_pending_half;
  end

  // register port answer
  always_ff @(posedge clk) begin
    if (rst) begin
      wt_done <= 1'b0;
    end else begin
      wt_done <= returning_port || (request_issue && request_write);
    end
  end

  always_ff @(posedge clk) begin
    if (returning_port) begin
      wt_rdata <= returning_half ? table_read_data[63:32] : table_read_data[31:0];
    end
  end

  // weight word of the pass
  logic [63:0] weight_word;

  always_ff @(posedge clk) begin
    if (returning_pass) begin
      weight_word <= table_read_data;
    end
  end

  // weight check and operands
  logic [31:0] bin_sample;
  logic [15:0] weight_entry;
  logic        mismatch;

  assign bin_sample = rd_data[32*fetch_lane +: 32];
  assign weight_entry = weight_word[16*fetch_entry +: 16];
  assign mismatch = fetch_valid && weight_entry[15:13] != fetch_tag[17:15];

  logic                operand_valid;
  logic [TAG_BITS-1:0] operand_tag;
  logic signed [15:0]  operand_i;
  logic signed [15:0]  operand_q;
  logic [12:0]         operand_weight;

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      mismatch_event <= 1'b0;
    end else begin
      operand_valid <= fetch_valid;
      mismatch_event <= mismatch;
    end
  end

  always_ff @(posedge clk) begin
    operand_tag <= fetch_tag;
    operand_i <= bin_sample[15:0];
    operand_q <= bin_sample[31:16];
    operand_weight <= mismatch ? 13'd0 : weight_entry[12:0];
  end

  // weight product, split at weight bit 7
  logic signed [7:0]   weight_low;
  logic signed [6:0]   weight_high;
  logic                partial_valid;
  logic [TAG_BITS-1:0] partial_tag;
  logic signed [22:0]  partial_i_low;
  logic signed [21:0]  partial_i_high;
  logic signed [22:0]  partial_q_low;
  logic signed [21:0]  partial_q_high;

  assign weight_low = {1'b0, operand_weight[6:0]};
  assign weight_high = {1'b0, operand_weight[12:7]};

  always_ff @(posedge clk) begin
    partial_tag <= operand_tag;
    partial_i_low <= operand_i * weight_low;
    partial_i_high <= operand_i * weight_high;
    partial_q_low <= operand_q * weight_low;
    partial_q_high <= operand_q * weight_high;
  end

  logic                weighted_valid;
  logic [TAG_BITS-1:0] weighted_tag;
  logic [16:0]         weighted_i;
  logic [16:0]         weighted_q;

  always_ff @(posedge clk) begin
    weighted_tag <= partial_tag;
    weighted_i <= 17'(({partial_i_high, 7'd0} + 29'(partial_i_low)) >> 12);
    weighted_q <= 17'(({partial_q_high, 7'd0} + 29'(partial_q_low)) >> 12);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
      weighted_valid <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
      weighted_valid <= partial_valid;
    end
  end

  // phase ramp
  logic [23:0] phase;

  chan_phase_ramp u_ramp (
    .clk(clk),
    .rst(rst),
    .slot_load(ramp_load),
    .slot_carrier(ramp_carrier),
    .slot_parity(ramp_parity),
    .slot_offset(ramp_offset),
    .slot_half_turn(ramp_half_turn),
    .slope(slope),
    .phase(phase)
  );

  // rotator
  logic [TAG_BITS-1:0] rot_tag;

  chan_cordic #(
    .TAG_BITS(TAG_BITS)
  ) u_cordic (
    .clk(clk),
    .rst(rst),
    .in_valid(weighted_valid),
    .in_i(weighted_i),
    .in_q(weighted_q),
    .in_phase(phase),
    .in_tag(weighted_tag),
    .out_valid(rot_valid),
    .out_data(rot_data),
    .out_tag(rot_tag)
  );

  assign rot_carrier = rot_tag[17:15];
  assign rot_size = rot_tag[14:12];
  assign rot_start = rot_tag[11:6];
  assign rot_parity = rot_tag[5];
  assign rot_loop_enable = rot_tag[4];
  assign rot_first = rot_tag[3];
  assign rot_last = rot_tag[2];
  assign rot_extra = rot_tag[1];
  assign rot_fewer = rot_tag[0];

endmodule
