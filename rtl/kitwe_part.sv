// Kitwe-MVX partition

module kitwe_part
  import kitwe_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_n,

  input  logic [LANES-1:0]         req_valid,
  output logic [LANES-1:0]         req_ready,
  input  logic [REQ_W*LANES-1:0]   req_data,

  output logic [LANES-1:0]         rsp_valid,
  input  logic [LANES-1:0]         rsp_ready,
  output logic [RSP_W*LANES-1:0]   rsp_data,

  input  logic                     cmt_valid,
  output logic                     cmt_ready,
  input  logic [CMT_W-1:0]         cmt_data,

  output logic                     ls_wr_valid,
  input  logic                     ls_wr_ready,
  output logic [RUN_W-1:0]         ls_wr_data,
  output logic                     ls_fetch_valid,
  input  logic                     ls_fetch_ready,
  output logic [FETCH_W-1:0]       ls_fetch_data,
  input  logic                     ls_data_valid,
  input  logic [REC_W-1:0]         ls_data,

  output logic                     col_req_valid,
  input  logic                     col_req_ready,
  output logic [ADDR_W-1:0]        col_req_addr,
  input  logic                     col_data_valid,
  input  logic [CREC_W-1:0]        col_data,

  output logic                     cm_valid,
  input  logic                     cm_ready,
  output logic [CREC_W-1:0]        cm_data,
  output logic [ADDR_W-1:0]        cm_addr,
  output logic                     cm_last,

  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [7:0]               scan_in,
  output logic [7:0]               scan_out
);

  localparam int SCALE_W = 2 * 16 * 13;

  // Grant the first requesting lane at or after the pointer, else the first one
  function automatic logic [LANES-1:0] pick_lane(input logic [LANES-1:0] request, input logic [1:0] pointer);
    logic [LANES-1:0] grant;
    logic             found;
    grant = '0;
    found = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!found && request[lane] && (2'(lane) >= pointer)) begin
        grant[lane] = 1'b1;
        found = 1'b1;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (!found && request[lane]) begin
        grant[lane] = 1'b1;
        found = 1'b1;
      end
    end
    return grant;
  endfunction

  function automatic logic [1:0] next_pointer(input logic [LANES-1:0] grant, input logic [1:0] pointer);
    logic [1:0] result;
    result = pointer;
    for (int lane = 0; lane < LANES; lane++) begin
      if (grant[lane]) begin
        result = (lane == LANES - 1) ? 2'd0 : 2'(lane + 1);
      end
    end
    return result;
  endfunction

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // Register the reset for the wide internal fanout. Port ready and valid flops also take the port
  // reset directly, so they are low from the first reset edge.
  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  // Port registers

  // Keep the ready outputs free of internal loads. The twins below drive the logic inside and hold
  // exactly the same value, so each output pin is driven by a flop of its own.
  logic [LANES-1:0]          lane_open;
  logic                      commit_open;
  logic [LANES-1:0]          port_lane_valid;
  logic [REQ_W-1:0]          port_lane_word [LANES];
  logic                      port_commit_valid;
  logic [CMT_W-1:0]          port_commit_word;

  // Capture each transfer at the port, so the core's valid and data reach only D pins
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      port_lane_valid <= '0;
      port_commit_valid <= 1'b0;
    end else begin
      port_lane_valid <= req_valid & lane_open;
      port_commit_valid <= cmt_valid & commit_open;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_open[lane]) begin
        port_lane_word[lane] <= req_data[lane*REQ_W +: REQ_W];
      end
    end
    if (commit_open) begin
      port_commit_word <= cmt_data;
    end
  end

  // Ingress groups

  // The port registers hold the group accepted in the last cycle and are the head while the queue is
  // empty, so they add no cycle to a request or a commit. A group not taken at once moves to the queue.
  logic [1:0]                queue_count;
  logic [LANES-1:0]          queue_lane_valid [2];
  logic [REQ_W-1:0]          queue_lane_word [2][LANES];
  logic                      queue_commit_valid [2];
  logic [CMT_W-1:0]          queue_commit_word [2];
  logic                      head_from_port;
  logic [LANES-1:0]          head_lane_valid;
  logic [REQ_W-1:0]          head_lane_word [LANES];
  logic                      head_commit_valid;
  logic [CMT_W-1:0]          head_commit_word;
  logic                      queue_pop;
  logic                      queue_write;
  logic                      queue_to_front;
  logic [LANES-1:0]          queue_write_lane;
  logic                      queue_write_commit;
  logic [1:0]                queue_count_next;
  logic                      ingress_ready_next;

  assign head_from_port = queue_count == 2'd0;
  assign head_lane_valid = head_from_port ? port_lane_valid : queue_lane_valid[0];
  assign head_commit_valid = head_from_port ? port_commit_valid : queue_commit_valid[0];
  assign head_commit_word = head_from_port ? port_commit_word : queue_commit_word[0];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      head_lane_word[lane] = head_from_port ? port_lane_word[lane] : queue_lane_word[0][lane];
    end
  end

  // Sequencer decisions on the head group
  logic [LANES-1:0]          lane_take;
  logic [LANES-1:0]          config_take;
  logic                      commit_take;
  logic                      config_apply;
  logic [REQ_W-1:0]          config_word;
  logic                      settle;
  logic                      drain_ok;
  logic [LANES-1:0]          lane_room;
  logic [LANES-1:0]          lane_idle;
  logic                      commit_room;
  logic                      commit_idle;
  logic                      fetch_idle;

  assign drain_ok = (&lane_idle) & commit_idle & fetch_idle & !settle;

  always_comb begin
    logic earlier_pending;
    logic after_config;
    logic all_lanes_clear;
    lane_take = '0;
    config_take = '0;
    config_word = '0;
    earlier_pending = 1'b0;
    after_config = 1'b0;
    all_lanes_clear = 1'b1;

    // Take requests and at most one configuration packet in lane order
    for (int lane = 0; lane < LANES; lane++) begin
      if (head_lane_valid[lane]) begin
        if (head_lane_word[lane][REQ_CONFIG]) begin
          if (!earlier_pending && !after_config && drain_ok) begin
            config_take[lane] = 1'b1;
            config_word = head_lane_word[lane];
          end
          after_config = 1'b1;
        end else if (!after_config && !settle && lane_room[lane]) begin
          lane_take[lane] = 1'b1;
        end
        if (!lane_take[lane]) begin
          all_lanes_clear = 1'b0;
        end
        earlier_pending = 1'b1;
      end
    end

    // Order the commit after every request of its own cycle
    commit_take = head_commit_valid & all_lanes_clear & !settle & commit_room;
  end

  assign config_apply = |config_take;

  // Clear taken items, retire an empty head and queue what the port group leaves
  logic [LANES-1:0] head_lane_left;
  logic             head_commit_left;

  assign head_lane_left = head_lane_valid & ~lane_take & ~config_take;
  assign head_commit_left = head_commit_valid & !commit_take;
  assign queue_pop = !head_from_port && (head_lane_left == '0) && !head_commit_left;
  assign queue_write_lane = head_from_port ? head_lane_left : port_lane_valid;
  assign queue_write_commit = head_from_port ? head_commit_left : port_commit_valid;
  assign queue_write = (queue_write_lane != '0) || queue_write_commit;
  assign queue_to_front = head_from_port || ((queue_count == 2'd1) && queue_pop);
  assign queue_count_next = queue_count + 2'(queue_write) - 2'(queue_pop);

  always_ff @(posedge core_clk) begin
    if (queue_pop) begin
      queue_lane_word[0] <= queue_lane_word[1];
      queue_commit_word[0] <= queue_commit_word[1];
    end
    if (queue_write) begin
      queue_lane_word[queue_to_front ? 0 : 1] <= port_lane_word;
      queue_commit_word[queue_to_front ? 0 : 1] <= port_commit_word;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      queue_count <= 2'd0;
      queue_lane_valid[0] <= '0;
      queue_lane_valid[1] <= '0;
      queue_commit_valid[0] <= 1'b0;
      queue_commit_valid[1] <= 1'b0;
    end else begin
      if (queue_pop) begin
        queue_lane_valid[0] <= queue_lane_valid[1];
        queue_commit_valid[0] <= queue_commit_valid[1];
        queue_lane_valid[1] <= '0;
        queue_commit_valid[1] <= 1'b0;
      end else if (!head_from_port) begin
        queue_lane_valid[0] <= head_lane_left;
        queue_commit_valid[0] <= head_commit_left;
      end
      if (queue_write) begin
        queue_lane_valid[queue_to_front ? 0 : 1] <= queue_write_lane;
        queue_commit_valid[queue_to_front ? 0 : 1] <= queue_write_commit;
      end
      queue_count <= queue_count_next;
    end
  end

  // Hold every ready low while a configuration packet waits to be applied
  logic config_waiting;

  always_comb begin
    config_waiting = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (head_lane_left[lane] && head_lane_word[lane][REQ_CONFIG]) begin
        config_waiting = 1'b1;
      end
      if (queue_lane_valid[1][lane] && queue_lane_word[1][lane][REQ_CONFIG]) begin
        config_waiting = 1'b1;
      end
      if (!head_from_port && port_lane_valid[lane] && port_lane_word[lane][REQ_CONFIG]) begin
        config_waiting = 1'b1;
      end
    end
  end

  // Open the ports for the next cycle only if the queue keeps room for a group accepted now and
  // one more, with no pop counted
  assign ingress_ready_next = ((3'(queue_count_next) + 3'((|lane_open) | commit_open)) <= 3'd1) && !config_waiting;

  logic [LANES-1:0] credit_ok;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !reset_n) begin
      req_ready <= '0;
      cmt_ready <= 1'b0;
      lane_open <= '0;
      commit_open <= 1'b0;
    end else begin
      req_ready <= {LANES{ingress_ready_next}} & credit_ok;
      cmt_ready <= ingress_ready_next;
      lane_open <= {LANES{ingress_ready_next}} & credit_ok;
      commit_open <= ingress_ready_next;
    end
  end

  // Configuration

  logic [3:0]              config_type;
  logic [13:0]             width_units;
  logic [13:0]             height_units;
  logic [5:0]              last_column;
  logic [5:0]              last_row;
  logic [4:0]              last_unit_x;
  logic [4:0]              last_unit_y;
  logic [6:0]              ctus_per_row;
  logic [3:0]              lag;
  logic [ADDR_W-1:0]       col_base;
  logic [ADDR_W-1:0]       out_base;
  logic [SCALE_W-1:0]      scale_factors;
  logic                    start_valid;
  logic [5:0]              start_row;
  logic [5:0]              start_column;
  logic                    start_parity;
  logic                    history_clear;

  assign config_type = config_word[CFG_TYPE +: 4];
  assign width_units = config_word[15:2] - 14'd1;
  assign height_units = config_word[31:18] - 14'd1;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      last_column <= '0;
      last_row <= '0;
      last_unit_x <= '0;
      last_unit_y <= '0;
      ctus_per_row <= '0;
      lag <= 4'd2;
      col_base <= '0;
      out_base <= '0;
      start_valid <= 1'b0;
      history_clear <= 1'b0;
      settle <= 1'b0;
    end else begin
      settle <= config_apply;
      start_valid <= config_apply && (config_type == CFG_CTU_START);
      history_clear <= config_apply && (config_type == CFG_CTU_START) && (config_word[11:6] == 6'd0);
      if (config_apply) begin
        case (config_type)
          CFG_PICTURE: begin
            last_column <= width_units[10:5];
            last_unit_x <= width_units[4:0];
            ctus_per_row <= 7'(width_units[10:5]) + 7'd1;
            last_row <= height_units[10:5];
            last_unit_y <= height_units[4:0];
          end
          CFG_LAG: begin
            lag <= (config_word[3:0] < 4'd2) ? 4'd2 : config_word[3:0];
          end
          CFG_COL_BASE: begin
            col_base <= config_word[ADDR_W-1:0];
          end
          CFG_OUT_BASE: begin
            out_base <= config_word[ADDR_W-1:0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (config_apply && (config_type == CFG_CTU_START)) begin
      start_row <= config_word[5:0];
      start_column <= config_word[11:6];
      start_parity <= config_word[12];
    end
  end

  // Scale factors load rarely, so their bank runs on a gated clock
  logic scale_load;
  logic scale_clk;
  logic scale_enable;

  assign scale_load = config_apply && (config_type == CFG_SCALE);
  assign scale_enable = scale_load | !reset_n;

  kitwe_clock_gate u_scale_gate (
    .clk       (core_clk),
    .enable    (scale_enable),
    .scan_en   (scan_en),
    .gated_clk (scale_clk)
  );

  // Decode the entry of each factor
  logic [4:0] scale_index;

  assign scale_index = {config_word[16], config_word[20:17]};

  for (genvar entry = 0; entry < 32; entry++) begin : g_scale
    always_ff @(posedge scale_clk) begin
      if (!reset_n) begin
        scale_factors[entry * 13 +: 13] <= '0;
      end else if (scale_load && (scale_index == 5'(entry))) begin
        scale_factors[entry * 13 +: 13] <= config_word[12:0];
      end
    end
  end

  // CTU context and fetch engine

  logic [5:0]                ctu_row;
  logic [5:0]                ctu_column;
  logic                      ctu_parity;
  logic                      above_slot;
  logic                      left_slot;
  logic                      col_slot;
  logic                      has_left;
  logic                      has_corner;
  logic                      above_ready;
  logic                      current_col_ready;
  logic                      next_col_ready;
  logic                      right_buffer_ready;
  logic [REC_W-1:0]          above_right;
  logic [REC_W-1:0]          above_left;
  logic [8*CREC_W-1:0]       right_buffer;
  logic [ADDR_W-1:0]         ctu_out_address;
  logic [5:0]                fetch_pending;
  logic [6*6-1:0]            fetch_pending_column;
  logic [6*7-1:0]            fetch_pending_row;

  logic                      fetch_lb_write;
  logic [6:0]                fetch_lb_address;
  logic [REC_W-1:0]          fetch_lb_data;
  logic                      corner_read;
  logic [6:0]                corner_address;
  logic                      corner_grant;
  logic                      fetch_cw_write;
  logic [6:0]                fetch_cw_address;
  logic [CREC_W-1:0]         fetch_cw_data;
  logic [REC_W-1:0]          lb_read_data;
  logic [CREC_W-1:0]         cw_read_data;

  kitwe_fetch_engine u_fetch (
    .core_clk,
    .core_rst_n          (reset_n),
    .port_rst_n          (core_rst_n),
    .start_valid,
    .ctu_end              (commit_take && head_commit_word[CMT_END_OF_CTU]),
    .start_row,
    .start_column,
    .start_parity,
    .lag,
    .last_column,
    .last_row,
    .ctus_per_row,
    .col_base,
    .out_base,
    .ctu_row,
    .ctu_column,
    .ctu_parity,
    .above_slot,
    .left_slot,
    .col_slot,
    .has_left,
    .has_corner,
    .above_ready,
    .current_col_ready,
    .next_col_ready,
    .right_buffer_ready,
    .above_right,
    .above_left,
    .right_buffer,
    .ctu_out_address,
    .idle                 (fetch_idle),
    .pending              (fetch_pending),
    .pending_column       (fetch_pending_column),
    .pending_row          (fetch_pending_row),
    .lb_write             (fetch_lb_write),
    .lb_address           (fetch_lb_address),
    .lb_data              (fetch_lb_data),
    .corner_read,
    .corner_address,
    .corner_grant,
    .lb_read_data,
    .cw_write             (fetch_cw_write),
    .cw_address           (fetch_cw_address),
    .cw_data              (fetch_cw_data),
    .ls_fetch_valid,
    .ls_fetch_ready,
    .ls_fetch_data,
    .ls_data_valid,
    .ls_data,
    .col_req_valid,
    .col_req_ready,
    .col_req_addr,
    .col_data_valid,
    .col_data
  );

  // Limits of the current CTU inside the picture
  logic [4:0] limit_x;
  logic [4:0] limit_y;
  logic       has_above;
  logic       has_right;
  logic       is_last_row;
  logic       is_last_column;

  assign limit_x = (ctu_column == last_column) ? last_unit_x : 5'd31;
  assign limit_y = (ctu_row == last_row) ? last_unit_y : 5'd31;
  assign has_above = ctu_row != 6'd0;
  assign has_right = ctu_column < last_column;
  assign is_last_row = ctu_row == last_row;
  assign is_last_column = ctu_column == last_column;

  // Commit engine

  logic [2:0]                commits_popped;
  logic [2:0]                commits_done;
  logic [LANES-1:0]          lane_blocks_commit;
  logic                      history_push;
  logic [REC_W-1:0]          history_record;
  logic [3:0]                commit_mf_write;
  logic [7:0]                commit_mf_address;
  logic [REC_W-1:0]          commit_mf_data;
  logic                      written_set;
  logic [4:0]                written_x0;
  logic [4:0]                written_x1;
  logic [4:0]                written_y0;
  logic [4:0]                written_y1;
  logic                      readout_read;
  logic [1:0]                readout_bank;
  logic [7:0]                readout_address;
  logic [3:0][REC_W-1:0]     mf_read_data;
  logic                      commit_lb_write;
  logic [6:0]                commit_lb_address;
  logic [REC_W-1:0]          commit_lb_data;
  logic                      commit_lb_grant;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      commits_popped <= '0;
    end else if (commit_take) begin
      commits_popped <= commits_popped + 3'd1;
    end
  end

  kitwe_commit_engine u_commit (
    .core_clk,
    .core_rst_n          (reset_n),
    .port_rst_n          (core_rst_n),
    .push_valid           (commit_take),
    .push_word            (head_commit_word),
    .push_room            (commit_room),
    .ctu_row,
    .ctu_column,
    .ctu_parity,
    .is_last_row,
    .is_last_column,
    .limit_x,
    .limit_y,
    .left_slot_next       (!left_slot),
    .ctu_out_address,
    .lane_blocks          (|lane_blocks_commit),
    .commits_done,
    .idle                 (commit_idle),
    .history_push,
    .history_record,
    .mf_write             (commit_mf_write),
    .mf_address           (commit_mf_address),
    .mf_data              (commit_mf_data),
    .written_set,
    .written_x0,
    .written_x1,
    .written_y0,
    .written_y1,
    .readout_read,
    .readout_bank,
    .readout_address,
    .mf_read_data,
    .lb_write             (commit_lb_write),
    .lb_address           (commit_lb_address),
    .lb_data              (commit_lb_data),
    .lb_grant             (commit_lb_grant),
    .fetch_pending,
    .fetch_pending_column,
    .fetch_pending_row,
    .ls_wr_valid,
    .ls_wr_ready,
    .ls_wr_data,
    .cm_valid,
    .cm_ready,
    .cm_data,
    .cm_addr,
    .cm_last
  );

  // Lanes

  logic [LANES-1:0][3:0]       lane_mf_request;
  logic [LANES-1:0][3:0][7:0]  lane_mf_address;
  logic [LANES-1:0][3:0]       lane_mf_grant;
  logic [LANES-1:0]            lane_lb_request;
  logic [LANES-1:0][6:0]       lane_lb_address;
  logic [LANES-1:0]            lane_lb_grant;
  logic [LANES-1:0]            lane_cw_request;
  logic [LANES-1:0][6:0]       lane_cw_address;
  logic [LANES-1:0]            lane_cw_grant;
  logic [3:0]                  mf_written;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    kitwe_lane u_lane (
      .core_clk,
      .core_rst_n         (reset_n),
      .port_rst_n         (core_rst_n),
      .push_valid         (lane_take[lane]),
      .push_word          (head_lane_word[lane]),
      .push_tag           (commits_popped),
      .push_room          (lane_room[lane]),
      .limit_x,
      .limit_y,
      .has_above,
      .has_left,
      .has_corner,
      .has_right,
      .above_slot,
      .left_slot,
      .col_slot,
      .above_ready,
      .current_col_ready,
      .next_col_ready,
      .right_buffer_ready,
      .commits_done,
      .mf_request         (lane_mf_request[lane]),
      .mf_address         (lane_mf_address[lane]),
      .mf_grant           (lane_mf_grant[lane]),
      .lb_request         (lane_lb_request[lane]),
      .lb_address         (lane_lb_address[lane]),
      .lb_grant           (lane_lb_grant[lane]),
      .cw_request         (lane_cw_request[lane]),
      .cw_address         (lane_cw_address[lane]),
      .cw_grant           (lane_cw_grant[lane]),
      .mf_data            (mf_read_data),
      .mf_written,
      .lb_data            (lb_read_data),
      .cw_data            (cw_read_data),
      .above_right,
      .above_left,
      .right_buffer,
      .scale_factors,
      .history_clear,
      .history_push,
      .history_record,
      .blocks_commit      (lane_blocks_commit[lane]),
      .idle               (lane_idle[lane]),
      .word_accepted      (port_lane_valid[lane]),
      .config_taken       (config_take[lane]),
      .port_ready         (lane_open[lane]),
      .credit_ok          (credit_ok[lane]),
      .rsp_valid          (rsp_valid[lane]),
      .rsp_ready          (rsp_ready[lane]),
      .rsp_data           (rsp_data[lane*RSP_W +: RSP_W])
    );
  end

  // Motion field

  logic [3:0]                mf_enable;
  logic [3:0]                mf_write_enable;
  logic [3:0][7:0]           mf_sram_address;
  logic [3:0][127:0]         mf_sram_read;
  logic [3:0][1:0]           mf_lane_pointer;
  logic [3:0][LANES-1:0]     mf_bank_request;
  logic [3:0][LANES-1:0]     mf_bank_grant;
  logic [3:0][LANES-1:0]     mf_bank_served;
  logic [3:0][255:0]         written;
  logic [3:0][7:0]           mf_read_address;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        mf_bank_request[bank][lane] = lane_mf_request[lane][bank];
      end
      mf_bank_grant[bank] = pick_lane(mf_bank_request[bank], mf_lane_pointer[bank]);
    end
  end

  always_comb begin
    lane_mf_grant = '0;
    for (int bank = 0; bank < 4; bank++) begin
      mf_enable[bank] = 1'b0;
      mf_write_enable[bank] = 1'b0;
      mf_sram_address[bank] = '0;

      // Serve commit writes, then the compressed readout, then the lanes
      if (commit_mf_write[bank]) begin
        mf_enable[bank] = 1'b1;
        mf_write_enable[bank] = 1'b1;
        mf_sram_address[bank] = commit_mf_address;
      end else if (readout_read && (readout_bank == 2'(bank))) begin
        mf_enable[bank] = 1'b1;
        mf_sram_address[bank] = readout_address;
      end else begin
        mf_enable[bank] = |mf_bank_request[bank];
        for (int lane = 0; lane < LANES; lane++) begin
          if (mf_bank_grant[bank][lane]) begin
            mf_sram_address[bank] = lane_mf_address[lane][bank];
            lane_mf_grant[lane][bank] = 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        mf_bank_served[bank][lane] = lane_mf_grant[lane][bank];
      end
    end
  end

  // Move each memory's lane priority past the lane just served
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      mf_lane_pointer <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        mf_lane_pointer[bank] <= next_pointer(mf_bank_served[bank], mf_lane_pointer[bank]);
      end
    end
  end

  // Look the written flag up beside the returning data
  always_ff @(posedge core_clk) begin
    mf_read_address <= mf_sram_address;
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      mf_written[bank] = written[bank][mf_read_address[bank]];
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_mf
    kitwe_sram_256x128 u_bank (
      .clk        (core_clk),
      .enable     (mf_enable[bank]),
      .write      (mf_write_enable[bank]),
      .address    (mf_sram_address[bank]),
      .write_data ({8'd0, commit_mf_data}),
      .read_data  (mf_sram_read[bank])
    );
    assign mf_read_data[bank] = mf_sram_read[bank][REC_W-1:0];
  end

  // Written-in-this-CTU flags, indexed like the banks
  logic [31:0] written_columns;
  logic [31:0] written_rows;

  always_comb begin
    for (int unit = 0; unit < 32; unit++) begin
      written_columns[unit] = (5'(unit) >= written_x0) && (5'(unit) <= written_x1);
      written_rows[unit] = (5'(unit) >= written_y0) && (5'(unit) <= written_y1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n || start_valid) begin
      written <= '0;
    end else if (written_set) begin
      for (int unit_y = 0; unit_y < 32; unit_y++) begin
        for (int unit_x = 0; unit_x < 32; unit_x++) begin
          if (written_columns[unit_x] && written_rows[unit_y]) begin
            written[mf_bank(5'(unit_x), 5'(unit_y))][mf_addr(5'(unit_x), 5'(unit_y))] <= 1'b1;
          end
        end
      end
    end
  end

  // Above window and left column

  logic                      lb_enable;
  logic                      lb_write_enable;
  logic [6:0]                lb_sram_address;
  logic [REC_W-1:0]          lb_write_data;
  logic [127:0]              lb_sram_read;
  logic [1:0]                lb_lane_pointer;
  logic [LANES-1:0]          lb_pick;

  assign lb_pick = pick_lane(lane_lb_request, lb_lane_pointer);

  always_comb begin
    lb_enable = 1'b0;
    lb_write_enable = 1'b0;
    lb_sram_address = '0;
    lb_write_data = fetch_lb_data;
    commit_lb_grant = 1'b0;
    corner_grant = 1'b0;
    lane_lb_grant = '0;

    // Fetched records cannot wait, so they go first
    if (fetch_lb_write) begin
      lb_enable = 1'b1;
      lb_write_enable = 1'b1;
      lb_sram_address = fetch_lb_address;
    end else if (commit_lb_write) begin
      lb_enable = 1'b1;
      lb_write_enable = 1'b1;
      lb_sram_address = commit_lb_address;
      lb_write_data = commit_lb_data;
      commit_lb_grant = 1'b1;
    end else if (corner_read) begin
      lb_enable = 1'b1;
      lb_sram_address = corner_address;
      corner_grant = 1'b1;
    end else begin
      lb_enable = |lane_lb_request;
      lane_lb_grant = lb_pick;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lb_pick[lane]) begin
          lb_sram_address = lane_lb_address[lane];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      lb_lane_pointer <= '0;
    end else begin
      lb_lane_pointer <= next_pointer(lane_lb_grant, lb_lane_pointer);
    end
  end

  kitwe_sram_128x64 u_line_low (
    .clk        (core_clk),
    .enable     (lb_enable),
    .write      (lb_write_enable),
    .address    (lb_sram_address),
    .write_data (lb_write_data[63:0]),
    .read_data  (lb_sram_read[63:0])
  );

  kitwe_sram_128x64 u_line_high (
    .clk        (core_clk),
    .enable     (lb_enable),
    .write      (lb_write_enable),
    .address    (lb_sram_address),
    .write_data ({8'd0, lb_write_data[REC_W-1:64]}),
    .read_data  (lb_sram_read[127:64])
  );

  assign lb_read_data = lb_sram_read[REC_W-1:0];

  // Collocated window

  logic                      cw_enable;
  logic [6:0]                cw_sram_address;
  logic [1:0]                cw_lane_pointer;
  logic [LANES-1:0]          cw_pick;

  assign cw_pick = pick_lane(lane_cw_request, cw_lane_pointer);

  always_comb begin
    cw_enable = fetch_cw_write;
    cw_sram_address = fetch_cw_address;
    lane_cw_grant = '0;
    if (!fetch_cw_write) begin
      cw_enable = |lane_cw_request;
      lane_cw_grant = cw_pick;
      for (int lane = 0; lane < LANES; lane++) begin
        if (cw_pick[lane]) begin
          cw_sram_address = lane_cw_address[lane];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      cw_lane_pointer <= '0;
    end else begin
      cw_lane_pointer <= next_pointer(lane_cw_grant, cw_lane_pointer);
    end
  end

  kitwe_sram_128x64 u_collocated (
    .clk        (core_clk),
    .enable     (cw_enable),
    .write      (fetch_cw_write),
    .address    (cw_sram_address),
    .write_data (fetch_cw_data),
    .read_data  (cw_read_data)
  );

endmodule
