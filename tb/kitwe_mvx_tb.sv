// Kitwe-MVX top-level testbench

`timescale 1ns/1ps

module kitwe_mvx_tb;
  import kitwe_pkg::*;

  localparam int CORES = 4;
  localparam int LANE_COUNT = CORES * LANES;
  localparam int MAX_OPS = 32768;
  localparam int MAX_SETS = 8192;
  localparam int MEM_WORDS = 32768;
  localparam int OP_W = 136;
  localparam int SHOW_LIMIT = 6;
  localparam realtime RESET_NS = 16.0;
  localparam int WATCHDOG_CYCLES = 5000;
  localparam int HANDOFF_LIMIT = 64;
  localparam int BURST_LIMIT = 4096;
  localparam int READ_ISSUE_CYCLES = 64;
  localparam int ANSWER_MARGIN_NS = 32;
  // The release passes two synchronizer stages, the top's register, the partition's register and the
  // registered ready, so no core port opens at the first five edges after core_rst_n rises
  localparam int RELEASE_EDGES = 5;
  // One candidate set per lane every four cycles
  localparam real LIST_CYCLES_LIMIT = 4.0;
  // Edges left out at the end of a ready hold, for the apply decision and the registered ready
  localparam int HOLD_MARGIN = 2;

  localparam logic [3:0] OP_REQUEST = 4'd0;
  localparam logic [3:0] OP_COMMIT = 4'd1;
  localparam logic [3:0] OP_IDLE = 4'd2;
  localparam logic [3:0] OP_END = 4'd3;

  localparam int STEP_DRAIN = 0;
  localparam int STEP_PRESENT = 1;
  localparam int STEP_IDLE = 2;
  localparam int STEP_DONE = 3;

  // Run settings
  string   test_name = "workload";
  string   case_name = "";
  string   case_dir = "";
  int      seed = 1;
  bit      stall = 1'b0;
  real     core_period = 0.714;
  real     noc_period = 1.0;
  real     noc_phase = 0.0;
  int      max_ns = 400000;
  int      sweep_read = 6;
  int      sweep_write = 3;
  int      pair_resets = 0;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic noc_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic noc_rst_n = 1'b1;

  // Core ports
  logic [LANES-1:0]       req_valid [CORES];
  logic [LANES-1:0]       req_ready [CORES];
  logic [REQ_W*LANES-1:0] req_data [CORES];
  logic [LANES-1:0]       rsp_valid [CORES];
  logic [LANES-1:0]       rsp_ready [CORES];
  logic [RSP_W*LANES-1:0] rsp_data [CORES];
  logic                   cmt_valid [CORES];
  logic                   cmt_ready [CORES];
  logic [CMT_W-1:0]       cmt_data [CORES];

  // NoC port
  logic [3:0]  m_axi_awid;
  logic [39:0] m_axi_awaddr;
  logic [7:0]  m_axi_awlen;
  logic [2:0]  m_axi_awsize;
  logic [1:0]  m_axi_awburst;
  logic        m_axi_awvalid;
  logic        m_axi_awready;
  logic [63:0] m_axi_wdata;
  logic [7:0]  m_axi_wstrb;
  logic        m_axi_wlast;
  logic        m_axi_wvalid;
  logic        m_axi_wready;
  logic [3:0]  m_axi_bid;
  logic [1:0]  m_axi_bresp;
  logic        m_axi_bvalid;
  logic        m_axi_bready;
  logic [3:0]  m_axi_arid;
  logic [39:0] m_axi_araddr;
  logic [7:0]  m_axi_arlen;
  logic [2:0]  m_axi_arsize;
  logic [1:0]  m_axi_arburst;
  logic        m_axi_arvalid;
  logic        m_axi_arready;
  logic [3:0]  m_axi_rid;
  logic [63:0] m_axi_rdata;
  logic [1:0]  m_axi_rresp;
  logic        m_axi_rlast;
  logic        m_axi_rvalid;
  logic        m_axi_rready;

  // Test ports, held in functional mode
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  kitwe_mvx dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .noc_clk          (noc_clk),
    .noc_rst_n        (noc_rst_n),
    .enc0_req_valid   (req_valid[0]),
    .enc0_req_ready   (req_ready[0]),
    .enc0_req_data    (req_data[0]),
    .enc0_rsp_valid   (rsp_valid[0]),
    .enc0_rsp_ready   (rsp_ready[0]),
    .enc0_rsp_data    (rsp_data[0]),
    .enc0_cmt_valid   (cmt_valid[0]),
    .enc0_cmt_ready   (cmt_ready[0]),
    .enc0_cmt_data    (cmt_data[0]),
    .enc1_req_valid   (req_valid[1]),
    .enc1_req_ready   (req_ready[1]),
    .enc1_req_data    (req_data[1]),
    .enc1_rsp_valid   (rsp_valid[1]),
    .enc1_rsp_ready   (rsp_ready[1]),
    .enc1_rsp_data    (rsp_data[1]),
    .enc1_cmt_valid   (cmt_valid[1]),
    .enc1_cmt_ready   (cmt_ready[1]),
    .enc1_cmt_data    (cmt_data[1]),
    .enc2_req_valid   (req_valid[2]),
    .enc2_req_ready   (req_ready[2]),
    .enc2_req_data    (req_data[2]),
    .enc2_rsp_valid   (rsp_valid[2]),
    .enc2_rsp_ready   (rsp_ready[2]),
    .enc2_rsp_data    (rsp_data[2]),
    .enc2_cmt_valid   (cmt_valid[2]),
    .enc2_cmt_ready   (cmt_ready[2]),
    .enc2_cmt_data    (cmt_data[2]),
    .enc3_req_valid   (req_valid[3]),
    .enc3_req_ready   (req_ready[3]),
    .enc3_req_data    (req_data[3]),
    .enc3_rsp_valid   (rsp_valid[3]),
    .enc3_rsp_ready   (rsp_ready[3]),
    .enc3_rsp_data    (rsp_data[3]),
    .enc3_cmt_valid   (cmt_valid[3]),
    .enc3_cmt_ready   (cmt_ready[3]),
    .enc3_cmt_data    (cmt_data[3]),
    .m_axi_awid       (m_axi_awid),
    .m_axi_awaddr     (m_axi_awaddr),
    .m_axi_awlen      (m_axi_awlen),
    .m_axi_awsize     (m_axi_awsize),
    .m_axi_awburst    (m_axi_awburst),
    .m_axi_awvalid    (m_axi_awvalid),
    .m_axi_awready    (m_axi_awready),
    .m_axi_wdata      (m_axi_wdata),
    .m_axi_wstrb      (m_axi_wstrb),
    .m_axi_wlast      (m_axi_wlast),
    .m_axi_wvalid     (m_axi_wvalid),
    .m_axi_wready     (m_axi_wready),
    .m_axi_bid        (m_axi_bid),
    .m_axi_bresp      (m_axi_bresp),
    .m_axi_bvalid     (m_axi_bvalid),
    .m_axi_bready     (m_axi_bready),
    .m_axi_arid       (m_axi_arid),
    .m_axi_araddr     (m_axi_araddr),
    .m_axi_arlen      (m_axi_arlen),
    .m_axi_arsize     (m_axi_arsize),
    .m_axi_arburst    (m_axi_arburst),
    .m_axi_arvalid    (m_axi_arvalid),
    .m_axi_arready    (m_axi_arready),
    .m_axi_rid        (m_axi_rid),
    .m_axi_rdata      (m_axi_rdata),
    .m_axi_rresp      (m_axi_rresp),
    .m_axi_rlast      (m_axi_rlast),
    .m_axi_rvalid     (m_axi_rvalid),
    .m_axi_rready     (m_axi_rready),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Tap the line-store ports of the partitions. The sign-off rules refuse a bench that reaches inside
  // the design, so the taps are built only with LINE_STORE_PROBE and read as idle otherwise.
`ifdef LINE_STORE_PROBE
  assign line_run_valid = {dut.u_part3.ls_wr_valid, dut.u_part2.ls_wr_valid, dut.u_part1.ls_wr_valid,
                           dut.u_part0.ls_wr_valid};
  assign line_run_ready = {dut.u_part3.ls_wr_ready, dut.u_part2.ls_wr_ready, dut.u_part1.ls_wr_ready,
                           dut.u_part0.ls_wr_ready};
  assign line_fetch_valid = {dut.u_part3.ls_fetch_valid, dut.u_part2.ls_fetch_valid, dut.u_part1.ls_fetch_valid,
                             dut.u_part0.ls_fetch_valid};
  assign line_fetch_ready = {dut.u_part3.ls_fetch_ready, dut.u_part2.ls_fetch_ready, dut.u_part1.ls_fetch_ready,
                             dut.u_part0.ls_fetch_ready};
  assign line_data_valid = {dut.u_part3.ls_data_valid, dut.u_part2.ls_data_valid, dut.u_part1.ls_data_valid,
                            dut.u_part0.ls_data_valid};
  assign line_run_data[0] = dut.u_part0.ls_wr_data;
  assign line_run_data[1] = dut.u_part1.ls_wr_data;
  assign line_run_data[2] = dut.u_part2.ls_wr_data;
  assign line_run_data[3] = dut.u_part3.ls_wr_data;
  assign line_fetch_data[0] = dut.u_part0.ls_fetch_data;
  assign line_fetch_data[1] = dut.u_part1.ls_fetch_data;
  assign line_fetch_data[2] = dut.u_part2.ls_fetch_data;
  assign line_fetch_data[3] = dut.u_part3.ls_fetch_data;
  assign line_data[0] = dut.u_part0.ls_data;
  assign line_data[1] = dut.u_part1.ls_data;
  assign line_data[2] = dut.u_part2.ls_data;
  assign line_data[3] = dut.u_part3.ls_data;
`else
  assign line_run_valid = '0;
  assign line_run_ready = '0;
  assign line_fetch_valid = '0;
  assign line_fetch_ready = '0;
  assign line_data_valid = '0;
  for (genvar k = 0; k < CORES; k++) begin : g_line_idle
    assign line_run_data[k] = '0;
    assign line_fetch_data[k] = '0;
    assign line_data[k] = '0;
  end
`endif

  // NoC memory, reset together with noc_rst_n
  logic [31:0] noc_seed;
  logic        noc_busy;
  logic        noc_read_active;
  logic        noc_write_active;
  int          noc_read_beat;
  int          noc_write_beat;
  int          noc_read_beats;
  int          noc_write_beats;
  int          noc_read_bursts;
  int          noc_write_bursts;
  int          noc_errors;

  kitwe_axi_slave_model #(
    .WORDS (MEM_WORDS)
  ) u_memory (
    .clk          (noc_clk),
    .rst_n        (noc_rst_n),
    .stall        (stall),
    .seed         (noc_seed),
    .awid         (m_axi_awid),
    .awaddr       (m_axi_awaddr),
    .awlen        (m_axi_awlen),
    .awsize       (m_axi_awsize),
    .awburst      (m_axi_awburst),
    .awvalid      (m_axi_awvalid),
    .awready      (m_axi_awready),
    .wdata        (m_axi_wdata),
    .wstrb        (m_axi_wstrb),
    .wlast        (m_axi_wlast),
    .wvalid       (m_axi_wvalid),
    .wready       (m_axi_wready),
    .bid          (m_axi_bid),
    .bresp        (m_axi_bresp),
    .bvalid       (m_axi_bvalid),
    .bready       (m_axi_bready),
    .arid         (m_axi_arid),
    .araddr       (m_axi_araddr),
    .arlen        (m_axi_arlen),
    .arsize       (m_axi_arsize),
    .arburst      (m_axi_arburst),
    .arvalid      (m_axi_arvalid),
    .arready      (m_axi_arready),
    .rid          (m_axi_rid),
    .rdata        (m_axi_rdata),
    .rresp        (m_axi_rresp),
    .rlast        (m_axi_rlast),
    .rvalid       (m_axi_rvalid),
    .rready       (m_axi_rready),
    .busy         (noc_busy),
    .read_active  (noc_read_active),
    .write_active (noc_write_active),
    .read_beat    (noc_read_beat),
    .write_beat   (noc_write_beat),
    .read_beats   (noc_read_beats),
    .write_beats  (noc_write_beats),
    .read_bursts  (noc_read_bursts),
    .write_bursts (noc_write_bursts),
    .errors       (noc_errors)
  );

  // Vectors
  logic [OP_W-1:0]  ops [CORES*MAX_OPS];
  logic [RSP_W-1:0] expected_sets [LANE_COUNT*MAX_SETS];
  logic [63:0]      final_memory [MEM_WORDS];
  int               op_count [CORES];
  int               set_count [LANE_COUNT];
  int               request_total = 0;

  // Per set, indexed by lane * MAX_SETS + set
  logic [REQ_W-1:0] set_request [LANE_COUNT*MAX_SETS];
  int               accept_cycle [LANE_COUNT*MAX_SETS];
  int               accept_mark [LANE_COUNT*MAX_SETS];
  bit               accept_quiet [LANE_COUNT*MAX_SETS];
  int               quiet_latency [LANE_COUNT*MAX_SETS];
  int               handoff_cycle [LANE_COUNT*MAX_SETS];
  bit               waited_above [LANE_COUNT*MAX_SETS];
  int               receive_cycle [LANE_COUNT*MAX_SETS];

  // Handoff pairs seen: interval and set
  int               handoff_count = 0;
  int               handoff_port [HANDOFF_LIMIT];
  int               handoff_slot [HANDOFF_LIMIT];

  // Line-store ports of the partitions, for the handoff interval
  localparam int WATCH_LIMIT = 64;
  logic [CORES-1:0]   line_run_valid;
  logic [CORES-1:0]   line_run_ready;
  logic [RUN_W-1:0]   line_run_data [CORES];
  logic [CORES-1:0]   line_fetch_valid;
  logic [CORES-1:0]   line_fetch_ready;
  logic [FETCH_W-1:0] line_fetch_data [CORES];
  logic [CORES-1:0]   line_data_valid;
  logic [REC_W-1:0]   line_data [CORES];
  logic [FETCH_W-1:0] fetch_open [CORES][$];
  int                 fetch_returned [CORES];
  int                 handoff_flip = -1;

  // End-of-CTU commits watched at the partition below
  int               watch_count = 0;
  int               watch_core [WATCH_LIMIT];
  int               watch_accept [WATCH_LIMIT];
  logic [REC_W-1:0] watch_record [WATCH_LIMIT];
  int               watch_row [WATCH_LIMIT];
  int               watch_column [WATCH_LIMIT];
  bit               watch_parity [WATCH_LIMIT];
  int               watch_first_x [WATCH_LIMIT];
  int               watch_last_x [WATCH_LIMIT];
  bit               watch_open [WATCH_LIMIT];
  bit               watch_covered [WATCH_LIMIT];
  int               watch_run [WATCH_LIMIT];
  int               watch_first [WATCH_LIMIT];
  int               watch_found [WATCH_LIMIT];
  int               watch_found_x [WATCH_LIMIT];
  int               watch_others [WATCH_LIMIT];
  string            watch_reads [WATCH_LIMIT];

  // Core drivers
  int               step [CORES];
  int               barrier [CORES];
  int               idle_left [CORES];
  int               lane_next [CORES][LANES];
  bit               lane_on [CORES][LANES];
  logic [REQ_W-1:0] lane_word [CORES][LANES];
  bit               commit_on [CORES];
  logic [CMT_W-1:0] commit_word [CORES];
  int               sets_accepted [LANE_COUNT];
  int               sets_received [LANE_COUNT];
  bit               rsp_wait [LANE_COUNT];
  int               rsp_hold [LANE_COUNT];
  logic [RSP_W-1:0] rsp_held [LANE_COUNT];

  // State of the core-side process
  int   cycle = 0;
  int   errors = 0;
  int   set_errors = 0;
  int   restart_generation = 0;
  int   restart_applied = 0;
  int   transfer_mark [CORES];
  int   quiet_after [CORES];
  int   outstanding [CORES];
  int   ctu_row [CORES];
  int   ctu_column [CORES];
  bit   ctu_parity [CORES];
  int   picture_width [CORES];
  int   picture_height [CORES];
  int   commit_done_after [CORES];
  int   hold_from [CORES];
  int   hold_until [CORES];
  int   hold_checks = 0;
  int   last_progress = 0;
  int   last_noc_beats = 0;
  int   core_reset_edges = 0;
  bit   core_reset_seen = 1'b0;
  int   release_edges = -1;
  bit   drivers_done = 1'b0;
  bit   finished = 1'b0;
  logic [31:0] core_random = 32'h1;
  realtime     last_noc_edge = 0.0;

  // Collocated reads on the NoC port, for the round-robin check
  int          block_core [int];
  bit          fairness_on = 1'b1;
  int          fairness_checks = 0;
  int          read_total = 0;
  int          read_core [BURST_LIMIT];
  int          read_end_total = 0;
  realtime     read_end [BURST_LIMIT];
  int          start_cycle [CORES];
  realtime     start_open [CORES];

  // Writes on the NoC port, for the reissue check after a NoC reset
  int          write_total = 0;
  int          answer_total = 0;
  int          write_fresh = 0;
  longint      write_address [BURST_LIMIT];
  realtime     write_answer [BURST_LIMIT];
  realtime     answered [longint];
  longint      unanswered_at_reset [$];
  int          reissue_next = 0;
  int          reissue_checks = 0;

  always @(posedge noc_clk)
    last_noc_edge = $realtime;

  function automatic int slot(input int core, input int lane, input int index);
    return (core * LANES + lane) * MAX_SETS + index;
  endfunction

  function automatic logic [31:0] next_random(input logic [31:0] value);
    logic [31:0] x;
    x = (value == 0) ? 32'h6d2b79f5 : value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // Return 1 with the given chance in percent, from the core-side generator
  function automatic bit chance(input int percent);
    core_random = next_random(core_random);
    return (core_random % 100) < percent;
  endfunction

  function automatic logic [3:0] op_kind(input int core, input int index);
    return ops[core*MAX_OPS + index][135:132];
  endfunction

  function automatic int op_lane(input int core, input int index);
    return int'(ops[core*MAX_OPS + index][131:128]);
  endfunction

  function automatic logic [127:0] op_payload(input int core, input int index);
    return ops[core*MAX_OPS + index][127:0];
  endfunction

  function automatic bit is_request(input int core, input int index);
    return op_kind(core, index) == OP_REQUEST && !op_payload(core, index)[REQ_CONFIG];
  endfunction

  // Find the next op that orders the core: a commit, a configuration packet, an idle or the end
  function automatic int next_barrier(input int core, input int from);
    int i;
    i = from;
    while (i < op_count[core] && is_request(core, i))
      i++;
    return i;
  endfunction

  function automatic int next_lane_request(input int core, input int lane, input int from, input int limit);
    int i;
    i = from;
    while (i < limit && op_lane(core, i) != lane)
      i++;
    return i;
  endfunction

  function automatic string request_text(input logic [REQ_W-1:0] word);
    return $sformatf("%h (x %0d y %0d w %0d h %0d ibc %0d list %0d ref %0d)", word,
                     word[REQ_X +: 5], word[REQ_Y +: 5], 4 << word[REQ_W_LOG +: 3], 4 << word[REQ_H_LOG +: 3],
                     word[REQ_IBC], word[REQ_AMVP_LIST], word[REQ_AMVP_REF +: 4]);
  endfunction

  function automatic string field_text(input string name, input int expected, input int got);
    if (expected == got)
      return "";
    return $sformatf(" %s %0d/%0d", name, expected, got);
  endfunction

  // List the fields that differ, as expected/got
  function automatic string set_difference(input logic [RSP_W-1:0] expected, input logic [RSP_W-1:0] got);
    string text;
    text = "";
    for (int i = 0; i < 6; i++) begin
      logic [CAND_W-1:0] e;
      logic [CAND_W-1:0] g;
      e = expected[CAND_W*i +: CAND_W];
      g = got[CAND_W*i +: CAND_W];
      if (e !== g) begin
        text = {text, $sformatf(" merge%0d:", i)};
        text = {text, field_text("mv0x", int'($signed(e[0 +: 18])), int'($signed(g[0 +: 18])))};
        text = {text, field_text("mv0y", int'($signed(e[18 +: 18])), int'($signed(g[18 +: 18])))};
        text = {text, field_text("mv1x", int'($signed(e[36 +: 18])), int'($signed(g[36 +: 18])))};
        text = {text, field_text("mv1y", int'($signed(e[54 +: 18])), int'($signed(g[54 +: 18])))};
        text = {text, field_text("ref0", int'(e[CAND_REF +: 4]), int'(g[CAND_REF +: 4]))};
        text = {text, field_text("ref1", int'(e[CAND_REF+4 +: 4]), int'(g[CAND_REF+4 +: 4]))};
        text = {text, field_text("dir", int'(e[CAND_DIR +: 2]), int'(g[CAND_DIR +: 2]))};
        text = {text, field_text("bcw", int'(e[CAND_BCW +: 3]), int'(g[CAND_BCW +: 3]))};
        text = {text, field_text("hpel", int'(e[CAND_HPEL]), int'(g[CAND_HPEL]))};
        text = {text, field_text("source", int'(e[CAND_SOURCE +: 3]), int'(g[CAND_SOURCE +: 3]))};
        text = {text, field_text("reserved", int'(e[95:89]), int'(g[95:89]))};
        if ($isunknown(g))
          text = {text, " unknown bits"};
      end
    end
    for (int i = 0; i < 2; i++) begin
      logic [AMVP_W-1:0] e;
      logic [AMVP_W-1:0] g;
      e = expected[6*CAND_W + AMVP_W*i +: AMVP_W];
      g = got[6*CAND_W + AMVP_W*i +: AMVP_W];
      if (e !== g) begin
        text = {text, $sformatf(" amvp%0d:", i)};
        text = {text, field_text("mvx", int'($signed(e[0 +: 18])), int'($signed(g[0 +: 18])))};
        text = {text, field_text("mvy", int'($signed(e[18 +: 18])), int'($signed(g[18 +: 18])))};
        if ($isunknown(g))
          text = {text, " unknown bits"};
      end
    end
    return text;
  endfunction

  task automatic note_error(input string text);
    errors++;
    if (errors <= 2 * SHOW_LIMIT)
      $display("ERROR %s (cycle %0d, %.3f ns)", text, cycle, $realtime);
  endtask

  // Put every driver back at the first op of its core
  task automatic restart_drivers();
    for (int k = 0; k < CORES; k++) begin
      step[k] = STEP_DRAIN;
      barrier[k] = next_barrier(k, 0);
      idle_left[k] = 0;
      commit_on[k] = 1'b0;
      commit_word[k] = '0;
      for (int l = 0; l < LANES; l++) begin
        lane_next[k][l] = next_lane_request(k, l, 0, barrier[k]);
        lane_on[k][l] = 1'b0;
        lane_word[k][l] = '0;
      end
    end
    for (int n = 0; n < LANE_COUNT; n++) begin
      sets_accepted[n] = 0;
      sets_received[n] = 0;
      rsp_wait[n] = 1'b0;
    end
    for (int s = 0; s < LANE_COUNT*MAX_SETS; s++) begin
      accept_cycle[s] = -1;
      accept_quiet[s] = 1'b0;
      quiet_latency[s] = -1;
      handoff_cycle[s] = -1;
      waited_above[s] = 1'b0;
      receive_cycle[s] = -1;
    end
    for (int k = 0; k < CORES; k++) begin
      transfer_mark[k] = 0;
      quiet_after[k] = 0;
      outstanding[k] = 0;
      ctu_row[k] = -1;
      ctu_column[k] = -1;
      ctu_parity[k] = 1'b0;
      picture_width[k] = 0;
      picture_height[k] = 0;
      commit_done_after[k] = 0;
      hold_from[k] = 0;
      hold_until[k] = -1;
      fetch_open[k].delete();
      fetch_returned[k] = 0;
      start_cycle[k] = 0;
      start_open[k] = -1.0;
    end
    handoff_count = 0;
    watch_count = 0;
    drivers_done = 1'b0;
  endtask

  // Count the quads that a commit writes inside the picture, rounded down
  function automatic int commit_quads(input int core, input logic [CMT_W-1:0] word);
    int x_first;
    int y_first;
    int x_end;
    int y_end;
    int x_limit;
    int y_limit;
    if (ctu_column[core] < 0)
      return 0;
    x_first = int'(word[REC_CU_X +: 5]);
    y_first = int'(word[REC_CU_Y +: 5]);
    x_end = x_first + (1 << word[REC_CU_W +: 3]);
    y_end = y_first + (1 << word[REC_CU_H +: 3]);
    x_limit = picture_width[core] / 4 - ctu_column[core] * 32;
    y_limit = picture_height[core] / 4 - ctu_row[core] * 32;
    if (x_end > x_limit)
      x_end = x_limit;
    if (y_end > y_limit)
      y_end = y_limit;
    if (x_end <= x_first || y_end <= y_first)
      return 0;
    return (x_end - x_first) * (y_end - y_first) / 4;
  endfunction

  // A request reads the above-right record as B0 when it touches the top and right CTU edges
  function automatic bit reads_above_right(input logic [REQ_W-1:0] word);
    return word[REQ_Y +: 5] == 0 && int'(word[REQ_X +: 5]) + (1 << word[REQ_W_LOG +: 3]) == 32;
  endfunction

  // Mark the requests of the row below in the same picture, which may wait on this commit, and time those that read its above-right record
  task automatic mark_handoff(input int core);
    int below;
    below = (core + 1) % CORES;
    if (ctu_row[below] == ctu_row[core] + 1 && ctu_parity[below] == ctu_parity[core]) begin
      for (int l = 0; l < LANES; l++) begin
        int n;
        n = below * LANES + l;
        for (int i = sets_received[n]; i < sets_accepted[n]; i++) begin
          waited_above[slot(below, l, i)] = 1'b1;
          if (reads_above_right(set_request[slot(below, l, i)]))
            handoff_cycle[slot(below, l, i)] = cycle;
        end
        if (lane_on[below][l] && !lane_word[below][l][REQ_CONFIG] && sets_accepted[n] < MAX_SETS) begin
          waited_above[slot(below, l, sets_accepted[n])] = 1'b1;
          if (reads_above_right(lane_word[below][l]))
            handoff_cycle[slot(below, l, sets_accepted[n])] = cycle;
        end
      end
    end
  endtask

  // A line fetch is released once its wait column shows its row of the same picture
  function automatic bit fetch_released_by(input logic [FETCH_W-1:0] fetch, input int column, input int row,
                                           input bit parity);
    return int'(fetch[FETCH_WAIT_COL +: 6]) == column && int'(fetch[FETCH_ROW +: 6]) == row
           && fetch[FETCH_PARITY] == parity;
  endfunction

  // Watch the last CU of a CTU when the partition below already has a fetch waiting on its column
  task automatic watch_commit(input int core);
    logic [REC_W-1:0] record;
    int below;
    int limit_x;
    int limit_y;
    int last_x;
    int w;
    bit waited;
    record = commit_word[core][REC_W-1:0];
    below = (core + 1) % CORES;
    limit_x = picture_width[core] / 4 - ctu_column[core] * 32 - 1;
    limit_y = picture_height[core] / 4 - ctu_row[core] * 32 - 1;
    limit_x = (limit_x > 31) ? 31 : limit_x;
    limit_y = (limit_y > 31) ? 31 : limit_y;
    last_x = int'(record[REC_CU_X +: 5]) + (1 << record[REC_CU_W +: 3]) - 1;
    last_x = (last_x > limit_x) ? limit_x : last_x;
    if (int'(record[REC_CU_Y +: 5]) + (1 << record[REC_CU_H +: 3]) - 1 < limit_y)
      return;

    // Skip the last row of a picture, which no fetch waits on. A fetch two pictures on can show the same row and parity.
    if (picture_height[core] <= (ctu_row[core] + 1) * 128)
      return;
    waited = 1'b0;
    foreach (fetch_open[below][i])
      if (fetch_released_by(fetch_open[below][i], ctu_column[core], ctu_row[core], ctu_parity[core]))
        waited = 1'b1;
    if (!waited || watch_count >= WATCH_LIMIT)
      return;

    w = watch_count;
    watch_count++;
    watch_core[w] = core;
    watch_accept[w] = cycle;
    watch_record[w] = record;
    watch_row[w] = ctu_row[core];
    watch_column[w] = ctu_column[core];
    watch_parity[w] = ctu_parity[core];
    watch_first_x[w] = int'(record[REC_CU_X +: 5]);
    watch_last_x[w] = last_x;
    watch_open[w] = 1'b1;
    watch_covered[w] = 1'b0;
    watch_run[w] = -1;
    watch_first[w] = -1;
    watch_found[w] = -1;
    watch_found_x[w] = -1;
    watch_others[w] = 0;
    watch_reads[w] = "";

    // Look for a record that never comes, to show that the measurement fails without it
    if (handoff_flip >= 0 && handoff_flip < REC_W)
      watch_record[w][handoff_flip] = !watch_record[w][handoff_flip];
  endtask

  // Follow runs, fetches and returned records at the line-store port of every partition
  task automatic watch_line_store();
    if (!core_rst_n) begin
      for (int p = 0; p < CORES; p++) begin
        fetch_open[p].delete();
        fetch_returned[p] = 0;
      end
      return;
    end

    for (int p = 0; p < CORES; p++) begin
      bit run_taken;
      bit fetch_taken;
      run_taken = line_run_valid[p] === 1'b1 && line_run_ready[p] === 1'b1;
      fetch_taken = line_fetch_valid[p] === 1'b1 && line_fetch_ready[p] === 1'b1;

      // Note the end-of-CTU run and any traffic of the other partitions
      for (int w = 0; w < watch_count; w++) begin
        if (!watch_open[w])
          continue;
        if (run_taken && p == watch_core[w] && watch_run[w] < 0 && line_run_data[p][RUN_END]
            && int'(line_run_data[p][RUN_COLUMN +: 6]) == watch_column[w]
            && int'(line_run_data[p][RUN_ROW +: 6]) == watch_row[w])
          watch_run[w] = cycle;
        if ((run_taken || fetch_taken || line_data_valid[p] === 1'b1)
            && p != watch_core[w] && p != (watch_core[w] + 1) % CORES)
          watch_others[w]++;
      end

      // Place each returned record by its fetch, in fetch order
      if (line_data_valid[p] === 1'b1) begin
        if (fetch_open[p].size() == 0) begin
          note_error($sformatf("partition %0d: line-store record with no fetch outstanding", p));
        end else begin
          logic [FETCH_W-1:0] fetch;
          int column;
          int x;
          fetch = fetch_open[p][0];
          column = int'(fetch[FETCH_COLUMN +: 6]);
          x = int'(fetch[FETCH_X +: 5]) + fetch_returned[p];
          for (int w = 0; w < watch_count; w++) begin
            if (!watch_open[w] || (watch_core[w] + 1) % CORES != p
                || !fetch_released_by(fetch, watch_column[w], watch_row[w], watch_parity[w]))
              continue;
            if (watch_first[w] < 0)
              watch_first[w] = cycle;
            if (fetch_returned[p] == 0)
              watch_reads[w] = {watch_reads[w], $sformatf(" column %0d x %0d to %0d at +%0d;", column, x,
                                x + int'(fetch[FETCH_COUNT +: 6]) - 1, cycle - watch_accept[w])};
            if (column == watch_column[w] && x >= watch_first_x[w] && x <= watch_last_x[w]) begin
              watch_covered[w] = 1'b1;
              if (line_data[p] === watch_record[w]) begin
                watch_found[w] = cycle;
                watch_found_x[w] = x;
                watch_open[w] = 1'b0;
              end else begin
                note_error($sformatf("partition %0d: line-store record of row %0d column %0d x %0d is %h, expected %h",
                                     p, watch_row[w], column, x, line_data[p], watch_record[w]));
              end
            end
          end
          fetch_returned[p]++;
          if (fetch_returned[p] >= int'(fetch[FETCH_COUNT +: 6])) begin
            void'(fetch_open[p].pop_front());
            fetch_returned[p] = 0;

            // Close a watch once no fetch that its commit released is left
            for (int w = 0; w < watch_count; w++) begin
              bit left;
              if (!watch_open[w] || (watch_core[w] + 1) % CORES != p || watch_first[w] < 0)
                continue;
              left = 1'b0;
              foreach (fetch_open[p][i])
                if (fetch_released_by(fetch_open[p][i], watch_column[w], watch_row[w], watch_parity[w]))
                  left = 1'b1;
              if (!left)
                watch_open[w] = 1'b0;
            end
          end
        end
      end

      if (fetch_taken)
        fetch_open[p].push_back(line_fetch_data[p]);
    end
  endtask

  // Drive the cores and check the candidate sets
  always @(posedge core_clk) begin
    bit progress;

    cycle++;
    progress = 1'b0;

    if (restart_applied != restart_generation) begin
      restart_applied = restart_generation;
      restart_drivers();
    end
    watch_line_store();

    // Check refusal in reset, allowing two edges for the reset to pass the top's and the partition's boundary registers
    if (!core_rst_n) begin
      core_reset_edges++;
      core_reset_seen = 1'b1;
      release_edges = 0;
      for (int k = 0; k < CORES; k++)
        if (core_reset_edges >= 3 && (req_ready[k] !== '0 || cmt_ready[k] !== 1'b0 || rsp_valid[k] !== '0))
          note_error($sformatf("core %0d port not idle in reset: req_ready %b cmt_ready %b rsp_valid %b",
                               k, req_ready[k], cmt_ready[k], rsp_valid[k]));

      // Drop the ready holds, because the reset drops the commits and packets behind them
      for (int k = 0; k < CORES; k++) begin
        commit_done_after[k] = 0;
        hold_until[k] = -1;
      end
    end else begin
      if (core_reset_seen)
        for (int k = 0; k < CORES; k++)
          if (req_ready[k] !== '0 || cmt_ready[k] !== 1'b0 || rsp_valid[k] !== '0)
            note_error($sformatf("core %0d port active in the first cycle after reset: req_ready %b cmt_ready %b rsp_valid %b",
                                 k, req_ready[k], cmt_ready[k], rsp_valid[k]));
      core_reset_seen = 1'b0;
      core_reset_edges = 0;

      // Count the edges after the release until a port first opens
      if (release_edges >= 0) begin
        bit open;
        release_edges++;
        open = 1'b0;
        for (int k = 0; k < CORES; k++)
          if (req_ready[k] !== '0 || cmt_ready[k] !== 1'b0)
            open = 1'b1;
        if (open) begin
          $display("INFO core ports open at edge %0d after the reset release", release_edges);
          if (release_edges <= RELEASE_EDGES)
            note_error($sformatf("core port open at edge %0d after the reset release, before the release has passed its registers",
                                 release_edges));
          release_edges = -1;
        end
      end
    end

    for (int k = 0; k < CORES; k++) begin
      bit ordered;
      ordered = 1'b0;

      if (core_rst_n) begin
        if ($isunknown({req_ready[k], cmt_ready[k], rsp_valid[k]}))
          note_error($sformatf("core %0d: unknown ready or valid", k));

        // Check every ready low after a configuration packet while earlier commits still write
        if (cycle >= hold_from[k] && cycle <= hold_until[k]) begin
          hold_checks++;
          if (req_ready[k] !== '0 || cmt_ready[k] !== 1'b0)
            note_error($sformatf("core %0d: req_ready %b cmt_ready %b after a configuration packet, before the commits accepted ahead of it can have written (cycle %0d)",
                                 k, req_ready[k], cmt_ready[k], hold_until[k] + HOLD_MARGIN));
        end

        // Note when the last CTU start was applied, which a ready after its transfer shows
        if (start_open[k] < 0.0 && cycle >= start_cycle[k] + 2 && req_ready[k] !== '0)
          start_open[k] = $realtime;

        // Take accepted requests and configuration packets
        for (int l = 0; l < LANES; l++) begin
          int n;
          n = k * LANES + l;
          if (lane_on[k][l] && req_ready[k][l] === 1'b1) begin
            lane_on[k][l] = 1'b0;
            progress = 1'b1;
            if (lane_word[k][l][REQ_CONFIG]) begin
              ordered = 1'b1;

              // Open a ready hold from the second cycle after the packet to the earliest end of the commit writes
              if (cycle > hold_until[k])
                hold_from[k] = cycle + 2;
              if (commit_done_after[k] - HOLD_MARGIN > hold_until[k])
                hold_until[k] = commit_done_after[k] - HOLD_MARGIN;
              quiet_after[k] = (cycle + 64 > quiet_after[k]) ? cycle + 64 : quiet_after[k];
              if (lane_word[k][l][CFG_TYPE +: 4] == CFG_PICTURE) begin
                picture_width[k] = int'(lane_word[k][l][15:0]);
                picture_height[k] = int'(lane_word[k][l][31:16]);
              end
              if (lane_word[k][l][CFG_TYPE +: 4] == CFG_CTU_START) begin
                ctu_row[k] = int'(lane_word[k][l][5:0]);
                ctu_column[k] = int'(lane_word[k][l][11:6]);
                ctu_parity[k] = lane_word[k][l][12];
                start_cycle[k] = cycle;
                start_open[k] = -1.0;
              end
            end else begin
              int s;
              s = slot(k, l, sets_accepted[n]);
              if (sets_accepted[n] >= set_count[n]) begin
                note_error($sformatf("core %0d lane %0d: more requests than expected sets", k, l));
              end else begin
                set_request[s] = lane_word[k][l];
                accept_cycle[s] = cycle;
                accept_quiet[s] = (outstanding[k] == 0) && (cycle >= quiet_after[k]);
                accept_mark[s] = transfer_mark[k] + 1;
              end
              sets_accepted[n]++;
              outstanding[k]++;
              lane_next[k][l] = next_lane_request(k, l, lane_next[k][l] + 1, barrier[k]);
              quiet_after[k] = (cycle + 32 > quiet_after[k]) ? cycle + 32 : quiet_after[k];
            end
            transfer_mark[k]++;
          end
        end

        // Take an accepted commit
        if (commit_on[k] && cmt_ready[k] === 1'b1) begin
          int units;
          commit_on[k] = 1'b0;
          ordered = 1'b1;
          progress = 1'b1;
          transfer_mark[k]++;
          units = (1 << commit_word[k][REC_CU_W +: 3]) * (1 << commit_word[k][REC_CU_H +: 3]);
          units = units / 4 + 32 + (commit_word[k][CMT_END_OF_CTU] ? 96 : 0);
          quiet_after[k] = (cycle + units > quiet_after[k]) ? cycle + units : quiet_after[k];

          // Add one cycle a quad, since commits write in order and none starts before its transfer
          commit_done_after[k] = ((cycle > commit_done_after[k]) ? cycle : commit_done_after[k])
                                 + commit_quads(k, commit_word[k]);
          if (commit_word[k][CMT_END_OF_CTU]) begin
            mark_handoff(k);
            watch_commit(k);
          end
        end
      end

      // Move past the ordering op once it is done
      if (ordered) begin
        int from;
        from = barrier[k] + 1;
        barrier[k] = next_barrier(k, from);
        step[k] = STEP_DRAIN;
        for (int l = 0; l < LANES; l++)
          lane_next[k][l] = next_lane_request(k, l, from, barrier[k]);
      end
      if (step[k] == STEP_IDLE) begin
        if (idle_left[k] == 0) begin
          int from;
          from = barrier[k] + 1;
          barrier[k] = next_barrier(k, from);
          step[k] = STEP_DRAIN;
          for (int l = 0; l < LANES; l++)
            lane_next[k][l] = next_lane_request(k, l, from, barrier[k]);
        end else begin
          idle_left[k]--;
        end
      end

      // Start the ordering op once every earlier op was accepted
      if (step[k] == STEP_DRAIN) begin
        bit drained;
        drained = 1'b1;
        for (int l = 0; l < LANES; l++)
          if (lane_on[k][l] || lane_next[k][l] < barrier[k])
            drained = 1'b0;
        if (drained) begin
          case (op_kind(k, barrier[k]))
            OP_REQUEST: begin
              lane_on[k][op_lane(k, barrier[k])] = 1'b1;
              lane_word[k][op_lane(k, barrier[k])] = op_payload(k, barrier[k])[REQ_W-1:0];
              step[k] = STEP_PRESENT;
            end
            OP_COMMIT: begin
              if (!stall || chance(60)) begin
                commit_on[k] = 1'b1;
                commit_word[k] = op_payload(k, barrier[k]);
                step[k] = STEP_PRESENT;
              end
            end
            OP_IDLE: begin
              idle_left[k] = int'(op_payload(k, barrier[k])[15:0]);
              step[k] = STEP_IDLE;
            end
            default: begin
              step[k] = STEP_DONE;
            end
          endcase
        end
      end

      // Present the next request of each lane, with gaps when stalling
      for (int l = 0; l < LANES; l++) begin
        if (!lane_on[k][l] && lane_next[k][l] < barrier[k] && (!stall || chance(60))) begin
          lane_on[k][l] = 1'b1;
          lane_word[k][l] = op_payload(k, lane_next[k][l])[REQ_W-1:0];
        end
      end

      // Check the candidate sets
      for (int l = 0; l < LANES && core_rst_n; l++) begin
        int n;
        logic [RSP_W-1:0] got;
        n = k * LANES + l;
        got = rsp_data[k][RSP_W*l +: RSP_W];
        if (rsp_wait[n] && (rsp_valid[k][l] !== 1'b1 || got !== rsp_held[n]))
          note_error($sformatf("core %0d lane %0d: candidate set changed or dropped before rsp_ready", k, l));
        if (rsp_valid[k][l] === 1'b1 && !rsp_wait[n] && sets_received[n] < sets_accepted[n]) begin
          int s;
          s = slot(k, l, sets_received[n]);
          if (accept_quiet[s] && accept_mark[s] == transfer_mark[k] && !waited_above[s])
            quiet_latency[s] = cycle - accept_cycle[s];
          if (handoff_cycle[s] >= 0 && handoff_count < HANDOFF_LIMIT) begin
            handoff_port[handoff_count] = cycle - handoff_cycle[s];
            handoff_slot[handoff_count] = s;
            handoff_count++;
          end
        end
        if (rsp_valid[k][l] === 1'b1 && rsp_ready[k][l] === 1'b1) begin
          progress = 1'b1;
          if (sets_received[n] >= sets_accepted[n]) begin
            note_error($sformatf("core %0d lane %0d: candidate set %0d without a request", k, l, sets_received[n]));
          end else begin
            int s;
            s = slot(k, l, sets_received[n]);
            receive_cycle[s] = cycle;
            if (got !== expected_sets[s]) begin
              set_errors++;
              if (set_errors <= SHOW_LIMIT) begin
                $display("MISMATCH core %0d lane %0d set %0d request %s at cycle %0d",
                         k, l, sets_received[n], request_text(set_request[s]), cycle);
                $display("  fields expected/got:%s", set_difference(expected_sets[s], got));
                if (set_errors == 1) begin
                  $display("  expected %h", expected_sets[s]);
                  $display("  got      %h", got);
                end
              end
            end
            outstanding[k]--;
          end
          sets_received[n]++;
        end
        rsp_wait[n] = (rsp_valid[k][l] === 1'b1) && (rsp_ready[k][l] !== 1'b1);
        rsp_held[n] = got;
      end
    end

    // Drive the core ports
    for (int k = 0; k < CORES; k++) begin
      for (int l = 0; l < LANES; l++) begin
        req_valid[k][l] <= lane_on[k][l];
        req_data[k][REQ_W*l +: REQ_W] <= lane_word[k][l];
        // Hold the lane's response back for a long stretch now and then, so that its queue fills up
        if (stall && rsp_hold[k*LANES + l] == 0 && chance(2)) begin
          rsp_hold[k*LANES + l] = 16 + (core_random % 32);
        end
        if (rsp_hold[k*LANES + l] > 0) begin
          rsp_hold[k*LANES + l]--;
          rsp_ready[k][l] <= 1'b0;
        end else begin
          rsp_ready[k][l] <= !stall || chance(65);
        end
      end
      cmt_valid[k] <= commit_on[k];
      cmt_data[k] <= commit_word[k];
    end

    // Note the end of the ops
    drivers_done = 1'b1;
    for (int k = 0; k < CORES; k++)
      if (step[k] != STEP_DONE)
        drivers_done = 1'b0;
    for (int n = 0; n < LANE_COUNT; n++)
      if (sets_received[n] != set_count[n])
        drivers_done = 1'b0;

    // Report progress
    if (cycle % 10000 == 0) begin
      int received;
      received = 0;
      for (int n = 0; n < LANE_COUNT; n++)
        received += sets_received[n];
      $display("INFO cycle %0d: %0d of %0d sets received", cycle, received, request_total);
    end

    // Watch for a stuck design
    if (noc_read_beats + noc_write_beats != last_noc_beats) begin
      last_noc_beats = noc_read_beats + noc_write_beats;
      progress = 1'b1;
    end
    if (progress || !core_rst_n)
      last_progress = cycle;
    if (cycle - last_progress > WATCHDOG_CYCLES) begin
      $display("ERROR watchdog: no transfer for %0d cycles", WATCHDOG_CYCLES);
      show_status();
      finish_bench(1'b0);
    end
  end

  task automatic show_status();
    for (int k = 0; k < CORES; k++) begin
      $display("  core %0d: op %0d of %0d, step %0d, commit %0b, lanes presenting %b%b", k, barrier[k],
               op_count[k], step[k], commit_on[k], lane_on[k][LANES-1], lane_on[k][0]);
      for (int l = 0; l < LANES; l++)
        $display("    lane %0d: sets accepted %0d received %0d of %0d", l, sets_accepted[k*LANES+l],
                 sets_received[k*LANES+l], set_count[k*LANES+l]);
    end
    $display("  noc: read bursts %0d write bursts %0d busy %0b", noc_read_bursts, noc_write_bursts, noc_busy);
  endtask

  // Fail on a file that cannot be read
  task automatic require_file(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("ERROR cannot read %s", path);
      finish_bench(1'b0);
    end
    $fclose(fd);
  endtask

  task automatic load_case();
    logic [63:0] last_word;
    string path;

    for (int i = 0; i < CORES*MAX_OPS; i++)
      ops[i] = {4'hf, 132'h0};
    for (int i = 0; i < LANE_COUNT*MAX_SETS; i++)
      expected_sets[i] = '1;

    // Read the ops and check that each core ends
    for (int k = 0; k < CORES; k++) begin
      path = $sformatf("%s/ops%0d.hex", case_dir, k);
      require_file(path);
      $readmemh(path, ops, k * MAX_OPS);
      op_count[k] = -1;
      for (int i = 0; i < MAX_OPS && op_count[k] < 0; i++) begin
        logic [3:0] kind;
        kind = op_kind(k, i);
        if ($isunknown(ops[k*MAX_OPS + i]) || kind > OP_END) begin
          $display("ERROR %s line %0d: op kind %h, or no end op", path, i, kind);
          finish_bench(1'b0);
        end
        if (kind == OP_REQUEST && op_lane(k, i) >= LANES) begin
          $display("ERROR %s op %0d: lane %0d", path, i, op_lane(k, i));
          finish_bench(1'b0);
        end
        if (kind == OP_END)
          op_count[k] = i + 1;
      end
      if (op_count[k] < 0) begin
        $display("ERROR %s: no end op in %0d ops", path, MAX_OPS);
        finish_bench(1'b0);
      end
    end

    // Read the expected sets and match them to the requests
    for (int k = 0; k < CORES; k++) begin
      for (int l = 0; l < LANES; l++) begin
        int n;
        int requests;
        n = k * LANES + l;
        path = $sformatf("%s/rsp%0d_%0d.hex", case_dir, k, l);
        require_file(path);
        $readmemh(path, expected_sets, n * MAX_SETS);
        set_count[n] = 0;
        while (set_count[n] < MAX_SETS && expected_sets[n*MAX_SETS + set_count[n]] !== '1)
          set_count[n]++;
        requests = 0;
        for (int i = 0; i < op_count[k]; i++)
          if (is_request(k, i) && op_lane(k, i) == l)
            requests++;
        if (requests != set_count[n]) begin
          $display("ERROR %s holds %0d sets for %0d requests", path, set_count[n], requests);
          finish_bench(1'b0);
        end
        request_total += requests;
      end
    end

    // Read both memory images, twice for the final one to prove it is complete
    path = {case_dir, "/mem_init.hex"};
    require_file(path);
    $readmemh(path, u_memory.mem);
    path = {case_dir, "/mem_final.hex"};
    require_file(path);
    final_memory[MEM_WORDS-1] = '0;
    $readmemh(path, final_memory);
    last_word = final_memory[MEM_WORDS-1];
    final_memory[MEM_WORDS-1] = '1;
    $readmemh(path, final_memory);
    if (final_memory[MEM_WORDS-1] !== last_word) begin
      $display("ERROR %s holds fewer than %0d words", path, MEM_WORDS);
      finish_bench(1'b0);
    end
    $display("INFO case %s: ops %0d %0d %0d %0d, %0d requests", case_name, op_count[0], op_count[1],
             op_count[2], op_count[3], request_total);
  endtask

  task automatic reload_memory();
    $readmemh({case_dir, "/mem_init.hex"}, u_memory.mem);
  endtask

  // A rerun without a NoC reset repeats the collocated reads, so these must not see the case's own writes
  task automatic require_rerun_safe();
    bit read_block [int];
    bit write_block [int];
    for (int k = 0; k < CORES; k++) begin
      longint col_base;
      longint out_base;
      int columns;
      col_base = 0;
      out_base = 0;
      columns = 0;
      for (int i = 0; i < op_count[k]; i++) begin
        logic [63:0] word;
        word = op_payload(k, i)[63:0];
        if (op_kind(k, i) == OP_REQUEST && word[REQ_CONFIG]) begin
          case (word[CFG_TYPE +: 4])
            CFG_PICTURE: columns = (int'(word[15:0]) + 127) / 128;
            CFG_COL_BASE: col_base = longint'(word[39:0]);
            CFG_OUT_BASE: out_base = longint'(word[39:0]);
            CFG_CTU_START: begin
              int index;
              index = int'(word[5:0]) * columns + int'(word[11:6]);
              for (int b = 0; b < 3; b++)
                read_block[int'(col_base / 512) + index + b] = 1'b1;
              write_block[int'(out_base / 512) + index] = 1'b1;
            end
            default: ;
          endcase
        end
      end
    end
    foreach (write_block[b])
      if (read_block.exists(b)) begin
        $display("ERROR case %s reads back block %0d that it writes, so it cannot rerun after a core reset",
                 case_name, b);
        finish_bench(1'b0);
      end
  endtask

  function automatic int memory_mismatches(input bit show);
    int count;
    count = 0;
    for (int i = 0; i < MEM_WORDS; i++) begin
      if (u_memory.mem[i] !== final_memory[i]) begin
        count++;
        if (show && count <= SHOW_LIMIT)
          $display("MISMATCH memory byte %h (CTU block %0d record %0d): expected %h got %h",
                   40'(i) * 8, i / 64, i % 64, final_memory[i], u_memory.mem[i]);
      end
    end
    return count;
  endfunction

  // Wait for every op and set, then for the NoC writes to reach the final memory
  task automatic complete_case(input string label);
    int quiet;
    int still;
    int beats;
    while (!drivers_done)
      @(posedge core_clk);
    $display("INFO %s: every op accepted and every set received at cycle %0d", label, cycle);
    quiet = 0;
    still = 0;
    beats = noc_read_beats + noc_write_beats;
    while (quiet < 200) begin
      repeat (10) @(posedge noc_clk);
      if (noc_busy || memory_mismatches(1'b0) != 0)
        quiet = 0;
      else
        quiet += 10;
      still = (noc_read_beats + noc_write_beats == beats) ? still + 10 : 0;
      beats = noc_read_beats + noc_write_beats;
      if (still > 2000) begin
        $display("ERROR %s: memory differs from the final image and the NoC port has been still for %0d cycles",
                 label, still);
        void'(memory_mismatches(1'b1));
        finish_bench(1'b0);
      end
    end
    $display("INFO %s: memory matches the final image, NoC idle, at cycle %0d", label, cycle);
  endtask

  // Map every CTU block of the collocated areas to the core that starts that CTU
  task automatic map_read_blocks();
    block_core.delete();
    for (int k = 0; k < CORES; k++) begin
      longint col_base;
      int columns;
      col_base = 0;
      columns = 0;
      for (int i = 0; i < op_count[k]; i++) begin
        logic [63:0] word;
        word = op_payload(k, i)[63:0];
        if (op_kind(k, i) == OP_REQUEST && word[REQ_CONFIG]) begin
          case (word[CFG_TYPE +: 4])
            CFG_PICTURE: columns = (int'(word[15:0]) + 127) / 128;
            CFG_COL_BASE: col_base = longint'(word[39:0]);
            CFG_CTU_START: begin
              int block;
              block = int'(col_base / 512) + int'(word[5:0]) * columns + int'(word[11:6]);
              if (block_core.exists(block) && block_core[block] != k)
                block_core[block] = -1;
              else
                block_core[block] = k;
            end
            default: ;
          endcase
        end
      end
    end
  endtask

  // Check that no core is accepted twice while another core's read waits
  // Read k was accepted only once read k - 2 had taken its last beat, because the port has two read
  // slots. A core whose latest CTU start was applied READ_ISSUE_CYCLES before that had its read waiting.
  task automatic check_fairness(input int latest);
    int waiting;
    int previous;
    realtime ripe;
    waiting = read_core[latest];
    if (start_open[waiting] < 0.0)
      return;
    ripe = start_open[waiting] + READ_ISSUE_CYCLES * core_period;
    previous = latest - 1;
    while (previous >= 0 && read_core[previous] != waiting) begin
      if (read_core[previous] < 0)
        return;
      previous--;
    end
    for (int p = 0; p < CORES; p++) begin
      int second;
      int first;
      if (p == waiting)
        continue;
      second = -1;
      first = -1;
      for (int k = latest - 1; k > previous && first < 0; k--)
        if (read_core[k] == p) begin
          if (second < 0)
            second = k;
          else
            first = k;
        end
      if (first >= 2 && first - 2 < read_end_total) begin
        fairness_checks++;
        if (read_end[first - 2] >= ripe)
          note_error($sformatf("collocated reads %0d and %0d of core %0d accepted while core %0d had a read waiting since %.3f ns (read %0d)",
                               first, second, p, waiting, ripe, latest));
      end
    end
  endtask

  task automatic note_read(input int block);
    if (unanswered_at_reset.size() > reissue_checks)
      note_error($sformatf("collocated read of block %0d issued before the writes without a response were issued again", block));
    if (read_total < BURST_LIMIT) begin
      read_core[read_total] = block_core.exists(block) ? block_core[block] : -1;
      if (fairness_on && read_core[read_total] >= 0)
        check_fairness(read_total);
      read_total++;
    end
  endtask

  // A write that has its response is never issued again, and those without one keep their order after a NoC reset
  task automatic note_write(input longint address);
    if (answered.exists(address))
      note_error($sformatf("NoC write to %h issued again, though its response came at %.3f ns", address,
                           answered[address]));
    foreach (unanswered_at_reset[i])
      if (unanswered_at_reset[i] == address) begin
        reissue_checks++;
        if (i < reissue_next)
          note_error($sformatf("NoC write to %h issued again out of its first order after a NoC reset", address));
        else
          reissue_next = i + 1;
      end
    if (write_total < BURST_LIMIT) begin
      write_address[write_total] = address;
      write_answer[write_total] = -1.0;
      write_total++;
    end
  endtask

  task automatic note_noc_reset();
    unanswered_at_reset.delete();
    for (int i = 0; i < write_total; i++) begin
      if (i < answer_total && write_answer[i] >= $realtime - ANSWER_MARGIN_NS)
        answered.delete(write_address[i]);
      if (i >= answer_total)
        unanswered_at_reset.push_back(write_address[i]);
    end
    reissue_next = 0;
    reissue_checks = 0;
    $display("INFO NoC reset with %0d writes answered and %0d without a response", answer_total,
             unanswered_at_reset.size());
  endtask

  // Watch the NoC port
  always @(posedge noc_clk) begin
    if (noc_rst_n) begin
      if (m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1)
        note_read(int'(m_axi_araddr / 40'd512));
      if (m_axi_rvalid === 1'b1 && m_axi_rready === 1'b1 && m_axi_rlast === 1'b1 && read_end_total < BURST_LIMIT) begin
        read_end[read_end_total] = $realtime;
        read_end_total++;
      end
      if (m_axi_awvalid === 1'b1 && m_axi_awready === 1'b1)
        note_write(longint'(m_axi_awaddr));
      if (m_axi_bvalid === 1'b1 && m_axi_bready === 1'b1 && answer_total < write_total) begin
        write_answer[answer_total] = $realtime;
        if (answer_total >= write_fresh)
          answered[write_address[answer_total]] = $realtime;
        answer_total++;
      end
    end
  end

  // Assert resets inside the next core_clk cycle, for the minimum length
  task automatic apply_reset(input bit core, input bit noc, input string label);
    string which;
    which = "noc_rst_n";
    if (core && noc)
      which = "both resets";
    else if (core)
      which = "core_rst_n";
    @(posedge core_clk);
    #(core_period * (0.1 + 0.7 * real'(next_random(seed + cycle) % 1000) / 1000.0));

    // Keep 30 ps from every rising noc_clk edge, because a reset that falls with an edge races it
    for (int i = 0; i < 10 && ($realtime - last_noc_edge < 0.03 || last_noc_edge + noc_period - $realtime < 0.03); i++)
      #0.01;
    $display("INFO %s: %s at %.3f ns", label, which, $realtime);
    if (core)
      core_rst_n = 1'b0;
    if (noc)
      noc_rst_n = 1'b0;
    if (core)
      restart_generation++;
    if (core && noc)
      reload_memory();

    // Drop the NoC bookkeeping that the reset makes void
    fairness_on = 1'b0;
    if (noc && !core)
      note_noc_reset();
    // Bursts issued before a core reset still complete, and the rerun may write their blocks again
    if (core) begin
      answered.delete();
      unanswered_at_reset.delete();
      write_fresh = write_total;
    end
    if (noc) begin
      write_total = 0;
      answer_total = 0;
      write_fresh = 0;
    end
    #(RESET_NS);
    core_rst_n = 1'b1;
    noc_rst_n = 1'b1;
  endtask

  function automatic string direction(input bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  // Wait until the NoC model is inside a burst, at the given beat
  task automatic wait_noc_beat(input bit write, input int beat, input string label);
    int waited;
    waited = 0;
    do begin
      @(posedge noc_clk);
      waited++;
      if (drivers_done || waited > 200000) begin
        $display("ERROR %s: no %s burst reached beat %0d", label, direction(write), beat);
        finish_bench(1'b0);
      end
    end while ((write ? noc_write_beat : noc_read_beat) != beat);
  endtask

  // Wait until the given number of writes have their response since the last NoC reset
  task automatic wait_noc_answers(input int count, input string label);
    while (answer_total < count) begin
      @(posedge noc_clk);
      if (drivers_done) begin
        $display("ERROR %s: fewer than %0d write responses before the end", label, count);
        finish_bench(1'b0);
      end
    end
  endtask

  // Wait until the given number of writes since the last NoC reset are without a response
  task automatic wait_noc_unanswered(input int count, input string label);
    int waited;
    waited = 0;
    while (write_total - answer_total < count) begin
      @(posedge noc_clk);
      waited++;
      if (drivers_done || waited > 200000) begin
        $display("ERROR %s: never %0d writes waiting for their response", label, count);
        finish_bench(1'b0);
      end
    end
  endtask

  // Wait for the next beat of the given kind to be transferred
  task automatic wait_noc_transfer(input bit write, input string label);
    int start_count;
    int waited;
    start_count = write ? noc_write_beats : noc_read_beats;
    waited = 0;
    do begin
      @(posedge noc_clk);
      waited++;
      if (drivers_done || waited > 200000) begin
        $display("ERROR %s: no %s beat to place the reset against", label, direction(write));
        finish_bench(1'b0);
      end
    end while ((write ? noc_write_beats : noc_read_beats) == start_count);
  endtask

  // Packets inside a CTU, picture chains and core resets of an idle block
  localparam int IDLE_RESETS = 24;
  localparam int IDLE_WINDOW_LIMIT = 20000;
  // A packet inside a CTU waits for the prefetch of the next CTU, which the rows below release within a
  // few CTU times
  localparam int PACKET_WAIT_LIMIT = 4000;

  bit      packet_watch_on = 1'b0;
  bit      write_order_on = 1'b0;
  bit      idle_watch = 1'b0;
  longint  port_out_base [CORES];
  int      port_columns [CORES];
  int      chain_row [CORES];
  int      chain_column [CORES];
  int      port_commits [CORES];
  int      packet_cycle [CORES];
  int      packet_type [CORES];
  int      owed_writes [longint];
  bit      committed_block [longint];
  longint  issued_writes [$];
  bit      read_seen = 1'b0;
  int      order_checks = 0;
  int      reads_after_write = 0;
  int      idle_edges = 0;
  int      idle_window = 0;
  int      idle_bursts = 0;

  initial
    for (int k = 0; k < CORES; k++) begin
      port_out_base[k] = 0;
      port_columns[k] = 0;
      chain_row[k] = 0;
      chain_column[k] = 0;
      port_commits[k] = 0;
      packet_cycle[k] = -1;
      packet_type[k] = 0;
    end

  // Follow configuration packets and end-of-CTU commits at the core ports
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      owed_writes.delete();
      for (int k = 0; k < CORES; k++) begin
        port_commits[k] = 0;
        packet_cycle[k] = -1;
      end
    end else begin
      for (int k = 0; k < CORES; k++) begin
        for (int l = 0; l < LANES; l++) begin
          logic [REQ_W-1:0] word;
          word = req_data[k][REQ_W*l +: REQ_W];
          if (req_valid[k][l] !== 1'b1 || req_ready[k][l] !== 1'b1 || !word[REQ_CONFIG])
            continue;
          case (word[CFG_TYPE +: 4])
            CFG_PICTURE: port_columns[k] = (int'(word[15:0]) + 127) / 128;
            CFG_OUT_BASE: port_out_base[k] = longint'(word[39:0]);
            CFG_CTU_START: begin
              chain_row[k] = int'(word[5:0]);
              chain_column[k] = int'(word[11:6]);
              port_commits[k] = 0;
              if (idle_watch) begin
                idle_watch = 1'b0;
                $display("INFO idle core reset: window closed by the CTU start of core %0d after %0d noc_clk edges",
                         k, idle_edges);
              end
            end
            default: ;
          endcase
          if (packet_watch_on && port_commits[k] > 0) begin
            packet_cycle[k] = cycle;
            packet_type[k] = int'(word[CFG_TYPE +: 4]);
            $display("INFO core %0d: packet of type %0d accepted inside CTU (%0d, %0d) after %0d commits, cycle %0d",
                     k, packet_type[k], chain_row[k], chain_column[k], port_commits[k], cycle);
          end
        end

        // Owe a write to the CTU's block once its end-of-CTU commit is accepted
        if (cmt_valid[k] === 1'b1 && cmt_ready[k] === 1'b1) begin
          port_commits[k] = cmt_data[k][CMT_END_OF_CTU] ? 0 : port_commits[k] + 1;
          if (cmt_data[k][CMT_END_OF_CTU]) begin
            longint address;
            address = port_out_base[k] + longint'(chain_row[k] * port_columns[k] + chain_column[k]) * 512;
            committed_block[address] = 1'b1;
            if (write_order_on)
              owed_writes[address] = owed_writes.exists(address) ? owed_writes[address] + 1 : 1;
          end
        end

        // The readies rise again once the packet is applied
        if (packet_cycle[k] >= 0 && cycle >= packet_cycle[k] + 2 && req_ready[k] !== '0) begin
          $display("INFO core %0d: packet of type %0d applied, readies high %0d cycles after its transfer",
                   k, packet_type[k], cycle - packet_cycle[k]);
          packet_cycle[k] = -1;
        end else if (packet_cycle[k] >= 0 && cycle - packet_cycle[k] > PACKET_WAIT_LIMIT) begin
          note_error($sformatf("core %0d: packet of type %0d inside CTU (%0d, %0d) not applied %0d cycles after its transfer",
                               k, packet_type[k], chain_row[k], chain_column[k], PACKET_WAIT_LIMIT));
          show_status();
          finish_bench(1'b0);
        end
      end
    end
  end

  // Hold every collocated read until the writes owed to its block have their responses
  always @(posedge noc_clk) begin
    if (!noc_rst_n) begin
      issued_writes.delete();
      read_seen = 1'b0;
    end else begin
      if (m_axi_arvalid === 1'b1 && !read_seen) begin
        longint address;
        address = longint'(m_axi_araddr);
        read_seen = 1'b1;
        if (committed_block.exists(address))
          reads_after_write++;
        if (write_order_on) begin
          order_checks++;
          if (owed_writes.exists(address) && owed_writes[address] > 0)
            note_error($sformatf("collocated read of %h at the AXI port before the write of that block has its response (%0d owed)",
                                 address, owed_writes[address]));
        end
      end
      if (m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1)
        read_seen = 1'b0;
      if (m_axi_awvalid === 1'b1 && m_axi_awready === 1'b1)
        issued_writes.push_back(longint'(m_axi_awaddr));
      if (m_axi_bvalid === 1'b1 && m_axi_bready === 1'b1 && issued_writes.size() != 0) begin
        longint address;
        address = issued_writes.pop_front();
        if (owed_writes.exists(address) && owed_writes[address] > 0)
          owed_writes[address]--;
      end
    end
  end

  // No burst may start after a core reset of an idle block until a CTU start is accepted again
  always @(posedge noc_clk) begin
    if (idle_watch && noc_rst_n) begin
      idle_edges++;
      if (m_axi_arvalid !== 1'b0 || m_axi_awvalid !== 1'b0) begin
        if (idle_bursts == 0 || idle_window != idle_edges - 1)
          note_error($sformatf("idle core reset: arvalid %b awvalid %b at noc_clk edge %0d after core_rst_n fell, address %h",
                               m_axi_arvalid, m_axi_awvalid, idle_edges,
                               (m_axi_arvalid !== 1'b0) ? m_axi_araddr : m_axi_awaddr));
        idle_window = idle_edges;
        idle_bursts++;
      end
      if (idle_edges > IDLE_WINDOW_LIMIT) begin
        $display("ERROR idle core reset: no CTU start accepted within %0d noc_clk edges of the reset", IDLE_WINDOW_LIMIT);
        finish_bench(1'b0);
      end
    end
  end

  // Drop core_rst_n a set time after a rising noc_clk edge and a set time before a rising core_clk edge
  task automatic place_core_reset(input int after_noc_ps, input int before_core_ps, input realtime hold_ns,
                                  input string label);
    realtime fall;
    realtime phase;
    int waited;
    waited = 0;
    do begin
      @(posedge core_clk);
      fall = $realtime + core_period - real'(before_core_ps) / 1000.0;
      phase = fall - last_noc_edge;
      while (phase >= noc_period)
        phase -= noc_period;
      waited++;
      if (waited > 4000) begin
        $display("ERROR %s: no core_clk edge gives the fall phase %0d ps", label, after_noc_ps);
        finish_bench(1'b0);
      end
    end while (phase * 1000.0 < real'(after_noc_ps - 10) || phase * 1000.0 > real'(after_noc_ps + 10));
    #(fall - $realtime);
    if (noc_busy)
      note_error($sformatf("%s: the NoC model still has a burst open at the reset", label));
    $display("INFO %s: core_rst_n at %.3f ns, %0d ps after noc_clk, %0d ps before core_clk, held %.1f ns", label,
             $realtime, int'((phase) * 1000.0), before_core_ps, hold_ns);
    core_rst_n = 1'b0;
    restart_generation++;
    fairness_on = 1'b0;
    answered.delete();
    unanswered_at_reset.delete();
    write_fresh = write_total;
    idle_edges = 0;
    idle_bursts = 0;
    idle_watch = 1'b1;
    #(hold_ns);
    core_rst_n = 1'b1;
  endtask

  // Reset the cores of an idle block over a sweep of fall phases, after every burst has its response
  task automatic run_idle_core_resets(input string label);
    int resets;
    int caught;
    int bursts;
    resets = IDLE_RESETS;
    void'($value$plusargs("idle_resets=%d", resets));
    require_rerun_safe();
    caught = 0;
    bursts = 0;
    for (int i = 0; i < resets; i++) begin
      int before_core;
      complete_case($sformatf("%s rerun %0d", label, i));
      bursts = noc_read_bursts + noc_write_bursts - bursts;

      // Sweep the fall over the noc_clk period in 40 ps steps, with the next core_clk edge close behind
      // on most resets, because the core side then acts on the reset before the NoC side sees it
      case (i % 4)
        0: before_core = 30;
        1: before_core = 90;
        2: before_core = 150;
        default: before_core = 400;
      endcase
      place_core_reset(25 + 40 * (i % 24), before_core, RESET_NS + 2.0 * real'(i % 7),
                       $sformatf("%s %0d", label, i));
      while (idle_watch)
        @(posedge noc_clk);
      if (idle_bursts != 0)
        caught++;
      $display("INFO %s %0d: %0d bursts in the rerun before the reset, %0d noc_clk cycles with a burst after it",
               label, i, bursts, idle_bursts);
      bursts = noc_read_bursts + noc_write_bursts;
    end
    complete_case({label, " last rerun"});
    $display("INFO %s: %0d of %0d core resets of the idle block were followed by a burst", label, caught, resets);
  endtask

  // Run one of the cases above, after the test of the run when it names them in +then
  task automatic run_port_case(input string name);
    case (name)
      "row_end_packet": begin
        packet_watch_on = 1'b1;
        complete_case(name);
        packet_watch_on = 1'b0;
      end
      "picture_chain": begin
        write_order_on = 1'b1;
        committed_block.delete();
        owed_writes.delete();
        reads_after_write = 0;
        complete_case(name);
        write_order_on = 1'b0;
        $display("INFO %s: %0d collocated reads checked, %0d of them of blocks written earlier", name,
                 order_checks, reads_after_write);
        if (reads_after_write == 0)
          note_error($sformatf("%s: no collocated read of a block that the case wrote", name));
      end
      "idle_core_reset": run_idle_core_resets(name);
      default: begin
        $display("ERROR unknown case %s", name);
        finish_bench(1'b0);
      end
    endcase
  endtask

  task automatic run_followers();
    string list;
    int first;
    if (!$value$plusargs("then=%s", list))
      return;
    list = {list, ","};
    first = 0;
    for (int i = 0; i < list.len(); i++) begin
      string name;
      if (list[i] != ",")
        continue;
      name = list.substr(first, i - 1);
      first = i + 1;
      if (name == "")
        continue;

      // Load the next case and start it from both resets
      $display("INFO then %s", name);
      case_name = name;
      case_dir = {"tests/cases/", name};
      request_total = 0;
      load_case();
      map_read_blocks();
      apply_reset(1'b1, 1'b1, {name, " start"});
      run_port_case(name);
      if (errors + set_errors + noc_errors != 0)
        finish_bench(1'b0);
    end
  endtask

  // Figures
  task automatic report_throughput();
    real total;
    real total_raw;
    int lanes_measured;
    total = 0.0;
    total_raw = 0.0;
    lanes_measured = 0;
    for (int n = 0; n < LANE_COUNT; n++) begin
      int first;
      int last;
      int span;
      int intervals;
      first = set_count[n] / 10;
      last = set_count[n] - 1;
      span = 0;
      intervals = 0;

      // Leave out the wait of a set that the row above released, because the wavefront and not the lane set it
      for (int i = first + 1; i <= last; i++)
        if (!waited_above[n*MAX_SETS + i]) begin
          span += receive_cycle[n*MAX_SETS + i] - receive_cycle[n*MAX_SETS + i - 1];
          intervals++;
        end
      if (intervals > 0) begin
        real mean;
        real mean_raw;
        mean = real'(span) / real'(intervals);
        mean_raw = real'(receive_cycle[n*MAX_SETS + last] - receive_cycle[n*MAX_SETS + first]) / real'(last - first);
        $display("INFO lane %0d: %0d sets, %.3f cycles per set after the first %0d, %.3f with wavefront waits (%0d left out)",
                 n, set_count[n], mean, first, mean_raw, last - first - intervals);
        total += mean;
        total_raw += mean_raw;
        lanes_measured++;
      end
    end
    if (lanes_measured == 0) begin
      $display("ERROR no lane returned enough sets to measure throughput");
      finish_bench(1'b0);
    end
    $display("INFO cycles per list with wavefront waits %.3f", total_raw / lanes_measured);
    $display("FIGURE cycles_per_list %.3f", total / lanes_measured);

    // Hold the unstalled workload to the list rate
    if (!stall && total / lanes_measured > LIST_CYCLES_LIMIT)
      note_error($sformatf("%.3f cycles per list, above the limit of %.1f", total / lanes_measured, LIST_CYCLES_LIMIT));
  endtask

  task automatic report_latency();
    int worst;
    int quiet_sets;
    int worst_handoff;
    int worst_port;
    worst = -1;
    quiet_sets = 0;
    for (int s = 0; s < LANE_COUNT*MAX_SETS; s++)
      if (quiet_latency[s] >= 0) begin
        quiet_sets++;
        if (quiet_latency[s] > worst)
          worst = quiet_latency[s];
      end
    if (quiet_sets == 0) begin
      $display("ERROR no uncontended request in the case, so the latency cannot be measured");
      finish_bench(1'b0);
    end
    $display("INFO %0d uncontended requests measured", quiet_sets);
    $display("FIGURE candidate_latency_cycles %0d", worst);

    // Take the own latency from an uncontended request of the same word, else of the same size
    worst_handoff = -1000000;
    worst_port = -1;
    for (int h = 0; h < handoff_count; h++) begin
      logic [REQ_W-1:0] word;
      int own;
      string basis;
      word = set_request[handoff_slot[h]];
      own = -1;
      basis = "same word";
      for (int s = 0; s < LANE_COUNT*MAX_SETS && own < 0; s++)
        if (quiet_latency[s] >= 0 && set_request[s][21:0] == word[21:0])
          own = quiet_latency[s];
      if (own < 0)
        basis = "same size";
      for (int s = 0; s < LANE_COUNT*MAX_SETS && own < 0; s++)
        if (quiet_latency[s] >= 0 && set_request[s][15:10] == word[15:10])
          own = quiet_latency[s];

      // Without a request of the same size, subtract the shortest latency seen, which overstates the handoff
      if (own < 0) begin
        basis = "shortest of any size";
        for (int s = 0; s < LANE_COUNT*MAX_SETS; s++)
          if (quiet_latency[s] >= 0 && (own < 0 || quiet_latency[s] < own))
            own = quiet_latency[s];
      end
      $display("INFO handoff: core %0d lane %0d request %s valid %0d cycles after the commit, own latency %0d (%s)",
               handoff_slot[h] / (LANES * MAX_SETS), (handoff_slot[h] / MAX_SETS) % LANES,
               request_text(word), handoff_port[h], own, basis);
      if (handoff_port[h] - own > worst_handoff)
        worst_handoff = handoff_port[h] - own;
      if (handoff_port[h] > worst_port)
        worst_port = handoff_port[h];
    end
    if (handoff_count == 0) begin
      $display("ERROR no request waited on an end-of-CTU commit of the core above");
      finish_bench(1'b0);
    end
    $display("INFO handoff at the core ports less the request's own latency: %0d cycles", worst_handoff);
    $display("FIGURE line_handoff_port_cycles %0d", worst_port);
    report_line_handoff();
  endtask

  // Count from the end-of-CTU commit to the arrival of its last CU's record at the partition below
  task automatic report_line_handoff();
    int worst;
    int measured;
    worst = -1;
    measured = 0;
`ifndef LINE_STORE_PROBE
    $display("INFO line_handoff_cycles not measured: only a LINE_STORE_PROBE build taps the line-store ports");
    return;
`endif
    for (int w = 0; w < watch_count; w++) begin
      string text;
      string others;
      text = $sformatf("core %0d CTU (%0d, %0d) last CU %0dx%0d at x %0d to %0d, commit accepted at cycle %0d",
                       watch_core[w], watch_row[w], watch_column[w], 4 << watch_record[w][REC_CU_W +: 3],
                       4 << watch_record[w][REC_CU_H +: 3], watch_first_x[w], watch_last_x[w], watch_accept[w]);
      others = (watch_others[w] == 0) ? "uncontended"
               : $sformatf("%0d transfers of other partitions meanwhile", watch_others[w]);
      $display("INFO line handoff: %s, end run taken at u_part%0d at +%0d, first released record at u_part%0d at +%0d, %s",
               text, watch_core[w], watch_run[w] - watch_accept[w], (watch_core[w] + 1) % CORES,
               watch_first[w] - watch_accept[w], others);
      $display("INFO   released reads:%s", watch_reads[w]);
      if (watch_found[w] >= 0) begin
        $display("INFO   record of x %0d at ls_data of u_part%0d at +%0d", watch_found_x[w], (watch_core[w] + 1) % CORES,
                 watch_found[w] - watch_accept[w]);
        if (watch_others[w] == 0) begin
          measured++;
          if (watch_found[w] - watch_accept[w] > worst)
            worst = watch_found[w] - watch_accept[w];
        end
      end else if (watch_covered[w] || watch_first[w] < 0) begin
        errors++;
        $display("ERROR line handoff: %s, but its record never arrived at the partition below", text);
      end else begin
        $display("INFO   the fetches that it released do not read the last CU's record");
      end
    end
    if (measured == 0) begin
      $display("ERROR no uncontended end-of-CTU record arrived at the line-store port of a waiting partition");
      finish_bench(1'b0);
    end
    $display("INFO %0d line handoffs measured at the line-store port", measured);
    $display("FIGURE line_handoff_cycles %0d", worst);
  endtask

  // Request rule, latency and picture changes, followed at the ports
  localparam int LATENCY_LIMIT = 12;
  // A stream is a run of unit (0, 0) requests, each accepted within STREAM_GAP cycles of the one before
  localparam int STREAM_MIN = 16;
  localparam int STREAM_GAP = 16;
  // Sets left out at the start of a stream while the lane fills
  localparam int STREAM_SKIP = 4;

  int               port_width [CORES];
  int               port_height [CORES];
  int               port_row [CORES];
  int               port_column [CORES];
  bit               port_parity [CORES];
  int               port_ctu_width [CORES];
  int               port_ctu_height [CORES];
  bit               port_started [CORES];
  bit               zero_expected [LANE_COUNT][$];
  logic [REQ_W-1:0] zero_word [LANE_COUNT][$];
  int               port_requests [LANE_COUNT];
  bit               corner_request [LANE_COUNT*MAX_SETS];
  int               zero_checked = 0;
  int               zero_failed = 0;
  int               narrow_holds = 0;

  // A CU must be a legal shape inside the CTU and inside the picture, else its set is all zero
  function automatic bit breaks_request_rule(input int core, input logic [REQ_W-1:0] word);
    int w_log;
    int h_log;
    int last_x;
    int last_y;
    w_log = int'(word[REQ_W_LOG +: 3]);
    h_log = int'(word[REQ_H_LOG +: 3]);
    if (w_log > 5 || h_log > 5 || w_log + h_log < 1)
      return 1'b1;
    last_x = int'(word[REQ_X +: 5]) + (1 << w_log) - 1;
    last_y = int'(word[REQ_Y +: 5]) + (1 << h_log) - 1;
    if (last_x > 31 || last_y > 31)
      return 1'b1;
    return (port_column[core] * 32 + last_x) * 4 >= port_width[core]
           || (port_row[core] * 32 + last_y) * 4 >= port_height[core];
  endfunction

  // List the source and dir of each merge candidate, and the predictors that are not zero
  function automatic string set_summary(input logic [RSP_W-1:0] set);
    string text;
    text = " source/dir";
    for (int i = 0; i < 6; i++)
      text = {text, $sformatf(" %0d/%0d", set[CAND_W*i + CAND_SOURCE +: 3], set[CAND_W*i + CAND_DIR +: 2])};
    for (int i = 0; i < 2; i++)
      if (set[6*CAND_W + AMVP_W*i +: AMVP_W] != '0)
        text = {text, $sformatf(", AMVP predictor %0d not zero", i)};
    return text;
  endfunction

  // The slowest request reads its left column and above line four times at unit (0, 0)
  function automatic bit is_corner_request(input int core, input logic [REQ_W-1:0] word);
    return word[REQ_X +: 5] == 0 && word[REQ_Y +: 5] == 0 && port_row[core] > 0 && port_column[core] > 0
           && !breaks_request_rule(core, word);
  endfunction

  function automatic int last_ctu(input int samples);
    return (samples - 4) / 128;
  endfunction

  task automatic note_port_config(input int core, input logic [REQ_W-1:0] word);
    case (word[CFG_TYPE +: 4])
      CFG_PICTURE: begin
        port_width[core] = int'(word[15:0]);
        port_height[core] = int'(word[31:16]);
      end
      CFG_CTU_START: begin
        port_row[core] = int'(word[5:0]);
        port_column[core] = int'(word[11:6]);
        port_parity[core] = word[12];
        port_ctu_width[core] = port_width[core];
        port_ctu_height[core] = port_height[core];
        port_started[core] = 1'b1;
      end
      default: ;
    endcase
  endtask

  // Note a picture ending while another core holds the last row of a wider picture of the other parity
  task automatic note_port_end(input int core);
    if (port_row[core] != last_ctu(port_ctu_height[core]) || port_column[core] != last_ctu(port_ctu_width[core]))
      return;
    for (int other = 0; other < CORES; other++) begin
      if (other == core || !port_started[other] || port_parity[other] == port_parity[core]
          || port_ctu_width[other] <= port_ctu_width[core] || port_row[other] != last_ctu(port_ctu_height[other])
          || port_column[other] >= last_ctu(port_ctu_width[other]))
        continue;
      narrow_holds++;
      $display("INFO core %0d ends a %0dx%0d picture at cycle %0d while core %0d holds row %0d of a %0dx%0d picture at column %0d",
               core, port_ctu_width[core], port_ctu_height[core], cycle, other, port_row[other], port_ctu_width[other],
               port_ctu_height[other], port_column[other]);
    end
  endtask

  // Follow configuration, requests, sets and end-of-CTU commits at the core ports
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int k = 0; k < CORES; k++) begin
        port_width[k] = 0;
        port_height[k] = 0;
        port_row[k] = 0;
        port_column[k] = 0;
        port_started[k] = 1'b0;
      end
      for (int n = 0; n < LANE_COUNT; n++) begin
        for (int i = 0; i < port_requests[n] && i < MAX_SETS; i++)
          corner_request[n*MAX_SETS + i] = 1'b0;
        zero_expected[n].delete();
        zero_word[n].delete();
        port_requests[n] = 0;
      end
    end else begin
      for (int k = 0; k < CORES; k++) begin
        for (int l = 0; l < LANES; l++) begin
          int n;
          logic [REQ_W-1:0] word;
          logic [RSP_W-1:0] got;
          n = k * LANES + l;
          word = req_data[k][REQ_W*l +: REQ_W];
          if (req_valid[k][l] === 1'b1 && req_ready[k][l] === 1'b1) begin
            if (word[REQ_CONFIG]) begin
              note_port_config(k, word);
            end else begin
              zero_expected[n].push_back(breaks_request_rule(k, word));
              zero_word[n].push_back(word);
              if (port_requests[n] < MAX_SETS)
                corner_request[n*MAX_SETS + port_requests[n]] = is_corner_request(k, word);
              port_requests[n]++;
            end
          end

          // Hold the set of a request that breaks the rule to all zero
          got = rsp_data[k][RSP_W*l +: RSP_W];
          if (rsp_valid[k][l] === 1'b1 && rsp_ready[k][l] === 1'b1 && zero_expected[n].size() > 0) begin
            word = zero_word[n].pop_front();
            if (zero_expected[n].pop_front()) begin
              zero_checked++;
              if (got !== '0) begin
                zero_failed++;
                note_error($sformatf("core %0d lane %0d: set of request %s, whose CU leaves the picture or breaks the request rule, is not all zero:%s",
                                     k, l, request_text(word), set_summary(got)));
              end
            end
          end
        end
        if (cmt_valid[k] === 1'b1 && cmt_ready[k] === 1'b1 && cmt_data[k][CMT_END_OF_CTU])
          note_port_end(k);
      end
    end
  end

  // Hold every uncontended request to the latency limit, and show that the slowest kind was measured
  task automatic check_latency_limit();
    int corners;
    int worst_corner;
    int over;
    corners = 0;
    worst_corner = -1;
    over = 0;
    for (int s = 0; s < LANE_COUNT*MAX_SETS; s++) begin
      if (quiet_latency[s] < 0)
        continue;
      if (corner_request[s]) begin
        corners++;
        if (quiet_latency[s] > worst_corner)
          worst_corner = quiet_latency[s];
      end
      if (quiet_latency[s] > LATENCY_LIMIT) begin
        over++;
        if (over <= SHOW_LIMIT)
          note_error($sformatf("core %0d lane %0d: request %s took %0d cycles from acceptance to a valid set, above the limit of %0d",
                               s / (LANES * MAX_SETS), (s / MAX_SETS) % LANES, request_text(set_request[s]),
                               quiet_latency[s], LATENCY_LIMIT));
      end
    end
    $display("INFO %0d uncontended unit (0, 0) requests with a left column and an above line, the slowest %0d cycles",
             corners, worst_corner);
    if (over > 0)
      $display("INFO %0d uncontended requests above the latency limit", over);
    if (corners == 0)
      note_error("no uncontended unit (0, 0) request with a left column and an above line, so the latency figure misses the slowest request");
  endtask

  // Measure the set rate of back-to-back unit (0, 0) requests at the ports
  task automatic report_streams();
    real worst;
    int streams;
    worst = 0.0;
    streams = 0;
    for (int n = 0; n < LANE_COUNT; n++) begin
      int start;
      start = -1;
      for (int i = 0; i <= set_count[n]; i++) begin
        int s;
        bit member;
        s = n * MAX_SETS + i;
        member = i < set_count[n] && corner_request[s] && receive_cycle[s] >= 0;
        if (start >= 0 && (!member || accept_cycle[s] - accept_cycle[s - 1] > STREAM_GAP)) begin
          if (i - start >= STREAM_MIN) begin
            int first;
            real rate;
            first = n * MAX_SETS + start + STREAM_SKIP;
            rate = real'(receive_cycle[s - 1] - receive_cycle[first]) / real'(s - 1 - first);
            $display("INFO core %0d lane %0d: %0d unit (0, 0) requests back to back, sets %0d to %0d, %.3f cycles per set after the first %0d",
                     n / LANES, n % LANES, i - start, start, i - 1, rate, STREAM_SKIP);
            streams++;
            if (rate > worst)
              worst = rate;
          end
          start = -1;
        end
        if (member && start < 0)
          start = i;
      end
    end
    if (streams == 0) begin
      note_error("no stream of unit (0, 0) requests back to back to measure");
      return;
    end
    $display("FIGURE cycles_per_list %.3f", worst);
    if (worst > LIST_CYCLES_LIMIT)
      note_error($sformatf("%.3f cycles per set in a stream of unit (0, 0) requests, above the limit of %.1f", worst,
                           LIST_CYCLES_LIMIT));
  endtask

  task automatic report_port_rules();
    $display("INFO %0d sets of requests that break the request rule checked, %0d of them not all zero", zero_checked,
             zero_failed);
    if (case_name == "edges" && zero_checked == 0)
      note_error("no request that leaves the picture was answered in the edges case");
    if (test_name != "latency" || case_name != "latency")
      return;
    check_latency_limit();
    report_streams();
    if (narrow_holds == 0)
      note_error("no picture ended while another core held the last row of a wider one, so the latency case misses that picture change");
  endtask

  task automatic finish_bench(input bit pass);
    int total;
    if (!finished) begin
      finished = 1'b1;
      total = errors + set_errors + noc_errors;
      $display("INFO NoC port: %0d read order checks, %0d reissued writes checked", fairness_checks, reissue_checks);
      $display("INFO %0d cycles of ready hold checked after configuration packets", hold_checks);
      if (pass && total == 0 && core_rst_n && noc_rst_n) begin
        $display("INFO %0d candidate sets checked", request_total);
        $display("BENCH PASS");
      end else begin
        $display("INFO errors: bench %0d, candidate sets %0d, NoC %0d", errors, set_errors, noc_errors);
        $display("BENCH FAIL");
      end
      $finish;
    end

    // Hold the calling process, because the simulator completes the time step after $finish
    forever #1000;
  endtask

  // Run
  initial begin
    for (int k = 0; k < CORES; k++) begin
      req_valid[k] = '0;
      req_data[k] = '0;
      rsp_ready[k] = '0;
      cmt_valid[k] = 1'b0;
      cmt_data[k] = '0;
    end

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("noc_period_ns=%f", noc_period));
    void'($value$plusargs("max_ns=%d", max_ns));
    void'($value$plusargs("sweep_read=%d", sweep_read));
    void'($value$plusargs("sweep_write=%d", sweep_write));
    void'($value$plusargs("handoff_flip=%d", handoff_flip));
    void'($value$plusargs("pair_resets=%d", pair_resets));
    stall = $test$plusargs("stall") || test_name == "stalls";
    case (test_name)
      "stalls", "core_reset", "noc_reset": case_name = "workload";
      "both_resets": case_name = "order";
      default: case_name = test_name;
    endcase
    void'($value$plusargs("case=%s", case_name));
    case_dir = {"tests/cases/", case_name};
    core_random = next_random(32'(seed) ^ 32'h2545f491);
    noc_seed = next_random(32'(seed) ^ 32'h68e31da4);
    noc_phase = noc_period * real'(next_random(32'(seed) ^ 32'h1b873593) % 1000) / 1000.0;
    $display("INFO test %s case %s seed %0d stall %0b core_clk %.3f ns noc_clk %.3f ns phase %.3f ns",
             test_name, case_name, seed, stall, core_period, noc_period, noc_phase);

    if (core_period <= 0.0 || noc_period <= 0.0) begin
      $display("ERROR clock period not positive");
      finish_bench(1'b0);
    end
    load_case();
    map_read_blocks();
    restart_drivers();

    // Start both clocks, the NoC clock at a phase taken from the seed
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(noc_phase);
        forever #(noc_period / 2.0) noc_clk = ~noc_clk;
      end
      begin
        #(real'(max_ns));
        $display("ERROR run longer than %0d ns", max_ns);
        show_status();
        finish_bench(1'b0);
      end
    join_none

    // Reset both domains from the start state, with a falling edge before the first clock edge
    #0.2;
    core_rst_n = 1'b0;
    noc_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    noc_rst_n = 1'b1;
    $display("INFO reset released at %.3f ns", $realtime);

    case (test_name)
      "core_reset": begin
        require_rerun_safe();
        wait_noc_beat(1'b1, 1 + int'(next_random(seed) % 60), "core_reset");
        apply_reset(1'b1, 1'b0, "core reset in a write burst");
        wait_noc_beat(1'b0, 1 + int'(next_random(seed + 1) % 60), "core_reset");
        apply_reset(1'b1, 1'b0, "core reset in a read burst");
        complete_case("core_reset");
      end
      "noc_reset": begin
        wait_noc_beat(1'b0, 1 + int'(next_random(seed) % 60), "noc_reset");
        apply_reset(1'b0, 1'b1, "NoC reset in a read burst");
        wait_noc_beat(1'b1, 1 + int'(next_random(seed + 1) % 60), "noc_reset");
        apply_reset(1'b0, 1'b1, "NoC reset in a write burst");
        wait_noc_answers(3, "noc_reset");
        wait_noc_beat(1'b1, 1 + int'(next_random(seed + 2) % 60), "noc_reset");
        apply_reset(1'b0, 1'b1, "NoC reset in a write burst after answered writes");

        // Reset while both write buffers wait for their responses. Let one write through before each
        // further reset, so that the younger write of the next pair sits in the other buffer.
        for (int i = 0; i < pair_resets; i++) begin
          if (i > 0)
            wait_noc_answers(1, "noc_reset");
          wait_noc_unanswered(2, "noc_reset");
          apply_reset(1'b0, 1'b1, $sformatf("NoC reset %0d with two writes waiting", i + 1));
        end
        complete_case("noc_reset");
      end
      "both_resets": begin
        // Sweep the reset over the cycles that follow a beat crossing between the clocks
        for (int i = 0; i < sweep_read + sweep_write; i++) begin
          string label;
          bit write;
          int offset;
          write = (i >= sweep_read);
          offset = write ? i - sweep_read : i;
          label = $sformatf("both_resets %s offset %0d", direction(write), offset);
          wait_noc_transfer(write, label);
          if (write)
            repeat (offset) @(posedge noc_clk);
          else
            repeat (offset) @(posedge core_clk);
          apply_reset(1'b1, 1'b1, label);
          complete_case(label);
          if (errors + set_errors + noc_errors != 0)
            finish_bench(1'b0);
          if (i + 1 < sweep_read + sweep_write)
            apply_reset(1'b1, 1'b1, "both_resets restart");
        end
      end
      "row_end_packet", "picture_chain", "idle_core_reset": run_port_case(test_name);
      default: begin
        complete_case(test_name);
      end
    endcase
    run_followers();

    if (test_name == "workload" || test_name == "stalls")
      report_throughput();
    if (test_name == "latency")
      report_latency();
    report_port_rules();
    finish_bench(1'b1);
  end

endmodule
