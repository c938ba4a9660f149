// Reset synchronizer

module kitwe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic sync_stage0;
  logic sync_stage1;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage0 <= 1'b0;
      sync_stage1 <= 1'b0;
    end else begin
      sync_stage0 <= 1'b1;
      sync_stage1 <= sync_stage0;
    end
  end

  // Hand the reset pin straight to the logic in test mode so that scan can control it
  assign rst_n_sync = test_mode ? rst_n : sync_stage1;

endmodule
