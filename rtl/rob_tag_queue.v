// Channel tag queue.
module rob_tag_queue #(
  parameter DEPTH = 16,
  parameter WIDTH = 65
) (
  input              clk,
  input              rst_n,
  input              open,
  input              push,
  input  [WIDTH-1:0] push_entry,
  input              pop,
  output             empty,
  output [WIDTH-1:0] head_entry,
  output             ready
);

  localparam PTR_W = bit_width(DEPTH);

  localparam [PTR_W:0] FULL        = DEPTH;
  localparam [PTR_W:0] READY_LIMIT = DEPTH - 3;
  localparam [PTR_W-1:0] LAST      = DEPTH - 1;

  function integer bit_width(input integer value);
    integer remain;
    begin
      bit_width = 1;
      for (remain = value - 1; remain > 1; remain = remain / 2) begin
        bit_width = bit_width + 1;
      end
    end
  endfunction

  // STORAGE
  reg [WIDTH-1:0] entry_q [0:DEPTH-1];
  reg [PTR_W-1:0] head_q;
  reg [PTR_W-1:0] tail_q;
  reg [PTR_W:0]   count_q;

  always @(posedge clk) begin
    if (push) begin
      entry_q[tail_q] <= push_entry;
    end
  end

  // POINTERS AND COUNT
  wire [PTR_W:0] next_count = count_q + {{PTR_W{1'b0}}, push} - {{PTR_W{1'b0}}, pop};

  always @(posedge clk) begin
    if (!rst_n) begin
      head_q  <= {PTR_W{1'b0}};
      tail_q  <= {PTR_W{1'b0}};
      count_q <= {(PTR_W+1){1'b0}};
    end else begin
      if (push) begin
        tail_q <= (tail_q == LAST) ? {PTR_W{1'b0}} : tail_q + 1'b1;
      end
      if (pop) begin
        head_q <= (head_q == LAST) ? {PTR_W{1'b0}} : head_q + 1'b1;
      end
      count_q <= next_count;
    end
  end

  assign empty      = count_q == {(PTR_W+1){1'b0}};
  assign head_entry = entry_q[head_q];

  // TAG READY
  reg ready_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= open & (next_count <= READY_LIMIT);
    end
  end

  assign ready = ready_q;

  // ASSERTIONS
  always @(posedge clk) begin
    if (rst_n & push & ~pop) begin
      assert (count_q != FULL);
    end
    if (rst_n & pop) begin
      assert (count_q != {(PTR_W+1){1'b0}});
    end
  end

endmodule
