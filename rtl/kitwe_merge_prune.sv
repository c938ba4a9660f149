// Candidate sources and pruning

module kitwe_merge_prune
  import kitwe_pkg::*;
  import kitwe_mv_pkg::*;
(
  input  logic                    legal,
  input  logic                    ibc_request,
  input  logic                    amvp_list,
  input  logic [3:0]              amvp_ref,
  input  logic [4:0]              available,
  input  logic [5*88-1:0]         spatial,
  input  logic [4:0]              history_valid,
  input  logic [4:0]              history_ibc,
  input  logic [5*MOTION_W-1:0]   history_motion,
  input  logic                    col_available,
  output logic [4:0]              stream_include,
  output logic [5*MOTION_W-1:0]   stream_motion,
  output logic [4:0]              history_include,
  output logic [5*MOTION_W-1:0]   history_form,
  output logic                    temporal_include,
  output logic                    amvp_a_found,
  output logic [35:0]             amvp_a,
  output logic                    amvp_b_found,
  output logic [35:0]             amvp_b,
  output logic [1:0]              amvp_history_found,
  output logic [71:0]             amvp_history
);

  localparam int A0 = 0;
  localparam int A1 = 1;
  localparam int B0 = 2;
  localparam int B1 = 3;
  localparam int B2 = 4;

  logic [MOTION_W-1:0]     motion [5];
  logic [4:0]              regular;
  logic [4:0]              ibc_source;
  logic                    same_a1_b1;
  logic                    same_b0_b1;
  logic                    same_a0_a1;
  logic                    same_b2_a1;
  logic                    same_b2_b1;
  logic                    vector_a1_b1;
  logic                    keep_b1;
  logic                    keep_a1;
  logic                    keep_b0;
  logic                    keep_a0;
  logic                    keep_b2;
  logic                    ibc_keep_b1;
  logic [MOTION_W-1:0]     entry [5];
  logic [4:0]              entry_regular;
  logic [4:0]              entry_ibc;
  logic [4:0]              entry_keep;
  logic [4:0]              entry_ibc_keep;
  logic [4:0]              spatial_match;
  logic [35:0]             spatial_vector [5];
  logic [4:0]              entry_match;
  logic [35:0]             entry_vector [5];

  // Classify the neighbors
  always_comb begin
    for (int position = 0; position < 5; position++) begin
      motion[position] = record_motion({32'd0, spatial[position*88 +: 88]});
      regular[position] = legal & available[position] & (spatial[position*88 + REC_DIR +: 2] != 2'd0) & !spatial[position*88 + REC_IBC];
      ibc_source[position] = legal & available[position] & spatial[position*88 + REC_IBC];
    end
  end

  // Prune the spatial candidates
  assign same_a1_b1 = same_motion(motion[A1], motion[B1]);
  assign same_b0_b1 = same_motion(motion[B0], motion[B1]);
  assign same_a0_a1 = same_motion(motion[A0], motion[A1]);
  assign same_b2_a1 = same_motion(motion[B2], motion[A1]);
  assign same_b2_b1 = same_motion(motion[B2], motion[B1]);
  assign vector_a1_b1 = motion[A1][35:0] == motion[B1][35:0];

  assign keep_b1 = regular[B1];
  assign keep_a1 = regular[A1] & !(regular[B1] & same_a1_b1);
  assign keep_b0 = regular[B0] & !(regular[B1] & same_b0_b1);
  assign keep_a0 = regular[A0] & !(regular[A1] & same_a0_a1);
  assign keep_b2 = regular[B2] & !(regular[A1] & same_b2_a1) & !(regular[B1] & same_b2_b1) & !(keep_b1 & keep_a1 & keep_b0 & keep_a0);
  assign ibc_keep_b1 = ibc_source[B1] & !(ibc_source[A1] & vector_a1_b1);

  // Order the spatial stream, A1 then B1 for IBC
  always_comb begin
    stream_motion = '0;
    if (ibc_request) begin
      stream_include = {3'b000, ibc_keep_b1, ibc_source[A1]};
      stream_motion[0 +: 36] = motion[A1][35:0];
      stream_motion[CAND_DIR] = 1'b1;
      stream_motion[MOTION_W +: 36] = motion[B1][35:0];
      stream_motion[MOTION_W + CAND_DIR] = 1'b1;
    end else begin
      stream_include = {keep_b2, keep_a0, keep_b0, keep_a1, keep_b1};
      stream_motion[0*MOTION_W +: MOTION_W] = motion[B1];
      stream_motion[1*MOTION_W +: MOTION_W] = motion[A1];
      stream_motion[2*MOTION_W +: MOTION_W] = motion[B0];
      stream_motion[3*MOTION_W +: MOTION_W] = motion[A0];
      stream_motion[4*MOTION_W +: MOTION_W] = motion[B2];
    end
  end

  // Prune history entries against A1 and B1
  always_comb begin
    for (int index = 0; index < 5; index++) begin
      entry[index] = history_motion[index*MOTION_W +: MOTION_W];
      entry_regular[index] = legal & history_valid[index] & !history_ibc[index] & (entry[index][CAND_DIR +: 2] != 2'd0);
      entry_ibc[index] = legal & history_valid[index] & history_ibc[index];
      entry_keep[index] = entry_regular[index] & !(regular[A1] & same_motion(entry[index], motion[A1])) & !(regular[B1] & same_motion(entry[index], motion[B1]));
      entry_ibc_keep[index] = entry_ibc[index] & !(ibc_source[A1] & (entry[index][35:0] == motion[A1][35:0])) & !(ibc_source[B1] & (entry[index][35:0] == motion[B1][35:0]));
    end
  end

  always_comb begin
    history_form = '0;
    for (int index = 0; index < 5; index++) begin
      if (ibc_request) begin
        history_form[index*MOTION_W +: 36] = entry[index][35:0];
        history_form[index*MOTION_W + CAND_DIR] = 1'b1;
      end else begin
        history_form[index*MOTION_W +: MOTION_W] = entry[index];
      end
    end
  end

  assign history_include = ibc_request ? entry_ibc_keep : entry_keep;
  assign temporal_include = legal & col_available & !ibc_request;

  // Match AMVP sources on list and reference
  always_comb begin
    for (int position = 0; position < 5; position++) begin
      spatial_vector[position] = amvp_list ? motion[position][36 +: 36] : motion[position][0 +: 36];
      spatial_match[position] = regular[position] & motion[position][CAND_DIR + amvp_list] & (motion[position][CAND_REF + 4*amvp_list +: 4] == amvp_ref);
    end
    for (int index = 0; index < 5; index++) begin
      entry_vector[index] = amvp_list ? entry[index][36 +: 36] : entry[index][0 +: 36];
      entry_match[index] = entry_regular[index] & entry[index][CAND_DIR + amvp_list] & (entry[index][CAND_REF + 4*amvp_list +: 4] == amvp_ref);
    end
  end

  // Take the first match of each group
  assign amvp_a_found = spatial_match[A0] | spatial_match[A1];
  assign amvp_a = spatial_match[A0] ? spatial_vector[A0] : spatial_vector[A1];
  assign amvp_b_found = spatial_match[B0] | spatial_match[B1] | spatial_match[B2];

  always_comb begin
    amvp_b = spatial_vector[B2];
    if (spatial_match[B1]) begin
      amvp_b = spatial_vector[B1];
    end
    if (spatial_match[B0]) begin
      amvp_b = spatial_vector[B0];
    end
  end

  // Take the two newest matching history entries
  always_comb begin
    amvp_history_found = 2'b00;
    amvp_history = '0;
    for (int index = 4; index >= 0; index--) begin
      if (entry_match[index]) begin
        amvp_history[36 +: 36] = amvp_history[0 +: 36];
        amvp_history[0 +: 36] = entry_vector[index];
        amvp_history_found = {amvp_history_found[0], 1'b1};
      end
    end
  end

endmodule
