// Motion vector compression

package kitwe_mv_pkg;

  import kitwe_pkg::*;

  // Motion of one candidate, the low bits of a merge candidate
  localparam int MOTION_W = 86;
  localparam int MOTION_KEY_W = 82;

  // Compress one component to {mantissa[5:0], exponent[3:0]}
  function automatic logic [9:0] mv_compress(input logic signed [17:0] value);
    logic sign;
    logic [17:0] folded;
    logic [3:0] scale;
    logic signed [18:0] bias;
    logic signed [18:0] rounded;
    logic [7:0] folded_rounded;
    logic [3:0] exponent;
    logic [5:0] mantissa;

    // Find the leading one above bit 4
    sign = value[17];
    folded = value ^ {18{sign}};
    scale = 4'd0;
    for (int position = 5; position <= 16; position++) begin
      if (folded[position]) begin
        scale = 4'(position - 5);
      end
    end

    // Keep small values exactly
    if (folded[16:5] == 12'd0) begin
      return {value[5:0], 4'd0};
    end

    // Round to six significant bits
    bias = (19'sd1 <<< scale) >>> 1;
    rounded = ($signed({value[17], value}) + bias) >>> scale;
    folded_rounded = rounded[7:0] ^ {8{sign}};
    exponent = scale + 4'(folded_rounded[6:5]);
    mantissa = {sign, rounded[4:0]};
    return {mantissa, exponent};
  endfunction

  // Restore a component at 21 bits, because a rounded code can reach 2^17
  function automatic logic signed [20:0] mv_restore(input logic [9:0] code);
    logic [6:0] significand;
    logic [3:0] exponent;

    exponent = code[3:0];
    if (exponent == 4'd0) begin
      return 21'($signed(code[9:4]));
    end
    significand = {code[9], ~code[9], code[8:4]};
    return 21'($signed(significand)) <<< (exponent - 4'd1);
  endfunction

  // Split a code into a 7-bit signed significand and a left shift
  function automatic logic [6:0] mv_significand(input logic [9:0] code);
    if (code[3:0] == 4'd0) begin
      return {code[9], code[9:4]};
    end
    return {code[9], ~code[9], code[8:4]};
  endfunction

  function automatic logic [3:0] mv_shift(input logic [9:0] code);
    if (code[3:0] == 4'd0) begin
      return 4'd0;
    end
    return code[3:0] - 4'd1;
  endfunction

  // Take the motion of a record with unused lists cleared
  function automatic logic [MOTION_W-1:0] record_motion(input logic [REC_W-1:0] record);
    logic [MOTION_W-1:0] motion;
    logic [1:0] direction;

    direction = record[REC_DIR +: 2];
    motion = '0;
    if (direction[0]) begin
      motion[0 +: 36] = record[REC_MV0X +: 36];
      motion[CAND_REF +: 4] = record[REC_REF0 +: 4];
    end
    if (direction[1]) begin
      motion[36 +: 36] = record[REC_MV1X +: 36];
      motion[CAND_REF + 4 +: 4] = record[REC_REF1 +: 4];
    end
    motion[CAND_DIR +: 2] = direction;
    motion[CAND_BCW +: 3] = record[REC_BCW +: 3];
    motion[CAND_HPEL] = record[REC_HPEL];
    return motion;
  endfunction

  // Compare vectors, references and list usage
  function automatic logic same_motion(input logic [MOTION_W-1:0] first, input logic [MOTION_W-1:0] second);
    return first[MOTION_KEY_W-1:0] == second[MOTION_KEY_W-1:0];
  endfunction

endpackage
