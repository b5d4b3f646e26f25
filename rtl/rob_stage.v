// Staging of received check words ahead of the u_xchk macro.
module rob_stage (
  input          core_clk,
  input          rst_n,
  input  [7:0]   chk_valid,     // [2c+i] word i of channel c
  input  [55:0]  chk_slot,
  input  [511:0] chk_word,
  input  [127:0] slot_valid,
  input  [127:0] slot_cp,
  output [127:0] cp_set,
  output         x_wr_en,
  output [6:0]   x_wr_addr,
  output [63:0]  x_wr_data,
  output [3:0]   drain_ch,
  output [7:0]   drop_ch,       // [2c+1:2c] words of channel c dropped, one cycle late
  output [3:0]   drop_count,    // all dropped words, one cycle late
  input          lk_valid,
  input  [6:0]   lk_slot,
  output         lk_hit,
  output [63:0]  lk_word
);

  // BAND REGISTER
  reg [7:0]   band_valid;
  reg [55:0]  band_slot;
  reg [511:0] band_word;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      band_valid <= 8'b0;
    end else begin
      band_valid <= chk_valid;
    end
  end

  always @(posedge core_clk) begin
    band_slot <= chk_slot;
    band_word <= chk_word;
  end

  // FILTER
  // A word passes when its slot is allocated, has no check word yet, and no
  // earlier word of the cycle (lower channel, then lower word) names it.
  reg [7:0] pass;
  reg [7:0] repeat_slot;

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

  // REGION ROOM
  // Word 1 of a channel counts word 0 against the room whether or not word 0
  // passes, so room does not wait for the slot lookups. The two differ only
  // when the reservation has been broken.
  reg [19:0] count;    // [5c+4:5c] words held by channel c
  reg [15:0] head;
  reg [15:0] tail;
  reg [7:0] room;
  reg [7:0] accept;
  reg [3:0] write_any;
  reg [3:0] write_both;

  always @(*) begin
    for (int c = 0; c < 4; c = c + 1) begin
      room[2*c] = (count[5*c +: 5] < 5'd16);
      room[2*c+1] = band_valid[2*c] ? (count[5*c +: 5] < 5'd15) : (count[5*c +: 5] < 5'd16);
    end
    accept = pass & room;
    for (int c = 0; c < 4; c = c + 1) begin
      write_any[c] = accept[2*c] | accept[2*c+1];
      write_both[c] = accept[2*c] & accept[2*c+1];
    end
  end

  wire [7:0] drop = band_valid & ~accept;

  // CHECK PRESENT
  // Decoded per slot, so the slot's own valid and check-present bits are used
  // directly instead of through the 128-way selects of the filter.
  reg [127:0] cp_set_mux;

  always @(*) begin
    for (int j = 0; j < 128; j = j + 1) begin
      cp_set_mux[j] = 1'b0;
      for (int n = 0; n < 8; n = n + 1) begin
        cp_set_mux[j] = cp_set_mux[j] | (band_valid[n] & room[n] & ~repeat_slot[n] & (band_slot[7*n +: 7] == j[6:0]));
      end
      cp_set_mux[j] = cp_set_mux[j] & slot_valid[j] & ~slot_cp[j];
    end
  end

  assign cp_set = cp_set_mux;

  // DROP COUNTS
  reg [7:0] drop_ch_q;
  reg [3:0] drop_count_q;
  reg [3:0] drop_sum;

  always @(*) begin
    drop_sum = 4'd0;
    for (int n = 0; n < 8; n = n + 1) begin
      drop_sum = drop_sum + {3'd0, drop[n]};
    end
  end

  always @(posedge core_clk) begin
    if (!rst_n) begin
      drop_ch_q <= 8'b0;
      drop_count_q <= 4'd0;
    end else begin
      for (int c = 0; c < 4; c = c + 1) begin
        drop_ch_q[2*c +: 2] <= {1'b0, drop[2*c]} + {1'b0, drop[2*c+1]};
      end
      drop_count_q <= drop_sum;
    end
  end

  assign drop_ch = drop_ch_q;
  assign drop_count = drop_count_q;

  // DRAIN ARBITER
  // Round robin over non-empty regions, starting after the last one drained.
  reg [1:0] last;
  reg [3:0] grant;
  reg [1:0] grant_index;
  reg [3:0] busy;       // region holds a word
  reg       found;
  reg [1:0] probe;

  always @(*) begin
    grant = 4'b0;
    grant_index = last;
    found = 1'b0;
    for (int i = 1; i < 5; i = i + 1) begin
      probe = last + i[1:0];
      if (!found && busy[probe]) begin
        found = 1'b1;
        grant[probe] = 1'b1;
        grant_index = probe;
      end
    end
  end

  always @(posedge core_clk) begin
    if (!rst_n) begin
      last <= 2'd3;
    end else if (found) begin
      last <= grant_index;
    end
  end

  assign drain_ch = grant;

  // STAGING ENTRIES
  // Entry 16c+i is entry i of channel c's region.
  reg [63:0]   entry_valid;
  reg [447:0]  entry_slot;
  reg [4095:0] entry_word;
  reg [6:0]    head_slot [0:3];
  reg [63:0]   head_word [0:3];
  reg [5:0]    head_entry;

  always @(*) begin
    for (int c = 0; c < 4; c = c + 1) begin
      head_entry = {c[1:0], head[4*c +: 4]};
      head_slot[c] = entry_slot[7*head_entry +: 7];
      head_word[c] = entry_word[64*head_entry +: 64];
    end
  end

  // Words are loaded into the free entries at the tail whenever they arrive,
  // and only the valid bits wait for the filter. A loaded word that fails
  // stays in a free entry.
  reg [3:0]  load_first;
  reg [3:0]  load_second;
  reg [6:0]  first_slot [0:3];
  reg [63:0] first_word [0:3];

  always @(*) begin
    for (int c = 0; c < 4; c = c + 1) begin
      load_first[c] = (band_valid[2*c] | band_valid[2*c+1]) & room[2*c];
      load_second[c] = band_valid[2*c] & band_valid[2*c+1] & room[2*c+1];
      first_slot[c] = pass[2*c] ? band_slot[7*(2*c) +: 7] : band_slot[7*(2*c+1) +: 7];
      first_word[c] = pass[2*c] ? band_word[64*(2*c) +: 64] : band_word[64*(2*c+1) +: 64];
    end
  end

  always @(posedge core_clk) begin
    for (int c = 0; c < 4; c = c + 1) begin
      for (int i = 0; i < 16; i = i + 1) begin
        if (load_second[c] && tail[4*c +: 4] + 4'd1 == i[3:0]) begin
          entry_slot[7*(16*c+i) +: 7] <= band_slot[7*(2*c+1) +: 7];
          entry_word[64*(16*c+i) +: 64] <= band_word[64*(2*c+1) +: 64];
        end else if (load_first[c] && tail[4*c +: 4] == i[3:0]) begin
          entry_slot[7*(16*c+i) +: 7] <= first_slot[c];
          entry_word[64*(16*c+i) +: 64] <= first_word[c];
        end
      end
    end
  end

  always @(posedge core_clk) begin
    for (int c = 0; c < 4; c = c + 1) begin
      for (int i = 0; i < 16; i = i + 1) begin
        if (!rst_n) begin
          entry_valid[16*c+i] <= 1'b0;
        end else if ((write_any[c] && tail[4*c +: 4] == i[3:0]) || (write_both[c] && tail[4*c +: 4] + 4'd1 == i[3:0])) begin
          entry_valid[16*c+i] <= 1'b1;
        end else if (grant[c] && head[4*c +: 4] == i[3:0]) begin
          entry_valid[16*c+i] <= 1'b0;
        end
      end
    end
  end

  // REGION POINTERS
  reg [19:0] count_next;

  always @(*) begin
    for (int c = 0; c < 4; c = c + 1) begin
      count_next[5*c +: 5] = count[5*c +: 5] + {4'd0, write_any[c]} + {4'd0, write_both[c]} - {4'd0, grant[c]};
    end
  end

  always @(posedge core_clk) begin
    if (!rst_n) begin
      head <= 16'd0;
      tail <= 16'd0;
      count <= 20'd0;
      busy <= 4'b0;
    end else begin
      for (int c = 0; c < 4; c = c + 1) begin
        head[4*c +: 4] <= head[4*c +: 4] + {3'd0, grant[c]};
        tail[4*c +: 4] <= tail[4*c +: 4] + {3'd0, write_any[c]} + {3'd0, write_both[c]};
        busy[c] <= (count_next[5*c +: 5] != 5'd0);
      end
      count <= count_next;
    end
  end

  // DRAIN WRITE
  reg [6:0]  drain_slot;
  reg [63:0] drain_word;

  always @(*) begin
    drain_slot = 7'b0;
    drain_word = 64'b0;
    for (int c = 0; c < 4; c = c + 1) begin
      drain_slot = drain_slot | ({7{grant[c]}} & head_slot[c]);
      drain_word = drain_word | ({64{grant[c]}} & head_word[c]);
    end
  end

  assign x_wr_en = found;
  assign x_wr_addr = drain_slot;
  assign x_wr_data = drain_word;

  // LOOKUP BY SLOT
  // The compare is registered and the word is selected in the next cycle, as
  // the macros do, because lk_slot arrives late from the pick. A matched entry
  // keeps its word into that cycle, since writes only go to free entries.
  // Entries drained in the lookup cycle still match, because u_xchk takes
  // their words only at the end of that cycle.
  reg [63:0] match_q;
  reg [63:0] match;
  reg [63:0] match_word;

  always @(*) begin
    for (int i = 0; i < 64; i = i + 1) begin
      match[i] = entry_valid[i] & (entry_slot[7*i +: 7] == lk_slot);
    end
  end

  always @(posedge core_clk) begin
    if (!rst_n) begin
      match_q <= 64'b0;
    end else if (lk_valid) begin
      match_q <= match;
    end
  end

  always @(*) begin
    match_word = 64'b0;
    for (int i = 0; i < 64; i = i + 1) begin
      match_word = match_word | ({64{match_q[i]}} & entry_word[64*i +: 64]);
    end
  end

  assign lk_hit = |match_q;
  assign lk_word = match_word;

endmodule
