// Round-robin arbiter

module kitwe_rr_arbiter #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant
);

  logic [N-1:0] priority_mask;
  logic [N-1:0] masked;
  logic [N-1:0] masked_grant;
  logic [N-1:0] plain_grant;

  assign masked = request & priority_mask;

  // Pick the lowest request at or above the pointer, else the lowest
  always_comb begin
    masked_grant = '0;
    plain_grant = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (masked[i]) begin
        masked_grant = '0;
        masked_grant[i] = 1'b1;
      end
      if (request[i]) begin
        plain_grant = '0;
        plain_grant[i] = 1'b1;
      end
    end
  end

  assign grant = (masked != '0) ? masked_grant : plain_grant;

  // Move the pointer past the winner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (advance && (grant != '0)) begin
      for (int i = 0; i < N; i++) begin
        priority_mask[i] <= 1'b0;
        for (int j = 0; j < i; j++) begin
          if (grant[j]) begin
            priority_mask[i] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
