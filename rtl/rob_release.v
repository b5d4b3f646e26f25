// Release pipeline of one half: SRAM read, syndrome, correction and R channel.
module rob_release (
  input          core_clk,
  input          rst_n,
  input          pick_valid,
  input  [6:0]   pick_slot,
  output         adv,
  output         done_valid,
  output [6:0]   done_slot,
  output         rd_en,
  output [6:0]   rd_addr,
  input  [511:0] data_rd,
  input  [63:0]  rchk_rd,
  input  [63:0]  xchk_rd,
  input  [63:0]  queue_rd,
  output         lk_valid,
  output [6:0]   lk_slot,
  input          lk_hit,
  input  [63:0]  lk_word,
  output         rvalid,
  input          rready,
  output [511:0] rdata,
  output [5:0]   rid,
  output [1:0]   rresp,
  output         rlast,
  output         ev_ce,
  output         ev_ue,
  output         ev_log,
  output         ev_log_ue,
  output [5:0]   ev_log_rid,
  output [6:0]   ev_log_slot,
  output [2:0]   ev_log_word,
  output [7:0]   ev_log_syn,
  output [31:0]  ev_log_addr
);

  // ADVANCE COPIES
  // Each copy loads the same next state and drives one local group, so
  // synthesis must keep them apart. Word w's copy drives word w of the C and
  // O registers, the slot copy the S and D registers and the SRAM address,
  // the control copy the line's other C and O registers, and the pick copy
  // the slot queue.
  reg  [7:0]   adv_word_q;
  reg          adv_slot_q;
  reg          adv_ctrl_q;
  reg          adv_pick_q;

  // STAGE S
  reg          d_valid;                // line whose reads the SRAMs show
  reg  [6:0]   d_slot;

  // While stalled, the SRAMs re-read the line in D so their outputs stay valid.
  assign rd_en    = adv_slot_q ? pick_valid : d_valid;
  assign rd_addr  = adv_slot_q ? pick_slot : d_slot;
  assign lk_valid = rd_en;
  assign lk_slot  = rd_addr;

  always @(posedge core_clk) begin
    if (!rst_n)
      d_valid <= 1'b0;
    else if (adv_slot_q)
      d_valid <= pick_valid;
  end

  always @(posedge core_clk) begin
    if (adv_slot_q)
      d_slot <= pick_slot;
  end

  // STAGE D
  // Only the syndromes are registered here. The lookup answer arrives late
  // from the partitions, which leaves no room for the decode in this cycle.
  wire [25:0]  unused_queue_rd = queue_rd[63:38];
  wire [63:0]  received = lk_hit ? lk_word : xchk_rd;
  wire [63:0]  syndrome = rchk_rd ^ received;

  reg          c_valid;
  reg  [6:0]   c_slot;
  reg  [5:0]   c_rid;
  reg  [31:0]  c_addr;
  reg  [511:0] c_data;
  reg  [63:0]  c_syn;
  reg          done_q;
  reg  [6:0]   done_slot_q;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      done_q  <= 1'b0;
    end else begin
      if (adv_ctrl_q)
        c_valid <= d_valid;
      done_q <= adv_ctrl_q & d_valid;
    end
  end

  always @(posedge core_clk) begin
    if (adv_ctrl_q) begin
      c_slot <= d_slot;
      c_rid  <= queue_rd[5:0];
      c_addr <= queue_rd[37:6];
    end
    done_slot_q <= d_slot;
  end

  genvar w;
  generate
    for (w = 0; w < 8; w = w + 1) begin : g_word_c
      always @(posedge core_clk) begin
        if (adv_word_q[w]) begin
          c_data[64*w +: 64] <= data_rd[64*w +: 64];
          c_syn[8*w +: 8]    <= syndrome[8*w +: 8];
        end
      end
    end
  endgenerate

  assign done_valid = done_q;
  assign done_slot  = done_slot_q;

  // STAGE C
  wire [511:0] flip;
  wire [7:0]   c_single;
  wire [7:0]   c_unc;

  generate
    for (w = 0; w < 8; w = w + 1) begin : g_word_dec
      rob_secded_dec u_dec (
        .syndrome      (c_syn[8*w +: 8]),
        .flip          (flip[64*w +: 64]),
        .single        (c_single[w]),
        .uncorrectable (c_unc[w])
      );
    end
  endgenerate

  reg          o_valid;
  reg  [511:0] o_data;
  reg  [5:0]   o_rid;
  reg  [6:0]   o_slot;
  reg  [31:0]  o_addr;
  reg  [63:0]  o_syn;
  reg  [7:0]   o_single;
  reg  [7:0]   o_unc;

  always @(posedge core_clk) begin
    if (!rst_n)
      o_valid <= 1'b0;
    else if (adv_ctrl_q)
      o_valid <= c_valid;
  end

  always @(posedge core_clk) begin
    if (adv_ctrl_q) begin
      o_rid  <= c_rid;
      o_slot <= c_slot;
      o_addr <= c_addr;
    end
  end

  // The word flags are registered beside their words; the line's flags are
  // formed from them in stage O, since the words lie some 300 um apart.
  generate
    for (w = 0; w < 8; w = w + 1) begin : g_word_o
      always @(posedge core_clk) begin
        if (adv_word_q[w]) begin
          o_data[64*w +: 64] <= c_data[64*w +: 64] ^ flip[64*w +: 64];
          o_syn[8*w +: 8]    <= c_syn[8*w +: 8];
          o_single[w]        <= c_single[w];
          o_unc[w]           <= c_unc[w];
        end
      end
    end
  endgenerate

  // ERROR EVENTS
  wire [7:0] bad_word  = o_single | o_unc;
  wire       poisoned  = |o_unc;
  wire       corrected = |o_single;
  wire       logged    = |bad_word;
  wire [1:0] o_resp    = poisoned ? 2'b10 : 2'b00;
  wire       o_move    = adv_ctrl_q & o_valid;

  reg [2:0] first_bad;
  integer   k;

  always @* begin
    first_bad = 3'd0;
    for (k = 7; k >= 0; k = k - 1) begin
      if (bad_word[k])
        first_bad = k[2:0];
    end
  end

  wire [7:0] first_syn = o_syn[8*first_bad +: 8];

  reg        ce_q;
  reg        ue_q;
  reg        log_q;
  reg        log_ue_q;
  reg [5:0]  log_rid_q;
  reg [6:0]  log_slot_q;
  reg [2:0]  log_word_q;
  reg [7:0]  log_syn_q;
  reg [31:0] log_addr_q;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      ce_q  <= 1'b0;
      ue_q  <= 1'b0;
      log_q <= 1'b0;
    end else begin
      ce_q  <= o_move & corrected & ~poisoned;
      ue_q  <= o_move & poisoned;
      log_q <= o_move & logged;
    end
  end

  always @(posedge core_clk) begin
    if (o_move) begin
      log_ue_q   <= poisoned;
      log_rid_q  <= o_rid;
      log_slot_q <= o_slot;
      log_word_q <= first_bad;
      log_syn_q  <= first_syn;
      log_addr_q <= o_addr;
    end
  end

  assign ev_ce       = ce_q;
  assign ev_ue       = ue_q;
  assign ev_log      = log_q;
  assign ev_log_ue   = log_ue_q;
  assign ev_log_rid  = log_rid_q;
  assign ev_log_slot = log_slot_q;
  assign ev_log_word = log_word_q;
  assign ev_log_syn  = log_syn_q;
  assign ev_log_addr = log_addr_q;

  // STAGE O
  reg          r_valid;
  reg  [511:0] r_data;
  reg  [5:0]   r_rid;
  reg  [1:0]   r_resp;
  reg          skid_valid;
  reg  [511:0] skid_data;
  reg  [5:0]   skid_rid;
  reg  [1:0]   skid_resp;

  // A full skid entry stops the advance, so no line arrives while it is full.
  wire         arrive    = adv_ctrl_q & o_valid;
  wire         r_open    = ~r_valid | rready;
  wire         waiting   = skid_valid | arrive;
  wire [511:0] fill_data = skid_valid ? skid_data : o_data;
  wire [5:0]   fill_rid  = skid_valid ? skid_rid : o_rid;
  wire [1:0]   fill_resp = skid_valid ? skid_resp : o_resp;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      r_valid    <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      r_valid    <= r_open ? waiting : r_valid;
      skid_valid <= r_open ? 1'b0 : waiting;
    end
  end

  always @(posedge core_clk) begin
    if (r_open) begin
      r_data <= fill_data;
      r_rid  <= fill_rid;
      r_resp <= fill_resp;
    end
  end

  always @(posedge core_clk) begin
    if (~skid_valid) begin
      skid_data <= o_data;
      skid_rid  <= o_rid;
      skid_resp <= o_resp;
    end
  end

  assign rvalid = r_valid;
  assign rdata  = r_data;
  assign rid    = r_rid;
  assign rresp  = r_resp;
  assign rlast  = 1'b1;

  // ADVANCE
  // The enable looks one cycle ahead. A line that leaves O in the next cycle must find room even if rready stays low.
  wire       o_valid_next = adv_ctrl_q ? c_valid : o_valid;
  wire [1:0] held_count   = {1'b0, r_valid} + {1'b0, skid_valid} + {1'b0, arrive};
  wire [1:0] sent_count   = held_count - {1'b0, r_valid};
  wire       adv_if_held  = ~o_valid_next | (held_count <= 2'd1);
  wire       adv_if_sent  = ~o_valid_next | (sent_count <= 2'd1);
  wire       adv_next     = rready ? adv_if_sent : adv_if_held;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      adv_word_q <= 8'b0;
      adv_slot_q <= 1'b0;
      adv_ctrl_q <= 1'b0;
      adv_pick_q <= 1'b0;
    end else begin
      adv_word_q <= {8{adv_next}};
      adv_slot_q <= adv_next;
      adv_ctrl_q <= adv_next;
      adv_pick_q <= adv_next;
    end
  end

  assign adv = adv_pick_q;

  // ASSERTIONS
  always @(posedge core_clk) begin
    if (rst_n) begin
      assert (!(arrive && skid_valid));
      assert (adv_word_q == {8{adv_ctrl_q}} && adv_slot_q == adv_ctrl_q && adv_pick_q == adv_ctrl_q);
      assert (!(done_valid && d_valid && d_slot == done_slot));
      assert (!(done_valid && pick_valid && pick_slot == done_slot));
    end
  end

endmodule
