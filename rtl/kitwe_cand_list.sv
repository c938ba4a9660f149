// Candidate list builder

module kitwe_cand_list
  import kitwe_pkg::*;
  import kitwe_mv_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic [2*16*13-1:0]   scale_factors,
  input  logic                 history_clear,
  input  logic                 history_push,
  input  logic [REC_W-1:0]     history_record,
  input  logic                 in_valid,
  input  logic [REQ_W-1:0]     in_request,
  input  logic                 in_legal,
  input  logic [4:0]           in_available,
  input  logic [5*REC_W-1:0]   in_spatial,
  input  logic                 in_col_available,
  input  logic [CREC_W-1:0]    in_col,
  output logic                 out_valid,
  output logic [RSP_W-1:0]     out_set
);

  localparam int SCALERS = 6;

  // Stage 1: captured request, neighbors and history
  logic                    s1_valid;
  logic                    s1_legal;
  logic                    s1_ibc;
  logic                    s1_list;
  logic [3:0]              s1_ref;
  logic [12:0]             s1_amvp_factor;
  logic [4:0]              s1_available;
  logic [5*88-1:0]         s1_spatial;
  logic                    s1_col_available;
  logic [49:0]             s1_col;
  logic [4:0]              s1_history_valid;
  logic [4:0]              s1_history_ibc;
  logic [5*MOTION_W-1:0]   s1_history_motion;

  // Stage 2: pruned sources
  logic                    s2_valid;
  logic                    s2_legal;
  logic                    s2_ibc;
  logic [4:0]              s2_stream_include;
  logic [5*MOTION_W-1:0]   s2_stream_motion;
  logic [4:0]              s2_history_include;
  logic [5*MOTION_W-1:0]   s2_history_form;
  logic                    s2_temporal;
  logic                    s2_a_found;
  logic [35:0]             s2_a;
  logic                    s2_b_found;
  logic [35:0]             s2_b;
  logic [1:0]              s2_history_found;
  logic [71:0]             s2_history_vector;

  // Stage 3: merge slots and AMVP order
  logic                    s3_valid;
  logic                    s3_ibc;
  logic [6*MOTION_W-1:0]   s3_slot_motion;
  logic [6*3-1:0]          s3_slot_source;
  logic [5:0]              s3_slot_temporal;
  logic [5:0]              s3_slot_pairwise;
  logic [71:0]             s3_amvp;
  logic [1:0]              s3_amvp_temporal;

  // Stage 4: as stage 3, with the scaled vectors
  logic                    s4_valid;
  logic                    s4_ibc;
  logic [6*MOTION_W-1:0]   s4_slot_motion;
  logic [6*3-1:0]          s4_slot_source;
  logic [5:0]              s4_slot_temporal;
  logic [5:0]              s4_slot_pairwise;
  logic [71:0]             s4_amvp;
  logic [1:0]              s4_amvp_temporal;
  logic [SCALERS*18-1:0]   s4_scaled;

  logic [4:0]              next_history_valid;
  logic [4:0]              next_history_ibc;
  logic [5*MOTION_W-1:0]   next_history_motion;

  // History table
  kitwe_history u_history (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .history_clear  (history_clear),
    .history_push   (history_push),
    .history_record (history_record),
    .next_valid     (next_history_valid),
    .next_ibc       (next_history_ibc),
    .next_motion    (next_history_motion)
  );

  // Capture the inputs with the history as it stands this cycle
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  // Widen the index before scaling it, because {list, reference} alone is only five bits
  logic [8:0] amvp_factor_offset;

  assign amvp_factor_offset = 9'({in_request[REQ_AMVP_LIST], in_request[REQ_AMVP_REF +: 4]}) * 9'd13;

  always_ff @(posedge core_clk) begin
    s1_legal <= in_legal;
    s1_ibc <= in_request[REQ_IBC];
    s1_list <= in_request[REQ_AMVP_LIST];
    s1_ref <= in_request[REQ_AMVP_REF +: 4];
    s1_amvp_factor <= scale_factors[amvp_factor_offset +: 13];
    s1_available <= in_available;
    for (int position = 0; position < 5; position++) begin
      s1_spatial[position*88 +: 88] <= in_spatial[position*REC_W +: 88];
    end
    s1_col_available <= in_col_available;
    s1_col <= in_col[49:0];
    s1_history_valid <= next_history_valid;
    s1_history_ibc <= next_history_ibc;
    s1_history_motion <= next_history_motion;
  end

  // Cycle 1: classify, prune and match
  logic [4:0]              stream_include;
  logic [5*MOTION_W-1:0]   stream_motion;
  logic [4:0]              history_include;
  logic [5*MOTION_W-1:0]   history_form;
  logic                    temporal_include;
  logic                    a_found;
  logic [35:0]             a_vector;
  logic                    b_found;
  logic [35:0]             b_vector;
  logic [1:0]              history_found;
  logic [71:0]             history_vector;

  kitwe_merge_prune u_prune (
    .legal              (s1_legal),
    .ibc_request        (s1_ibc),
    .amvp_list          (s1_list),
    .amvp_ref           (s1_ref),
    .available          (s1_available),
    .spatial            (s1_spatial),
    .history_valid      (s1_history_valid),
    .history_ibc        (s1_history_ibc),
    .history_motion     (s1_history_motion),
    .col_available      (s1_col_available),
    .stream_include     (stream_include),
    .stream_motion      (stream_motion),
    .history_include    (history_include),
    .history_form       (history_form),
    .temporal_include   (temporal_include),
    .amvp_a_found       (a_found),
    .amvp_a             (a_vector),
    .amvp_b_found       (b_found),
    .amvp_b             (b_vector),
    .amvp_history_found (history_found),
    .amvp_history       (history_vector)
  );

  // Pick the collocated vectors: merge list 0, merge list 1, then the AMVP list
  logic [1:0]              col_direction;
  logic [19:0]             col_list [2];
  logic [19:0]             col_vector [3];
  logic [SCALERS*7-1:0]    significand;
  logic [SCALERS*4-1:0]    shift;

  assign col_direction = s1_col[CREC_DIR +: 2];
  assign col_list[0] = s1_col[CREC_MV0X +: 20];
  assign col_list[1] = s1_col[CREC_MV1X +: 20];
  assign col_vector[0] = col_direction[0] ? col_list[0] : col_list[1];
  assign col_vector[1] = col_direction[1] ? col_list[1] : col_list[0];
  assign col_vector[2] = col_direction[s1_list] ? col_list[s1_list] : col_list[!s1_list];

  always_comb begin
    for (int vector = 0; vector < 3; vector++) begin
      for (int component = 0; component < 2; component++) begin
        significand[(2*vector + component)*7 +: 7] = mv_significand(col_vector[vector][component*10 +: 10]);
        shift[(2*vector + component)*4 +: 4] = mv_shift(col_vector[vector][component*10 +: 10]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    s2_legal <= s1_legal;
    s2_ibc <= s1_ibc;
    s2_stream_include <= stream_include;
    s2_stream_motion <= stream_motion;
    s2_history_include <= history_include;
    s2_history_form <= history_form;
    s2_temporal <= temporal_include;
    s2_a_found <= a_found;
    s2_a <= a_vector;
    s2_b_found <= b_found;
    s2_b <= b_vector;
    s2_history_found <= history_found;
    s2_history_vector <= history_vector;
  end

  // Copy what the lists need from the scale factors
  // The factors are stable while requests are in flight, so a copy taken in the first cycle of a request is current.
  logic [12:0]             merge_factor [2];
  logic                    list1_used;
  logic [4:0]              reference_count;
  logic [4:0]              count;

  always_comb begin
    count = 5'd16;
    for (int reference = 15; reference >= 0; reference--) begin
      if (scale_factors[reference*13 +: 13] == 13'd0) begin
        count = 5'(reference);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    merge_factor[0] <= scale_factors[0 +: 13];
    merge_factor[1] <= scale_factors[16*13 +: 13];
    list1_used <= scale_factors[16*13 +: 13] != 13'd0;
    reference_count <= (count == 5'd0) ? 5'd1 : count;
  end

  // Cycles 1 to 3: scale the collocated vectors
  logic [12:0]             factor [SCALERS];

  assign factor[0] = merge_factor[0];
  assign factor[1] = merge_factor[0];
  assign factor[2] = merge_factor[1];
  assign factor[3] = merge_factor[1];
  assign factor[4] = s1_amvp_factor;
  assign factor[5] = s1_amvp_factor;

  for (genvar index = 0; index < SCALERS; index++) begin : g_scale
    kitwe_mv_scale u_scale (
      .core_clk    (core_clk),
      .significand (significand[index*7 +: 7]),
      .shift       (shift[index*4 +: 4]),
      .factor      (factor[index]),
      .scaled      (s4_scaled[index*18 +: 18])
    );
  end

  // Cycle 2: assign merge slots
  logic [6*MOTION_W-1:0]   slot_motion;
  logic [6*3-1:0]          slot_source;
  logic [5:0]              slot_temporal;
  logic [5:0]              slot_pairwise;

  kitwe_cand_slots u_slots (
    .legal            (s2_legal),
    .ibc_request      (s2_ibc),
    .stream_include   (s2_stream_include),
    .stream_motion    (s2_stream_motion),
    .history_include  (s2_history_include),
    .history_form     (s2_history_form),
    .temporal_include (s2_temporal),
    .list1_used       (list1_used),
    .reference_count  (reference_count),
    .slot_motion      (slot_motion),
    .slot_source      (slot_source),
    .slot_temporal    (slot_temporal),
    .slot_pairwise    (slot_pairwise)
  );

  // Cycle 2: order the AMVP predictors, leaving the temporal one to cycle 4
  logic                    b_kept;
  logic [4:0]              amvp_present;
  logic [35:0]             amvp_item [5];
  logic [71:0]             amvp;
  logic [1:0]              amvp_temporal;
  logic [1:0]              amvp_count;

  assign b_kept = s2_b_found & !(s2_a_found & (s2_a == s2_b));
  assign amvp_present = {s2_history_found[1], s2_history_found[0], s2_temporal, b_kept, s2_a_found};
  assign amvp_item[0] = s2_a;
  assign amvp_item[1] = s2_b;
  assign amvp_item[2] = 36'd0;
  assign amvp_item[3] = s2_history_vector[0 +: 36];
  assign amvp_item[4] = s2_history_vector[36 +: 36];

  always_comb begin
    amvp = '0;
    amvp_temporal = 2'b00;
    amvp_count = 2'd0;
    for (int item = 0; item < 5; item++) begin
      if (amvp_present[item] && amvp_count < 2'd2) begin
        if (amvp_count[0]) begin
          amvp[36 +: 36] = amvp_item[item];
        end else begin
          amvp[0 +: 36] = amvp_item[item];
        end
        amvp_temporal[amvp_count[0]] = (item == 2);
        amvp_count = amvp_count + 2'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    s3_ibc <= s2_ibc;
    s3_slot_motion <= slot_motion;
    s3_slot_source <= slot_source;
    s3_slot_temporal <= slot_temporal;
    s3_slot_pairwise <= slot_pairwise;
    s3_amvp <= amvp;
    s3_amvp_temporal <= amvp_temporal;
  end

  // Cycle 3: wait for the scaled vectors
  always_ff @(posedge core_clk) begin
    s4_ibc <= s3_ibc;
    s4_slot_motion <= s3_slot_motion;
    s4_slot_source <= s3_slot_source;
    s4_slot_temporal <= s3_slot_temporal;
    s4_slot_pairwise <= s3_slot_pairwise;
    s4_amvp <= s3_amvp;
    s4_amvp_temporal <= s3_amvp_temporal;
  end

  // Cycle 4: insert the temporal candidate
  logic [MOTION_W-1:0]     temporal_motion;
  logic [MOTION_W-1:0]     candidate [6];
  logic [MOTION_W-1:0]     average;
  logic [6*MOTION_W-1:0]   final_motion;
  logic [71:0]             final_amvp;
  logic [6*MOTION_W-1:0]   s5_motion;
  logic [6*3-1:0]          s5_source;
  logic [71:0]             s5_amvp;

  always_comb begin
    temporal_motion = '0;
    temporal_motion[0 +: 36] = s4_scaled[0 +: 36];
    if (list1_used) begin
      temporal_motion[36 +: 36] = s4_scaled[36 +: 36];
    end
    temporal_motion[CAND_DIR +: 2] = {list1_used, 1'b1};
  end

  always_comb begin
    for (int slot = 0; slot < 6; slot++) begin
      candidate[slot] = s4_slot_temporal[slot] ? temporal_motion : s4_slot_motion[slot*MOTION_W +: MOTION_W];
    end
  end

  // Average candidates 0 and 1
  kitwe_pairwise u_pairwise (
    .first   (candidate[0]),
    .second  (candidate[1]),
    .average (average)
  );

  // Choose the final candidates and predictors
  always_comb begin
    for (int slot = 0; slot < 6; slot++) begin
      final_motion[slot*MOTION_W +: MOTION_W] = s4_slot_pairwise[slot] ? average : candidate[slot];
    end
    if (s4_ibc) begin
      final_amvp[0 +: 36] = candidate[0][0 +: 36];
      final_amvp[36 +: 36] = candidate[1][0 +: 36];
    end else begin
      for (int predictor = 0; predictor < 2; predictor++) begin
        final_amvp[predictor*36 +: 36] = s4_amvp_temporal[predictor] ? s4_scaled[4*18 +: 36] : s4_amvp[predictor*36 +: 36];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s4_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    s5_motion <= final_motion;
    s5_source <= s4_slot_source;
    s5_amvp <= final_amvp;
  end

  // Pack the candidate set with its reserved bits at 0
  always_comb begin
    out_set = '0;
    for (int slot = 0; slot < 6; slot++) begin
      out_set[slot*CAND_W +: MOTION_W] = s5_motion[slot*MOTION_W +: MOTION_W];
      out_set[slot*CAND_W + CAND_SOURCE +: 3] = s5_source[slot*3 +: 3];
    end
    out_set[6*CAND_W +: 2*AMVP_W] = s5_amvp;
  end

endmodule
