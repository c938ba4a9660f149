// Pairwise average candidate

module kitwe_pairwise
  import kitwe_pkg::*;
  import kitwe_mv_pkg::*;
(
  input  logic [MOTION_W-1:0] first,
  input  logic [MOTION_W-1:0] second,
  output logic [MOTION_W-1:0] average
);

  // Halve a sum toward zero, forming the rounded-up sum beside the plain one to keep one carry chain deep
  function automatic logic [17:0] half_sum(input logic [17:0] left, input logic [17:0] right);
    logic signed [18:0] sum;
    logic signed [18:0] raised;

    sum = $signed({left[17], left}) + $signed({right[17], right});
    raised = $signed({left[17], left}) + $signed({right[17], right}) + 19'sd2;
    if (sum[18] && (left[0] ^ right[0])) begin
      return raised[18:1];
    end
    return sum[18:1];
  endfunction

  // Average or copy each list
  always_comb begin
    average = '0;
    for (int list = 0; list < 2; list++) begin
      if (first[CAND_DIR + list] && second[CAND_DIR + list]) begin
        average[list*36 +: 18] = half_sum(first[list*36 +: 18], second[list*36 +: 18]);
        average[list*36 + 18 +: 18] = half_sum(first[list*36 + 18 +: 18], second[list*36 + 18 +: 18]);
        average[CAND_REF + 4*list +: 4] = first[CAND_REF + 4*list +: 4];
      end else begin
        average[list*36 +: 36] = first[list*36 +: 36] | second[list*36 +: 36];
        average[CAND_REF + 4*list +: 4] = first[CAND_REF + 4*list +: 4] | second[CAND_REF + 4*list +: 4];
      end
    end
    average[CAND_DIR +: 2] = first[CAND_DIR +: 2] | second[CAND_DIR +: 2];
    average[CAND_HPEL] = first[CAND_HPEL] & second[CAND_HPEL];
  end

endmodule
