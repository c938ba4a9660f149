// Kitwe-MVX top level

module kitwe_mvx
  import kitwe_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   noc_clk,
  input  logic                   noc_rst_n,

  // Encoder core 0
  input  logic [LANES-1:0]       enc0_req_valid,
  output logic [LANES-1:0]       enc0_req_ready,
  input  logic [REQ_W*LANES-1:0] enc0_req_data,
  output logic [LANES-1:0]       enc0_rsp_valid,
  input  logic [LANES-1:0]       enc0_rsp_ready,
  output logic [RSP_W*LANES-1:0] enc0_rsp_data,
  input  logic                   enc0_cmt_valid,
  output logic                   enc0_cmt_ready,
  input  logic [CMT_W-1:0]       enc0_cmt_data,

  // Encoder core 1
  input  logic [LANES-1:0]       enc1_req_valid,
  output logic [LANES-1:0]       enc1_req_ready,
  input  logic [REQ_W*LANES-1:0] enc1_req_data,
  output logic [LANES-1:0]       enc1_rsp_valid,
  input  logic [LANES-1:0]       enc1_rsp_ready,
  output logic [RSP_W*LANES-1:0] enc1_rsp_data,
  input  logic                   enc1_cmt_valid,
  output logic                   enc1_cmt_ready,
  input  logic [CMT_W-1:0]       enc1_cmt_data,

  // Encoder core 2
  input  logic [LANES-1:0]       enc2_req_valid,
  output logic [LANES-1:0]       enc2_req_ready,
  input  logic [REQ_W*LANES-1:0] enc2_req_data,
  output logic [LANES-1:0]       enc2_rsp_valid,
  input  logic [LANES-1:0]       enc2_rsp_ready,
  output logic [RSP_W*LANES-1:0] enc2_rsp_data,
  input  logic                   enc2_cmt_valid,
  output logic                   enc2_cmt_ready,
  input  logic [CMT_W-1:0]       enc2_cmt_data,

  // Encoder core 3
  input  logic [LANES-1:0]       enc3_req_valid,
  output logic [LANES-1:0]       enc3_req_ready,
  input  logic [REQ_W*LANES-1:0] enc3_req_data,
  output logic [LANES-1:0]       enc3_rsp_valid,
  input  logic [LANES-1:0]       enc3_rsp_ready,
  output logic [RSP_W*LANES-1:0] enc3_rsp_data,
  input  logic                   enc3_cmt_valid,
  output logic                   enc3_cmt_ready,
  input  logic [CMT_W-1:0]       enc3_cmt_data,

  // NoC
  output logic [3:0]             m_axi_awid,
  output logic [39:0]            m_axi_awaddr,
  output logic [7:0]             m_axi_awlen,
  output logic [2:0]             m_axi_awsize,
  output logic [1:0]             m_axi_awburst,
  output logic                   m_axi_awvalid,
  input  logic                   m_axi_awready,
  output logic [63:0]            m_axi_wdata,
  output logic [7:0]             m_axi_wstrb,
  output logic                   m_axi_wlast,
  output logic                   m_axi_wvalid,
  input  logic                   m_axi_wready,
  input  logic [3:0]             m_axi_bid,
  input  logic [1:0]             m_axi_bresp,
  input  logic                   m_axi_bvalid,
  output logic                   m_axi_bready,
  output logic [3:0]             m_axi_arid,
  output logic [39:0]            m_axi_araddr,
  output logic [7:0]             m_axi_arlen,
  output logic [2:0]             m_axi_arsize,
  output logic [1:0]             m_axi_arburst,
  output logic                   m_axi_arvalid,
  input  logic                   m_axi_arready,
  input  logic [3:0]             m_axi_rid,
  input  logic [63:0]            m_axi_rdata,
  input  logic [1:0]             m_axi_rresp,
  input  logic                   m_axi_rlast,
  input  logic                   m_axi_rvalid,
  output logic                   m_axi_rready,

  // Test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [35:0]            scan_in,
  output logic [35:0]            scan_out
);

  localparam int PARTS = 4;

  logic               core_reset_n;
  logic               core_reset_n_noc;
  logic               noc_reset_n;
  logic               noc_reset_n_core;
  logic [PARTS-1:0]   part_reset_n;

  logic [PARTS-1:0]   ls_wr_valid;
  logic [PARTS-1:0]   ls_wr_ready;
  logic [RUN_W-1:0]   ls_wr_data [PARTS];
  logic [PARTS-1:0]   ls_fetch_valid;
  logic [PARTS-1:0]   ls_fetch_ready;
  logic [FETCH_W-1:0] ls_fetch_data [PARTS];
  logic [PARTS-1:0]   ls_data_valid;
  logic [REC_W-1:0]   ls_data [PARTS];
  logic [PARTS-1:0]   col_req_valid;
  logic [PARTS-1:0]   col_req_ready;
  logic [ADDR_W-1:0]  col_req_addr [PARTS];
  logic [PARTS-1:0]   col_data_valid;
  logic [CREC_W-1:0]  col_data [PARTS];
  logic [PARTS-1:0]   cm_valid;
  logic [PARTS-1:0]   cm_ready;
  logic [CREC_W-1:0]  cm_data [PARTS];
  logic [ADDR_W-1:0]  cm_addr [PARTS];
  logic [PARTS-1:0]   cm_last;

  // Synchronize each reset into both clocks
  kitwe_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_reset_n)
  );

  kitwe_reset_sync u_core_reset_sync_noc (
    .clk        (noc_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_reset_n_noc)
  );

  kitwe_reset_sync u_noc_reset_sync (
    .clk        (noc_clk),
    .rst_n      (noc_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (noc_reset_n)
  );

  kitwe_reset_sync u_noc_reset_sync_core (
    .clk        (core_clk),
    .rst_n      (noc_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (noc_reset_n_core)
  );

  // Register the partition resets next to each partition
  always_ff @(posedge core_clk) begin
    part_reset_n <= {PARTS{core_reset_n}};
  end

  // Partition 0
  kitwe_part u_part0 (
    .core_clk       (core_clk),
    .core_rst_n     (part_reset_n[0]),
    .req_valid      (enc0_req_valid),
    .req_ready      (enc0_req_ready),
    .req_data       (enc0_req_data),
    .rsp_valid      (enc0_rsp_valid),
    .rsp_ready      (enc0_rsp_ready),
    .rsp_data       (enc0_rsp_data),
    .cmt_valid      (enc0_cmt_valid),
    .cmt_ready      (enc0_cmt_ready),
    .cmt_data       (enc0_cmt_data),
    .ls_wr_valid    (ls_wr_valid[0]),
    .ls_wr_ready    (ls_wr_ready[0]),
    .ls_wr_data     (ls_wr_data[0]),
    .ls_fetch_valid (ls_fetch_valid[0]),
    .ls_fetch_ready (ls_fetch_ready[0]),
    .ls_fetch_data  (ls_fetch_data[0]),
    .ls_data_valid  (ls_data_valid[0]),
    .ls_data        (ls_data[0]),
    .col_req_valid  (col_req_valid[0]),
    .col_req_ready  (col_req_ready[0]),
    .col_req_addr   (col_req_addr[0]),
    .col_data_valid (col_data_valid[0]),
    .col_data       (col_data[0]),
    .cm_valid       (cm_valid[0]),
    .cm_ready       (cm_ready[0]),
    .cm_data        (cm_data[0]),
    .cm_addr        (cm_addr[0]),
    .cm_last        (cm_last[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:0]),
    .scan_out       (scan_out[7:0])
  );

  // Partition 1
  kitwe_part u_part1 (
    .core_clk       (core_clk),
    .core_rst_n     (part_reset_n[1]),
    .req_valid      (enc1_req_valid),
    .req_ready      (enc1_req_ready),
    .req_data       (enc1_req_data),
    .rsp_valid      (enc1_rsp_valid),
    .rsp_ready      (enc1_rsp_ready),
    .rsp_data       (enc1_rsp_data),
    .cmt_valid      (enc1_cmt_valid),
    .cmt_ready      (enc1_cmt_ready),
    .cmt_data       (enc1_cmt_data),
    .ls_wr_valid    (ls_wr_valid[1]),
    .ls_wr_ready    (ls_wr_ready[1]),
    .ls_wr_data     (ls_wr_data[1]),
    .ls_fetch_valid (ls_fetch_valid[1]),
    .ls_fetch_ready (ls_fetch_ready[1]),
    .ls_fetch_data  (ls_fetch_data[1]),
    .ls_data_valid  (ls_data_valid[1]),
    .ls_data        (ls_data[1]),
    .col_req_valid  (col_req_valid[1]),
    .col_req_ready  (col_req_ready[1]),
    .col_req_addr   (col_req_addr[1]),
    .col_data_valid (col_data_valid[1]),
    .col_data       (col_data[1]),
    .cm_valid       (cm_valid[1]),
    .cm_ready       (cm_ready[1]),
    .cm_data        (cm_data[1]),
    .cm_addr        (cm_addr[1]),
    .cm_last        (cm_last[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:8]),
    .scan_out       (scan_out[15:8])
  );

  // Partition 2
  kitwe_part u_part2 (
    .core_clk       (core_clk),
    .core_rst_n     (part_reset_n[2]),
    .req_valid      (enc2_req_valid),
    .req_ready      (enc2_req_ready),
    .req_data       (enc2_req_data),
    .rsp_valid      (enc2_rsp_valid),
    .rsp_ready      (enc2_rsp_ready),
    .rsp_data       (enc2_rsp_data),
    .cmt_valid      (enc2_cmt_valid),
    .cmt_ready      (enc2_cmt_ready),
    .cmt_data       (enc2_cmt_data),
    .ls_wr_valid    (ls_wr_valid[2]),
    .ls_wr_ready    (ls_wr_ready[2]),
    .ls_wr_data     (ls_wr_data[2]),
    .ls_fetch_valid (ls_fetch_valid[2]),
    .ls_fetch_ready (ls_fetch_ready[2]),
    .ls_fetch_data  (ls_fetch_data[2]),
    .ls_data_valid  (ls_data_valid[2]),
    .ls_data        (ls_data[2]),
    .col_req_valid  (col_req_valid[2]),
    .col_req_ready  (col_req_ready[2]),
    .col_req_addr   (col_req_addr[2]),
    .col_data_valid (col_data_valid[2]),
    .col_data       (col_data[2]),
    .cm_valid       (cm_valid[2]),
    .cm_ready       (cm_ready[2]),
    .cm_data        (cm_data[2]),
    .cm_addr        (cm_addr[2]),
    .cm_last        (cm_last[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[23:16]),
    .scan_out       (scan_out[23:16])
  );

  // Partition 3
  kitwe_part u_part3 (
    .core_clk       (core_clk),
    .core_rst_n     (part_reset_n[3]),
    .req_valid      (enc3_req_valid),
    .req_ready      (enc3_req_ready),
    .req_data       (enc3_req_data),
    .rsp_valid      (enc3_rsp_valid),
    .rsp_ready      (enc3_rsp_ready),
    .rsp_data       (enc3_rsp_data),
    .cmt_valid      (enc3_cmt_valid),
    .cmt_ready      (enc3_cmt_ready),
    .cmt_data       (enc3_cmt_data),
    .ls_wr_valid    (ls_wr_valid[3]),
    .ls_wr_ready    (ls_wr_ready[3]),
    .ls_wr_data     (ls_wr_data[3]),
    .ls_fetch_valid (ls_fetch_valid[3]),
    .ls_fetch_ready (ls_fetch_ready[3]),
    .ls_fetch_data  (ls_fetch_data[3]),
    .ls_data_valid  (ls_data_valid[3]),
    .ls_data        (ls_data[3]),
    .col_req_valid  (col_req_valid[3]),
    .col_req_ready  (col_req_ready[3]),
    .col_req_addr   (col_req_addr[3]),
    .col_data_valid (col_data_valid[3]),
    .col_data       (col_data[3]),
    .cm_valid       (cm_valid[3]),
    .cm_ready       (cm_ready[3]),
    .cm_data        (cm_data[3]),
    .cm_addr        (cm_addr[3]),
    .cm_last        (cm_last[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[31:24]),
    .scan_out       (scan_out[31:24])
  );

  // Top chains are stitched after synthesis
  assign scan_out[35:32] = 4'd0;

  // Line store, crossbar and scoreboard
  kitwe_line_store #(.PORTS(PARTS), .BANKS(8)) u_line_store (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .ls_wr_valid    (ls_wr_valid),
    .ls_wr_ready    (ls_wr_ready),
    .ls_wr_data     (ls_wr_data),
    .ls_fetch_valid (ls_fetch_valid),
    .ls_fetch_ready (ls_fetch_ready),
    .ls_fetch_data  (ls_fetch_data),
    .ls_data_valid  (ls_data_valid),
    .ls_data        (ls_data)
  );

  // AXI4 port and its two-clock buffers
  kitwe_noc_port #(.PORTS(PARTS)) u_noc_port (
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .noc_reset_n_core (noc_reset_n_core),
    .noc_clk          (noc_clk),
    .noc_reset_n      (noc_reset_n),
    .core_reset_n_noc (core_reset_n_noc),
    .col_req_valid    (col_req_valid),
    .col_req_ready    (col_req_ready),
    .col_req_addr     (col_req_addr),
    .col_data_valid   (col_data_valid),
    .col_data         (col_data),
    .cm_valid         (cm_valid),
    .cm_ready         (cm_ready),
    .cm_data          (cm_data),
    .cm_addr          (cm_addr),
    .cm_last          (cm_last),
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
    .m_axi_rready     (m_axi_rready)
  );

endmodule
