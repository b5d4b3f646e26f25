// Reset synchronizer with asynchronous assertion and synchronous release.
module rob_rst_sync (
  input  clk,
  input  rst_in_n,
  input  test_mode,
  output rst_out_n
);

  reg sync_q1;
  reg sync_q2;

  always @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      sync_q1 <= 1'b0;
      sync_q2 <= 1'b0;
    end else begin
      sync_q1 <= 1'b1;
      sync_q2 <= sync_q1;
    end
  end

  // Scan bypass so that the reset is controllable from the pin in test.
  assign rst_out_n = test_mode ? rst_in_n : sync_q2;

endmodule
