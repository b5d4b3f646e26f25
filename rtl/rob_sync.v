// Two-flop synchronizer for quasi-static or unit-distance signals.
module rob_sync #(
  parameter WIDTH = 1
) (
  input              clk,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  reg [WIDTH-1:0] sync_q1;  // metastable stage
  reg [WIDTH-1:0] sync_q2;

  always @(posedge clk) begin
    sync_q1 <= d;
    sync_q2 <= sync_q1;
  end

  assign q = sync_q2;

endmodule
