// Hsiao (72,64) check bit encoder.
module rob_secded_enc (
  input  [63:0] data,
  output [7:0]  check
);

  // H rows: bit i of row j is bit j of column H[i]
  localparam [63:0] ROW0 = 64'hdf04225844b12cb7;
  localparam [63:0] ROW1 = 64'hef0844a88952555b;
  localparam [63:0] ROW2 = 64'hf710893112649a6d;
  localparam [63:0] ROW3 = 64'h7b2111c22388e38e;
  localparam [63:0] ROW4 = 64'hbd421e043c0f03f0;
  localparam [63:0] ROW5 = 64'h3e83e007c00ffc00;
  localparam [63:0] ROW6 = 64'hc0fc0007fff00000;
  localparam [63:0] ROW7 = 64'h00fffff800000000;

  assign check[0] = ^(data & ROW0);
  assign check[1] = ^(data & ROW1);
  assign check[2] = ^(data & ROW2);
  assign check[3] = ^(data & ROW3);
  assign check[4] = ^(data & ROW4);
  assign check[5] = ^(data & ROW5);
  assign check[6] = ^(data & ROW6);
  assign check[7] = ^(data & ROW7);

endmodule
