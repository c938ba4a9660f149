// History table of one lane

module kitwe_history
  import kitwe_pkg::*;
  import kitwe_mv_pkg::*;
#(
  parameter int ENTRIES = 5
)
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          history_clear,
  input  logic                          history_push,
  input  logic [REC_W-1:0]              history_record,
  output logic [ENTRIES-1:0]            next_valid,
  output logic [ENTRIES-1:0]            next_ibc,
  output logic [ENTRIES*MOTION_W-1:0]   next_motion
);

  logic                          clear_q;
  logic                          push_q;
  logic [MOTION_W-1:0]           push_motion_q;
  logic                          push_ibc_q;
  logic [ENTRIES-1:0]            valid_q;
  logic [ENTRIES-1:0]            ibc_q;
  logic [ENTRIES*MOTION_W-1:0]   motion_q;
  logic [ENTRIES-1:0]            base_valid;
  logic [ENTRIES-1:0]            match;
  logic [ENTRIES-1:0]            keep;

  // Register the update requests
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      clear_q <= 1'b0;
      push_q <= 1'b0;
    end else begin
      clear_q <= history_clear;
      push_q <= history_push;
    end
  end

  always_ff @(posedge core_clk) begin
    push_motion_q <= record_motion(history_record);
    push_ibc_q <= history_record[REC_IBC];
  end

  // Find an entry with the same motion and IBC flag
  assign base_valid = clear_q ? '0 : valid_q;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      match[entry] = base_valid[entry] & (ibc_q[entry] == push_ibc_q) & same_motion(motion_q[entry*MOTION_W +: MOTION_W], push_motion_q);
    end
  end

  // Keep entries past the removed one in place
  always_comb begin
    logic earlier;

    earlier = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      keep[entry] = earlier;
      earlier = earlier | match[entry];
    end
  end

  // Insert the new record as entry 0, the newest
  always_comb begin
    next_valid = base_valid;
    next_ibc = ibc_q;
    next_motion = motion_q;
    if (push_q) begin
      next_valid[0] = 1'b1;
      next_ibc[0] = push_ibc_q;
      next_motion[0 +: MOTION_W] = push_motion_q;
      for (int entry = 1; entry < ENTRIES; entry++) begin
        if (!keep[entry]) begin
          next_valid[entry] = base_valid[entry-1];
          next_ibc[entry] = ibc_q[entry-1];
          next_motion[entry*MOTION_W +: MOTION_W] = motion_q[(entry-1)*MOTION_W +: MOTION_W];
        end
      end
    end
  end

  // Hold the table
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= next_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    ibc_q <= next_ibc;
    motion_q <= next_motion;
  end

endmodule
