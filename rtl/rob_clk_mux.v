// Clock multiplexer for the scan clock.
module rob_clk_mux (
  input  clk0,
  input  clk1,
  input  sel,
  output clk_out
);

  assign clk_out = sel ? clk1 : clk0;

endmodule
