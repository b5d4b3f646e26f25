// Slot flags, per-ID chains, allocation, retire pick and queue head of one half.
module rob_slot_queue (
  input          core_clk,
  input          rst_n,
  input          alloc_valid,
  input  [5:0]   alloc_rid,
  input  [31:0]  alloc_addr,
  output         alloc_ready,
  output [6:0]   alloc_slot,
  output         q_wr_en,
  output [6:0]   q_wr_addr,
  output [63:0]  q_wr_data,
  input          dp_set_valid,
  input  [6:0]   dp_set_slot,
  input  [127:0] cp_set,
  input          drain_valid,
  input  [6:0]   drain_slot,
  output [127:0] slot_valid,
  output [127:0] slot_cp,
  output         ev_proto_data,
  input          adv,
  output         pick_valid,
  output [6:0]   pick_slot,
  input          done_valid,
  input  [6:0]   done_slot
);

  // STATE
  reg [127:0] valid;
  reg [127:0] data_present;
  reg [127:0] check_present;
  reg [127:0] id_head;
  reg [127:0] released;
  reg [127:0] done;
  reg [127:0] undrained;            // check word reported and not yet drained into u_xchk
  reg [127:0] eligible;             // valid & both present & ID head & not released
  reg [127:0] succ_valid;
  reg [5:0]   slot_rid  [0:127];
  reg [6:0]   succ_slot [0:127];

  reg [63:0]  young_valid;
  reg [6:0]   young_slot [0:63];

  reg [6:0]   queue_head;
  reg [127:0] upper;                // slots at or after queue_head
  reg [6:0]   tail;

  reg         ready_q;
  reg         new_valid;            // accepted last cycle, allocated now
  reg [5:0]   new_rid;
  reg [31:0]  new_addr;
  reg [6:0]   new_slot;

  reg         pick_valid_q;
  reg [6:0]   pick_slot_q;
  reg         proto_q;

  integer s;

  // ACCEPT
  wire       accept    = alloc_valid & ready_q;
  wire [6:0] tail_step = tail + 7'd1;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      tail      <= 7'd0;
      new_valid <= 1'b0;
    end else begin
      new_valid <= accept;
      if (accept)
        tail <= tail_step;
    end
  end

  always @(posedge core_clk) begin
    new_rid  <= alloc_rid;
    new_addr <= alloc_addr;
    new_slot <= tail;
  end

  assign alloc_ready = ready_q;
  assign alloc_slot  = tail;

  assign q_wr_en   = new_valid;
  assign q_wr_addr = new_slot;
  assign q_wr_data = {26'd0, new_addr, new_rid};

  // PICK
  function [127:0] lowest_one;
    input [127:0] x;
    reg   [127:0] below;
    begin
      below = x << 1;
      below = below | (below << 1);
      below = below | (below << 2);
      below = below | (below << 4);
      below = below | (below << 8);
      below = below | (below << 16);
      below = below | (below << 32);
      below = below | (below << 64);
      lowest_one = x & ~below;
    end
  endfunction

  wire [127:0] elig_upper  = eligible & upper;
  wire [127:0] first_upper = lowest_one(elig_upper);
  wire [127:0] first_any   = lowest_one(eligible);
  wire         any_upper   = |elig_upper;
  wire         any_elig    = |eligible;
  wire [127:0] pick        = any_upper ? first_upper : first_any;
  wire [127:0] take        = adv ? pick : 128'd0;

  // Selects by the one-hot pick
  reg [6:0] pass_slot;
  reg       pass_valid;
  reg [5:0] pick_rid;
  reg [6:0] pick_index;

  always @* begin
    pass_slot  = 7'd0;
    pass_valid = 1'b0;
    pick_rid   = 6'd0;
    pick_index = 7'd0;
    for (s = 0; s < 128; s = s + 1) begin
      pass_slot  = pass_slot | ({7{pick[s]}} & succ_slot[s]);
      pass_valid = pass_valid | (pick[s] & succ_valid[s]);
      pick_rid   = pick_rid | ({6{pick[s]}} & slot_rid[s]);
      pick_index = pick_index | ({7{pick[s]}} & s[6:0]);
    end
  end

  wire [127:0] pass_dec = (adv & pass_valid) ? (128'd1 << pass_slot) : 128'd0;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      pick_valid_q <= 1'b0;
      pick_slot_q  <= 7'd0;
    end else if (adv) begin
      pick_valid_q <= any_elig;
      pick_slot_q  <= pick_index;
    end
  end

  assign pick_valid = pick_valid_q;
  assign pick_slot  = pick_slot_q;

  // ALLOCATION
  // A new slot whose ID's youngest is picked in this cycle becomes ID head itself.
  // The pick reads the successor link before the link is written, so it would never pass the head on.
  wire         young_hit    = young_valid[new_rid];
  wire [6:0]   young_at     = young_slot[new_rid];
  wire [127:0] young_dec    = 128'd1 << young_at;
  wire         young_picked = |(take & young_dec);
  wire         new_head     = ~young_hit | young_picked;
  wire         link         = new_valid & ~new_head;
  wire [127:0] new_dec      = new_valid ? (128'd1 << new_slot) : 128'd0;
  wire [127:0] new_head_dec = new_head ? new_dec : 128'd0;

  // PRESENCE
  wire         dp_slot_valid = valid[dp_set_slot];
  wire         dp_slot_set   = data_present[dp_set_slot];
  wire         dp_ok         = dp_set_valid & dp_slot_valid & ~dp_slot_set;
  wire [127:0] dp_dec        = dp_ok ? (128'd1 << dp_set_slot) : 128'd0;
  wire [127:0] done_dec      = done_valid ? (128'd1 << done_slot) : 128'd0;

  always @(posedge core_clk) begin
    if (!rst_n)
      proto_q <= 1'b0;
    else
      proto_q <= dp_set_valid & ~dp_ok;
  end

  assign ev_proto_data = proto_q;

  // UNDRAINED CHECK WORDS
  // A slot's check word may still wait in its partition's check buffer after
  // the line is read, and the buffer would answer the lookup of the slot's
  // next line with it. The slot stays at the queue head until a word of the
  // slot has been drained; a drain in the cycle of the report wins.
  wire [127:0] drain_dec = drain_valid ? (128'd1 << drain_slot) : 128'd0;

  always @(posedge core_clk) begin
    if (!rst_n)
      undrained <= 128'd0;
    else
      undrained <= (undrained | cp_set) & ~drain_dec;
  end

  // QUEUE HEAD
  wire         head_valid    = valid[queue_head];
  wire         head_released = released[queue_head];
  wire         head_done     = done[queue_head];
  wire         head_drained  = ~undrained[queue_head];
  wire         free          = head_valid & head_released & head_done & head_drained;
  wire [127:0] free_dec      = free ? (128'd1 << queue_head) : 128'd0;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      queue_head <= 7'd0;
      upper      <= {128{1'b1}};
    end else if (free) begin
      queue_head <= queue_head + 7'd1;
      if (&queue_head)
        upper <= {128{1'b1}};
      else
        upper <= {upper[126:0], 1'b0};
    end
  end

  // ALLOCATION READY
  // Both candidates give the vacancy of a slot in the next cycle, so that
  // the late alloc_valid only selects between them. The allocation stage
  // marks the slot behind the tail valid, so only the queue head can change
  // either slot in this cycle.
  wire [127:0] valid_step = {valid[0], valid[127:1]};
  wire [6:0]   head_back  = queue_head - 7'd1;

  wire vacant_tail = ~valid[tail] | (free & (queue_head == tail));
  wire vacant_step = ~valid_step[tail] | (free & (head_back == tail));

  always @(posedge core_clk) begin
    if (!rst_n)
      ready_q <= 1'b0;
    else
      ready_q <= accept ? vacant_step : vacant_tail;
  end

  // SLOT FLAGS
  wire [127:0] keep = ~free_dec & ~new_dec;

  wire [127:0] valid_d    = (valid & ~free_dec) | new_dec;
  wire [127:0] dp_d       = (data_present | dp_dec) & keep;
  wire [127:0] cp_d       = (check_present | cp_set) & keep;
  wire [127:0] head_d     = ((id_head | pass_dec) & keep) | new_head_dec;
  wire [127:0] released_d = (released | take) & keep;
  wire [127:0] done_d     = (done | done_dec) & keep;
  wire [127:0] eligible_d = valid_d & dp_d & cp_d & head_d & ~released_d;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      valid         <= 128'd0;
      data_present  <= 128'd0;
      check_present <= 128'd0;
      id_head       <= 128'd0;
      released      <= 128'd0;
      done          <= 128'd0;
      eligible      <= 128'd0;
    end else begin
      valid         <= valid_d;
      data_present  <= dp_d;
      check_present <= cp_d;
      id_head       <= head_d;
      released      <= released_d;
      done          <= done_d;
      eligible      <= eligible_d;
    end
  end

  // PER-ID CHAINS
  always @(posedge core_clk) begin
    if (!rst_n) begin
      succ_valid <= 128'd0;
    end else begin
      if (new_valid)
        succ_valid[new_slot] <= 1'b0;
      if (link)
        succ_valid[young_at] <= 1'b1;
    end
  end

  always @(posedge core_clk) begin
    if (new_valid)
      slot_rid[new_slot] <= new_rid;
    if (link)
      succ_slot[young_at] <= new_slot;
  end

  // A picked slot without successor is the youngest of its ID, so its entry is cleared.
  // An allocation of the same ID in this cycle writes the entry instead.
  wire young_clear = adv & any_elig & ~pass_valid;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      young_valid <= 64'd0;
    end else begin
      if (young_clear)
        young_valid[pick_rid] <= 1'b0;
      if (new_valid)
        young_valid[new_rid] <= 1'b1;
    end
  end

  always @(posedge core_clk) begin
    if (new_valid)
      young_slot[new_rid] <= new_slot;
  end

  assign slot_valid = valid;
  assign slot_cp    = check_present;

  // ASSERTIONS
  wire [127:0] elig_now   = valid & data_present & check_present & id_head & ~released;
  wire [127:0] pick_minus = pick - 128'd1;

  always @(posedge core_clk) begin
    if (rst_n) begin
      assert (eligible == elig_now);
      assert ((pick & pick_minus) == 128'd0);
      assert ((take & ~eligible) == 128'd0);
      assert (!free || (done[queue_head] && !(pick_valid_q && pick_slot_q == queue_head)));
      assert (!ready_q || !valid[tail]);
      assert (!new_valid || !valid[new_slot]);
    end
  end

  genvar r;
  generate
    for (r = 0; r < 64; r = r + 1) begin : g_id
      reg [127:0] open_slots;
      wire [127:0] open_heads = open_slots & id_head;
      wire [127:0] heads_minus = open_heads - 128'd1;
      integer t;
      always @* begin
        for (t = 0; t < 128; t = t + 1)
          open_slots[t] = valid[t] & ~released[t] & (slot_rid[t] == r);
      end
      always @(posedge core_clk) begin
        if (rst_n)
          assert (open_slots == 128'd0 || (open_heads != 128'd0 && (open_heads & heads_minus) == 128'd0));
      end
    end
  endgenerate

endmodule
