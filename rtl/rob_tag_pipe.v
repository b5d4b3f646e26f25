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
  // A check tag enters the reservation from the tag register, a cycle after
  // its accept, so the mask count works from flops. The ready for the next
  // cycle counts a tag accepted now as 8 words, which holds cready low one
  // cycle too long after a tag of fewer words. The port accept and the drain
  // arrive late, so each only selects among values that are ready early.
  localparam [6:0] LIMIT = CHK_DEPTH - 8;

  reg  [23:0] reserve;      // [6c+5:6c] words reserved by channel c
  reg  [3:0]  pending;
  reg  [3:0]  words [0:3];
  reg  [6:0]  room_idle [0:3];
  reg  [6:0]  room_drain [0:3];
  reg  [6:0]  room_accept [0:3];
  reg  [6:0]  room_both [0:3];
  reg  [5:0]  reserve_less [0:3];
  reg  [5:0]  held [0:3];
  reg  [5:0]  held_less [0:3];
  reg  [3:0]  fit_idle;
  reg  [3:0]  fit_drain;
  reg  [3:0]  fit_accept;
  reg  [3:0]  fit_both;
  reg  [3:0]  cready_next;

  // Early values from flops
  // The rooms are signed and depend on the reservation alone, so the mask
  // count meets a compare and not an adder. The count is gated last because
  // the tag register's check flag is early.
  always @(*) begin
    for (int c = 0; c < 4; c = c + 1) begin
      pending[c] = tag_valid_q[c] & tag_check_q[c];
      words[c] = ({3'd0, tag_mask_q[8*c]} + {3'd0, tag_mask_q[8*c+1]} + {3'd0, tag_mask_q[8*c+2]} + {3'd0, tag_mask_q[8*c+3]})
               + ({3'd0, tag_mask_q[8*c+4]} + {3'd0, tag_mask_q[8*c+5]} + {3'd0, tag_mask_q[8*c+6]} + {3'd0, tag_mask_q[8*c+7]});

      room_idle[c] = LIMIT - {1'b0, reserve[6*c +: 6]};
      room_drain[c] = LIMIT + 7'd1 - {1'b0, reserve[6*c +: 6]};
      room_accept[c] = LIMIT - 7'd8 - {1'b0, reserve[6*c +: 6]};
      room_both[c] = LIMIT - 7'd7 - {1'b0, reserve[6*c +: 6]};
      fit_idle[c] = ~room_idle[c][6] & (~pending[c] | ({3'd0, words[c]} <= room_idle[c]));
      fit_drain[c] = ~room_drain[c][6] & (~pending[c] | ({3'd0, words[c]} <= room_drain[c]));
      fit_accept[c] = ~room_accept[c][6] & (~pending[c] | ({3'd0, words[c]} <= room_accept[c]));
      fit_both[c] = ~room_both[c][6] & (~pending[c] | ({3'd0, words[c]} <= room_both[c]));

      reserve_less[c] = reserve[6*c +: 6] - 6'd1;
      held[c] = pending[c] ? reserve[6*c +: 6] + {2'd0, words[c]} : reserve[6*c +: 6];
      held_less[c] = pending[c] ? reserve_less[c] + {2'd0, words[c]} : reserve_less[c];
    end
  end

  // Late selects
  always @(*) begin
    for (int c = 0; c < 4; c = c + 1) begin
      if (accept_check[c])
        cready_next[c] = tag_ready[c] & (drain_ch[c] ? fit_both[c] : fit_accept[c]);
      else
        cready_next[c] = tag_ready[c] & (drain_ch[c] ? fit_drain[c] : fit_idle[c]);
    end
  end

  always @(posedge core_clk) begin
    for (int c = 0; c < 4; c = c + 1) begin
      if (!rst_n) begin
        reserve[6*c +: 6] <= 6'd0;
      end else begin
        reserve[6*c +: 6] <= drain_ch[c] ? held_less[c] : held[c];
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
