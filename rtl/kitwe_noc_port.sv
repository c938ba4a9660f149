// NoC port

module kitwe_noc_port #(
  parameter int PORTS = 4
) (
  input  logic             core_clk,
  input  logic             core_reset_n,
  input  logic             noc_reset_n_core,
  input  logic             noc_clk,
  input  logic             noc_reset_n,
  input  logic             core_reset_n_noc,

  // Partition channels
  input  logic [PORTS-1:0] col_req_valid,
  output logic [PORTS-1:0] col_req_ready,
  input  logic [39:0]      col_req_addr [PORTS],
  output logic [PORTS-1:0] col_data_valid,
  output logic [63:0]      col_data [PORTS],
  input  logic [PORTS-1:0] cm_valid,
  output logic [PORTS-1:0] cm_ready,
  input  logic [63:0]      cm_data [PORTS],
  input  logic [39:0]      cm_addr [PORTS],
  input  logic [PORTS-1:0] cm_last,

  // AXI4 master
  output logic [3:0]       m_axi_awid,
  output logic [39:0]      m_axi_awaddr,
  output logic [7:0]       m_axi_awlen,
  output logic [2:0]       m_axi_awsize,
  output logic [1:0]       m_axi_awburst,
  output logic             m_axi_awvalid,
  input  logic             m_axi_awready,
  output logic [63:0]      m_axi_wdata,
  output logic [7:0]       m_axi_wstrb,
  output logic             m_axi_wlast,
  output logic             m_axi_wvalid,
  input  logic             m_axi_wready,
  input  logic [3:0]       m_axi_bid,
  input  logic [1:0]       m_axi_bresp,
  input  logic             m_axi_bvalid,
  output logic             m_axi_bready,
  output logic [3:0]       m_axi_arid,
  output logic [39:0]      m_axi_araddr,
  output logic [7:0]       m_axi_arlen,
  output logic [2:0]       m_axi_arsize,
  output logic [1:0]       m_axi_arburst,
  output logic             m_axi_arvalid,
  input  logic             m_axi_arready,
  input  logic [3:0]       m_axi_rid,
  input  logic [63:0]      m_axi_rdata,
  input  logic [1:0]       m_axi_rresp,
  input  logic             m_axi_rlast,
  input  logic             m_axi_rvalid,
  output logic             m_axi_rready
);

  logic        core_request;
  logic        core_request_synced;
  logic        noc_ack;
  logic        noc_ack_synced;
  logic        core_link_up;
  logic        noc_link_up;
  logic        command_write_clear;
  logic        response_write_clear;

  logic        command_push;
  logic [32:0] command_push_data;
  logic        command_full;
  logic        command_pop;
  logic [32:0] command_pop_data;
  logic        command_empty;

  logic        response_push;
  logic [1:0]  response_push_data;
  logic        response_full;
  logic        response_pop;
  logic [1:0]  response_pop_data;
  logic        response_empty;

  logic        write_buffer_write;
  logic [6:0]  write_buffer_write_addr;
  logic [63:0] write_buffer_write_data;
  logic        write_buffer_read;
  logic [6:0]  write_buffer_read_addr;
  logic [63:0] write_buffer_read_data;

  logic        read_buffer_write;
  logic [6:0]  read_buffer_write_addr;
  logic [63:0] read_buffer_write_data;
  logic        read_buffer_read;
  logic [6:0]  read_buffer_read_addr;
  logic [63:0] read_buffer_read_data;

  // Core side
  kitwe_noc_core #(.PORTS(PORTS)) u_core_side (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .noc_reset_n         (noc_reset_n_core),
    .col_req_valid       (col_req_valid),
    .col_req_ready       (col_req_ready),
    .col_req_addr        (col_req_addr),
    .col_data_valid      (col_data_valid),
    .col_data            (col_data),
    .cm_valid            (cm_valid),
    .cm_ready            (cm_ready),
    .cm_data             (cm_data),
    .cm_addr             (cm_addr),
    .cm_last             (cm_last),
    .link_request        (core_request),
    .link_ack            (noc_ack_synced),
    .link_up             (core_link_up),
    .command_push        (command_push),
    .command_data        (command_push_data),
    .command_full        (command_full),
    .response_pop        (response_pop),
    .response_data       (response_pop_data),
    .response_empty      (response_empty),
    .write_buffer_enable (write_buffer_write),
    .write_buffer_addr   (write_buffer_write_addr),
    .write_buffer_data   (write_buffer_write_data),
    .read_buffer_enable  (read_buffer_read),
    .read_buffer_addr    (read_buffer_read_addr),
    .read_buffer_data    (read_buffer_read_data)
  );

  // Link handshake across the clocks
  kitwe_sync_bit u_request_sync (
    .clk      (noc_clk),
    .data_in  (core_request),
    .data_out (core_request_synced)
  );

  kitwe_sync_bit u_ack_sync (
    .clk      (core_clk),
    .data_in  (noc_ack),
    .data_out (noc_ack_synced)
  );

  // Clear a write pointer only once the reading side is seen off the link.
  // A pointer cleared while the reader still pops crosses as a jump of several bits, and the reader then
  // takes an old or never-written entry for a new one.
  assign command_write_clear = !core_link_up && !noc_ack_synced;
  assign response_write_clear = !noc_link_up && !core_request_synced;

  // Burst control, read side cleared whenever its own side is off the link
  kitwe_async_fifo #(.WIDTH(33), .DEPTH_LOG(2)) u_command_fifo (
    .write_clk   (core_clk),
    .write_clear (command_write_clear),
    .push        (command_push),
    .push_data   (command_push_data),
    .full        (command_full),
    .read_clk    (noc_clk),
    .read_clear  (!noc_link_up),
    .pop         (command_pop),
    .pop_data    (command_pop_data),
    .empty       (command_empty)
  );

  kitwe_async_fifo #(.WIDTH(2), .DEPTH_LOG(2)) u_response_fifo (
    .write_clk   (noc_clk),
    .write_clear (response_write_clear),
    .push        (response_push),
    .push_data   (response_push_data),
    .full        (response_full),
    .read_clk    (core_clk),
    .read_clear  (!core_link_up),
    .pop         (response_pop),
    .pop_data    (response_pop_data),
    .empty       (response_empty)
  );

  // Burst data
  kitwe_regfile_128x64 u_write_buffer (
    .write_clk    (core_clk),
    .write_enable (write_buffer_write),
    .write_addr   (write_buffer_write_addr),
    .write_data   (write_buffer_write_data),
    .read_clk     (noc_clk),
    .read_enable  (write_buffer_read),
    .read_addr    (write_buffer_read_addr),
    .read_data    (write_buffer_read_data)
  );

  kitwe_regfile_128x64 u_read_buffer (
    .write_clk    (noc_clk),
    .write_enable (read_buffer_write),
    .write_addr   (read_buffer_write_addr),
    .write_data   (read_buffer_write_data),
    .read_clk     (core_clk),
    .read_enable  (read_buffer_read),
    .read_addr    (read_buffer_read_addr),
    .read_data    (read_buffer_read_data)
  );

  // NoC side
  kitwe_noc_axi u_noc_side (
    .clk                 (noc_clk),
    .rst_n               (noc_reset_n),
    .core_reset_n        (core_reset_n_noc),
    .link_request        (core_request_synced),
    .link_ack            (noc_ack),
    .link_up             (noc_link_up),
    .command_pop         (command_pop),
    .command_data        (command_pop_data),
    .command_empty       (command_empty),
    .response_push       (response_push),
    .response_data       (response_push_data),
    .response_full       (response_full),
    .read_buffer_enable  (read_buffer_write),
    .read_buffer_addr    (read_buffer_write_addr),
    .read_buffer_data    (read_buffer_write_data),
    .write_buffer_enable (write_buffer_read),
    .write_buffer_addr   (write_buffer_read_addr),
    .write_buffer_data   (write_buffer_read_data),
    .m_axi_awid          (m_axi_awid),
    .m_axi_awaddr        (m_axi_awaddr),
    .m_axi_awlen         (m_axi_awlen),
    .m_axi_awsize        (m_axi_awsize),
    .m_axi_awburst       (m_axi_awburst),
    .m_axi_awvalid       (m_axi_awvalid),
    .m_axi_awready       (m_axi_awready),
    .m_axi_wdata         (m_axi_wdata),
    .m_axi_wstrb         (m_axi_wstrb),
    .m_axi_wlast         (m_axi_wlast),
    .m_axi_wvalid        (m_axi_wvalid),
    .m_axi_wready        (m_axi_wready),
    .m_axi_bid           (m_axi_bid),
    .m_axi_bresp         (m_axi_bresp),
    .m_axi_bvalid        (m_axi_bvalid),
    .m_axi_bready        (m_axi_bready),
    .m_axi_arid          (m_axi_arid),
    .m_axi_araddr        (m_axi_araddr),
    .m_axi_arlen         (m_axi_arlen),
    .m_axi_arsize        (m_axi_arsize),
    .m_axi_arburst       (m_axi_arburst),
    .m_axi_arvalid       (m_axi_arvalid),
    .m_axi_arready       (m_axi_arready),
    .m_axi_rid           (m_axi_rid),
    .m_axi_rdata         (m_axi_rdata),
    .m_axi_rresp         (m_axi_rresp),
    .m_axi_rlast         (m_axi_rlast),
    .m_axi_rvalid        (m_axi_rvalid),
    .m_axi_rready        (m_axi_rready)
  );

endmodule
