// Line store, crossbar and scoreboard

module kitwe_line_store
  import kitwe_pkg::*;
#(
  parameter int PORTS = 4,
  parameter int BANKS = 8
) (
  input  logic                 clk,
  input  logic                 reset_n,

  // Bottom-line runs
  input  logic [PORTS-1:0]     ls_wr_valid,
  output logic [PORTS-1:0]     ls_wr_ready,
  input  logic [RUN_W-1:0]     ls_wr_data [PORTS],

  // Line fetches
  input  logic [PORTS-1:0]     ls_fetch_valid,
  output logic [PORTS-1:0]     ls_fetch_ready,
  input  logic [FETCH_W-1:0]   ls_fetch_data [PORTS],

  // Fetched records
  output logic [PORTS-1:0]     ls_data_valid,
  output logic [REC_W-1:0]     ls_data [PORTS]
);

  logic               rst_n;
  logic [PORTS-1:0]   run_valid;
  logic [RUN_W-1:0]   run_head [PORTS];
  logic [PORTS-1:0]   run_pop;
  logic [PORTS-1:0]   run_taken;
  logic [PORTS-1:0]   run_allowed;
  logic [PORTS-1:0]   run_row0_clear;
  logic [5:0]         run_column [PORTS];
  logic [5:0]         run_x_end [PORTS];
  logic [PORTS-1:0]   run_sb_last;

  logic [PORTS-1:0]   fetch_valid;
  logic [FETCH_W-1:0] fetch_head [PORTS];
  logic [PORTS-1:0]   fetch_load;
  logic [PORTS-1:0]   active_valid;
  logic [PORTS-1:0]   active_eligible;
  logic [2:0]         active_bank [PORTS];
  logic [2:0]         active_column_high [PORTS];
  logic [4:0]         active_x [PORTS];
  logic [5:0]         active_remaining [PORTS];
  logic [5:0]         active_wait_column [PORTS];
  logic [5:0]         active_row [PORTS];
  logic [PORTS-1:0]   active_parity;
  logic [5:0]         fetch_sb_row [PORTS];
  logic [PORTS-1:0]   fetch_sb_parity;
  logic [PORTS-1:0]   fetch_sb_last;
  logic [PORTS-1:0]   fetch_sb_bypass;
  logic [PORTS-1:0]   release_match [PORTS];
  logic [PORTS-1:0]   bank_release [BANKS];
  logic [PORTS-1:0]   fetch_sb_match;
  logic [PORTS-1:0]   fetch_granted;
  logic [PORTS-1:0]   fetch_ready_to_read;

  logic [PORTS-1:0]   bank_run_request [BANKS];
  logic [PORTS-1:0]   bank_run_grant [BANKS];
  logic [PORTS-1:0]   bank_read_request [BANKS];
  logic [PORTS-1:0]   bank_read_grant [BANKS];
  logic [BANKS-1:0]   sb_write;
  logic [5:0]         sb_column [BANKS];
  logic [5:0]         sb_row [BANKS];
  logic [BANKS-1:0]   sb_parity;
  logic [BANKS-1:0]   sb_last;
  logic [BANKS-1:0]   bank_data_valid;
  logic [1:0]         bank_data_port [BANKS];
  logic [REC_W-1:0]   bank_data_record [BANKS];
  logic [REC_W-1:0]   port_record [PORTS];

  // Register the reset once more to ease its fan-out into the banks
  always_ff @(posedge clk) begin
    rst_n <= reset_n;
  end

  // Receive runs and fetches
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    kitwe_port_queue #(.WIDTH(RUN_W), .DEPTH(2)) u_run_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .enable     (1'b1),
      .in_valid   (ls_wr_valid[p]),
      .in_ready   (ls_wr_ready[p]),
      .in_data    (ls_wr_data[p]),
      .head_valid (run_valid[p]),
      .head_data  (run_head[p]),
      .pop        (run_taken[p])
    );

    kitwe_port_queue #(.WIDTH(FETCH_W), .DEPTH(2), .HEAD_REGISTERED(1'b0)) u_fetch_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .enable     (1'b1),
      .in_valid   (ls_fetch_valid[p]),
      .in_ready   (ls_fetch_ready[p]),
      .in_data    (ls_fetch_data[p]),
      .head_valid (fetch_valid[p]),
      .head_data  (fetch_head[p]),
      .pop        (fetch_load[p])
    );

    // Hold a row-0 run until its column shows a last row, so that no row still has to read the line.
    // The parity is not compared, because a column right of a narrower picture shows the last row of whichever
    // earlier picture wrote it, of either parity. Row 0 of every picture comes from one core, so the row 0 of an
    // earlier picture that is wide enough for the column is always ahead in the same run queue.
    // The check is registered to keep the scoreboard lookup out of the bank arbitration, so a
    // row-0 run is accepted one cycle later than other runs. Once set the check stays true,
    // because only this run can move its column on from that state.
    assign run_column[p] = run_head[p][RUN_COLUMN +: 6];
    assign run_x_end[p] = {1'b0, run_head[p][RUN_X +: 5]} + run_head[p][RUN_COUNT +: 6];
    assign run_allowed[p] = (run_head[p][RUN_ROW +: 6] != 6'd0) || run_row0_clear[p];

    always_ff @(posedge clk) begin
      if (!rst_n || run_pop[p] || run_taken[p]) begin
        run_row0_clear[p] <= 1'b0;
      end else if (run_valid[p] && run_sb_last[p]) begin
        run_row0_clear[p] <= 1'b1;
      end
    end

    // Pop the queue in the cycle after a bank takes the run, so that the wide shift hangs off a
    // register and not off the bank arbiters. The head is hidden in that cycle. A bank slot is
    // busy for at least that cycle, so no run is delayed by it.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        run_taken[p] <= 1'b0;
      end else begin
        run_taken[p] <= run_pop[p];
      end
    end

    // Move the next fetch into the active register once the last one has finished
    assign fetch_load[p] = fetch_valid[p] && !active_valid[p];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        active_valid[p] <= 1'b0;
      end else if (fetch_load[p]) begin
        active_valid[p] <= 1'b1;
      end else if (active_valid[p] && ((active_remaining[p] == 6'd0)
                                       || (fetch_granted[p] && (active_remaining[p] == 6'd1)))) begin
        active_valid[p] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (fetch_load[p]) begin
        active_bank[p] <= fetch_head[p][FETCH_COLUMN +: 3];
        active_column_high[p] <= fetch_head[p][FETCH_COLUMN + 3 +: 3];
        active_x[p] <= fetch_head[p][FETCH_X +: 5];
        active_remaining[p] <= fetch_head[p][FETCH_COUNT +: 6];
        active_wait_column[p] <= fetch_head[p][FETCH_WAIT_COL +: 6];
        active_row[p] <= fetch_head[p][FETCH_ROW +: 6];
        active_parity[p] <= fetch_head[p][FETCH_PARITY];
      end else if (fetch_granted[p]) begin
        active_x[p] <= active_x[p] + 5'd1;
        active_remaining[p] <= active_remaining[p] - 6'd1;
      end
    end

    // Match each queued end run against this fetch ahead of the bank arbitration.
    // The bank that takes the run keeps the match and reports it with its scoreboard write, so the fetch is
    // released in that cycle and not one cycle later, when the scoreboard shows the run.
    // An active fetch keeps its fields until it ends, so the match still holds in the write cycle.
    for (genvar q = 0; q < PORTS; q++) begin : g_release
      assign release_match[q][p] = active_valid[p] && run_head[q][RUN_END] && !run_head[q][RUN_LAST]
                                   && (run_column[q] == active_wait_column[p]) && (run_head[q][RUN_ROW +: 6] == active_row[p])
                                   && (run_head[q][RUN_PARITY] == active_parity[p]);
    end

    // Release the fetch once its wait column shows its row of the same picture.
    // The row must match exactly: the reset state shows row 63 of an odd picture, and a later row cannot be shown while the fetching row still waits.
    // The row must not be a last row either: a partition that sat out short pictures can start two pictures ahead, and a column
    // that still shows the last row of the picture before last has the same parity. The row above a fetching row is never a last row.
    // Hold the release while the port's own runs wait, because a run of the picture before last can still be queued when its
    // partition starts a picture of the same parity, and its column then shows a row that is not the last one.
    always_comb begin
      fetch_sb_bypass[p] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        fetch_sb_bypass[p] = fetch_sb_bypass[p] | bank_release[b][p];
      end
    end

    assign fetch_sb_match[p] = ((fetch_sb_parity[p] == active_parity[p]) && (fetch_sb_row[p] == active_row[p]) && !fetch_sb_last[p])
                               || fetch_sb_bypass[p];

    always_ff @(posedge clk) begin
      if (!rst_n || fetch_load[p]) begin
        active_eligible[p] <= 1'b0;
      end else if (active_valid[p] && fetch_sb_match[p] && !run_valid[p]) begin
        active_eligible[p] <= 1'b1;
      end
    end

    assign fetch_ready_to_read[p] = active_valid[p] && active_eligible[p] && (active_remaining[p] != 6'd0);

    always_comb begin
      fetch_granted[p] = 1'b0;
      run_pop[p] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        fetch_granted[p] = fetch_granted[p] | bank_read_grant[b][p];
        run_pop[p] = run_pop[p] | bank_run_grant[b][p];
      end
    end

    // Return records in grant order
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ls_data_valid[p] <= 1'b0;
      end else begin
        ls_data_valid[p] <= 1'b0;
        for (int b = 0; b < BANKS; b++) begin
          if (bank_data_valid[b] && (bank_data_port[b] == 2'(p))) begin
            ls_data_valid[p] <= 1'b1;
          end
        end
      end
    end

    always_comb begin
      port_record[p] = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (bank_data_valid[b] && (bank_data_port[b] == 2'(p))) begin
          port_record[p] = port_record[p] | bank_data_record[b];
        end
      end
    end

    always_ff @(posedge clk) begin
      ls_data[p] <= port_record[p];
    end
  end

  // Column state
  kitwe_scoreboard #(.COLUMNS(60), .BANKS(BANKS), .PORTS(PORTS)) u_scoreboard (
    .clk           (clk),
    .rst_n         (rst_n),
    .update_valid  (sb_write),
    .update_column (sb_column),
    .update_row    (sb_row),
    .update_parity (sb_parity),
    .update_last   (sb_last),
    .fetch_column  (active_wait_column),
    .fetch_row     (fetch_sb_row),
    .fetch_parity  (fetch_sb_parity),
    .fetch_last    (fetch_sb_last),
    .run_column    (run_column),
    .run_last      (run_sb_last)
  );

  // Banks, interleaved by column
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar p = 0; p < PORTS; p++) begin : g_request
      assign bank_run_request[b][p] = run_valid[p] && !run_taken[p] && run_allowed[p]
                                      && (run_head[p][RUN_COLUMN +: 3] == 3'(b));
      assign bank_read_request[b][p] = fetch_ready_to_read[p] && (active_bank[p] == 3'(b));
    end

    kitwe_ls_bank #(.PORTS(PORTS), .BANK(b)) u_bank (
      .clk              (clk),
      .rst_n            (rst_n),
      .run_request      (bank_run_request[b]),
      .run_data         (run_head),
      .run_x_end        (run_x_end),
      .run_grant        (bank_run_grant[b]),
      .sb_write         (sb_write[b]),
      .sb_column        (sb_column[b]),
      .sb_row           (sb_row[b]),
      .sb_parity        (sb_parity[b]),
      .sb_last          (sb_last[b]),
      .release_match    (release_match),
      .released         (bank_release[b]),
      .read_request     (bank_read_request[b]),
      .read_column_high (active_column_high),
      .read_x           (active_x),
      .read_grant       (bank_read_grant[b]),
      .data_valid       (bank_data_valid[b]),
      .data_port        (bank_data_port[b]),
      .data_record      (bank_data_record[b])
    );
  end

endmodule
