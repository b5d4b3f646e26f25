// Reset retiming stage behind a reset synchronizer, asserted asynchronously.
module rob_rst_stage (
  input  clk,
  input  rst_in_n,
  input  test_mode,
  output rst_out_n
);

  // The name marks it as part of the reset synchronizers for synthesis and scan.
  reg sync_q1;

  always @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n)
      sync_q1 <= 1'b0;
    else
      sync_q1 <= 1'b1;
  end

  assign rst_out_n = test_mode ? rst_in_n : sync_q1;

endmodule
