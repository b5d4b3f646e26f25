// Check buffer: received check words, their slot reports, drain and lookup.
module rob_chk_buf #(
  parameter DEPTH = 16
) (
  input          clk,
  input          rst_n,
  input  [1:0]   wr_valid,
  input  [13:0]  wr_slot,
  input  [127:0] wr_word,
  output [1:0]   chk_valid,
  output [13:0]  chk_slot,
  output         chk_pending,
  input          chk_grant,
  output         chk_dvalid,
  output [6:0]   chk_dslot,
  output [63:0]  chk_dword,
  input          lk_valid,
  input  [6:0]   lk_slot,
  output         lk_hit,
  output [63:0]  lk_word
);

  // Pointers wrap at DEPTH, which must be a power of two.
  localparam PTR_W = bit_width(DEPTH);

  localparam [PTR_W:0] FULL = DEPTH;

  function integer bit_width(input integer value);
    integer remain;
    begin
      bit_width = 1;
      for (remain = value - 1; remain > 1; remain = remain / 2) begin
        bit_width = bit_width + 1;
      end
    end
  endfunction

  // STATE
  reg [6:0]       slot_q [0:DEPTH-1];
  reg [63:0]      word_q [0:DEPTH-1];
  reg [DEPTH-1:0] valid_q;
  reg [DEPTH-1:0] first_q;           // oldest valid entry of its slot
  reg [PTR_W-1:0] write_ptr_q;
  reg [PTR_W-1:0] drain_ptr_q;
  reg [PTR_W-1:0] free_ptr_q;
  reg [PTR_W:0]   count_q;           // written and not freed
  reg [PTR_W:0]   undrained_q;
  reg             pending_q;
  reg             drained_q;
  reg             free_q;

  // ROOM AND WRITE POSITIONS
  wire [6:0] slot0 = wr_slot[6:0];
  wire [6:0] slot1 = wr_slot[13:7];

  wire store0 = wr_valid[0] & (count_q != FULL);
  wire store1 = wr_valid[1] & ((count_q + {{PTR_W{1'b0}}, store0}) != FULL);

  wire [PTR_W-1:0] write1_ptr = write_ptr_q + {{(PTR_W-1){1'b0}}, store0};

  wire [PTR_W:0] stored = {{PTR_W{1'b0}}, store0} + {{PTR_W{1'b0}}, store1};

  reg [DEPTH-1:0] write0_hit;
  reg [DEPTH-1:0] write1_hit;
  reg [DEPTH-1:0] free_hit;

  always @* begin
    for (int i = 0; i < DEPTH; i++) begin
      write0_hit[i] = store0 & (write_ptr_q == i[PTR_W-1:0]);
      write1_hit[i] = store1 & (write1_ptr == i[PTR_W-1:0]);
      free_hit[i]   = free_q & (free_ptr_q == i[PTR_W-1:0]);
    end
  end

  // FIRST OF A SLOT
  // A slot named by two entries answers lookups from the older one only. The
  // order is kept in first_q so that the late lookup needs no priority logic.
  wire [6:0] free_slot = slot_q[free_ptr_q];

  reg [DEPTH-1:0] same0;
  reg [DEPTH-1:0] same1;
  reg [DEPTH-1:0] same_free;
  reg [DEPTH-1:0] after_free;

  always @* begin
    for (int i = 0; i < DEPTH; i++) begin
      same0[i]      = valid_q[i] & ~free_hit[i] & (slot_q[i] == slot0);
      same1[i]      = valid_q[i] & ~free_hit[i] & (slot_q[i] == slot1);
      same_free[i]  = valid_q[i] & ~free_hit[i] & (slot_q[i] == free_slot);
      after_free[i] = i[PTR_W-1:0] > free_ptr_q;
    end
  end

  wire first0 = ~|same0;
  wire first1 = ~|same1 & ~(store0 & (slot0 == slot1));

  // The entry that follows the freed one in age, wrapping past the top.
  wire [DEPTH-1:0] same_later  = same_free & after_free;
  wire [DEPTH-1:0] promote_src = (|same_later) ? same_later : same_free;
  wire [DEPTH-1:0] promote     = {DEPTH{free_q}} & promote_src & (~promote_src + 1'b1);

  // ENTRIES
  always @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= {DEPTH{1'b0}};
      first_q <= {DEPTH{1'b0}};
    end else begin
      valid_q <= (valid_q & ~free_hit) | write0_hit | write1_hit;
      first_q <= (first_q & ~free_hit) | promote
               | (write0_hit & {DEPTH{first0}})
               | (write1_hit & {DEPTH{first1}});
    end
  end

  always @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write0_hit[i]) begin
        slot_q[i] <= slot0;
        word_q[i] <= wr_word[63:0];
      end else if (write1_hit[i]) begin
        slot_q[i] <= slot1;
        word_q[i] <= wr_word[127:64];
      end
    end
  end

  // SLOT REPORTS
  reg [1:0]  report_q;
  reg [13:0] report_slot_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      report_q <= 2'b00;
    end else begin
      report_q <= {store1, store0};
    end
  end

  always @(posedge clk) begin
    if (|wr_valid) begin
      report_slot_q <= wr_slot;
    end
  end

  // DRAIN
  // chk_grant arrives late, so both outcomes of pending are formed ahead of it.
  wire drain = chk_grant & pending_q;

  wire [PTR_W:0] undrained_sum = undrained_q + stored;

  always @(posedge clk) begin
    if (!rst_n) begin
      drain_ptr_q <= {PTR_W{1'b0}};
      undrained_q <= {(PTR_W+1){1'b0}};
      pending_q   <= 1'b0;
      drained_q   <= 1'b0;
      free_q      <= 1'b0;
    end else begin
      if (drain) begin
        drain_ptr_q <= drain_ptr_q + 1'b1;
      end
      undrained_q <= undrained_sum - {{PTR_W{1'b0}}, drain};
      pending_q   <= (undrained_sum != 0) & ~(drain & (undrained_sum == 1));
      drained_q   <= drain;
      free_q      <= drained_q;
    end
  end

  reg        dvalid_q;
  reg [6:0]  dslot_q;
  reg [63:0] dword_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      dvalid_q <= 1'b0;
    end else begin
      dvalid_q <= drain;
    end
  end

  always @(posedge clk) begin
    if (pending_q) begin
      dslot_q <= slot_q[drain_ptr_q];
      dword_q <= word_q[drain_ptr_q];
    end
  end

  // WRITE AND FREE POINTERS
  always @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= {PTR_W{1'b0}};
      free_ptr_q  <= {PTR_W{1'b0}};
      count_q     <= {(PTR_W+1){1'b0}};
    end else begin
      write_ptr_q <= write_ptr_q + stored[PTR_W-1:0];
      if (free_q) begin
        free_ptr_q <= free_ptr_q + 1'b1;
      end
      count_q <= count_q + stored - {{PTR_W{1'b0}}, free_q};
    end
  end

  // LOOKUP
  // lk_slot is late: one compare level and the word select stay in front of
  // the register.
  reg [DEPTH-1:0] lookup_hit;
  reg [63:0]      lookup_word;

  always @* begin
    lookup_word = 64'd0;
    for (int i = 0; i < DEPTH; i++) begin
      lookup_hit[i] = first_q[i] & (slot_q[i] == lk_slot);
      lookup_word   = lookup_word | ({64{lookup_hit[i]}} & word_q[i]);
    end
  end

  reg        lk_hit_q;
  reg [63:0] lk_word_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      lk_hit_q <= 1'b0;
    end else begin
      lk_hit_q <= lk_valid & (|lookup_hit);
    end
  end

  always @(posedge clk) begin
    lk_word_q <= lookup_word;
  end

  // OUTPUTS
  assign chk_valid   = report_q;
  assign chk_slot    = report_slot_q;
  assign chk_pending = pending_q;
  assign chk_dvalid  = dvalid_q;
  assign chk_dslot   = dslot_q;
  assign chk_dword   = dword_q;
  assign lk_hit      = lk_hit_q;
  assign lk_word     = lk_word_q;

  // ASSERTIONS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (count_q + {{PTR_W{1'b0}}, wr_valid[0]} + {{PTR_W{1'b0}}, wr_valid[1]} <= FULL);
      assert (undrained_q <= count_q);
      assert ((first_q & ~valid_q) == {DEPTH{1'b0}});
    end
  end

endmodule
