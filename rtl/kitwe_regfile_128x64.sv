// Two-clock 128x64 register file

module kitwe_regfile_128x64 (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data
);

  fakeregfile_128x64 u_macro (
    .rdata_out (read_data),
    .raddr_in  (read_addr),
    .ren_in    (read_enable),
    .rclk      (read_clk),
    .wdata_in  (write_data),
    .waddr_in  (write_addr),
    .wen_in    (write_enable),
    .wmask_in  ({64{1'b1}}),
    .wclk      (write_clk)
  );

endmodule
