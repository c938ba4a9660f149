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

  localparam int WAIT_DEPTH = 3;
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

  // Classify each neighbor as the request arrives, so that the read slot can take it at once
  request_t                 arriving;
  logic signed [7:0]        neighbor_x [5];
  logic signed [7:0]        neighbor_y [5];

  always_comb begin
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
    logic       c0_inside;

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

    arriving = '0;
    arriving.word = push_word;
    arriving.tag = push_tag;

    // Check the CU against the CTU and the picture
    arriving.legal = (width_log <= 3'd5) && (height_log <= 3'd5)
                   && ((width_log != 3'd0) || (height_log != 3'd0))
                   && (right <= 8'd32) && (bottom <= 8'd32)
                   && ((right - 8'd1) <= 8'(limit_x)) && ((bottom - 8'd1) <= 8'(limit_y));

    // Place A0, A1, B0, B1 and B2
    neighbor_x[0] = $signed(8'(unit_x)) - 8'sd1;
    neighbor_y[0] = $signed(bottom);
    neighbor_x[1] = $signed(8'(unit_x)) - 8'sd1;
    neighbor_y[1] = $signed(bottom) - 8'sd1;
    neighbor_x[2] = $signed(right);
    neighbor_y[2] = $signed(8'(unit_y)) - 8'sd1;
    neighbor_x[3] = $signed(right) - 8'sd1;
    neighbor_y[3] = $signed(8'(unit_y)) - 8'sd1;
    neighbor_x[4] = $signed(8'(unit_x)) - 8'sd1;
    neighbor_y[4] = $signed(8'(unit_y)) - 8'sd1;

    // Find where each neighbor record lives
    for (int index = 0; index < 5; index++) begin
      logic x_inside;
      logic y_inside;
      x_inside = (neighbor_x[index] >= 0) && (neighbor_x[index] <= 31);
      y_inside = (neighbor_y[index] >= 0) && (neighbor_y[index] <= 31);
      if (!arriving.legal) begin
        arriving.source[index] = SOURCE_NONE;
      end else if ((neighbor_x[index] == -1) && (neighbor_y[index] == -1)) begin
        if (has_corner) begin
          arriving.source[index] = SOURCE_CORNER;
          arriving.need_above = 1'b1;
        end
      end else if ((neighbor_x[index] == -1) && y_inside) begin
        if (has_left && (neighbor_y[index][4:0] <= limit_y)) begin
          arriving.source[index] = SOURCE_LINE;
          arriving.address[index] = {2'b01, left_slot, neighbor_y[index][4:0]};
        end
      end else if ((neighbor_y[index] == -1) && x_inside) begin
        if (has_above && (neighbor_x[index][4:0] <= limit_x)) begin
          arriving.source[index] = SOURCE_LINE;
          arriving.address[index] = {2'b00, above_slot, neighbor_x[index][4:0]};
          arriving.need_above = 1'b1;
        end
      end else if ((neighbor_y[index] == -1) && (neighbor_x[index] == 32)) begin
        if (has_above && has_right) begin
          arriving.source[index] = SOURCE_RIGHT;
          arriving.need_above = 1'b1;
        end
      end else if (x_inside && y_inside) begin
        if ((neighbor_x[index][4:0] <= limit_x) && (neighbor_y[index][4:0] <= limit_y)) begin
          arriving.source[index] = SOURCE_FIELD;
          arriving.bank[index] = mf_bank(neighbor_x[index][4:0], neighbor_y[index][4:0]);
          arriving.address[index] = mf_addr(neighbor_x[index][4:0], neighbor_y[index][4:0]);
        end
      end
    end

    // Locate C0 and C1 in the collocated window
    c0_inside = (bottom <= 8'd31) && (bottom[4:0] <= limit_y)
              && (((right <= 8'd31) && (right[4:0] <= limit_x)) || ((right == 8'd32) && has_right));
    arriving.c0_usable = arriving.legal && c0_inside;
    arriving.c0_right = right == 8'd32;
    arriving.c0_index = (right == 8'd32) ? {3'd0, bottom[4:2]} : {bottom[4:2], right[4:2]};
    arriving.c1_index = {c1_y[4:2], c1_x[4:2]};
  end

  // Request queue ahead of the read slot

  // A request goes straight to a free slot, so an idle lane reads in the cycle after the port hands it over.
  request_t         waiting [WAIT_DEPTH];
  logic [1:0]       wait_count;
  logic [1:0]       wait_head;
  logic [1:0]       wait_tail;
  request_t         slot;
  logic             slot_valid;
  logic             slot_done;
  logic             slot_free;
  logic             slot_load;
  request_t         slot_next;
  request_t         waiting_head;
  logic             wait_push;
  logic             wait_pop;

  // Select the head entry for every index, so that the unused index 3 reads a defined entry
  always_comb begin
    case (wait_head)
      2'd0: waiting_head = waiting[0];
      2'd1: waiting_head = waiting[1];
      default: waiting_head = waiting[2];
    endcase
  end

  assign push_room = wait_count != 2'(WAIT_DEPTH);
  assign slot_free = !slot_valid || slot_done;
  assign wait_pop = slot_free && (wait_count != 2'd0);
  assign slot_load = slot_free && ((wait_count != 2'd0) || push_valid);
  assign slot_next = (wait_count != 2'd0) ? waiting_head : arriving;
  assign wait_push = push_valid && !(slot_free && (wait_count == 2'd0));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      wait_count <= 2'd0;
      wait_head <= 2'd0;
      wait_tail <= 2'd0;
    end else begin
      wait_count <= wait_count + 2'(wait_push) - 2'(wait_pop);
      if (wait_pop) begin
        wait_head <= (wait_head == 2'(WAIT_DEPTH - 1)) ? 2'd0 : wait_head + 2'd1;
      end
      if (wait_push) begin
        wait_tail <= (wait_tail == 2'(WAIT_DEPTH - 1)) ? 2'd0 : wait_tail + 2'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (wait_push) begin
      waiting[wait_tail] <= arriving;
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
  logic             c0_granted;
  logic             c1_granted;
  logic             reads_clear;
  logic             slot_active;
  logic             launch_now;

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

  // Free the slot in the cycle of its last grant, and hand the request to the builder when the records return
  assign c0_granted = c0_request && cw_grant;
  assign c1_granted = c1_request && cw_grant;
  assign reads_clear = ((pending & ~granted) == 5'd0) && !(c0_pending && !c0_buffer_take)
                     && !(c1_pending && !c1_granted) && !c1_needed;
  assign slot_active = first || (granted != 5'd0) || c1_granted || c0_buffer_take;
  assign slot_done = slot_valid && reads_clear && (started || first);
  assign launch_now = slot_done && !slot_active;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      slot_valid <= 1'b0;
      started <= 1'b0;
      pending <= '0;
      c0_pending <= 1'b0;
      c1_pending <= 1'b0;
      c1_used <= 1'b0;
    end else if (slot_load) begin
      slot_valid <= 1'b1;
      started <= 1'b0;
      for (int index = 0; index < 5; index++) begin
        pending[index] <= (slot_next.source[index] == SOURCE_FIELD) || (slot_next.source[index] == SOURCE_LINE);
      end
      c0_pending <= slot_next.c0_usable;
      c1_pending <= slot_next.legal && !slot_next.c0_usable;
      c1_used <= 1'b0;
    end else begin
      if (slot_done) begin
        slot_valid <= 1'b0;
      end
      if (go) begin
        started <= 1'b1;
      end
      pending <= pending & ~granted;
      if (c0_granted || c0_buffer_take) begin
        c0_pending <= 1'b0;
      end
      if (c1_granted) begin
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

  // Mark window data returning next cycle, whichever request holds the slot then
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      c0_waiting <= 1'b0;
      c1_waiting <= 1'b0;
    end else begin
      c0_waiting <= c0_granted;
      c1_waiting <= c1_granted;
    end
  end

  // Hold what the builder needs of a request that left the slot with its last grant
  logic                     launch_later;
  logic [REQ_AMVP_REF+3:0]  launch_word;
  logic                     launch_legal;
  logic                     launch_c0_usable;
  logic                     launch_c1_used;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      launch_later <= 1'b0;
    end else begin
      launch_later <= slot_done && slot_active;
    end
  end

  always_ff @(posedge core_clk) begin
    if (slot_done && slot_active) begin
      launch_word <= slot.word[REQ_AMVP_REF+3:0];
      launch_legal <= slot.legal;
      launch_c0_usable <= slot.c0_usable;
      launch_c1_used <= c1_used || c1_granted;
    end
  end

  assign blocks_commit = (slot_valid && (slot.tag == commits_done))
                       || ((wait_count != 2'd0) && (waiting_head.tag == commits_done));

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
  // The first cycle of a request wins over data returning in it, which belongs to the request launched then.
  always_ff @(posedge core_clk) begin
    for (int index = 0; index < 5; index++) begin
      if (first && (slot.source[index] == SOURCE_RIGHT)) begin
        capture_spatial[index] <= above_right;
        capture_available[index] <= 1'b1;
      end else if (first && (slot.source[index] == SOURCE_CORNER)) begin
        capture_spatial[index] <= above_left;
        capture_available[index] <= 1'b1;
      end else if (first && (slot.source[index] == SOURCE_NONE)) begin
        capture_spatial[index] <= '0;
        capture_available[index] <= 1'b0;
      end else if (route_valid[index] && (route_source[index] == 3'd4)) begin
        capture_spatial[index] <= lb_data;
        capture_available[index] <= 1'b1;
      end else if (route_valid[index]) begin
        capture_spatial[index] <= mf_data[route_source[index][1:0]];
        capture_available[index] <= mf_written[route_source[index][1:0]];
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
  logic                    in_valid;
  logic [REQ_W-1:0]        in_request;
  logic                    in_legal;
  logic                    in_c0_usable;
  logic                    in_c1_used;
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
  assign c0_found = in_c0_usable && (launch_c0[CREC_DIR +: 2] != 2'd0);
  assign col_record = c0_found ? launch_c0 : launch_c1;
  assign col_available = c0_found || (in_c1_used && (launch_c1[CREC_DIR +: 2] != 2'd0));

  // Take the request from the launch register, or from the slot when it finishes without a grant
  assign in_valid = launch_later || launch_now;
  assign in_request = launch_later ? REQ_W'(launch_word) : slot.word;
  assign in_legal = launch_later ? launch_legal : slot.legal;
  assign in_c0_usable = launch_later ? launch_c0_usable : slot.c0_usable;
  assign in_c1_used = launch_later ? launch_c1_used : c1_used;

  logic              out_valid;
  logic [RSP_W-1:0]  out_set;

  kitwe_cand_list u_cand (
    .core_clk,
    .core_rst_n,
    .scale_factors,
    .history_clear,
    .history_push,
    .history_record,
    .in_valid,
    .in_request,
    .in_legal,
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
