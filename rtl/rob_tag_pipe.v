// Tag register, tag readies and check reservations of a half's four channels.
module rob_tag_pipe #(
  parameter CHK_DEPTH = 32
) (
  input          core_clk,
  input          rst_n,
  input  [3:0]   stag_valid,
  input  [3:0]   stag_check,
  input  [223:0] stag_slot,
  input  [31:0]  stag_mask,
  output [3:0]   stag_dready,
  output [3:0]   stag_cready,
  output [3:0]   tag_valid,
  output [3:0]   tag_check,
  output [223:0] tag_slot,
  output [31:0]  tag_mask,
  input  [3:0]   tag_ready,
  input  [3:0]   drain_ch       // one word of the channel granted to u_xchk
);

  reg [3:0]   dready_q;
  reg [3:0]   cready_q;
  reg [3:0]   tag_valid_q;
  reg [3:0]   tag_check_q;
  reg [223:0] tag_slot_q;
  reg [31:0]  tag_mask_q;

  // PORT ACCEPT
  wire [3:0] accept_data = stag_valid & ~stag_check & dready_q;
  wire [3:0] accept_check = stag_valid & stag_check & cready_q;

  // TAG REGISTER
  always @(posedge core_clk) begin
    if (!rst_n) begin
      tag_valid_q <= 4'b0;
    end else begin
      tag_valid_q <= accept_data | accept_check;
    end
  end

  always @(posedge core_clk) begin
    tag_check_q <= stag_check;
    tag_slot_q <= stag_slot;
    tag_mask_q <= stag_mask;
  end

  // CHECK RESERVATION
  // The ready compares the tag's word count against the room left by the
  // registered reservation, so the late mask only meets a short compare.
  localparam [5:0] LIMIT = CHK_DEPTH - 8;

  reg  [23:0] reserve;      // [6c+5:6c] words reserved by channel c
  reg  [5:0]  reserve_next [0:3];
  reg  [3:0]  mask_words [0:3];
  reg  [5:0]  reserve_kept [0:3];
  reg  [5:0]  room [0:3];
  reg  [3:0]  cready_next;

  always @(*) begin
    for (int c = 0; c < 4; c = c + 1) begin
      mask_words[c] = ({3'd0, stag_mask[8*c]} + {3'd0, stag_mask[8*c+1]} + {3'd0, stag_mask[8*c+2]} + {3'd0, stag_mask[8*c+3]})
                    + ({3'd0, stag_mask[8*c+4]} + {3'd0, stag_mask[8*c+5]} + {3'd0, stag_mask[8*c+6]} + {3'd0, stag_mask[8*c+7]});
      reserve_kept[c] = reserve[6*c +: 6] - {5'd0, drain_ch[c]};
      reserve_next[c] = reserve_kept[c] + (accept_check[c] ? {2'b0, mask_words[c]} : 6'd0);
      room[c] = LIMIT - reserve_kept[c];
      cready_next[c] = tag_ready[c] & (reserve_kept[c] <= LIMIT) & (~accept_check[c] | ({2'b0, mask_words[c]} <= room[c]));
    end
  end

  always @(posedge core_clk) begin
    for (int c = 0; c < 4; c = c + 1) begin
      if (!rst_n) begin
        reserve[6*c +: 6] <= 6'd0;
      end else begin
        reserve[6*c +: 6] <= reserve_next[c];
      end
    end
  end

  // READIES
  always @(posedge core_clk) begin
    if (!rst_n) begin
      dready_q <= 4'b0;
      cready_q <= 4'b0;
    end else begin
      dready_q <= tag_ready;
      cready_q <= cready_next;
    end
  end

  assign stag_dready = dready_q;
  assign stag_cready = cready_q;
  assign tag_valid = tag_valid_q;
  assign tag_check = tag_check_q;
  assign tag_slot = tag_slot_q;
  assign tag_mask = tag_mask_q;

endmodule
