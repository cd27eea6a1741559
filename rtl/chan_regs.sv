// Register port and register file.
// The clk_cfg side holds the request and raises a level towards clk_core, which
// performs the access once and answers with a level of its own; both levels pass
// two-flop synchronizers and return to zero before the next access. Weight table
// accesses are handed to the weighting unit. The clk_core side of the handshake
// survives a datapath reset, so an access that has begun there is answered
// exactly once.
module chan_regs (
  input  logic         clk_cfg,
  input  logic         rst_cfg,
  input  logic         clk_core,
  input  logic         rst_core,
  input  logic         scan_en,

  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [9:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  output logic         wt_req,
  output logic         wt_we,
  output logic [8:0]   wt_addr,
  output logic [31:0]  wt_wdata,
  input  logic         wt_done,
  input  logic [31:0]  wt_rdata,

  output logic [7:0]   desc_enable,
  output logic [7:0]   desc_loop_enable,
  output logic [23:0]  desc_size,
  output logic [79:0]  desc_center,
  output logic [47:0]  desc_start,
  output logic [4:0]   loop_kp,
  output logic [4:0]   loop_ki,
  output logic [23:0]  lock_level,
  output logic [7:0]   lock_blocks,

  input  logic         align_error,
  input  logic         phase_error,
  input  logic         mismatch_event,
  input  logic         lost_event,
  input  logic         pass_start,
  input  logic [191:0] tau,
  input  logic [127:0] slip_count,
  input  logic [7:0]   lock,
  input  logic [191:0] block_error
);

  // Port registers
  logic        cfg_req_pin;
  logic        cfg_we_pin;
  logic [9:0]  cfg_addr_pin;
  logic [31:0] cfg_wdata_pin;

  always_ff @(posedge clk_cfg) begin
    cfg_req_pin <= cfg_req;
    cfg_we_pin <= cfg_we;
    cfg_addr_pin <= cfg_addr;
    cfg_wdata_pin <= cfg_wdata;
  end

  // Request side in clk_cfg
  logic        request;
  logic        done_cfg;
  logic        request_start;
  logic        held_we;
  logic [9:0]  held_addr;
  logic [31:0] held_wdata;
  logic [31:0] core_rdata;

  assign request_start = ~rst_cfg & cfg_req_pin & ~request & ~cfg_ack & ~done_cfg;

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      request <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      if (request_start) begin
        request <= 1'b1;
      end else if (request & done_cfg) begin
        request <= 1'b0;
      end
      if (request & done_cfg) begin
        cfg_ack <= 1'b1;
        cfg_rdata <= core_rdata;
      end else if (cfg_ack & ~cfg_req_pin & ~done_cfg) begin
        cfg_ack <= 1'b0;
        cfg_rdata <= 32'd0;
      end
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (request_start) begin
      held_we <= cfg_we_pin;
      held_addr <= cfg_addr_pin;
      held_wdata <= cfg_wdata_pin;
    end
  end

  // Handshake synchronizers
  logic request_core;
  logic done;

  chan_sync u_request_sync (
    .clk (clk_core),
    .d   (request),
    .q   (request_core)
  );

  chan_sync u_done_sync (
    .clk (clk_cfg),
    .d   (done),
    .q   (done_cfg)
  );

  // Access side in clk_core
  logic        access_begin;
  logic        pending;
  logic        waiting;
  logic        retry;
  logic        weight_access;
  logic        in_flight;
  logic        finish;
  logic        access_we;
  logic [9:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] read_value;

  assign access_begin = request_core & ~pending & ~waiting & ~done & ~rst_core;
  assign weight_access = ~access_addr[9];
  assign in_flight = (pending & weight_access) | waiting;
  assign finish = (pending & ~weight_access) | (in_flight & wt_done);

  always_ff @(posedge clk_core) begin
    if (access_begin) begin
      access_we <= held_we;
      access_addr <= held_addr;
      access_wdata <= held_wdata;
    end
  end

  // A datapath reset clears the handshake only while no request is up. With a
  // request up, an access in progress is finished and answered instead, and
  // done stays high until the request falls, so nothing is lost or repeated.
  // The reset also clears the weighting unit's port, so a weight access that
  // it catches before wt_done is issued again once the reset is over.
  always_ff @(posedge clk_core) begin
    if (rst_core & ~request_core) begin
      pending <= 1'b0;
      waiting <= 1'b0;
      retry <= 1'b0;
      done <= 1'b0;
    end else begin
      pending <= access_begin;
      waiting <= in_flight & ~finish;
      retry <= in_flight & ~finish & rst_core;
      if (finish) begin
        done <= 1'b1;
      end else if (~request_core) begin
        done <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (finish) begin
      if (access_we) begin
        core_rdata <= 32'd0;
      end else if (weight_access) begin
        core_rdata <= wt_done ? wt_rdata : 32'd0;
      end else begin
        core_rdata <= read_value;
      end
    end
  end

  // Weight table access
  assign wt_req = (pending | retry) & weight_access & ~rst_core;
  assign wt_we = access_we;
  assign wt_addr = access_addr[8:0];
  assign wt_wdata = access_wdata;

  // Register writes
  logic local_write;
  logic file_write;
  logic status_write;
  logic mismatch_write;
  logic lost_write;

  assign local_write = pending & ~weight_access & access_we & ~rst_core;
  assign file_write = local_write
                    & ((access_addr[9:5] == 5'b10000 && access_addr[1:0] == 2'd0)
                    || access_addr == 10'h220
                    || access_addr == 10'h221
                    || access_addr == 10'h222);
  assign status_write = local_write & (access_addr == 10'h230);
  assign mismatch_write = local_write & (access_addr == 10'h231);
  assign lost_write = local_write & (access_addr == 10'h233);

  // Register file, clocked only for a write or a reset
  logic file_clk;

  chan_clock_gate u_file_gate (
    .clk         (clk_core),
    .enable      (file_write | rst_core),
    .test_enable (scan_en),
    .gclk        (file_clk)
  );

  always_ff @(posedge file_clk) begin
    if (rst_core) begin
      desc_enable <= 8'd0;
      desc_loop_enable <= 8'd0;
      desc_size <= 24'd0;
      desc_center <= 80'd0;
      desc_start <= 48'd0;
      loop_kp <= 5'd0;
      loop_ki <= 5'd0;
      lock_level <= 24'd0;
      lock_blocks <= 8'd0;
    end else if (file_write) begin
      for (int c = 0; c < 8; c++) begin
        if (access_addr == 10'h200 + 10'(4 * c)) begin
          desc_enable[c] <= access_wdata[0];
          desc_loop_enable[c] <= access_wdata[1];
          desc_size[3*c +: 3] <= access_wdata[6:4];
          desc_center[10*c +: 10] <= access_wdata[17:8];
          desc_start[6*c +: 6] <= access_wdata[29:24];
        end
      end
      if (access_addr == 10'h220) begin
        loop_kp <= access_wdata[4:0];
        loop_ki <= access_wdata[12:8];
      end
      if (access_addr == 10'h221) begin
        lock_level <= access_wdata[23:0];
      end
      if (access_addr == 10'h222) begin
        lock_blocks <= access_wdata[7:0];
      end
    end
  end

  // Status and counters
  logic        align_sticky;
  logic        phase_sticky;
  logic        lost_sticky;
  logic [15:0] mismatch_count;
  logic [15:0] lost_count;
  logic [15:0] pass_count;

  // A status event in the cycle of its clearing write is kept.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      align_sticky <= 1'b0;
      phase_sticky <= 1'b0;
      lost_sticky <= 1'b0;
    end else begin
      align_sticky <= align_error | (align_sticky & ~(status_write & access_wdata[0]));
      phase_sticky <= phase_error | (phase_sticky & ~(status_write & access_wdata[1]));
      lost_sticky <= lost_event | (lost_sticky & ~(status_write & access_wdata[2]));
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      mismatch_count <= 16'd0;
    end else if (mismatch_write) begin
      mismatch_count <= {15'd0, mismatch_event};
    end else if (mismatch_event && mismatch_count != 16'hffff) begin
      mismatch_count <= mismatch_count + 16'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      lost_count <= 16'd0;
    end else if (lost_write) begin
      lost_count <= {15'd0, lost_event};
    end else if (lost_event && lost_count != 16'hffff) begin
      lost_count <= lost_count + 16'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      pass_count <= 16'd0;
    end else if (pass_start) begin
      pass_count <= pass_count + 16'd1;
    end
  end

  // Read mux
  logic [2:0] carrier;

  assign carrier = access_addr[4:2];

  always_comb begin
    read_value = 32'd0;
    if (access_addr[9:5] == 5'b10000) begin
      case (access_addr[1:0])
        2'd0: begin
          read_value[0] = desc_enable[carrier];
          read_value[1] = desc_loop_enable[carrier];
          read_value[6:4] = desc_size[3*carrier +: 3];
          read_value[17:8] = desc_center[10*carrier +: 10];
          read_value[29:24] = desc_start[6*carrier +: 6];
        end
        2'd1: read_value[23:0] = tau[24*carrier +: 24];
        2'd2: begin
          read_value[15:0] = slip_count[16*carrier +: 16];
          read_value[16] = lock[carrier];
        end
        default: read_value[23:0] = block_error[24*carrier +: 24];
      endcase
    end else begin
      case (access_addr)
        10'h220: begin
          read_value[4:0] = loop_kp;
          read_value[12:8] = loop_ki;
        end
        10'h221: read_value[23:0] = lock_level;
        10'h222: read_value[7:0] = lock_blocks;
        10'h230: read_value[2:0] = {lost_sticky, phase_sticky, align_sticky};
        10'h231: read_value[15:0] = mismatch_count;
        10'h232: read_value[15:0] = pass_count;
        10'h233: read_value[15:0] = lost_count;
        default: read_value = 32'd0;
      endcase
    end
  end

  // Exactly-once handshake
  // While the request is up, an access that has begun stays in progress until
  // it is answered, and the answer stays until the request falls. Since a new
  // access needs all three flags low, it can be neither lost nor repeated.
  a_once_in_progress: assert property (@(posedge clk_core)
    (pending || waiting) && request_core |=> pending || waiting || done);

  a_once_answered: assert property (@(posedge clk_core)
    finish |=> !pending && !waiting);

  a_once_done_held: assert property (@(posedge clk_core)
    done && request_core |=> done);

  a_no_begin_in_reset: assert property (@(posedge clk_core)
    rst_core |-> !access_begin);

endmodule
