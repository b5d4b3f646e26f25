// Wrapper of the 128 x 64 register-file macro, one clock for both ports.
module rob_sram_128x64 (
  input         clk,
  input         wr_en,
  input  [6:0]  wr_addr,
  input  [63:0] wr_data,
  input         rd_en,
  input  [6:0]  rd_addr,
  output [63:0] rd_data
);

  fakeregfile_128x64 u_mem (
    .wclk      (clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data)
  );

endmodule
