// Small two-clock flip-flop FIFO

module kitwe_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG = 2
) (
  input  logic             write_clk,
  input  logic             write_clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,

  input  logic             read_clk,
  input  logic             read_clear,
  input  logic             pop,
  output logic [WIDTH-1:0] pop_data,
  output logic             empty
);

  localparam int DEPTH = 1 << DEPTH_LOG;
  localparam int PTR_W = DEPTH_LOG + 1;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [PTR_W-1:0] write_bin;
  logic [PTR_W-1:0] write_gray;
  logic [PTR_W-1:0] read_bin;
  logic [PTR_W-1:0] read_gray;
  logic [PTR_W-1:0] write_gray_synced;
  logic [PTR_W-1:0] read_gray_synced;
  logic [PTR_W-1:0] write_bin_next;
  logic [PTR_W-1:0] read_bin_next;

  // Write side
  assign full = (write_gray == {~read_gray_synced[PTR_W-1:PTR_W-2], read_gray_synced[PTR_W-3:0]});
  assign write_bin_next = write_bin + PTR_W'(1);

  always_ff @(posedge write_clk) begin
    if (push && !full) begin
      entry[write_bin[DEPTH_LOG-1:0]] <= push_data;
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (push && !full) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  kitwe_sync_bit #(.WIDTH(PTR_W)) u_read_pointer_sync (
    .clk      (write_clk),
    .data_in  (read_gray),
    .data_out (read_gray_synced)
  );

  // Read side
  assign empty = (read_gray == write_gray_synced);
  assign read_bin_next = read_bin + PTR_W'(1);
  assign pop_data = entry[read_bin[DEPTH_LOG-1:0]];

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (pop && !empty) begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  kitwe_sync_bit #(.WIDTH(PTR_W)) u_write_pointer_sync (
    .clk      (read_clk),
    .data_in  (write_gray),
    .data_out (write_gray_synced)
  );

endmodule
