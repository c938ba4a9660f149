// Candidate lane

module kitwe_lane
  import kitwe_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     port_rst_n,

  input  logic                     push_valid,
  input  logic [REQ_W-1:0]         push_word,
  input  logic [2:0]               push_tag,
  output logic                     push_room,

  input  logic [4:0]               limit_x,
  input  logic [4:0]               limit_y,
  input  logic                     has_above,
  input  logic                     has_left,
  input  logic                     has_corner,
  input  logic                     has_right,
  input  logic                     above_slot,
  input  logic                     left_slot,
  input  logic                     col_slot,
  input  logic                     above_ready,
  input  logic                     current_col_ready,
  input  logic                     next_col_ready,
  input  logic                     right_buffer_ready,
  input  logic [2:0]               commits_done,

  output logic [3:0]               mf_request,
  output logic [3:0][7:0]          mf_address,
  input  logic [3:0]               mf_grant,
  output logic                     lb_request,
  output logic [6:0]               lb_address,
  input  logic                     lb_grant,
  output logic                     cw_request,
  output logic [6:0]               cw_address,
  input  logic                     cw_grant,

  input  logic [3:0][REC_W-1:0]    mf_data,
  input  logic [3:0]               mf_written,
  input  logic [REC_W-1:0]         lb_data,
  input  logic [CREC_W-1:0]        cw_data,
  input  logic [REC_W-1:0]         above_right,
  input  logic [REC_W-1:0]         above_left,
  input  logic [8*CREC_W-1:0]      right_buffer,

  input  logic [2*16*13-1:0]       scale_factors,
  input  logic                     history_clear,
  input  logic                     history_push,
  input  logic [REC_W-1:0]         history_record,

  output logic                     blocks_commit,
  output logic                     idle,

  input  logic                     word_accepted,
  input  logic                     config_taken,
  input  logic                     port_ready,
  output logic                     credit_ok,
  output logic                     rsp_valid,
  input  logic                     rsp_ready,
  output logic [RSP_W-1:0]         rsp_data
);

  localparam int FIFO_DEPTH = 3;
  localparam int CAPACITY = FIFO_DEPTH + 1;

  localparam logic [2:0] SOURCE_NONE = 3'd0;
  localparam logic [2:0] SOURCE_FIELD = 3'd1;
  localparam logic [2:0] SOURCE_LINE = 3'd2;
  localparam logic [2:0] SOURCE_RIGHT = 3'd3;
  localparam logic [2:0] SOURCE_CORNER = 3'd4;

  typedef struct packed {
    logic [REQ_W-1:0]   word;
    logic [2:0]         tag;
    logic               legal;
    logic [4:0][2:0]    source;
    logic [4:0][1:0]    bank;
    logic [4:0][7:0]    address;
    logic               need_above;
    logic               c0_usable;
    logic               c0_right;
    logic [5:0]         c0_index;
    logic [5:0]         c1_index;
  } request_t;

  // Decode

  // Intake of positions and collocated indexes
  logic                     intake_valid;
  logic [REQ_W-1:0]         intake_word;
  logic [2:0]               intake_tag;
  logic                     intake_legal;
  logic signed [7:0]        intake_x [5];
  logic signed [7:0]        intake_y [5];
  logic                     intake_c0_inside;
  logic                     intake_c0_right;
  logic [5:0]               intake_c0_index;
  logic [5:0]               intake_c1_index;
  logic                     intake_move;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      intake_valid <= 1'b0;
    end else if (push_valid) begin
      intake_valid <= 1'b1;
    end else if (intake_move) begin
      intake_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    logic [4:0] unit_x;
    logic [4:0] unit_y;
    logic [2:0] width_log;
    logic [2:0] height_log;
    logic [6:0] width_units;
    logic [6:0] height_units;
    logic [7:0] right;
    logic [7:0] bottom;
    logic [7:0] c1_x;
    logic [7:0] c1_y;

    unit_x = push_word[REQ_X +: 5];
    unit_y = push_word[REQ_Y +: 5];
    width_log = push_word[REQ_W_LOG +: 3];
    height_log = push_word[REQ_H_LOG +: 3];
    width_units = 7'd1 << width_log;
    height_units = 7'd1 << height_log;
    right = 8'(unit_x) + 8'(width_units);
    bottom = 8'(unit_y) + 8'(height_units);
    c1_x = 8'(unit_x) + 8'(width_units >> 1);
    c1_y = 8'(unit_y) + 8'(height_units >> 1);

    if (push_valid) begin
      intake_word <= push_word;
      intake_tag <= push_tag;

      // Check the CU against the CTU and the picture
      intake_legal <= (width_log <= 3'd5) && (height_log <= 3'd5)
                    && ((width_log != 3'd0) || (height_log != 3'd0))
                    && (right <= 8'd32) && (bottom <= 8'd32)
                    && ((right - 8'd1) <= 8'(limit_x)) && ((bottom - 8'd1) <= 8'(limit_y));

      // Place A0, A1, B0, B1 and B2
      intake_x[0] <= $signed(8'(unit_x)) - 8'sd1;
      intake_y[0] <= $signed(bottom);
      intake_x[1] <= $signed(8'(unit_x)) - 8'sd1;
      intake_y[1] <= $signed(bottom) - 8'sd1;
      intake_x[2] <= $signed(right);
      intake_y[2] <= $signed(8'(unit_y)) - 8'sd1;
      intake_x[3] <= $signed(right) - 8'sd1;
      intake_y[3] <= $signed(8'(unit_y)) - 8'sd1;
      intake_x[4] <= $signed(8'(unit_x)) - 8'sd1;
      intake_y[4] <= $signed(8'(unit_y)) - 8'sd1;

      // Locate C0 and C1 in the collocated window
      intake_c0_inside <= (bottom <= 8'd31) && (bottom[4:0] <= limit_y)
                        && (((right <= 8'd31) && (right[4:0] <= limit_x)) || ((right == 8'd32) && has_right));
      intake_c0_right <= right == 8'd32;
      intake_c0_index <= (right == 8'd32) ? {3'd0, bottom[4:2]} : {bottom[4:2], right[4:2]};
      intake_c1_index <= {c1_y[4:2], c1_x[4:2]};
    end
  end

  // Classify each neighbor by where its record lives
  request_t decoded;

  always_comb begin
    decoded = '0;
    decoded.word = intake_word;
    decoded.tag = intake_tag;
    decoded.legal = intake_legal;
    for (int index = 0; index < 5; index++) begin
      logic x_inside;
      logic y_inside;
      x_inside = (intake_x[index] >= 0) && (intake_x[index] <= 31);
      y_inside = (intake_y[index] >= 0) && (intake_y[index] <= 31);
      if (!intake_legal) begin
        decoded.source[index] = SOURCE_NONE;
      end else if ((intake_x[index] == -1) && (intake_y[index] == -1)) begin
        if (has_corner) begin
          decoded.source[index] = SOURCE_CORNER;
          decoded.need_above = 1'b1;
        end
      end else if ((intake_x[index] == -1) && y_inside) begin
        if (has_left && (intake_y[index][4:0] <= limit_y)) begin
          decoded.source[index] = SOURCE_LINE;
          decoded.address[index] = {2'b01, left_slot, intake_y[index][4:0]};
        end
      end else if ((intake_y[index] == -1) && x_inside) begin
        if (has_above && (intake_x[index][4:0] <= limit_x)) begin
          decoded.source[index] = SOURCE_LINE;
          decoded.address[index] = {2'b00, above_slot, intake_x[index][4:0]};
          decoded.need_above = 1'b1;
        end
      end else if ((intake_y[index] == -1) && (intake_x[index] == 32)) begin
        if (has_above && has_right) begin
          decoded.source[index] = SOURCE_RIGHT;
          decoded.need_above = 1'b1;
        end
      end else if (x_inside && y_inside) begin
        if ((intake_x[index][4:0] <= limit_x) && (intake_y[index][4:0] <= limit_y)) begin
          decoded.source[index] = SOURCE_FIELD;
          decoded.bank[index] = mf_bank(intake_x[index][4:0], intake_y[index][4:0]);
          decoded.address[index] = mf_addr(intake_x[index][4:0], intake_y[index][4:0]);
        end
      end
    end
    decoded.c0_usable = intake_legal && intake_c0_inside;
    decoded.c0_right = intake_c0_right;
    decoded.c0_index = intake_c0_index;
    decoded.c1_index = intake_c1_index;
  end

  // Request queue ahead of the read slot

  request_t         queue [2];
  logic [1:0]       queue_count;
  logic             queue_head;
  request_t         slot;
  logic             slot_valid;
  logic             slot_done;
  logic             slot_free;
  logic             slot_load;
  request_t         slot_next;
  logic             queue_push;
  logic             queue_pop;

  assign intake_move = intake_valid && ((queue_count != 2'd2) || slot_free);
  assign push_room = !intake_valid || (queue_count != 2'd2);
  assign slot_free = !slot_valid || slot_done;
  assign queue_pop = slot_free && (queue_count != 2'd0);
  assign slot_load = slot_free && ((queue_count != 2'd0) || intake_valid);
  assign slot_next = (queue_count != 2'd0) ? queue[queue_head] : decoded;
  assign queue_push = intake_move && !(slot_free && (queue_count == 2'd0));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      queue_count <= 2'd0;
      queue_head <= 1'b0;
    end else begin
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
      if (queue_pop) begin
        queue_head <= !queue_head;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (queue_push) begin
      queue[queue_head ^ queue_count[0]] <= decoded;
    end
  end

  // Read slot

  logic             started;
  logic [4:0]       pending;
  logic             c0_pending;
  logic             c0_waiting;
  logic             c1_pending;
  logic             c1_waiting;
  logic             c1_used;
  logic             go;
  logic             first;
  logic             col_ok;
  logic [4:0]       granted;
  logic [3:0][2:0]  mf_pick;
  logic [2:0]       lb_pick;
  logic             c0_request;
  logic             c1_request;
  logic             c0_buffer_take;
  logic [CREC_W-1:0] buffer_record;
  logic             c1_needed;

  assign col_ok = !slot.legal
                || (current_col_ready && (!(slot.c0_usable && slot.c0_right) || next_col_ready || right_buffer_ready));
  assign go = slot_valid && (slot.tag == commits_done) && (!slot.need_above || above_ready) && col_ok;
  assign first = go && !started;

  // Ask each memory for the lowest pending neighbor it holds
  always_comb begin
    mf_request = '0;
    mf_address = '0;
    mf_pick = '0;
    lb_request = 1'b0;
    lb_address = '0;
    lb_pick = '0;
    for (int index = 4; index >= 0; index--) begin
      if (go && pending[index] && (slot.source[index] == SOURCE_FIELD)) begin
        mf_request[slot.bank[index]] = 1'b1;
        mf_address[slot.bank[index]] = slot.address[index];
        mf_pick[slot.bank[index]] = 3'(index);
      end
      if (go && pending[index] && (slot.source[index] == SOURCE_LINE)) begin
        lb_request = 1'b1;
        lb_address = slot.address[index][6:0];
        lb_pick = 3'(index);
      end
    end
  end

  always_comb begin
    granted = '0;
    for (int bank = 0; bank < 4; bank++) begin
      if (mf_grant[bank]) begin
        granted[mf_pick[bank]] = 1'b1;
      end
    end
    if (lb_grant) begin
      granted[lb_pick] = 1'b1;
    end
  end

  // C0 comes from the window or, for the next CTU before it arrives, the buffer
  assign c0_request = go && c0_pending && (!slot.c0_right || next_col_ready);
  assign c0_buffer_take = go && c0_pending && slot.c0_right && !next_col_ready;
  assign c1_request = go && c1_pending && !c0_pending;
  assign cw_request = c0_request || c1_request;
  assign buffer_record = right_buffer[9'(slot.c0_index[2:0]) * 9'(CREC_W) +: CREC_W];

  always_comb begin
    if (c0_request && slot.c0_right) begin
      cw_address = {!col_slot, slot.c0_index[2:0], 3'd0};
    end else if (c0_request) begin
      cw_address = {col_slot, slot.c0_index};
    end else begin
      cw_address = {col_slot, slot.c1_index};
    end
  end

  // A C0 record with dir 0 sends the slot on to C1
  assign c1_needed = (c0_waiting && (cw_data[CREC_DIR +: 2] == 2'd0))
                   || (c0_buffer_take && (buffer_record[CREC_DIR +: 2] == 2'd0));

  // Every legal request reads the window at least once, so a slot never finishes in its first cycle
  assign slot_done = slot_valid && started && (pending == 5'd0) && !c0_pending && !c1_pending && !c1_needed;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      slot_valid <= 1'b0;
      started <= 1'b0;
      pending <= '0;
      c0_pending <= 1'b0;
      c0_waiting <= 1'b0;
      c1_pending <= 1'b0;
      c1_waiting <= 1'b0;
      c1_used <= 1'b0;
    end else if (slot_load) begin
      slot_valid <= 1'b1;
      started <= 1'b0;
      for (int index = 0; index < 5; index++) begin
        pending[index] <= (slot_next.source[index] == SOURCE_FIELD) || (slot_next.source[index] == SOURCE_LINE);
      end
      c0_pending <= slot_next.c0_usable;
      c0_waiting <= 1'b0;
      c1_pending <= slot_next.legal && !slot_next.c0_usable;
      c1_waiting <= 1'b0;
      c1_used <= 1'b0;
    end else begin
      if (slot_done) begin
        slot_valid <= 1'b0;
      end
      if (go) begin
        started <= 1'b1;
      end
      pending <= pending & ~granted;
      c0_waiting <= c0_request && cw_grant;
      if ((c0_request && cw_grant) || c0_buffer_take) begin
        c0_pending <= 1'b0;
      end
      c1_waiting <= c1_request && cw_grant;
      if (c1_request && cw_grant) begin
        c1_pending <= 1'b0;
        c1_used <= 1'b1;
      end else if (c1_needed) begin
        c1_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (slot_load) begin
      slot <= slot_next;
    end
  end

  assign blocks_commit = (slot_valid && (slot.tag == commits_done))
                       || ((queue_count != 2'd0) && (queue[queue_head].tag == commits_done))
                       || (intake_valid && (intake_tag == commits_done));

  // Read data capture

  logic [4:0]              route_valid;
  logic [4:0][2:0]         route_source;
  logic [4:0][REC_W-1:0]   capture_spatial;
  logic [4:0]              capture_available;
  logic [CREC_W-1:0]       capture_c0;
  logic [CREC_W-1:0]       capture_c1;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      route_valid <= '0;
    end else begin
      route_valid <= granted;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int index = 0; index < 5; index++) begin
      if (granted[index]) begin
        route_source[index] <= (slot.source[index] == SOURCE_LINE) ? 3'd4 : {1'b0, slot.bank[index]};
      end
    end
  end

  // Take SRAM data one cycle after the grant and register records on the first cycle
  always_ff @(posedge core_clk) begin
    for (int index = 0; index < 5; index++) begin
      if (route_valid[index]) begin
        if (route_source[index] == 3'd4) begin
          capture_spatial[index] <= lb_data;
          capture_available[index] <= 1'b1;
        end else begin
          capture_spatial[index] <= mf_data[route_source[index][1:0]];
          capture_available[index] <= mf_written[route_source[index][1:0]];
        end
      end else if (first) begin
        case (slot.source[index])
          SOURCE_RIGHT: begin
            capture_spatial[index] <= above_right;
            capture_available[index] <= 1'b1;
          end
          SOURCE_CORNER: begin
            capture_spatial[index] <= above_left;
            capture_available[index] <= 1'b1;
          end
          SOURCE_NONE: begin
            capture_spatial[index] <= '0;
            capture_available[index] <= 1'b0;
          end
          default: begin
          end
        endcase
      end
    end
    if (c0_waiting) begin
      capture_c0 <= cw_data;
    end else if (c0_buffer_take) begin
      capture_c0 <= buffer_record;
    end
    if (c1_waiting) begin
      capture_c1 <= cw_data;
    end
  end

  // Builder

  // Launch in the cycle the last record returns, taking it straight from its memory
  logic [4:0]              launch_available;
  logic [5*REC_W-1:0]      launch_spatial;
  logic [CREC_W-1:0]       launch_c0;
  logic [CREC_W-1:0]       launch_c1;
  logic                    c0_found;
  logic                    col_available;
  logic [CREC_W-1:0]       col_record;

  always_comb begin
    for (int index = 0; index < 5; index++) begin
      if (route_valid[index] && (route_source[index] == 3'd4)) begin
        launch_spatial[index*REC_W +: REC_W] = lb_data;
        launch_available[index] = 1'b1;
      end else if (route_valid[index]) begin
        launch_spatial[index*REC_W +: REC_W] = mf_data[route_source[index][1:0]];
        launch_available[index] = mf_written[route_source[index][1:0]];
      end else begin
        launch_spatial[index*REC_W +: REC_W] = capture_spatial[index];
        launch_available[index] = capture_available[index];
      end
    end
  end

  assign launch_c0 = c0_waiting ? cw_data : capture_c0;
  assign launch_c1 = c1_waiting ? cw_data : capture_c1;
  assign c0_found = slot.c0_usable && (launch_c0[CREC_DIR +: 2] != 2'd0);
  assign col_record = c0_found ? launch_c0 : launch_c1;
  assign col_available = c0_found || (c1_used && (launch_c1[CREC_DIR +: 2] != 2'd0));

  logic              out_valid;
  logic [RSP_W-1:0]  out_set;

  kitwe_cand_list u_cand (
    .core_clk,
    .core_rst_n,
    .scale_factors,
    .history_clear,
    .history_push,
    .history_record,
    .in_valid           (slot_done),
    .in_request         (slot.word),
    .in_legal           (slot.legal),
    .in_available       (launch_available),
    .in_spatial         (launch_spatial),
    .in_col_available   (col_available),
    .in_col             (col_record),
    .out_valid,
    .out_set
  );

  // Response FIFO and output register

  logic [RSP_W-1:0]  fifo [FIFO_DEPTH];
  logic [2:0]        fifo_count;
  logic [1:0]        fifo_read;
  logic [1:0]        fifo_write;
  logic              output_load;
  logic [RSP_W-1:0]  fifo_head;
  logic              fifo_pop;
  logic              fifo_push;
  logic [3:0]        in_flight;
  logic [3:0]        credits_used;
  logic [3:0]        credits_next;
  logic              output_full;
  logic              rsp_transfer;

  // Load the output register only while it is empty, so the port ready drives no data enables
  assign output_load = !output_full;
  always_comb begin
    fifo_head = fifo[0];
    for (int entry = 1; entry < FIFO_DEPTH; entry++) begin
      if (fifo_read == 2'(entry)) begin
        fifo_head = fifo[entry];
      end
    end
  end
  assign fifo_pop = output_load && (fifo_count != 3'd0);
  assign fifo_push = out_valid && !(output_load && (fifo_count == 3'd0));

  // Keep rsp_valid free of internal loads. Its twin output_full holds the same value and drives
  // the output register's load and the FIFO pop.
  always_ff @(posedge core_clk) begin
    if (!port_rst_n || !core_rst_n) begin
      rsp_valid <= 1'b0;
      output_full <= 1'b0;
    end else if (output_full && rsp_ready) begin
      rsp_valid <= 1'b0;
      output_full <= 1'b0;
    end else if (output_load) begin
      rsp_valid <= (fifo_count != 3'd0) || out_valid;
      output_full <= (fifo_count != 3'd0) || out_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fifo_count <= '0;
      fifo_read <= '0;
      fifo_write <= '0;
    end else begin
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
      if (fifo_push) begin
        fifo_write <= (fifo_write == 2'(FIFO_DEPTH - 1)) ? 2'd0 : fifo_write + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read <= (fifo_read == 2'(FIFO_DEPTH - 1)) ? 2'd0 : fifo_read + 2'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (fifo_push) begin
      fifo[fifo_write] <= out_set;
    end
    if (fifo_pop) begin
      rsp_data <= fifo_head;
    end else if (output_load && out_valid) begin
      rsp_data <= out_set;
    end
  end

  // Count requests from the port to the builder output, and sets held for the port
  assign rsp_transfer = output_full && rsp_ready;
  assign credits_next = credits_used + 4'(word_accepted) - 4'(rsp_transfer) - 4'(config_taken);
  assign credit_ok = (credits_next + 4'(port_ready) + 4'd1) <= 4'(CAPACITY);
  assign idle = in_flight == 4'd0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      credits_used <= '0;
      in_flight <= '0;
    end else begin
      credits_used <= credits_next;
      in_flight <= in_flight + 4'(push_valid) - 4'(out_valid);
    end
  end

endmodule
