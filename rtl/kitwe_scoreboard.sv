// Per-column line scoreboard

module kitwe_scoreboard #(
  parameter int COLUMNS = 60,
  parameter int BANKS = 8,
  parameter int PORTS = 4
) (
  input  logic       clk,
  input  logic       rst_n,

  // Updates, one per bank
  input  logic [BANKS-1:0] update_valid,
  input  logic [5:0]       update_column [BANKS],
  input  logic [5:0]       update_row [BANKS],
  input  logic [BANKS-1:0] update_parity,
  input  logic [BANKS-1:0] update_last,

  // Fetch lookups
  input  logic [5:0]       fetch_column [PORTS],
  output logic [5:0]       fetch_row [PORTS],
  output logic [PORTS-1:0] fetch_parity,
  output logic [PORTS-1:0] fetch_last,

  // Run lookups
  input  logic [5:0]       run_column [PORTS],
  output logic [PORTS-1:0] run_last
);

  logic [5:0]         row [COLUMNS];
  logic [COLUMNS-1:0] parity;
  logic [COLUMNS-1:0] last;

  // Pick the update of each column
  logic [COLUMNS-1:0] hit;

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      hit[c] = update_valid[c % BANKS] && (update_column[c % BANKS] == 6'(c));
    end
  end

  // Reset to the last row of an odd picture so that an even picture may start
  always_ff @(posedge clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      if (!rst_n) begin
        row[c] <= '1;
        parity[c] <= 1'b1;
        last[c] <= 1'b1;
      end else if (hit[c]) begin
        row[c] <= update_row[c % BANKS];
        parity[c] <= update_parity[c % BANKS];
        last[c] <= update_last[c % BANKS];
      end
    end
  end

  // Look up columns; an unused column number reads as the reset value
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      fetch_row[p] = '1;
      fetch_parity[p] = 1'b1;
      fetch_last[p] = 1'b1;
      run_last[p] = 1'b1;
      for (int c = 0; c < COLUMNS; c++) begin
        if (fetch_column[p] == 6'(c)) begin
          fetch_row[p] = row[c];
          fetch_parity[p] = parity[c];
          fetch_last[p] = last[c];
        end
        if (run_column[p] == 6'(c)) begin
          run_last[p] = last[c];
        end
      end
    end
  end

endmodule
