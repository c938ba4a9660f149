// NoC memory model

`timescale 1ns/1ps

module kitwe_axi_slave_model #(
  parameter int WORDS = 32768
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stall,
  input  logic [31:0] seed,

  input  logic [3:0]  awid,
  input  logic [39:0] awaddr,
  input  logic [7:0]  awlen,
  input  logic [2:0]  awsize,
  input  logic [1:0]  awburst,
  input  logic        awvalid,
  output logic        awready,
  input  logic [63:0] wdata,
  input  logic [7:0]  wstrb,
  input  logic        wlast,
  input  logic        wvalid,
  output logic        wready,
  output logic [3:0]  bid,
  output logic [1:0]  bresp,
  output logic        bvalid,
  input  logic        bready,
  input  logic [3:0]  arid,
  input  logic [39:0] araddr,
  input  logic [7:0]  arlen,
  input  logic [2:0]  arsize,
  input  logic [1:0]  arburst,
  input  logic        arvalid,
  output logic        arready,
  output logic [3:0]  rid,
  output logic [63:0] rdata,
  output logic [1:0]  rresp,
  output logic        rlast,
  output logic        rvalid,
  input  logic        rready,

  output logic        busy,
  output logic        read_active,
  output logic        write_active,
  output int          read_beat,
  output int          write_beat,
  output int          read_beats,
  output int          write_beats,
  output int          read_bursts,
  output int          write_bursts,
  output int          errors
);

  localparam int BEATS = 64;
  localparam int SHOW_LIMIT = 8;

  logic [63:0] mem [0:WORDS-1];

  logic [39:0] read_queue [$];
  logic [39:0] write_queue [$];
  logic [63:0] write_data [$];
  int          complete_bursts;
  int          responses_due;
  int          response_hold;
  logic [31:0] rng;

  // Previous edge, for the handshake rules
  logic        ar_wait;
  logic        aw_wait;
  logic        w_wait;
  logic [56:0] ar_held;
  logic [56:0] aw_held;
  logic [72:0] w_held;
  int          reset_edges;
  logic        reset_seen;

  initial begin
    errors = 0;
    read_beats = 0;
    write_beats = 0;
    read_bursts = 0;
    write_bursts = 0;
    rng = 32'h1;
    reset_edges = 0;
    reset_seen = 1'b0;
  end

  function automatic logic [31:0] next_random(input logic [31:0] value);
    logic [31:0] x;
    x = (value == 0) ? 32'h6d2b79f5 : value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic address_bad(input logic [39:0] address);
    return (address[8:0] != 0) || (address + 40'd512 > 40'(WORDS) * 40'd8);
  endfunction

  task automatic report(input string text);
    errors++;
    if (errors <= SHOW_LIMIT)
      $display("ERROR noc: %s at %.3f ns", text, $realtime);
  endtask

  assign busy = (read_queue.size() != 0) || (write_queue.size() != 0) || (write_data.size() != 0)
                || (responses_due != 0) || bvalid || rvalid || awvalid || wvalid || arvalid;
  assign read_active = rvalid || (read_beat != 0);
  assign write_active = (write_beat != 0);

  // Serve the five channels
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rng = seed ^ 32'h9e3779b9;
      read_queue.delete();
      write_queue.delete();
      write_data.delete();
      read_beat <= 0;
      write_beat <= 0;
      complete_bursts <= 0;
      responses_due <= 0;
      response_hold <= 0;
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      bvalid <= 1'b0;
      bid <= '0;
      bresp <= '0;
      rvalid <= 1'b0;
      rid <= '0;
      rdata <= '0;
      rresp <= '0;
      rlast <= 1'b0;
    end else begin
      logic [31:0] r;
      int          beat;
      int          complete;
      int          due;
      logic [39:0] address;

      rng = next_random(rng);
      r = rng;
      beat = read_beat;
      complete = complete_bursts;
      due = responses_due;

      // Accept read addresses
      if (arvalid && arready) begin
        if (arid != 0 || arlen != 8'd63 || arsize != 3'd3 || arburst != 2'b01)
          report($sformatf("read burst id %0d len %0d size %0d burst %0d", arid, arlen, arsize, arburst));
        if (address_bad(araddr))
          report($sformatf("read address %h not 512-byte aligned inside memory", araddr));
        read_queue.push_back(araddr);
        read_bursts++;
      end

      // Return read data in order
      if (rvalid && rready) begin
        read_beats++;
        beat++;
        if (beat == BEATS) begin
          beat = 0;
          void'(read_queue.pop_front());
        end
      end
      if (!rvalid || rready) begin
        if (read_queue.size() != 0 && !(stall && r[2:0] < 3'd3)) begin
          address = read_queue[0];
          rvalid <= 1'b1;
          rdata <= address_bad(address) ? 64'h0 : mem[int'(address[39:3]) + beat];
          rlast <= (beat == BEATS - 1);
        end else begin
          rvalid <= 1'b0;
          rlast <= 1'b0;
        end
      end
      read_beat <= beat;

      // Accept write addresses
      if (awvalid && awready) begin
        if (awid != 0 || awlen != 8'd63 || awsize != 3'd3 || awburst != 2'b01)
          report($sformatf("write burst id %0d len %0d size %0d burst %0d", awid, awlen, awsize, awburst));
        if (address_bad(awaddr))
          report($sformatf("write address %h not 512-byte aligned inside memory", awaddr));
        write_queue.push_back(awaddr);
      end

      // Accept write beats
      if (wvalid && wready) begin
        if (wstrb != 8'hff)
          report($sformatf("write strobe %h", wstrb));
        if (wlast != (write_beat == BEATS - 1))
          report($sformatf("wlast %0d on beat %0d", wlast, write_beat + 1));
        write_data.push_back(wdata);
        write_beats++;
        if (write_beat == BEATS - 1) begin
          write_beat <= 0;
          complete++;
        end else begin
          write_beat <= write_beat + 1;
        end
      end

      // Write a burst once its address and all beats are here
      if (complete != 0 && write_queue.size() != 0) begin
        address = write_queue.pop_front();
        for (int i = 0; i < BEATS; i++) begin
          logic [63:0] word;
          word = write_data.pop_front();
          if (!address_bad(address))
            mem[int'(address[39:3]) + i] = word;
        end
        complete--;
        due++;
        write_bursts++;
      end
      complete_bursts <= complete;

      // Respond to writes in order
      if (bvalid && bready)
        bvalid <= 1'b0;
      // Hold the write responses back for a long stretch now and then, so that the master runs out of write buffers
      if (stall && response_hold == 0 && r[21:16] == 6'd0) begin
        response_hold <= 64 + int'(r[28:22]);
      end else if (response_hold != 0) begin
        response_hold <= response_hold - 1;
      end
      if ((!bvalid || bready) && due != 0 && response_hold == 0 && !(stall && r[5:3] < 3'd3)) begin
        bvalid <= 1'b1;
        bid <= '0;
        bresp <= '0;
        due--;
      end
      responses_due <= due;

      // Stall the ready signals when asked
      arready <= !(stall && r[8:6] < 3'd4);
      awready <= !(stall && r[11:9] < 3'd4);
      wready <= !(stall && r[14:12] < 3'd3);
    end
  end

  // Check the master's side of every handshake
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges <= reset_edges + 1;
      reset_seen <= 1'b1;

      // Allow one edge for the reset to reach the port registers
      if (reset_edges >= 1 && (arvalid !== 1'b0 || awvalid !== 1'b0 || wvalid !== 1'b0
                               || rready !== 1'b0 || bready !== 1'b0))
        report($sformatf("NoC port not idle in reset: arvalid %b awvalid %b wvalid %b rready %b bready %b",
                         arvalid, awvalid, wvalid, rready, bready));
      ar_wait <= 1'b0;
      aw_wait <= 1'b0;
      w_wait <= 1'b0;
    end else begin
      reset_edges <= 0;
      reset_seen <= 1'b0;

      // Refuse in the first cycle after release, while the synchronizer still holds the logic
      if (reset_seen && (arvalid !== 1'b0 || awvalid !== 1'b0 || wvalid !== 1'b0
                         || rready !== 1'b0 || bready !== 1'b0))
        report($sformatf("NoC port active in the first cycle after reset: arvalid %b awvalid %b wvalid %b rready %b bready %b",
                         arvalid, awvalid, wvalid, rready, bready));

      if ($isunknown({arvalid, awvalid, wvalid, rready, bready}))
        report("unknown valid or ready from the master");
      if (ar_wait && (arvalid !== 1'b1 || {arid, araddr, arlen, arsize, arburst} !== ar_held))
        report("read address changed or dropped before arready");
      if (aw_wait && (awvalid !== 1'b1 || {awid, awaddr, awlen, awsize, awburst} !== aw_held))
        report("write address changed or dropped before awready");
      if (w_wait && (wvalid !== 1'b1 || {wdata, wstrb, wlast} !== w_held))
        report("write data changed or dropped before wready");
      ar_wait <= arvalid && !arready;
      aw_wait <= awvalid && !awready;
      w_wait <= wvalid && !wready;
      ar_held <= {arid, araddr, arlen, arsize, arburst};
      aw_held <= {awid, awaddr, awlen, awsize, awburst};
      w_held <= {wdata, wstrb, wlast};
    end
  end

endmodule
