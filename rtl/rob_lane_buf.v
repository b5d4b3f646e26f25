// Lane elastic buffer, written on the read clock and read by the core side.
module rob_lane_buf #(
  parameter EB_DEPTH = 24
) (
  input         wclk,
  input         scan_en,
  input         wen,
  input  [4:0]  wrow,
  input  [63:0] wdata,
  input  [4:0]  rrow,
  output [63:0] rdata
);

  wire [63:0] row_data [0:31];

  // ROW STORAGE
  genvar row;
  generate
    for (row = 0; row < EB_DEPTH; row = row + 1) begin : g_row
      localparam [4:0] ROW = row;

      wire       row_clk;
      reg [63:0] word_q;

      // Gate the row clock in place of a 64-bit enable mux per row.
      rob_icg u_row_icg (
        .clk     (wclk),
        .en      (wen & (wrow == ROW)),
        .test_en (scan_en),
        .gclk    (row_clk)
      );

      always @(posedge row_clk) begin
        word_q <= wdata;
      end

      assign row_data[row] = word_q;
    end
  endgenerate

  // Rows past the depth read as zero so that every address has a defined value.
  generate
    for (row = EB_DEPTH; row < 32; row = row + 1) begin : g_spare
      assign row_data[row] = 64'd0;
    end
  endgenerate

  // CORE READ
  assign rdata = row_data[rrow];

endmodule
