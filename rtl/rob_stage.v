// Check reports, drain arbiter and lookup select of a half's four check buffers.
module rob_stage (
  input          core_clk,
  input          rst_n,
  input  [7:0]   chk_valid,     // [2c+i] word i of channel c
  input  [55:0]  chk_slot,
  input  [127:0] slot_valid,
  input  [127:0] slot_cp,
  output [127:0] cp_set,
  output [3:0]   drop_count,    // dropped reports, two cycles late
  input  [3:0]   chk_pending,
  output [3:0]   chk_grant,
  input  [3:0]   chk_dvalid,
  input  [27:0]  chk_dslot,
  input  [255:0] chk_dword,
  output [3:0]   drain_ch,
  output         x_wr_en,
  output [6:0]   x_wr_addr,
  output [63:0]  x_wr_data,
  input  [3:0]   lk_hit,
  input  [255:0] lk_word,
  output         lk_found,
  output [63:0]  lk_found_word
);

  // BAND REGISTER
  reg [7:0]  band_valid;
  reg [55:0] band_slot;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      band_valid <= 8'b0;
    end else begin
      band_valid <= chk_valid;
    end
  end

  always @(posedge core_clk) begin
    band_slot <= chk_slot;
  end

  // REPORT FILTER
  reg [7:0] repeat_slot;
  reg [7:0] pass;

  always @(*) begin
    for (int n = 0; n < 8; n = n + 1) begin
      repeat_slot[n] = 1'b0;
      for (int m = 0; m < n; m = m + 1) begin
        if (band_valid[m] && band_slot[7*m +: 7] == band_slot[7*n +: 7]) begin
          repeat_slot[n] = 1'b1;
        end
      end
      pass[n] = band_valid[n] & slot_valid[band_slot[7*n +: 7]] & ~slot_cp[band_slot[7*n +: 7]] & ~repeat_slot[n];
    end
  end

  wire [7:0] drop = band_valid & ~pass;

  // CHECK PRESENT
  // Decoded per slot, so each slot uses its own valid and check-present flops
  // rather than the 128-way selects of the filter. A repeated report names a
  // slot that its first report already sets, so the decode ignores repeats
  // and stays off the compare chain.
  reg [127:0] cp_set_dec;

  always @(*) begin
    for (int j = 0; j < 128; j = j + 1) begin
      cp_set_dec[j] = 1'b0;
      for (int n = 0; n < 8; n = n + 1) begin
        cp_set_dec[j] = cp_set_dec[j] | (band_valid[n] & (band_slot[7*n +: 7] == j[6:0]));
      end
      cp_set_dec[j] = cp_set_dec[j] & slot_valid[j] & ~slot_cp[j];
    end
  end

  assign cp_set = cp_set_dec;

  // DROP COUNT
  // The drops are registered before they are counted, because the slot
  // selects of the filter leave no room for the adder in the same cycle.
  reg [7:0] drop_q;
  reg [3:0] drop_sum;
  reg [3:0] drop_count_q;

  always @(*) begin
    drop_sum = 4'd0;
    for (int n = 0; n < 8; n = n + 1) begin
      drop_sum = drop_sum + {3'd0, drop_q[n]};
    end
  end

  always @(posedge core_clk) begin
    if (!rst_n) begin
      drop_q <= 8'b0;
      drop_count_q <= 4'd0;
    end else begin
      drop_q <= drop;
      drop_count_q <= drop_sum;
    end
  end

  assign drop_count = drop_count_q;

  // DRAIN ARBITER
  // The channel granted in this cycle is left out of the next grant, because
  // its chk_pending does not yet show the word that the grant takes. A lone
  // channel therefore drains every other cycle.
  reg  [1:0] last;
  reg  [3:0] grant_q;
  reg  [3:0] grant_next;
  reg  [1:0] grant_index;
  reg        found;
  reg  [1:0] probe;
  wire [3:0] request = chk_pending;

  always @(*) begin
    grant_next = 4'b0;
    grant_index = last;
    found = 1'b0;
    for (int i = 1; i < 5; i = i + 1) begin
      probe = last + i[1:0];
      if (!found && request[probe]) begin
        found = 1'b1;
        grant_next[probe] = 1'b1;
        grant_index = probe;
      end
    end
  end

  always @(posedge core_clk) begin
    if (!rst_n) begin
      last <= 2'd3;
      grant_q <= 4'b0;
    end else begin
      grant_q <= grant_next;
      if (found) begin
        last <= grant_index;
      end
    end
  end

  assign chk_grant = grant_q;

  // DRAIN WRITE
  // The drained word goes from the partition's registers straight to the
  // u_xchk write pins. A register here would move the write past g+2, the
  // last cycle in which the partition still answers lookups for the word.
  reg  [3:0] shown_q;      // channel granted in the previous cycle
  reg        wr_en_mux;
  reg  [6:0] wr_addr_mux;
  reg [63:0] wr_data_mux;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      shown_q <= 4'b0;
    end else begin
      shown_q <= grant_q;
    end
  end

  always @(*) begin
    wr_en_mux = 1'b0;
    wr_addr_mux = 7'd0;
    wr_data_mux = 64'd0;
    for (int c = 0; c < 4; c = c + 1) begin
      wr_en_mux = wr_en_mux | (shown_q[c] & chk_dvalid[c]);
      wr_addr_mux = wr_addr_mux | ({7{shown_q[c]}} & chk_dslot[7*c +: 7]);
      wr_data_mux = wr_data_mux | ({64{shown_q[c]}} & chk_dword[64*c +: 64]);
    end
  end

  assign x_wr_en = wr_en_mux;
  assign drain_ch = shown_q & chk_dvalid;
  assign x_wr_addr = wr_addr_mux;
  assign x_wr_data = wr_data_mux;

  // LOOKUP SELECT
  // Two buffers hold a slot only after a protocol error, and then the lowest
  // channel is used.
  wire [3:0] first_hit = lk_hit & ~{lk_hit[2:0], 1'b0} & ~{lk_hit[1:0], 2'b0} & ~{lk_hit[0], 3'b0};
  reg [63:0] hit_word;

  always @(*) begin
    hit_word = 64'd0;
    for (int c = 0; c < 4; c = c + 1) begin
      hit_word = hit_word | ({64{first_hit[c]}} & lk_word[64*c +: 64]);
    end
  end

  assign lk_found = |lk_hit;
  assign lk_found_word = hit_word;

  // ASSERTIONS
  always @(posedge core_clk) begin
    if (rst_n) begin
      assert ((grant_q & (grant_q - 4'd1)) == 4'd0);
      assert ((chk_dvalid & ~shown_q) == 4'd0);
    end
  end

endmodule
