// Merge list slot assignment

module kitwe_cand_slots
  import kitwe_pkg::*;
  import kitwe_mv_pkg::*;
(
  input  logic                    legal,
  input  logic                    ibc_request,
  input  logic [4:0]              stream_include,
  input  logic [5*MOTION_W-1:0]   stream_motion,
  input  logic [4:0]              history_include,
  input  logic [5*MOTION_W-1:0]   history_form,
  input  logic                    temporal_include,
  input  logic                    list1_used,
  input  logic [4:0]              reference_count,
  output logic [6*MOTION_W-1:0]   slot_motion,
  output logic [6*3-1:0]          slot_source,
  output logic [5:0]              slot_temporal,
  output logic [5:0]              slot_pairwise
);

  logic [2:0] stream_position [5];
  logic [2:0] stream_count;
  logic [2:0] history_base;
  logic [2:0] history_position [5];
  logic [2:0] history_limit;
  logic [4:0] history_take;
  logic [2:0] filled;
  logic       pairwise;
  logic [2:0] zero_start;
  logic [2:0] zero_index;
  logic [3:0] zero_reference;

  // Place the spatial stream, counting each position on its own to keep the logic flat
  always_comb begin
    for (int source = 0; source < 5; source++) begin
      stream_position[source] = 3'd0;
      for (int earlier = 0; earlier < source; earlier++) begin
        stream_position[source] = stream_position[source] + 3'(stream_include[earlier]);
      end
    end
    stream_count = stream_position[4] + 3'(stream_include[4]);
  end

  // Place the temporal and history candidates behind it
  assign history_base = stream_count + 3'(temporal_include);
  assign history_limit = ibc_request ? 3'd6 : 3'd5;

  always_comb begin
    logic [2:0] earlier_count [6];

    for (int entry = 0; entry < 6; entry++) begin
      earlier_count[entry] = 3'd0;
      for (int earlier = 0; earlier < entry; earlier++) begin
        earlier_count[entry] = earlier_count[entry] + 3'(history_include[earlier]);
      end
    end
    for (int entry = 0; entry < 5; entry++) begin
      history_position[entry] = history_base + earlier_count[entry];
      history_take[entry] = history_include[entry] & ({1'b0, history_base} + {1'b0, earlier_count[entry]} < {1'b0, history_limit});
    end
    filled = (({1'b0, history_base} + {1'b0, earlier_count[5]}) < {1'b0, history_limit}) ? history_base + earlier_count[5] : history_limit;
  end

  // Add the pairwise average, then zero candidates
  assign pairwise = !ibc_request & (filled >= 3'd2);
  assign zero_start = filled + 3'(pairwise);

  always_comb begin
    slot_motion = '0;
    slot_source = '0;
    slot_temporal = '0;
    slot_pairwise = '0;
    zero_index = 3'd0;
    zero_reference = 4'd0;
    for (int slot = 0; slot < 6; slot++) begin

      // Select spatial sources, which never move to a later slot
      for (int source = slot; source < 5; source++) begin
        if (stream_include[source] && stream_position[source] == 3'(slot)) begin
          slot_motion[slot*MOTION_W +: MOTION_W] = slot_motion[slot*MOTION_W +: MOTION_W] | stream_motion[source*MOTION_W +: MOTION_W];
          slot_source[slot*3 +: 3] = SRC_SPATIAL;
        end
      end

      // Select history entries
      for (int entry = 0; entry < 5; entry++) begin
        if (history_take[entry] && history_position[entry] == 3'(slot)) begin
          slot_motion[slot*MOTION_W +: MOTION_W] = slot_motion[slot*MOTION_W +: MOTION_W] | history_form[entry*MOTION_W +: MOTION_W];
          slot_source[slot*3 +: 3] = SRC_HISTORY;
        end
      end

      // Mark the slots filled in the last stage
      if (temporal_include && stream_count == 3'(slot)) begin
        slot_temporal[slot] = 1'b1;
        slot_source[slot*3 +: 3] = SRC_TEMPORAL;
      end
      if (pairwise && filled == 3'(slot)) begin
        slot_pairwise[slot] = 1'b1;
        slot_source[slot*3 +: 3] = SRC_PAIRWISE;
      end

      // Number zero candidates from the first free slot
      zero_index = 3'(slot) - zero_start;
      zero_reference = (5'(zero_index) < reference_count) ? 4'(zero_index) : 4'd0;
      if (3'(slot) >= zero_start && legal && !ibc_request) begin
        slot_motion[slot*MOTION_W + CAND_REF +: 4] = zero_reference;
        slot_motion[slot*MOTION_W + CAND_REF + 4 +: 4] = list1_used ? zero_reference : 4'd0;
        slot_motion[slot*MOTION_W + CAND_DIR +: 2] = {list1_used, 1'b1};
      end
    end
  end

endmodule
