// Commit engine

module kitwe_commit_engine
  import kitwe_pkg::*;
  (
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     port_rst_n,

  input  logic                     push_valid,
  input  logic [CMT_W-1:0]         push_word,
  output logic                     push_room,

  input  logic [5:0]               ctu_row,
  input  logic [5:0]               ctu_column,
  input  logic                     ctu_parity,
  input  logic                     is_last_row,
  input  logic                     is_last_column,
  input  logic [4:0]               limit_x,
  input  logic [4:0]               limit_y,
  input  logic                     left_slot_next,
  input  logic [ADDR_W-1:0]        ctu_out_address,

  input  logic                     lane_blocks,
  output logic [2:0]               commits_done,
  output logic                     idle,

  output logic                     history_push,
  output logic [REC_W-1:0]         history_record,

  output logic [3:0]               mf_write,
  output logic [7:0]               mf_address,
  output logic [REC_W-1:0]         mf_data,
  output logic                     written_set,
  output logic [4:0]               written_x0,
  output logic [4:0]               written_x1,
  output logic [4:0]               written_y0,
  output logic [4:0]               written_y1,
  output logic                     readout_read,
  output logic [1:0]               readout_bank,
  output logic [7:0]               readout_address,
  input  logic [3:0][REC_W-1:0]    mf_read_data,

  output logic                     lb_write,
  output logic [6:0]               lb_address,
  output logic [REC_W-1:0]         lb_data,
  input  logic                     lb_grant,

  input  logic [5:0]               fetch_pending,
  input  logic [6*6-1:0]           fetch_pending_column,
  input  logic [6*7-1:0]           fetch_pending_row,

  output logic                     ls_wr_valid,
  input  logic                     ls_wr_ready,
  output logic [RUN_W-1:0]         ls_wr_data,

  output logic                     cm_valid,
  input  logic                     cm_ready,
  output logic [CREC_W-1:0]        cm_data,
  output logic [ADDR_W-1:0]        cm_addr,
  output logic                     cm_last
);

  // Bottom-line run of each accepted commit

  logic [REC_W-1:0]  push_record;
  logic [4:0]        push_x;
  logic [4:0]        push_y;
  logic [6:0]        push_x_end;
  logic [6:0]        push_y_end;
  logic              push_inside;
  logic              push_bottom;
  logic [5:0]        push_count;
  logic              push_end;
  logic              run_needed;
  logic [RUN_W-1:0]  run_word;

  assign push_record = push_word[REC_W-1:0];
  assign push_x = push_record[REC_CU_X +: 5];
  assign push_y = push_record[REC_CU_Y +: 5];
  assign push_x_end = 7'(push_x) + (7'd1 << push_record[REC_CU_W +: 3]) - 7'd1;
  assign push_y_end = 7'(push_y) + (7'd1 << push_record[REC_CU_H +: 3]) - 7'd1;
  assign push_inside = (push_x <= limit_x) && (push_y <= limit_y);
  assign push_bottom = push_inside && (push_y_end >= 7'(limit_y));
  assign push_count = push_bottom ? ((push_x_end > 7'(limit_x)) ? 6'(limit_x) : push_x_end[5:0]) - 6'(push_x) + 6'd1 : 6'd0;
  assign push_end = push_word[CMT_END_OF_CTU];
  assign run_needed = push_bottom || push_end;

  always_comb begin
    run_word = '0;
    run_word[REC_W-1:0] = push_record;
    run_word[RUN_X +: 5] = push_x;
    run_word[RUN_COUNT +: 6] = push_count;
    run_word[RUN_COLUMN +: 6] = ctu_column;
    run_word[RUN_ROW +: 6] = ctu_row;
    run_word[RUN_PARITY] = ctu_parity;
    run_word[RUN_END] = push_end;
    run_word[RUN_LAST] = is_last_row;
    run_word[RUN_LAST_COLUMN] = is_last_column;
  end

  // Runs queue in commit order
  logic [RUN_W-1:0]  run_queue [2];
  logic [1:0]        run_count;
  logic              run_head;
  logic              run_push;
  logic              run_pop;
  logic              run_hold;
  logic [RUN_W-1:0]  run_head_word;
  logic [1:0]        commit_count;

  assign push_room = (commit_count != 2'd2) && (run_count != 2'd2);
  assign run_push = push_valid && run_needed;
  assign run_head_word = run_queue[run_head];

  // Hold a run while this partition still reads the same column of the row above
  always_comb begin
    run_hold = 1'b0;
    for (int entry = 0; entry < 6; entry++) begin
      if (fetch_pending[entry]
          && (fetch_pending_column[entry*6 +: 6] == run_head_word[RUN_COLUMN +: 6])
          && (fetch_pending_row[entry*7 +: 7] == {run_head_word[RUN_ROW +: 6] - 6'd1, run_head_word[RUN_PARITY]})
          && (run_head_word[RUN_ROW +: 6] != 6'd0)) begin
        run_hold = 1'b1;
      end
    end
  end

  assign run_pop = (run_count != 2'd0) && !run_hold && !ls_wr_valid;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      run_count <= '0;
      run_head <= 1'b0;
    end else begin
      run_count <= run_count + 2'(run_push) - 2'(run_pop);
      if (run_pop) begin
        run_head <= !run_head;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!port_rst_n || !core_rst_n) begin
      ls_wr_valid <= 1'b0;
    end else if (ls_wr_valid && ls_wr_ready) begin
      ls_wr_valid <= 1'b0;
    end else if (run_pop) begin
      ls_wr_valid <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (run_push) begin
      run_queue[run_head ^ run_count[0]] <= run_word;
    end
    if (run_pop) begin
      ls_wr_data <= run_head_word;
    end
  end

  // Commit queue

  logic [CMT_W-1:0]  commit_queue [2];
  logic              commit_start;
  logic              writing;
  logic              readout_busy;
  logic              cm_empty;
  logic [CMT_W-1:0]  head_word;

  // Entry 0 is always the head, so the write logic sees a plain register
  assign head_word = commit_queue[0];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      commit_count <= '0;
    end else begin
      commit_count <= commit_count + 2'(push_valid) - 2'(commit_start);
    end
  end

  always_ff @(posedge core_clk) begin
    if (commit_start) begin
      commit_queue[0] <= commit_queue[1];
    end
    if (push_valid) begin
      if ((commit_count == 2'd0) || ((commit_count == 2'd1) && commit_start)) begin
        commit_queue[0] <= push_word;
      end else begin
        commit_queue[1] <= push_word;
      end
    end
  end

  // Start once every earlier request has read and the readout has left the field
  assign commit_start = (commit_count != 2'd0) && !writing && !lane_blocks && !readout_busy;
  // Count a commit as done only once its runs have left for the crossbar and its compressed records have
  // left for the NoC port, so that a later picture's line fetches and collocated reads follow them
  assign idle = (commit_count == 2'd0) && !writing && (run_count == 2'd0) && !ls_wr_valid && !readout_busy && cm_empty;

  // Motion-field and left-column writes

  logic [REC_W-1:0]  head_record;
  logic [4:0]        head_x;
  logic [4:0]        head_y;
  logic [6:0]        head_x_end;
  logic [6:0]        head_y_end;
  logic              head_inside;
  logic [4:0]        head_x_last;
  logic [4:0]        head_y_last;

  assign head_record = head_word[REC_W-1:0];
  assign head_x = head_record[REC_CU_X +: 5];
  assign head_y = head_record[REC_CU_Y +: 5];
  assign head_x_end = 7'(head_x) + (7'd1 << head_record[REC_CU_W +: 3]) - 7'd1;
  assign head_y_end = 7'(head_y) + (7'd1 << head_record[REC_CU_H +: 3]) - 7'd1;
  assign head_inside = (head_x <= limit_x) && (head_y <= limit_y);
  assign head_x_last = (head_x_end > 7'(limit_x)) ? limit_x : head_x_end[4:0];
  assign head_y_last = (head_y_end > 7'(limit_y)) ? limit_y : head_y_end[4:0];


  logic [REC_W-1:0]  record;
  logic              record_end;
  logic [4:0]        x_first;
  logic [4:0]        x_last;
  logic [4:0]        y_first;
  logic [4:0]        y_last;
  logic [3:0]        quad_x;
  logic [3:0]        quad_y;
  logic              field_active;
  logic              left_active;
  logic [4:0]        left_y;
  logic              field_last;
  logic              left_last;
  logic              write_done;
  logic              readout_pending;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      writing <= 1'b0;
      field_active <= 1'b0;
      left_active <= 1'b0;
      commits_done <= '0;
      history_push <= 1'b0;
      written_set <= 1'b0;
    end else begin
      history_push <= commit_start && head_word[CMT_HISTORY];
      written_set <= commit_start && head_inside;
      if (commit_start) begin
        writing <= 1'b1;
        field_active <= head_inside;
        left_active <= head_inside && (head_x_end >= 7'(limit_x));
      end else if (writing) begin
        if (field_last) begin
          field_active <= 1'b0;
        end
        if (left_last) begin
          left_active <= 1'b0;
        end
        if (write_done) begin
          writing <= 1'b0;
          commits_done <= commits_done + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (commit_start) begin
      record <= head_record;
      record_end <= head_word[CMT_END_OF_CTU];
      x_first <= head_x;
      x_last <= head_x_last;
      y_first <= head_y;
      y_last <= head_y_last;
      quad_x <= head_x[4:1];
      quad_y <= head_y[4:1];
      left_y <= head_y;
    end else if (writing) begin
      if (field_active) begin
        if (quad_x == x_last[4:1]) begin
          quad_x <= x_first[4:1];
          quad_y <= quad_y + 4'd1;
        end else begin
          quad_x <= quad_x + 4'd1;
        end
      end
      if (left_active && lb_grant) begin
        left_y <= left_y + 5'd1;
      end
    end
  end

  // Mark the CU written from the registered bounds; requests read it only after the writes
  assign written_x0 = x_first;
  assign written_x1 = x_last;
  assign written_y0 = y_first;
  assign written_y1 = y_last;

  assign field_last = field_active && (quad_x == x_last[4:1]) && (quad_y == y_last[4:1]);
  assign left_last = left_active && lb_grant && (left_y == y_last);
  assign write_done = (!field_active || field_last) && (!left_active || left_last);

  // Write one aligned 2x2 quad a cycle, whose four units always sit in four banks
  always_comb begin
    mf_write = '0;
    for (int dy = 0; dy < 2; dy++) begin
      for (int dx = 0; dx < 2; dx++) begin
        logic [4:0] unit_x;
        logic [4:0] unit_y;
        unit_x = {quad_x, 1'(dx)};
        unit_y = {quad_y, 1'(dy)};
        if (writing && field_active && (unit_x >= x_first) && (unit_x <= x_last)
            && (unit_y >= y_first) && (unit_y <= y_last)) begin
          mf_write[mf_bank(unit_x, unit_y)] = 1'b1;
        end
      end
    end
  end

  assign mf_address = {quad_y, quad_x};
  assign mf_data = record;
  assign history_record = record;

  assign lb_write = writing && left_active;
  assign lb_address = {1'b1, left_slot_next, left_y};
  assign lb_data = record;

  // Compressed motion of the finished CTU

  localparam int CM_DEPTH = 4;

  logic              readout_active;
  logic [6:0]        readout_index;
  logic [4:0]        readout_limit_x;
  logic [4:0]        readout_limit_y;
  logic [4:0]        readout_unit_x;
  logic [4:0]        readout_unit_y;
  logic              stage_read;
  logic [1:0]        stage_bank;
  logic              stage_inside;
  logic              stage_last;
  logic              packed_valid;
  logic [REC_W-1:0]  packed_record;
  logic              packed_inside;
  logic              packed_last;
  logic [CREC_W-1:0] compressed;
  logic              scaled_valid;
  logic [REC_W-1:0]  scaled_record;
  logic [3:0][4:0]   scaled_shift;
  logic              scaled_zero;
  logic              scaled_last;
  logic              rounded_valid;
  logic [REC_W-1:0]  rounded_record;
  logic [3:0][4:0]   rounded_shift;
  logic [3:0][7:0]   rounded_value;
  logic              rounded_zero;
  logic              rounded_last;
  logic [CREC_W:0]   cm_fifo [CM_DEPTH];
  logic [2:0]        cm_count;
  logic [1:0]        cm_read;
  logic [1:0]        cm_write;
  logic              cm_pop;
  logic [2:0]        cm_committed;

  assign readout_busy = readout_pending || readout_active;
  assign readout_unit_x = {readout_index[2:0], 2'b00};
  assign readout_unit_y = {readout_index[5:3], 2'b00};
  assign cm_committed = cm_count + 3'(stage_read) + 3'(packed_valid) + 3'(scaled_valid) + 3'(rounded_valid);
  assign readout_read = readout_active && (cm_committed < 3'(CM_DEPTH));
  assign readout_bank = mf_bank(readout_unit_x, readout_unit_y);
  assign readout_address = mf_addr(readout_unit_x, readout_unit_y);
  assign cm_empty = (cm_count == 3'd0) && !cm_valid && !stage_read && !packed_valid && !scaled_valid && !rounded_valid;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      readout_pending <= 1'b0;
      readout_active <= 1'b0;
      readout_index <= '0;
    end else begin
      if (writing && write_done && record_end) begin
        readout_pending <= 1'b1;
      end else if (readout_pending && cm_empty) begin
        readout_pending <= 1'b0;
        readout_active <= 1'b1;
        readout_index <= '0;
      end
      if (readout_read) begin
        readout_index <= readout_index + 7'd1;
        if (readout_index == 7'd63) begin
          readout_active <= 1'b0;
        end
      end
    end
  end

  // Latch the CTU's address and limits before the next CTU starts
  logic [ADDR_W-1:0] readout_ctu_address;

  always_ff @(posedge core_clk) begin
    if (writing && write_done && record_end) begin
      readout_ctu_address <= ctu_out_address;
      readout_limit_x <= limit_x;
      readout_limit_y <= limit_y;
    end
    if (readout_pending && cm_empty) begin
      cm_addr <= readout_ctu_address;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stage_read <= 1'b0;
      packed_valid <= 1'b0;
    end else begin
      stage_read <= readout_read;
      packed_valid <= stage_read;
    end
  end

  always_ff @(posedge core_clk) begin
    stage_bank <= readout_bank;
    stage_inside <= (readout_unit_x <= readout_limit_x) && (readout_unit_y <= readout_limit_y);
    stage_last <= readout_index == 7'd63;
    packed_record <= mf_read_data[stage_bank];
    packed_inside <= stage_inside;
    packed_last <= stage_last;
  end

  // Compress over three cycles (shift, rounding, exponent) to fit the clock
  function automatic logic [4:0] compress_shift(input logic [17:0] value);
    logic [17:0] folded;
    logic [3:0]  shift;
    folded = value ^ {18{value[17]}};
    shift = 4'd0;
    for (int position = 5; position <= 16; position++) begin
      if (folded[position]) begin
        shift = 4'(position - 5);
      end
    end
    return {folded[16:5] == 12'd0, shift};
  endfunction

  function automatic logic [7:0] compress_round(input logic [17:0] value, input logic [4:0] shift);
    logic signed [18:0] bias;
    logic signed [18:0] rounded;
    bias = (19'sd1 <<< shift[3:0]) >>> 1;
    rounded = ($signed({value[17], value}) + bias) >>> shift[3:0];
    return rounded[7:0];
  endfunction

  function automatic logic [9:0] compress_pack(input logic [17:0] value, input logic [4:0] shift, input logic [7:0] rounded);
    logic [7:0] folded_rounded;
    if (shift[4]) begin
      return {value[5:0], 4'd0};
    end
    folded_rounded = rounded ^ {8{value[17]}};
    return {value[17], rounded[4:0], shift[3:0] + 4'(folded_rounded[6:5])};
  endfunction

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      scaled_valid <= 1'b0;
      rounded_valid <= 1'b0;
    end else begin
      scaled_valid <= packed_valid;
      rounded_valid <= scaled_valid;
    end
  end

  // Blocks outside the picture, intra and IBC are written as zero
  always_ff @(posedge core_clk) begin
    scaled_record <= packed_record;
    scaled_zero <= !packed_inside || (packed_record[REC_DIR +: 2] == 2'd0) || packed_record[REC_IBC];
    scaled_last <= packed_last;
    for (int component = 0; component < 4; component++) begin
      scaled_shift[component] <= compress_shift(packed_record[component*18 +: 18]);
    end
    rounded_record <= scaled_record;
    rounded_zero <= scaled_zero;
    rounded_last <= scaled_last;
    rounded_shift <= scaled_shift;
    for (int component = 0; component < 4; component++) begin
      rounded_value[component] <= compress_round(scaled_record[component*18 +: 18], scaled_shift[component]);
    end
  end

  always_comb begin
    compressed = '0;
    if (!rounded_zero) begin
      for (int component = 0; component < 4; component++) begin
        compressed[component*10 +: 10] = compress_pack(rounded_record[component*18 +: 18], rounded_shift[component], rounded_value[component]);
      end
      compressed[CREC_REF0 +: 4] = rounded_record[REC_REF0 +: 4];
      compressed[CREC_REF1 +: 4] = rounded_record[REC_REF1 +: 4];
      compressed[CREC_DIR +: 2] = rounded_record[REC_DIR +: 2];
    end
  end

  assign cm_pop = (cm_count != 3'd0) && !cm_valid;

  always_ff @(posedge core_clk) begin
    if (!port_rst_n || !core_rst_n) begin
      cm_valid <= 1'b0;
    end else if (cm_valid && cm_ready) begin
      cm_valid <= 1'b0;
    end else if (cm_pop) begin
      cm_valid <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cm_count <= '0;
      cm_read <= '0;
      cm_write <= '0;
    end else begin
      cm_count <= cm_count + 3'(rounded_valid) - 3'(cm_pop);
      if (rounded_valid) begin
        cm_write <= cm_write + 2'd1;
      end
      if (cm_pop) begin
        cm_read <= cm_read + 2'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (rounded_valid) begin
      cm_fifo[cm_write] <= {rounded_last, compressed};
    end
    if (cm_pop) begin
      cm_data <= cm_fifo[cm_read][CREC_W-1:0];
      cm_last <= cm_fifo[cm_read][CREC_W];
    end
  end

endmodule
