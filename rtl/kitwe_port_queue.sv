// Registered receive queue

module kitwe_port_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2,
  parameter bit HEAD_REGISTERED = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int PTR_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [WIDTH-1:0]   entry [DEPTH];
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] count_next;
  logic               push;
  logic               take;

  assign push = in_valid & in_ready;
  assign take = pop & head_valid;
  assign count_next = count + COUNT_W'(push) - COUNT_W'(take);

  // Either shift toward entry 0, so that the head comes straight from a register, or keep the
  // entries in place, so that a pop drives only the read pointer
  if (HEAD_REGISTERED) begin : g_shift
    always_ff @(posedge clk) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (take) begin
          if (COUNT_W'(i + 1) < count) begin
            entry[i] <= entry[i + 1 < DEPTH ? i + 1 : i];
          end else if (push && (COUNT_W'(i + 1) == count)) begin
            entry[i] <= in_data;
          end
        end else if (push && (COUNT_W'(i) == count)) begin
          entry[i] <= in_data;
        end
      end
    end

    assign head_data = entry[0];
  end else begin : g_ring
    logic [PTR_W-1:0] write_ptr;
    logic [PTR_W-1:0] read_ptr;

    always_ff @(posedge clk) begin
      if (push) begin
        entry[write_ptr] <= in_data;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr <= '0;
        read_ptr <= '0;
      end else begin
        if (push) begin
          write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
        end
        if (take) begin
          read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
        end
      end
    end

    assign head_data = entry[read_ptr];
  end

  // Track occupancy and offer room for the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      in_ready <= enable & (count_next < COUNT_W'(DEPTH));
    end
  end

  assign head_valid = (count != '0);

endmodule
