// NoC port, core_clk side

module kitwe_noc_core #(
  parameter int PORTS = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               noc_reset_n,

  // Collocated reads
  input  logic [PORTS-1:0]   col_req_valid,
  output logic [PORTS-1:0]   col_req_ready,
  input  logic [39:0]        col_req_addr [PORTS],
  output logic [PORTS-1:0]   col_data_valid,
  output logic [63:0]        col_data [PORTS],

  // Compressed-motion writes
  input  logic [PORTS-1:0]   cm_valid,
  output logic [PORTS-1:0]   cm_ready,
  input  logic [63:0]        cm_data [PORTS],
  input  logic [39:0]        cm_addr [PORTS],
  input  logic [PORTS-1:0]   cm_last,

  // Link handshake
  output logic               link_request,
  input  logic               link_ack,
  output logic               link_up,

  // Command FIFO, write side
  output logic               command_push,
  output logic [32:0]        command_data,
  input  logic               command_full,

  // Response FIFO, read side
  output logic               response_pop,
  input  logic [1:0]         response_data,
  input  logic               response_empty,

  // Write buffer, write port
  output logic               write_buffer_enable,
  output logic [6:0]         write_buffer_addr,
  output logic [63:0]        write_buffer_data,

  // Read buffer, read port
  output logic               read_buffer_enable,
  output logic [6:0]         read_buffer_addr,
  input  logic [63:0]        read_buffer_data
);

  localparam logic [1:0] LINK_DOWN = 2'd0;
  localparam logic [1:0] LINK_REQUEST = 2'd1;
  localparam logic [1:0] LINK_UP = 2'd2;

  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_WAIT = 2'd1;
  localparam logic [1:0] SLOT_FULL = 2'd2;

  localparam logic [1:0] BUFFER_FREE = 2'd0;
  localparam logic [1:0] BUFFER_FILL = 2'd1;
  localparam logic [1:0] BUFFER_ISSUED = 2'd2;

  logic [1:0]       link_state;

  logic [PORTS-1:0] col_valid;
  logic [30:0]      col_head [PORTS];
  logic [PORTS-1:0] col_pop;
  logic [PORTS-1:0] col_pick;
  logic             col_accept;
  logic [1:0]       col_port;
  logic [30:0]      col_addr;

  logic [PORTS-1:0] cm_head_valid;
  logic [95:0]      cm_head [PORTS];
  logic [PORTS-1:0] cm_pop;
  logic [PORTS-1:0] cm_pick;
  logic             cm_accept;
  logic [1:0]       cm_port;
  logic [95:0]      cm_word;

  logic [1:0]       read_state [2];
  logic [1:0]       read_sent;
  logic [1:0]       read_port [2];
  logic [30:0]      read_addr [2];
  logic             read_oldest;
  logic [1:0]       read_state_next [2];
  logic             read_free_slot;
  logic             read_any_free;

  logic [1:0]       write_state [2];
  logic [1:0]       write_sent;
  logic [30:0]      write_addr [2];
  logic             write_oldest;
  logic [1:0]       write_state_next [2];
  logic             write_free_slot;
  logic             write_any_free;

  logic             fill_locked;
  logic [1:0]       fill_port;
  logic             fill_buffer;
  logic [5:0]       fill_index;

  logic             send_write;
  logic             send_read;
  logic             send_slot;

  logic             response_read;
  logic             response_slot;

  logic             deliver_active;
  logic             deliver_slot;
  logic [5:0]       deliver_beat;
  logic             deliver_done;
  logic             deliver_start;
  logic             fetched_valid;
  logic [1:0]       fetched_port;
  logic             staged_valid;
  logic [1:0]       staged_port;
  logic [63:0]      staged_data;

  // Link state: down while either side is in reset, up after the NoC side acknowledges
  always_ff @(posedge clk) begin
    if (!rst_n || !noc_reset_n) begin
      link_state <= LINK_DOWN;
      link_request <= 1'b0;
    end else begin
      case (link_state)
        LINK_DOWN: begin
          if (!link_ack) begin
            link_state <= LINK_REQUEST;
            link_request <= 1'b1;
          end
        end
        LINK_REQUEST: begin
          if (link_ack) begin
            link_state <= LINK_UP;
          end
        end
        default: begin
          if (!link_ack) begin
            link_state <= LINK_DOWN;
            link_request <= 1'b0;
          end
        end
      endcase
    end
  end

  assign link_up = (link_state == LINK_UP);

  // Receive the partition channels
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    kitwe_port_queue #(.WIDTH(31), .DEPTH(2), .HEAD_REGISTERED(1'b0)) u_col_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .enable     (link_up),
      .in_valid   (col_req_valid[p]),
      .in_ready   (col_req_ready[p]),
      .in_data    (col_req_addr[p][39:9]),
      .head_valid (col_valid[p]),
      .head_data  (col_head[p]),
      .pop        (col_pop[p])
    );

    kitwe_port_queue #(.WIDTH(96), .DEPTH(2), .HEAD_REGISTERED(1'b0)) u_cm_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .enable     (link_up),
      .in_valid   (cm_valid[p]),
      .in_ready   (cm_ready[p]),
      .in_data    ({cm_last[p], cm_addr[p][39:9], cm_data[p]}),
      .head_valid (cm_head_valid[p]),
      .head_data  (cm_head[p]),
      .pop        (cm_pop[p])
    );
  end

  // Accept one collocated read when a read slot is free
  assign read_any_free = (read_state[0] == SLOT_FREE) || (read_state[1] == SLOT_FREE);
  assign read_free_slot = (read_state[0] == SLOT_FREE) ? 1'b0 : 1'b1;

  kitwe_rr_arbiter #(.N(PORTS)) u_col_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (col_valid & {PORTS{link_up && read_any_free}}),
    .advance (1'b1),
    .grant   (col_pick)
  );

  assign col_accept = (col_pick != '0);
  assign col_pop = col_pick;

  always_comb begin
    col_port = '0;
    col_addr = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (col_pick[p]) begin
        col_port = 2'(p);
        col_addr = col_head[p];
      end
    end
  end

  // Pick the partition that fills the next write buffer
  assign write_any_free = (write_state[0] == BUFFER_FREE) || (write_state[1] == BUFFER_FREE);
  assign write_free_slot = (write_state[0] == BUFFER_FREE) ? 1'b0 : 1'b1;

  kitwe_rr_arbiter #(.N(PORTS)) u_cm_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (cm_head_valid & {PORTS{link_up && !fill_locked && write_any_free}}),
    .advance (1'b1),
    .grant   (cm_pick)
  );

  always_comb begin
    cm_port = fill_port;
    cm_accept = 1'b0;
    cm_pop = '0;
    if (fill_locked) begin
      cm_accept = link_up && cm_head_valid[fill_port];
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (cm_pick[p]) begin
          cm_port = 2'(p);
          cm_accept = 1'b1;
        end
      end
    end
    cm_word = cm_head[cm_port];
    if (cm_accept) begin
      cm_pop[cm_port] = 1'b1;
    end
  end

  // Fill the write buffer one record a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_locked <= 1'b0;
      fill_port <= '0;
      fill_buffer <= 1'b0;
      fill_index <= '0;
      write_buffer_enable <= 1'b0;
    end else begin
      write_buffer_enable <= cm_accept;
      if (cm_accept) begin
        fill_index <= cm_word[95] ? 6'd0 : fill_index + 6'd1;
        fill_locked <= !cm_word[95];
        fill_port <= cm_port;
        if (!fill_locked) begin
          fill_buffer <= write_free_slot;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    write_buffer_addr <= {fill_locked ? fill_buffer : write_free_slot, fill_index};
    write_buffer_data <= cm_word[63:0];
  end

  // Choose the next command: writes go first so that no read overtakes an earlier write
  always_comb begin
    send_write = 1'b0;
    send_read = 1'b0;
    send_slot = 1'b0;
    if (link_up && !command_full) begin
      if ((write_state[write_oldest] == BUFFER_ISSUED) && !write_sent[write_oldest]) begin
        send_write = 1'b1;
        send_slot = write_oldest;
      end else if ((write_state[!write_oldest] == BUFFER_ISSUED) && !write_sent[!write_oldest]) begin
        send_write = 1'b1;
        send_slot = !write_oldest;
      end else if ((read_state[read_oldest] == SLOT_WAIT) && !read_sent[read_oldest]) begin
        send_read = 1'b1;
        send_slot = read_oldest;
      end else if ((read_state[!read_oldest] == SLOT_WAIT) && !read_sent[!read_oldest]) begin
        send_read = 1'b1;
        send_slot = !read_oldest;
      end
    end
  end

  assign command_push = send_write || send_read;
  assign command_data = {send_read, send_slot, send_read ? read_addr[send_slot] : write_addr[send_slot]};

  // Take responses while the link is up
  assign response_pop = link_up && !response_empty;
  assign response_read = response_data[1];
  assign response_slot = response_data[0];

  // Deliver the oldest complete read, 64 records in order
  assign deliver_start = !deliver_active && (read_state[read_oldest] == SLOT_FULL);
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deliver_active <= 1'b0;
      deliver_slot <= 1'b0;
      deliver_beat <= '0;
      deliver_done <= 1'b0;
    end else if (deliver_start) begin
      deliver_active <= 1'b1;
      deliver_slot <= read_oldest;
      deliver_beat <= '0;
      deliver_done <= 1'b0;
    end else if (deliver_active) begin
      deliver_beat <= deliver_beat + 6'd1;
      deliver_done <= (deliver_beat == 6'd62);
      if (deliver_done) begin
        deliver_active <= 1'b0;
      end
    end
  end

  assign read_buffer_enable = deliver_active;
  assign read_buffer_addr = {deliver_slot, deliver_beat};

  // Next state of the read slots
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      read_state_next[s] = read_state[s];
      if (col_accept && (read_free_slot == 1'(s))) begin
        read_state_next[s] = SLOT_WAIT;
      end
      if (response_pop && response_read && (response_slot == 1'(s)) && (read_state[s] == SLOT_WAIT)) begin
        read_state_next[s] = SLOT_FULL;
      end
      if (deliver_done && (deliver_slot == 1'(s))) begin
        read_state_next[s] = SLOT_FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_state[0] <= SLOT_FREE;
      read_state[1] <= SLOT_FREE;
      read_sent <= '0;
      read_oldest <= 1'b0;
    end else begin
      read_state[0] <= read_state_next[0];
      read_state[1] <= read_state_next[1];
      if ((read_state_next[0] != SLOT_FREE) && (read_state_next[1] == SLOT_FREE)) begin
        read_oldest <= 1'b0;
      end else if ((read_state_next[1] != SLOT_FREE) && (read_state_next[0] == SLOT_FREE)) begin
        read_oldest <= 1'b1;
      end else if (col_accept && (read_state[!read_free_slot] != SLOT_FREE)) begin
        read_oldest <= !read_free_slot;
      end
      for (int s = 0; s < 2; s++) begin
        if (!link_up || (col_accept && (read_free_slot == 1'(s)))) begin
          read_sent[s] <= 1'b0;
        end else if (send_read && (send_slot == 1'(s))) begin
          read_sent[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (col_accept && (read_free_slot == 1'(s))) begin
        read_port[s] <= col_port;
        read_addr[s] <= col_addr;
      end
    end
  end

  // Next state of the write buffers
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      write_state_next[s] = write_state[s];
      if (cm_accept && !fill_locked && (write_free_slot == 1'(s))) begin
        write_state_next[s] = cm_word[95] ? BUFFER_ISSUED : BUFFER_FILL;
      end
      if (cm_accept && fill_locked && (fill_buffer == 1'(s)) && cm_word[95]) begin
        write_state_next[s] = BUFFER_ISSUED;
      end
      if (response_pop && !response_read && (response_slot == 1'(s)) && (write_state[s] == BUFFER_ISSUED)) begin
        write_state_next[s] = BUFFER_FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_state[0] <= BUFFER_FREE;
      write_state[1] <= BUFFER_FREE;
      write_sent <= '0;
      write_oldest <= 1'b0;
    end else begin
      write_state[0] <= write_state_next[0];
      write_state[1] <= write_state_next[1];
      if ((write_state_next[0] == BUFFER_ISSUED) && (write_state_next[1] != BUFFER_ISSUED)) begin
        write_oldest <= 1'b0;
      end else if ((write_state_next[1] == BUFFER_ISSUED) && (write_state_next[0] != BUFFER_ISSUED)) begin
        write_oldest <= 1'b1;
      end
      for (int s = 0; s < 2; s++) begin
        if (!link_up || (write_state[s] != BUFFER_ISSUED)) begin
          write_sent[s] <= 1'b0;
        end else if (send_write && (send_slot == 1'(s))) begin
          write_sent[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (cm_accept && !fill_locked && (write_free_slot == 1'(s))) begin
        write_addr[s] <= cm_word[94:64];
      end
    end
  end

  // Register the read data, then hand it to its partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetched_valid <= 1'b0;
      staged_valid <= 1'b0;
      col_data_valid <= '0;
    end else begin
      fetched_valid <= deliver_active;
      staged_valid <= fetched_valid;
      for (int p = 0; p < PORTS; p++) begin
        col_data_valid[p] <= staged_valid && (staged_port == 2'(p));
      end
    end
  end

  always_ff @(posedge clk) begin
    fetched_port <= read_port[deliver_slot];
    staged_port <= fetched_port;
    staged_data <= read_buffer_data;
    for (int p = 0; p < PORTS; p++) begin
      col_data[p] <= staged_data;
    end
  end

endmodule
