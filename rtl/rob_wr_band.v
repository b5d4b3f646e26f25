// Row-to-macro register and write steering of one half.
module rob_wr_band (
  input          core_clk,
  input          rst_n,
  input  [3:0]   wr_valid,
  input  [7:0]   wr_beat,
  input  [27:0]  wr_slot,
  input  [511:0] wr_data,
  input  [3:0]   wr_ecc_valid,
  input  [27:0]  wr_ecc_slot,
  input  [255:0] wr_ecc,
  output [7:0]   data_wr_en,
  output [55:0]  data_wr_addr,   // [7w+6:7w] for data macro w
  output [511:0] data_wr_data,   // [64w+63:64w]
  output         rchk_wr_en,
  output [6:0]   rchk_wr_addr,
  output [63:0]  rchk_wr_data,
  output         dp_set_valid,
  output [6:0]   dp_set_slot
);

  // BAND REGISTER
  reg [3:0]   band_valid;
  reg [7:0]   band_beat;
  reg [27:0]  band_slot;
  reg [511:0] band_data;
  reg [3:0]   band_ecc_valid;
  reg [27:0]  band_ecc_slot;
  reg [255:0] band_ecc;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      band_valid <= 4'b0;
      band_ecc_valid <= 4'b0;
    end else begin
      band_valid <= wr_valid;
      band_ecc_valid <= wr_ecc_valid;
    end
  end

  always @(posedge core_clk) begin
    band_beat <= wr_beat;
    band_slot <= wr_slot;
    band_data <= wr_data;
    band_ecc_slot <= wr_ecc_slot;
    band_ecc <= wr_ecc;
  end

  // DATA MACRO STEERING
  // hit[4k+c]: channel c holds beat k this cycle
  wire [15:0] hit;

  genvar c;
  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_beat
      for (c = 0; c < 4; c = c + 1) begin : g_chan
        assign hit[4*k+c] = band_valid[c] & (band_beat[2*c+1:2*c] == k);
      end
    end
  endgenerate

  reg [7:0]   data_en_mux;
  reg [55:0]  data_addr_mux;
  reg [511:0] data_data_mux;

  always @(*) begin
    data_en_mux = 8'b0;
    data_addr_mux = 56'b0;
    data_data_mux = 512'b0;
    for (int b = 0; b < 4; b = b + 1) begin
      for (int ch = 0; ch < 4; ch = ch + 1) begin
        data_en_mux[2*b] = data_en_mux[2*b] | hit[4*b+ch];
        data_en_mux[2*b+1] = data_en_mux[2*b+1] | hit[4*b+ch];
        data_addr_mux[14*b +: 7] = data_addr_mux[14*b +: 7] | ({7{hit[4*b+ch]}} & band_slot[7*ch +: 7]);
        data_addr_mux[14*b+7 +: 7] = data_addr_mux[14*b+7 +: 7] | ({7{hit[4*b+ch]}} & band_slot[7*ch +: 7]);
        data_data_mux[128*b +: 128] = data_data_mux[128*b +: 128] | ({128{hit[4*b+ch]}} & band_data[128*ch +: 128]);
      end
    end
  end

  assign data_wr_en = data_en_mux;
  assign data_wr_addr = data_addr_mux;
  assign data_wr_data = data_data_mux;

  // CHECK WORD STEERING
  reg [6:0]  ecc_slot_mux;
  reg [63:0] ecc_word_mux;

  always @(*) begin
    ecc_slot_mux = 7'b0;
    ecc_word_mux = 64'b0;
    for (int ch = 0; ch < 4; ch = ch + 1) begin
      ecc_slot_mux = ecc_slot_mux | ({7{band_ecc_valid[ch]}} & band_ecc_slot[7*ch +: 7]);
      ecc_word_mux = ecc_word_mux | ({64{band_ecc_valid[ch]}} & band_ecc[64*ch +: 64]);
    end
  end

  assign rchk_wr_en = |band_ecc_valid;
  assign rchk_wr_addr = ecc_slot_mux;
  assign rchk_wr_data = ecc_word_mux;

  // The check word is the line's last write, so it also marks data present.
  assign dp_set_valid = rchk_wr_en;
  assign dp_set_slot = ecc_slot_mux;

  // PHASE RULE
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_one_writer
      a_one_data_writer: assert property (@(posedge core_clk) disable iff (!rst_n)
        (hit[4*k +: 4] & (hit[4*k +: 4] - 4'd1)) == 4'd0);
    end
  endgenerate

  a_one_rchk_writer: assert property (@(posedge core_clk) disable iff (!rst_n)
    (band_ecc_valid & (band_ecc_valid - 4'd1)) == 4'd0);

  // BEAT ORDER
  // Beat k+1 of a channel is present exactly in the cycle after its beat k.
  generate
    for (c = 0; c < 4; c = c + 1) begin : g_order
      for (k = 0; k < 3; k = k + 1) begin : g_step
        a_next_beat: assert property (@(posedge core_clk) disable iff (!rst_n)
          hit[4*(k+1)+c] == $past(hit[4*k+c]));
      end
    end
  endgenerate

endmodule
