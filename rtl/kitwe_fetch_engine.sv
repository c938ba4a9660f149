// Line and collocated fetch engine

module kitwe_fetch_engine
  import kitwe_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     port_rst_n,

  input  logic                     start_valid,
  input  logic                     ctu_end,
  input  logic [5:0]               start_row,
  input  logic [5:0]               start_column,
  input  logic                     start_parity,
  input  logic [3:0]               lag,
  input  logic [5:0]               last_column,
  input  logic [5:0]               last_row,
  input  logic [6:0]               ctus_per_row,
  input  logic [ADDR_W-1:0]        col_base,
  input  logic [ADDR_W-1:0]        out_base,

  output logic [5:0]               ctu_row,
  output logic [5:0]               ctu_column,
  output logic                     ctu_parity,
  output logic                     above_slot,
  output logic                     left_slot,
  output logic                     col_slot,
  output logic                     has_left,
  output logic                     has_corner,
  output logic                     above_ready,
  output logic                     current_col_ready,
  output logic                     next_col_ready,
  output logic                     right_buffer_ready,
  output logic [REC_W-1:0]         above_right,
  output logic [REC_W-1:0]         above_left,
  output logic [8*CREC_W-1:0]      right_buffer,
  output logic [ADDR_W-1:0]        ctu_out_address,
  output logic                     idle,

  output logic [5:0]               pending,
  output logic [6*6-1:0]           pending_column,
  output logic [6*7-1:0]           pending_row,

  output logic                     lb_write,
  output logic [6:0]               lb_address,
  output logic [REC_W-1:0]         lb_data,
  output logic                     corner_read,
  output logic [6:0]               corner_address,
  input  logic                     corner_grant,
  input  logic [REC_W-1:0]         lb_read_data,
  output logic                     cw_write,
  output logic [6:0]               cw_address,
  output logic [CREC_W-1:0]        cw_data,

  output logic                     ls_fetch_valid,
  input  logic                     ls_fetch_ready,
  output logic [FETCH_W-1:0]       ls_fetch_data,
  input  logic                     ls_data_valid,
  input  logic [REC_W-1:0]         ls_data,

  output logic                     col_req_valid,
  input  logic                     col_req_ready,
  output logic [ADDR_W-1:0]        col_req_addr,
  input  logic                     col_data_valid,
  input  logic [CREC_W-1:0]        col_data
);

  localparam logic [1:0] DEST_RIGHT = 2'd0;
  localparam logic [1:0] DEST_NEXT_RIGHT = 2'd1;
  localparam logic [1:0] DEST_LINE = 2'd2;

  // CTU start

  logic              ctu_valid;
  logic [12:0]       ctu_index;
  logic              prefetch_valid;
  logic [5:0]        next_row;
  logic [5:0]        next_column;
  logic [12:0]       next_index;
  logic              buffer_for_next;
  logic [REC_W-1:0]  next_right;
  logic              corner_pending;
  logic              corner_waiting;
  logic              next_row_held;

  logic              new_picture;
  logic              hit;
  logic [12:0]       start_index;
  logic              same_row_next;
  logic [6:0]        following_row;
  logic              following_exists;
  logic [5:0]        following_column;
  logic              following_has_right;
  logic              start_settle;

  assign new_picture = !ctu_valid || (start_parity != ctu_parity);
  assign hit = !new_picture && prefetch_valid && (start_row == next_row) && (start_column == next_column);
  assign start_index = 13'(start_row * ctus_per_row) + 13'(start_column);
  assign same_row_next = start_column < last_column;
  assign following_row = same_row_next ? 7'(start_row) : 7'(start_row) + 7'd4;
  assign following_column = same_row_next ? start_column + 6'd1 : 6'd0;
  assign following_exists = following_row <= 7'(last_row);
  assign following_has_right = following_column < last_column;

  // Fetches still to send
  logic own_right_wanted;
  logic own_line_wanted;
  logic next_right_wanted;
  logic next_line_wanted;
  logic own_col_wanted;
  logic next_col_wanted;
  logic next_buffer_wanted;

  logic ls_send;
  logic [2:0] ls_pick;
  logic col_send;
  logic [1:0] col_pick;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ctu_valid <= 1'b0;
      ctu_row <= '0;
      ctu_column <= '0;
      ctu_parity <= 1'b0;
      ctu_index <= '0;
      above_slot <= 1'b0;
      left_slot <= 1'b0;
      col_slot <= 1'b0;
      has_left <= 1'b0;
      has_corner <= 1'b0;
      prefetch_valid <= 1'b0;
      next_row <= '0;
      next_column <= '0;
      corner_pending <= 1'b0;
      corner_waiting <= 1'b0;
      next_row_held <= 1'b0;
      own_right_wanted <= 1'b0;
      own_line_wanted <= 1'b0;
      next_right_wanted <= 1'b0;
      next_line_wanted <= 1'b0;
      own_col_wanted <= 1'b0;
      next_col_wanted <= 1'b0;
      next_buffer_wanted <= 1'b0;
    end else if (start_valid) begin
      ctu_valid <= 1'b1;
      ctu_row <= start_row;
      ctu_column <= start_column;
      ctu_parity <= start_parity;
      ctu_index <= start_index;
      prefetch_valid <= following_exists;
      next_row <= following_row[5:0];
      next_column <= following_column;
      next_row_held <= !same_row_next;
      next_right_wanted <= following_exists && (following_row != 7'd0) && following_has_right;
      next_line_wanted <= following_exists && (following_row != 7'd0);
      next_col_wanted <= following_exists;
      next_buffer_wanted <= following_exists && following_has_right;

      // Take the prefetched CTU, or fetch this one's own records
      if (hit) begin
        above_slot <= !above_slot;
        left_slot <= !left_slot;
        col_slot <= !col_slot;
        has_left <= start_column != 6'd0;
        has_corner <= (start_column != 6'd0) && (start_row != 6'd0);
        corner_pending <= (start_column != 6'd0) && (start_row != 6'd0);
        own_right_wanted <= 1'b0;
        own_line_wanted <= 1'b0;
        own_col_wanted <= 1'b0;
      end else begin
        has_left <= 1'b0;
        has_corner <= 1'b0;
        own_right_wanted <= (start_row != 6'd0) && (start_column < last_column);
        own_line_wanted <= start_row != 6'd0;
        own_col_wanted <= 1'b1;
      end
    end else begin
      if (corner_read && corner_grant) begin
        corner_pending <= 1'b0;
      end
      corner_waiting <= corner_read && corner_grant;
      if (ctu_end) begin
        next_row_held <= 1'b0;
      end
      if (ls_send) begin
        case (ls_pick)
          3'd0: own_right_wanted <= 1'b0;
          3'd1: own_line_wanted <= 1'b0;
          3'd2: next_right_wanted <= 1'b0;
          default: next_line_wanted <= 1'b0;
        endcase
      end
      if (col_send) begin
        case (col_pick)
          2'd0: own_col_wanted <= 1'b0;
          2'd1: next_col_wanted <= 1'b0;
          default: next_buffer_wanted <= 1'b0;
        endcase
      end
    end
  end

  // Derive the next CTU's index one cycle after the start, off the multiplier's path
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      start_settle <= 1'b0;
    end else begin
      start_settle <= start_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (start_settle) begin
      next_index <= (next_row == ctu_row) ? ctu_index + 13'd1 : ctu_index - 13'(ctu_column) + 13'({ctus_per_row, 2'b00});
    end
  end

  // Keep the corner, because the next line prefetch overwrites its slot
  assign corner_read = corner_pending;
  assign corner_address = {1'b0, !above_slot, 5'd31};

  always_ff @(posedge core_clk) begin
    if (corner_waiting) begin
      above_left <= lb_read_data;
    end
  end

  assign ctu_out_address = out_base + {18'd0, ctu_index, 9'd0};

  // Line fetches

  logic              ls_output_free;
  logic [FETCH_W-1:0] ls_word;
  logic [1:0]        ls_word_destination;
  logic              ls_word_slot;
  logic [5:0]        ls_word_count;
  logic [5:0]        ls_word_column;
  logic [5:0]        ls_word_row;
  logic              ls_word_own;
  logic [5:0]        line_column;
  logic [5:0]        line_row;
  logic [6:0]        wait_sum;
  logic [5:0]        wait_column;
  logic [2:0]        ls_pending_count;
  logic [1:0]        ls_pending_head;
  logic [1:0]        ls_pending_tail;
  logic [1:0]        ls_pending_destination [4];
  logic              ls_pending_slot [4];
  logic [5:0]        ls_pending_count_field [4];
  logic [5:0]        ls_pending_column [4];
  logic [5:0]        ls_pending_row [4];
  logic              ls_pending_own [4];
  logic [5:0]        ls_record_index;
  logic              ls_data_valid_q;
  logic [REC_W-1:0]  ls_data_q;
  logic              ls_record_last;

  assign ls_output_free = !ls_fetch_valid;

  // Pick the first fetch in order. Next-CTU lines wait for the corner read.
  // The next row's lines also wait for this CTU's end-of-CTU commit. Their wait column can need this
  // CTU's own end run, so a packet that waited for them inside the CTU would deadlock.
  always_comb begin
    ls_pick = 3'd0;
    if (own_right_wanted) begin
      ls_pick = 3'd0;
    end else if (own_line_wanted) begin
      ls_pick = 3'd1;
    end else if (next_right_wanted) begin
      ls_pick = 3'd2;
    end else begin
      ls_pick = 3'd3;
    end
  end

  assign ls_send = ls_output_free && (ls_pending_count != 3'd4) && !start_valid
                  && (own_right_wanted || own_line_wanted
                      || ((next_right_wanted || next_line_wanted) && !corner_pending && !corner_waiting && !next_row_held));

  always_comb begin
    logic own;
    own = ls_pick[1] == 1'b0;
    line_column = own ? ctu_column : next_column;
    line_row = own ? ctu_row : next_row;
    wait_sum = 7'(line_column) + 7'(lag) - 7'd1;
    wait_column = (wait_sum > 7'(last_column)) ? last_column : wait_sum[5:0];
    ls_word_own = own;
    ls_word_row = line_row - 6'd1;
    if (ls_pick[0] == 1'b0) begin
      ls_word_column = line_column + 6'd1;
      ls_word_count = 6'd1;
      ls_word_destination = own ? DEST_RIGHT : DEST_NEXT_RIGHT;
    end else begin
      ls_word_column = line_column;
      ls_word_count = 6'd32;
      ls_word_destination = DEST_LINE;
    end
    ls_word_slot = own ? above_slot : !above_slot;
    ls_word = '0;
    ls_word[FETCH_COLUMN +: 6] = ls_word_column;
    ls_word[FETCH_X +: 5] = 5'd0;
    ls_word[FETCH_COUNT +: 6] = ls_word_count;
    ls_word[FETCH_WAIT_COL +: 6] = wait_column;
    ls_word[FETCH_ROW +: 6] = ls_word_row;
    ls_word[FETCH_PARITY] = ctu_parity;
  end

  always_ff @(posedge core_clk) begin
    if (!port_rst_n || !core_rst_n) begin
      ls_fetch_valid <= 1'b0;
    end else if (ls_fetch_valid && ls_fetch_ready) begin
      ls_fetch_valid <= 1'b0;
    end else if (ls_send) begin
      ls_fetch_valid <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (ls_send) begin
      ls_fetch_data <= ls_word;
    end
  end

  // Route returning records in fetch order
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ls_data_valid_q <= 1'b0;
    end else begin
      ls_data_valid_q <= ls_data_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    ls_data_q <= ls_data;
  end

  assign ls_record_last = ls_data_valid_q && ((ls_record_index + 6'd1) == ls_pending_count_field[ls_pending_head]);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ls_pending_count <= '0;
      ls_pending_head <= '0;
      ls_pending_tail <= '0;
      ls_record_index <= '0;
    end else begin
      ls_pending_count <= ls_pending_count + 3'(ls_send) - 3'(ls_record_last);
      if (ls_send) begin
        ls_pending_tail <= ls_pending_tail + 2'd1;
      end
      if (ls_record_last) begin
        ls_pending_head <= ls_pending_head + 2'd1;
        ls_record_index <= '0;
      end else if (ls_data_valid_q) begin
        ls_record_index <= ls_record_index + 6'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (ls_send) begin
      ls_pending_destination[ls_pending_tail] <= ls_word_destination;
      ls_pending_slot[ls_pending_tail] <= ls_word_slot;
      ls_pending_count_field[ls_pending_tail] <= ls_word_count;
      ls_pending_column[ls_pending_tail] <= ls_word_column;
      ls_pending_row[ls_pending_tail] <= ls_word_row;
      ls_pending_own[ls_pending_tail] <= ls_word_own;
    end
  end

  assign lb_write = ls_data_valid_q && (ls_pending_destination[ls_pending_head] == DEST_LINE);
  assign lb_address = {1'b0, ls_pending_slot[ls_pending_head], ls_record_index[4:0]};
  assign lb_data = ls_data_q;

  always_ff @(posedge core_clk) begin
    if (ls_data_valid_q && (ls_pending_destination[ls_pending_head] == DEST_RIGHT)) begin
      above_right <= ls_data_q;
    end
    if (ls_data_valid_q && (ls_pending_destination[ls_pending_head] == DEST_NEXT_RIGHT)) begin
      next_right <= ls_data_q;
    end
    if (start_valid && hit) begin
      above_right <= next_right;
    end
  end

  // Own fetches still out, for the lanes and for holding runs
  logic own_outstanding;

  always_comb begin
    own_outstanding = own_right_wanted || own_line_wanted;
    for (int entry = 0; entry < 4; entry++) begin
      pending[entry] = (3'(entry) < ls_pending_count);
      pending_column[entry*6 +: 6] = ls_pending_column[ls_pending_head + 2'(entry)];
      pending_row[entry*7 +: 7] = {ls_pending_row[ls_pending_head + 2'(entry)], 1'b0};
      if ((3'(entry) < ls_pending_count) && ls_pending_own[ls_pending_head + 2'(entry)]) begin
        own_outstanding = 1'b1;
      end
    end
    pending[4] = own_right_wanted;
    pending_column[4*6 +: 6] = ctu_column + 6'd1;
    pending_row[4*7 +: 7] = {ctu_row - 6'd1, 1'b0};
    pending[5] = own_line_wanted;
    pending_column[5*6 +: 6] = ctu_column;
    pending_row[5*7 +: 7] = {ctu_row - 6'd1, 1'b0};
    for (int entry = 0; entry < 6; entry++) begin
      pending_row[entry*7] = ctu_parity;
    end
  end

  assign above_ready = !own_outstanding && !corner_pending && !corner_waiting;

  // Collocated reads

  logic              col_output_free;
  logic [1:0]        col_pending_count;
  logic [1:0]        col_pending_head;
  logic [1:0]        col_pending_tail;
  logic [1:0]        col_pending_kind [4];
  logic              col_pending_slot [4];
  logic [5:0]        col_record_index;
  logic              col_data_valid_q;
  logic [CREC_W-1:0] col_data_q;
  logic              col_record_last;
  logic [1:0]        col_head_kind;
  logic [12:0]       col_send_index;

  assign col_output_free = !col_req_valid;

  always_comb begin
    if (own_col_wanted) begin
      col_pick = 2'd0;
      col_send_index = ctu_index;
    end else if (next_col_wanted) begin
      col_pick = 2'd1;
      col_send_index = next_index;
    end else begin
      col_pick = 2'd2;
      col_send_index = next_index + 13'd1;
    end
  end

  assign col_send = col_output_free && (col_pending_count != 2'd3) && !start_valid && !start_settle
                   && (own_col_wanted || next_col_wanted || next_buffer_wanted);

  always_ff @(posedge core_clk) begin
    if (!port_rst_n || !core_rst_n) begin
      col_req_valid <= 1'b0;
    end else if (col_req_valid && col_req_ready) begin
      col_req_valid <= 1'b0;
    end else if (col_send) begin
      col_req_valid <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (col_send) begin
      col_req_addr <= col_base + {18'd0, col_send_index, 9'd0};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      col_data_valid_q <= 1'b0;
    end else begin
      col_data_valid_q <= col_data_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    col_data_q <= col_data;
  end

  assign col_head_kind = col_pending_kind[col_pending_head];
  assign col_record_last = col_data_valid_q && (col_record_index == 6'd63);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      col_pending_count <= '0;
      col_pending_head <= '0;
      col_pending_tail <= '0;
      col_record_index <= '0;
    end else begin
      col_pending_count <= col_pending_count + 2'(col_send) - 2'(col_record_last);
      if (col_send) begin
        col_pending_tail <= col_pending_tail + 2'd1;
      end
      if (col_record_last) begin
        col_pending_head <= col_pending_head + 2'd1;
      end
      if (col_data_valid_q) begin
        col_record_index <= col_record_index + 6'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (col_send) begin
      col_pending_kind[col_pending_tail] <= col_pick;
      col_pending_slot[col_pending_tail] <= (col_pick == 2'd0) ? col_slot : !col_slot;
    end
  end

  // The own CTU and the next CTU go to the window, the column after that to the buffer
  assign cw_write = col_data_valid_q && (col_head_kind != 2'd2);
  assign cw_address = {col_pending_slot[col_pending_head], col_record_index};
  assign cw_data = col_data_q;

  for (genvar slot = 0; slot < 8; slot++) begin : g_right_buffer
    always_ff @(posedge core_clk) begin
      if (col_data_valid_q && (col_head_kind == 2'd2) && (col_record_index == 6'(slot * 8))) begin
        right_buffer[slot * CREC_W +: CREC_W] <= col_data_q;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      current_col_ready <= 1'b0;
      next_col_ready <= 1'b0;
      right_buffer_ready <= 1'b0;
      buffer_for_next <= 1'b0;
    end else if (start_valid) begin
      current_col_ready <= hit;
      next_col_ready <= 1'b0;
      right_buffer_ready <= hit && buffer_for_next;
      buffer_for_next <= 1'b0;
    end else begin
      if (col_record_last && (col_head_kind == 2'd0)) begin
        current_col_ready <= 1'b1;
      end
      if (col_record_last && (col_head_kind == 2'd1) && (next_row == ctu_row)) begin
        next_col_ready <= 1'b1;
      end
      if (col_data_valid_q && (col_head_kind == 2'd2)) begin
        right_buffer_ready <= 1'b0;
      end
      if (col_record_last && (col_head_kind == 2'd2)) begin
        buffer_for_next <= 1'b1;
      end
    end
  end

  // Leave out held line fetches, which are sent with the configuration of their time
  assign idle = !start_valid && !start_settle && !own_right_wanted && !own_line_wanted
              && (next_row_held || (!next_right_wanted && !next_line_wanted))
              && !own_col_wanted && !next_col_wanted && !next_buffer_wanted
              && (ls_pending_count == 3'd0) && (col_pending_count == 2'd0)
              && !corner_pending && !corner_waiting;

endmodule
