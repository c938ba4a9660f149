// Line-store bank

module kitwe_ls_bank
  import kitwe_pkg::*;
#(
  parameter int PORTS = 4,
  parameter int BANK = 0
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // Runs offered by the ports
  input  logic [PORTS-1:0]        run_request,
  input  logic [RUN_W-1:0]        run_data [PORTS],
  input  logic [5:0]              run_x_end [PORTS],
  output logic [PORTS-1:0]        run_grant,

  // Scoreboard update
  output logic                    sb_write,
  output logic [5:0]              sb_column,
  output logic [5:0]              sb_row,
  output logic                    sb_parity,
  output logic                    sb_last,

  // Fetches released by the end run in the slot
  input  logic [PORTS-1:0]        release_match [PORTS],
  output logic [PORTS-1:0]        released,

  // Reads offered by the ports
  input  logic [PORTS-1:0]        read_request,
  input  logic [2:0]              read_column_high [PORTS],
  input  logic [4:0]              read_x [PORTS],
  output logic [PORTS-1:0]        read_grant,

  // Read data
  output logic                    data_valid,
  output logic [1:0]              data_port,
  output logic [REC_W-1:0]        data_record
);

  // Run in progress
  logic             slot_valid;
  logic             slot_new;
  logic [REC_W-1:0] slot_record;
  logic [2:0]       slot_column_high;
  logic [5:0]       slot_x;
  logic [5:0]       slot_x_end;
  logic [5:0]       run_end_word;
  logic [5:0]       slot_row;
  logic             slot_parity;
  logic             slot_last;
  logic             slot_end;
  logic [PORTS-1:0] slot_release;
  logic [PORTS-1:0] run_release;

  logic             write_want;
  logic             write_go;
  logic             read_go;
  logic             prefer_read;
  logic [PORTS-1:0] read_open;
  logic [PORTS-1:0] run_pick;
  logic [PORTS-1:0] read_grant_raw;
  logic [RUN_W-1:0] run_word;
  logic [1:0]       read_port;

  // SRAM command and response
  logic             command_enable;
  logic             command_write;
  logic [7:0]       command_addr;
  logic [REC_W-1:0] command_data;
  logic             command_read;
  logic [1:0]       command_port;
  logic             pending_read;
  logic [1:0]       pending_port;
  logic [127:0]     sram_read_data;

  // Accept a run only into an empty slot
  kitwe_rr_arbiter #(.N(PORTS)) u_run_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (run_request & {PORTS{~slot_valid}}),
    .advance (1'b1),
    .grant   (run_pick)
  );

  assign run_grant = run_pick;

  always_comb begin
    run_word = '0;
    run_end_word = '0;
    run_release = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (run_pick[p]) begin
        run_word = run_word | run_data[p];
        run_end_word = run_end_word | run_x_end[p];
        run_release = run_release | release_match[p];
      end
    end
  end

  // Hold back a read of a record that the run in the slot has yet to write
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      read_open[p] = read_request[p];
      if (slot_valid && (read_column_high[p] == slot_column_high)
          && ({1'b0, read_x[p]} >= slot_x) && ({1'b0, read_x[p]} < slot_x_end)) begin
        read_open[p] = 1'b0;
      end
    end
  end

  // Alternate writes and reads when both wait
  assign write_want = slot_valid && (slot_x != slot_x_end);
  assign read_go = (read_open != '0) && (!write_want || prefer_read);
  assign write_go = write_want && !read_go;

  kitwe_rr_arbiter #(.N(PORTS)) u_read_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (read_open),
    .advance (read_go),
    .grant   (read_grant_raw)
  );

  assign read_grant = read_go ? read_grant_raw : '0;

  always_comb begin
    read_port = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (read_grant_raw[p]) begin
        read_port = 2'(p);
      end
    end
  end

  // Load and advance the slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_new <= 1'b0;
      prefer_read <= 1'b0;
    end else begin
      slot_new <= 1'b0;
      if (run_pick != '0) begin
        slot_valid <= 1'b1;
        slot_new <= 1'b1;
      end else if (slot_valid && (!write_want || (write_go && (slot_x + 6'd1 == slot_x_end)))) begin
        slot_valid <= 1'b0;
      end
      if (read_go) begin
        prefer_read <= 1'b0;
      end else if (write_go) begin
        prefer_read <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run_pick != '0) begin
      slot_record <= run_word[REC_W-1:0];
      slot_column_high <= run_word[RUN_COLUMN+3 +: 3];
      slot_x <= {1'b0, run_word[RUN_X +: 5]};
      slot_x_end <= run_end_word;
      slot_row <= run_word[RUN_ROW +: 6];
      slot_parity <= run_word[RUN_PARITY];
      slot_last <= run_word[RUN_LAST];
      slot_end <= run_word[RUN_END];
      slot_release <= run_release;
    end else if (write_go) begin
      slot_x <= slot_x + 6'd1;
    end
  end

  // Advance the scoreboard in the first cycle of an end-of-CTU run
  assign sb_write = slot_new && slot_end;
  assign sb_column = {slot_column_high, 3'(BANK)};
  assign sb_row = slot_row;
  assign sb_parity = slot_parity;
  assign sb_last = slot_last;

  // Release the fetches that wait for this write
  assign released = slot_new ? slot_release : '0;

  // Register the SRAM command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_enable <= 1'b0;
      command_write <= 1'b0;
      command_read <= 1'b0;
    end else begin
      command_enable <= write_go || read_go;
      command_write <= write_go;
      command_read <= read_go;
    end
  end

  always_ff @(posedge clk) begin
    if (write_go) begin
      command_addr <= {slot_column_high, slot_x[4:0]};
    end else if (read_go) begin
      command_addr <= {read_column_high[read_port], read_x[read_port]};
    end
    command_data <= slot_record;
    command_port <= read_port;
  end

  kitwe_sram_256x128 u_sram (
    .clk        (clk),
    .enable     (command_enable),
    .write      (command_write),
    .address    (command_addr),
    .write_data ({{(128 - REC_W){1'b0}}, command_data}),
    .read_data  (sram_read_data)
  );

  // Track the read in the SRAM cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_read <= 1'b0;
    end else begin
      pending_read <= command_read;
    end
  end

  always_ff @(posedge clk) begin
    pending_port <= command_port;
  end

  // Pass the SRAM output straight to the port registers.
  // This saves a cycle of the line handoff, and the macro's clock-to-output and the wire across the band then share one cycle.
  assign data_valid = pending_read;
  assign data_port = pending_port;
  assign data_record = sram_read_data[REC_W-1:0];

endmodule
