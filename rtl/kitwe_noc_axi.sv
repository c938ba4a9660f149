// NoC port, noc_clk side

module kitwe_noc_axi (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_reset_n,

  // Link handshake
  input  logic        link_request,
  output logic        link_ack,
  output logic        link_up,

  // Command FIFO, read side
  output logic        command_pop,
  input  logic [32:0] command_data,
  input  logic        command_empty,

  // Response FIFO, write side
  output logic        response_push,
  output logic [1:0]  response_data,
  input  logic        response_full,

  // Read buffer, write port
  output logic        read_buffer_enable,
  output logic [6:0]  read_buffer_addr,
  output logic [63:0] read_buffer_data,

  // Write buffer, read port
  output logic        write_buffer_enable,
  output logic [6:0]  write_buffer_addr,
  input  logic [63:0] write_buffer_data,

  // AXI4 master
  output logic [3:0]  m_axi_awid,
  output logic [39:0] m_axi_awaddr,
  output logic [7:0]  m_axi_awlen,
  output logic [2:0]  m_axi_awsize,
  output logic [1:0]  m_axi_awburst,
  output logic        m_axi_awvalid,
  input  logic        m_axi_awready,
  output logic [63:0] m_axi_wdata,
  output logic [7:0]  m_axi_wstrb,
  output logic        m_axi_wlast,
  output logic        m_axi_wvalid,
  input  logic        m_axi_wready,
  input  logic [3:0]  m_axi_bid,
  input  logic [1:0]  m_axi_bresp,
  input  logic        m_axi_bvalid,
  output logic        m_axi_bready,
  output logic [3:0]  m_axi_arid,
  output logic [39:0] m_axi_araddr,
  output logic [7:0]  m_axi_arlen,
  output logic [2:0]  m_axi_arsize,
  output logic [1:0]  m_axi_arburst,
  output logic        m_axi_arvalid,
  input  logic        m_axi_arready,
  input  logic [3:0]  m_axi_rid,
  input  logic [63:0] m_axi_rdata,
  input  logic [1:0]  m_axi_rresp,
  input  logic        m_axi_rlast,
  input  logic        m_axi_rvalid,
  output logic        m_axi_rready
);

  localparam logic [1:0] LINK_WAIT = 2'd0;
  localparam logic [1:0] LINK_UP = 2'd1;
  localparam logic [1:0] LINK_DRAIN = 2'd2;

  logic [1:0]  link_state;
  logic [1:0]  link_state_next;
  logic        drained;

  logic        command_read;
  logic        command_slot;
  logic        issue_write;
  logic        issue_read;

  logic [1:0]  reads_in_flight;
  logic [1:0]  writes_in_flight;
  logic [1:0]  read_tag;
  logic        read_tag_head;
  logic [1:0]  write_tag;
  logic        write_tag_head;

  logic        write_busy;
  logic        write_slot;
  logic [6:0]  write_issued;
  logic        fetch_go;
  logic        fetch_landing;
  logic        fetch_last;
  logic [64:0] skid [2];
  logic [1:0]  skid_count;
  logic        skid_head;
  logic        beat_taken;
  logic        out_free;
  logic [1:0]  buffered;
  logic [1:0]  buffered_next;

  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_last;
  logic [5:0]  beat_index;
  logic        read_done;

  logic        response_wait;
  logic        response_wait_slot;
  logic        write_done;
  logic        landing_last;
  logic        core_up;

  // Resynchronize the core reset before it steers the link state, because it asserts at any time
  kitwe_sync_bit u_core_up_sync (
    .clk      (clk),
    .data_in  (core_reset_n),
    .data_out (core_up)
  );

  // Link state: up after the core side asks, drained after the core side leaves
  always_comb begin
    link_state_next = link_state;
    case (link_state)
      LINK_WAIT: begin
        if (link_request && core_up) begin
          link_state_next = LINK_UP;
        end
      end
      LINK_UP: begin
        if (!link_request || !core_up) begin
          link_state_next = LINK_DRAIN;
        end
      end
      default: begin
        if (drained) begin
          link_state_next = LINK_WAIT;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_state <= LINK_WAIT;
      link_ack <= 1'b0;
    end else begin
      link_state <= link_state_next;
      link_ack <= (link_state_next == LINK_UP);
    end
  end

  assign link_up = (link_state == LINK_UP);
  assign drained = !m_axi_awvalid && !m_axi_arvalid && !write_busy
                   && (reads_in_flight == 2'd0) && (writes_in_flight == 2'd0)
                   && !beat_valid && !response_wait;

  // Issue commands in order; a read waits for every earlier write response
  assign command_read = command_data[32];
  assign command_slot = command_data[31];
  assign issue_write = link_up && !command_empty && !command_read && !m_axi_awvalid
                       && !write_busy && (writes_in_flight != 2'd2);
  assign issue_read = link_up && !command_empty && command_read && !m_axi_arvalid
                      && (writes_in_flight == 2'd0) && (reads_in_flight != 2'd2);
  assign command_pop = issue_write || issue_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_awvalid <= 1'b0;
      m_axi_arvalid <= 1'b0;
    end else begin
      if (issue_write) begin
        m_axi_awvalid <= 1'b1;
      end else if (m_axi_awready) begin
        m_axi_awvalid <= 1'b0;
      end
      if (issue_read) begin
        m_axi_arvalid <= 1'b1;
      end else if (m_axi_arready) begin
        m_axi_arvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_write) begin
      m_axi_awaddr[39:9] <= command_data[30:0];
    end
    if (issue_read) begin
      m_axi_araddr[39:9] <= command_data[30:0];
    end
  end

  assign m_axi_awaddr[8:0] = 9'd0;
  assign m_axi_araddr[8:0] = 9'd0;

  assign m_axi_awid = 4'd0;
  assign m_axi_awlen = 8'd63;
  assign m_axi_awsize = 3'd3;
  assign m_axi_awburst = 2'b01;
  assign m_axi_arid = 4'd0;
  assign m_axi_arlen = 8'd63;
  assign m_axi_arsize = 3'd3;
  assign m_axi_arburst = 2'b01;
  assign m_axi_wstrb = 8'hff;

  // Count bursts in flight and keep their buffer slots in order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_in_flight <= '0;
      writes_in_flight <= '0;
      read_tag_head <= 1'b0;
      write_tag_head <= 1'b0;
    end else begin
      reads_in_flight <= reads_in_flight + 2'(issue_read) - 2'(read_done);
      writes_in_flight <= writes_in_flight + 2'(issue_write) - 2'(write_done);
      if (read_done) begin
        read_tag_head <= !read_tag_head;
      end
      if (write_done) begin
        write_tag_head <= !write_tag_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_read) begin
      read_tag[read_tag_head ^ (reads_in_flight != 2'd0)] <= command_slot;
    end
    if (issue_write) begin
      write_tag[write_tag_head ^ (writes_in_flight != 2'd0)] <= command_slot;
    end
  end

  // Stream the write buffer; the words were all written before the command was sent
  assign beat_taken = m_axi_wvalid && m_axi_wready;
  assign out_free = !m_axi_wvalid || beat_taken;
  assign buffered_next = buffered + 2'(fetch_go) - 2'(beat_taken);
  assign fetch_go = write_busy && !write_issued[6] && (buffered <= 2'd2);
  assign fetch_last = (write_issued[5:0] == 6'd63);

  assign write_buffer_enable = fetch_go;
  assign write_buffer_addr = {write_slot, write_issued[5:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_busy <= 1'b0;
      write_slot <= 1'b0;
      write_issued <= '0;
      fetch_landing <= 1'b0;
      buffered <= '0;
      m_axi_wvalid <= 1'b0;
      skid_count <= '0;
      skid_head <= 1'b0;
    end else begin
      if (issue_write) begin
        write_busy <= 1'b1;
        write_slot <= command_slot;
        write_issued <= '0;
      end else begin
        if (fetch_go) begin
          write_issued <= write_issued + 7'd1;
        end
        if (beat_taken && m_axi_wlast) begin
          write_busy <= 1'b0;
        end
      end
      fetch_landing <= fetch_go;
      buffered <= buffered_next;
      if (out_free) begin
        if (skid_count != 2'd0) begin
          m_axi_wvalid <= 1'b1;
          skid_head <= !skid_head;
          skid_count <= skid_count - 2'd1 + 2'(fetch_landing);
        end else begin
          m_axi_wvalid <= fetch_landing;
        end
      end else if (fetch_landing) begin
        skid_count <= skid_count + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    landing_last <= fetch_last;
    if (out_free) begin
      if (skid_count != 2'd0) begin
        {m_axi_wlast, m_axi_wdata} <= skid[skid_head];
      end else begin
        {m_axi_wlast, m_axi_wdata} <= {landing_last, write_buffer_data};
      end
    end
    // A landing word always has a free tail entry, so it is written there even when it goes
    // straight to the output, which keeps the ready input off the skid enables
    if (fetch_landing) begin
      skid[skid_head ^ skid_count[0]] <= {landing_last, write_buffer_data};
    end
  end

  // Take write responses
  assign write_done = m_axi_bvalid && m_axi_bready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_bready <= 1'b0;
      m_axi_rready <= 1'b0;
    end else begin
      m_axi_bready <= (link_state_next != LINK_WAIT) && !(response_wait || write_done);
      m_axi_rready <= (link_state_next != LINK_WAIT);
    end
  end

  // Register read beats, then write them into their slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_index <= '0;
    end else begin
      beat_valid <= m_axi_rvalid && m_axi_rready;
      if (beat_valid) begin
        beat_index <= beat_last ? 6'd0 : beat_index + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= m_axi_rdata;
    beat_last <= m_axi_rlast;
  end

  assign read_done = beat_valid && beat_last;
  assign read_buffer_enable = beat_valid && link_up;
  assign read_buffer_addr = {read_tag[read_tag_head], beat_index};
  assign read_buffer_data = beat_data;

  // Report a full read slot or a freed write buffer; a read completion goes first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_wait <= 1'b0;
      response_wait_slot <= 1'b0;
    end else if (write_done) begin
      response_wait <= 1'b1;
      response_wait_slot <= write_tag[write_tag_head];
    end else if (response_wait && !read_done) begin
      response_wait <= 1'b0;
    end
  end

  assign response_push = link_up && (read_done || response_wait);

  // The core side holds at most four bursts, so the four-entry response FIFO cannot overflow
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && response_push && response_full) begin
      $error("response FIFO overflow");
    end
  end
`endif
  assign response_data = read_done ? {1'b1, read_tag[read_tag_head]} : {1'b0, response_wait_slot};

endmodule
