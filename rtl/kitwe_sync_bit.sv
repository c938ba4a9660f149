// Two-stage data synchronizer

module kitwe_sync_bit #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] sync_stage0;
  logic [WIDTH-1:0] sync_stage1;

  always_ff @(posedge clk) begin
    sync_stage0 <= data_in;
    sync_stage1 <= sync_stage0;
  end

  assign data_out = sync_stage1;

endmodule
