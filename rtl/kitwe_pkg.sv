// Kitwe-MVX shared definitions

package kitwe_pkg;

  // Sizing
  localparam int LANES = 1;

  // Word widths
  localparam int REQ_W = 64;
  localparam int RSP_W = 648;
  localparam int CMT_W = 128;
  localparam int REC_W = 120;
  localparam int CREC_W = 64;
  localparam int CAND_W = 96;
  localparam int AMVP_W = 36;
  localparam int RUN_W = 147;
  localparam int FETCH_W = 30;
  localparam int ADDR_W = 40;

  // Candidate list builder latency, input to output, in core_clk cycles
  localparam int CAND_LATENCY = 5;

  // Motion record fields
  localparam int REC_MV0X = 0;
  localparam int REC_MV0Y = 18;
  localparam int REC_MV1X = 36;
  localparam int REC_MV1Y = 54;
  localparam int REC_REF0 = 72;
  localparam int REC_REF1 = 76;
  localparam int REC_DIR = 80;
  localparam int REC_BCW = 82;
  localparam int REC_AFFINE = 85;
  localparam int REC_IBC = 86;
  localparam int REC_HPEL = 87;
  localparam int REC_CU_X = 88;
  localparam int REC_CU_Y = 93;
  localparam int REC_CU_W = 98;
  localparam int REC_CU_H = 101;

  // Request word fields
  localparam int REQ_X = 0;
  localparam int REQ_Y = 5;
  localparam int REQ_W_LOG = 10;
  localparam int REQ_H_LOG = 13;
  localparam int REQ_IBC = 16;
  localparam int REQ_AMVP_LIST = 17;
  localparam int REQ_AMVP_REF = 18;
  localparam int REQ_CONFIG = 63;
  localparam int CFG_TYPE = 59;

  // Configuration packet types
  localparam logic [3:0] CFG_PICTURE = 4'd0;
  localparam logic [3:0] CFG_SCALE = 4'd1;
  localparam logic [3:0] CFG_LAG = 4'd2;
  localparam logic [3:0] CFG_COL_BASE = 4'd3;
  localparam logic [3:0] CFG_OUT_BASE = 4'd4;
  localparam logic [3:0] CFG_CTU_START = 4'd5;

  // Commit control bits
  localparam int CMT_END_OF_CTU = 120;
  localparam int CMT_HISTORY = 121;

  // Merge candidate fields
  localparam int CAND_REF = 72;
  localparam int CAND_DIR = 80;
  localparam int CAND_BCW = 82;
  localparam int CAND_HPEL = 85;
  localparam int CAND_SOURCE = 86;

  localparam logic [2:0] SRC_ZERO = 3'd0;
  localparam logic [2:0] SRC_SPATIAL = 3'd1;
  localparam logic [2:0] SRC_TEMPORAL = 3'd2;
  localparam logic [2:0] SRC_HISTORY = 3'd3;
  localparam logic [2:0] SRC_PAIRWISE = 3'd4;

  // Bottom-line run fields
  localparam int RUN_X = 120;
  localparam int RUN_COUNT = 125;
  localparam int RUN_COLUMN = 131;
  localparam int RUN_ROW = 137;
  localparam int RUN_PARITY = 143;
  localparam int RUN_END = 144;
  localparam int RUN_LAST = 145;
  localparam int RUN_LAST_COLUMN = 146;

  // Line fetch fields
  localparam int FETCH_COLUMN = 0;
  localparam int FETCH_X = 6;
  localparam int FETCH_COUNT = 11;
  localparam int FETCH_WAIT_COL = 17;
  localparam int FETCH_ROW = 23;
  localparam int FETCH_PARITY = 29;

  // Compressed record fields
  localparam int CREC_MV0X = 0;
  localparam int CREC_MV0Y = 10;
  localparam int CREC_MV1X = 20;
  localparam int CREC_MV1Y = 30;
  localparam int CREC_REF0 = 40;
  localparam int CREC_REF1 = 44;
  localparam int CREC_DIR = 48;

  // Motion-field bank hash, chosen by enumerating every CU shape in the model
  localparam logic [4:0] MF_HASH_X0_BY_X = 5'b11010;
  localparam logic [4:0] MF_HASH_X0_BY_Y = 5'b00010;
  localparam logic [4:0] MF_HASH_Y0_BY_X = 5'b00010;
  localparam logic [4:0] MF_HASH_Y0_BY_Y = 5'b11100;

  function automatic logic [1:0] mf_bank(input logic [4:0] x, input logic [4:0] y);
    logic low;
    logic high;
    low = x[0] ^ (^(x & MF_HASH_X0_BY_X)) ^ (^(y & MF_HASH_X0_BY_Y));
    high = y[0] ^ (^(x & MF_HASH_Y0_BY_X)) ^ (^(y & MF_HASH_Y0_BY_Y));
    return {high, low};
  endfunction

  function automatic logic [7:0] mf_addr(input logic [4:0] x, input logic [4:0] y);
    return {y[4:1], x[4:1]};
  endfunction

endpackage
