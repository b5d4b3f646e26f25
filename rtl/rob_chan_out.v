// Channel output: beat register, check bit encoders, wr_ registers and the check buffer write.
module rob_chan_out (
  input          clk,
  input          rst_n,
  input          rd_active,
  input  [1:0]   rd_word,
  input  [63:0]  lane0_word,
  input  [63:0]  lane1_word,
  input          line_data,
  input          line_check,
  input  [55:0]  line_slot,
  input  [7:0]   line_mask,
  output         wr_valid,
  output [1:0]   wr_beat,
  output [6:0]   wr_slot,
  output [127:0] wr_data,
  output         wr_ecc_valid,
  output [6:0]   wr_ecc_slot,
  output [63:0]  wr_ecc,
  output [1:0]   chk_wen,
  output [13:0]  chk_wslot,
  output [127:0] chk_wword
);

  // BEAT REGISTER
  reg         beat_valid_q;
  reg [1:0]   beat_index_q;
  reg [127:0] beat_data_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= rd_active;
    end
  end

  // Load every cycle: an enable would put the late cfg_phase input in front of 128 flops.
  always @(posedge clk) begin
    beat_index_q <= rd_word;
    beat_data_q  <= {lane1_word, lane0_word};
  end

  // CHECK BITS
  wire [7:0] lane0_check;
  wire [7:0] lane1_check;

  rob_secded_enc u_lane0_enc (
    .data  (beat_data_q[63:0]),
    .check (lane0_check)
  );

  rob_secded_enc u_lane1_enc (
    .data  (beat_data_q[127:64]),
    .check (lane1_check)
  );

  // CHECK WORD SELECT
  wire [2:0] even_word = {beat_index_q, 1'b0};
  wire [2:0] odd_word  = {beat_index_q, 1'b1};
  wire [6:0] even_slot = line_slot[7*even_word +: 7];
  wire [6:0] odd_slot  = line_slot[7*odd_word +: 7];

  // OUTPUT REGISTERS
  reg         wr_valid_q;
  reg         ecc_valid_q;
  reg [1:0]   beat_out_q;
  reg [6:0]   line_slot_q;
  reg [127:0] data_q;
  reg [47:0]  ecc_part_q;
  reg [63:0]  ecc_q;

  wire data_beat  = beat_valid_q & line_data;
  wire check_beat = beat_valid_q & line_check;

  always @(posedge clk) begin
    if (!rst_n) begin
      wr_valid_q  <= 1'b0;
      ecc_valid_q <= 1'b0;
    end else begin
      wr_valid_q  <= data_beat;
      ecc_valid_q <= data_beat & (beat_index_q == 2'd3);
    end
  end

  always @(posedge clk) begin
    if (beat_valid_q) begin
      beat_out_q <= beat_index_q;
      data_q     <= beat_data_q;
    end
    // A beat that meets the reset edge is dropped, as wr_valid drops it, so the slot and check word hold.
    if (data_beat & rst_n) begin
      line_slot_q <= line_slot[6:0];
      ecc_part_q  <= {lane1_check, lane0_check, ecc_part_q[47:16]};
    end
    if (data_beat & rst_n & (beat_index_q == 2'd3)) begin
      ecc_q <= {lane1_check, lane0_check, ecc_part_q};
    end
  end

  assign wr_valid     = wr_valid_q;
  assign wr_beat      = beat_out_q;
  assign wr_slot      = line_slot_q;
  assign wr_data      = data_q;
  assign wr_ecc_valid = ecc_valid_q;
  assign wr_ecc_slot  = line_slot_q;
  assign wr_ecc       = ecc_q;

  // CHECK BUFFER WRITE
  assign chk_wen   = {2{check_beat}} & {line_mask[odd_word], line_mask[even_word]};
  assign chk_wslot = {odd_slot, even_slot};
  assign chk_wword = beat_data_q;

endmodule
