// Channel partition: two lanes, their elastic buffers, the core-side line start and the check buffer.
module rob_chan #(
  parameter EB_DEPTH     = 24,
  parameter TAGQ_DEPTH   = 20,
  parameter CHK_DEPTH    = 32,
  parameter QUIET_CYCLES = 64
) (
  input          core_clk,
  input          core_rst_n,
  input  [1:0]   rclk,
  input  [127:0] lane_rdata,
  input  [1:0]   lane_rvalid,
  input          tag_valid,
  input          tag_check,
  input  [55:0]  tag_slot,
  input  [7:0]   tag_mask,
  output         tag_ready,
  output         wr_valid,
  output [1:0]   wr_beat,
  output [6:0]   wr_slot,
  output [127:0] wr_data,
  output         wr_ecc_valid,
  output [6:0]   wr_ecc_slot,
  output [63:0]  wr_ecc,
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
  output [63:0]  lk_word,
  input  [5:0]   cfg_offset,
  input          cfg_phase,
  output         sts_open,
  output         sts_drop,
  output         sts_overflow,
  input          scan_clk,
  input          test_mode,
  input          scan_en,
  input  [2:0]   scan_in,
  output [2:0]   scan_out
);

  localparam SLOTS = EB_DEPTH / 4;

  // Chains are stitched in layout.
  assign scan_out = 3'b000;

  // CLOCKS
  wire clk;
  wire rclk0;
  wire rclk1;

  rob_clk_mux u_core_clk_mux (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .sel     (test_mode),
    .clk_out (clk)
  );

  rob_clk_mux u_rclk0_mux (
    .clk0    (rclk[0]),
    .clk1    (scan_clk),
    .sel     (test_mode),
    .clk_out (rclk0)
  );

  rob_clk_mux u_rclk1_mux (
    .clk0    (rclk[1]),
    .clk1    (scan_clk),
    .sel     (test_mode),
    .clk_out (rclk1)
  );

  // LANE RESETS
  wire lane0_rst_n;
  wire lane1_rst_n;

  rob_rst_sync u_lane0_rst_sync (
    .clk       (rclk0),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (lane0_rst_n)
  );

  rob_rst_sync u_lane1_rst_sync (
    .clk       (rclk1),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (lane1_rst_n)
  );

  // CORE SIDE CONTROL
  wire        open;
  wire        open_load;
  wire        tag_empty;
  wire        tag_pop;
  wire [64:0] tag_head;
  wire        rd_active;
  wire [1:0]  rd_word;
  wire        rd_advance;
  wire        line_data;
  wire        line_check;
  wire [55:0] line_slot;
  wire [7:0]  line_mask;

  // LANE 0
  wire             lane0_wen;
  wire [4:0]       lane0_wrow;
  wire [63:0]      lane0_wdata;
  wire [SLOTS-1:0] lane0_wptr;
  wire             lane0_done;
  wire [4:0]       lane0_rrow;
  wire [63:0]      lane0_rdata;
  wire             lane0_visible;
  wire             lane0_armed;
  wire [2:0]       lane0_slot;
  wire             lane0_overflow;

  rob_lane_rx #(
    .EB_DEPTH     (EB_DEPTH),
    .QUIET_CYCLES (QUIET_CYCLES)
  ) u_lane0_rx (
    .clk         (rclk0),
    .rst_n       (lane0_rst_n),
    .lane_rdata  (lane_rdata[63:0]),
    .lane_rvalid (lane_rvalid[0]),
    .cfg_offset  (cfg_offset[2:0]),
    .buf_wen     (lane0_wen),
    .buf_wrow    (lane0_wrow),
    .buf_wdata   (lane0_wdata),
    .wptr        (lane0_wptr),
    .done        (lane0_done)
  );

  rob_lane_buf #(
    .EB_DEPTH (EB_DEPTH)
  ) u_lane0_buf (
    .wclk    (rclk0),
    .scan_en (scan_en),
    .wen     (lane0_wen),
    .wrow    (lane0_wrow),
    .wdata   (lane0_wdata),
    .rrow    (lane0_rrow),
    .rdata   (lane0_rdata)
  );

  rob_lane_rd #(
    .EB_DEPTH (EB_DEPTH)
  ) u_lane0_rd (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .rx_wptr   (lane0_wptr),
    .rx_done   (lane0_done),
    .open      (open),
    .open_load (open_load),
    .advance   (rd_advance),
    .visible   (lane0_visible),
    .armed     (lane0_armed),
    .rd_slot   (lane0_slot),
    .overflow  (lane0_overflow)
  );

  // LANE 1
  wire             lane1_wen;
  wire [4:0]       lane1_wrow;
  wire [63:0]      lane1_wdata;
  wire [SLOTS-1:0] lane1_wptr;
  wire             lane1_done;
  wire [4:0]       lane1_rrow;
  wire [63:0]      lane1_rdata;
  wire             lane1_visible;
  wire             lane1_armed;
  wire [2:0]       lane1_slot;
  wire             lane1_overflow;

  rob_lane_rx #(
    .EB_DEPTH     (EB_DEPTH),
    .QUIET_CYCLES (QUIET_CYCLES)
  ) u_lane1_rx (
    .clk         (rclk1),
    .rst_n       (lane1_rst_n),
    .lane_rdata  (lane_rdata[127:64]),
    .lane_rvalid (lane_rvalid[1]),
    .cfg_offset  (cfg_offset[5:3]),
    .buf_wen     (lane1_wen),
    .buf_wrow    (lane1_wrow),
    .buf_wdata   (lane1_wdata),
    .wptr        (lane1_wptr),
    .done        (lane1_done)
  );

  rob_lane_buf #(
    .EB_DEPTH (EB_DEPTH)
  ) u_lane1_buf (
    .wclk    (rclk1),
    .scan_en (scan_en),
    .wen     (lane1_wen),
    .wrow    (lane1_wrow),
    .wdata   (lane1_wdata),
    .rrow    (lane1_rrow),
    .rdata   (lane1_rdata)
  );

  rob_lane_rd #(
    .EB_DEPTH (EB_DEPTH)
  ) u_lane1_rd (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .rx_wptr   (lane1_wptr),
    .rx_done   (lane1_done),
    .open      (open),
    .open_load (open_load),
    .advance   (rd_advance),
    .visible   (lane1_visible),
    .armed     (lane1_armed),
    .rd_slot   (lane1_slot),
    .overflow  (lane1_overflow)
  );

  // LINE START
  assign lane0_rrow = {lane0_slot, rd_word};
  assign lane1_rrow = {lane1_slot, rd_word};

  rob_tag_queue #(
    .DEPTH (TAGQ_DEPTH),
    .WIDTH (65)
  ) u_tag_queue (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .open       (open),
    .push       (tag_valid),
    .push_entry ({tag_check, tag_slot, tag_mask}),
    .pop        (tag_pop),
    .empty      (tag_empty),
    .head_entry (tag_head),
    .ready      (tag_ready)
  );

  rob_chan_ctrl u_ctrl (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .cfg_phase     (cfg_phase),
    .lane_armed    ({lane1_armed, lane0_armed}),
    .lane_visible  ({lane1_visible, lane0_visible}),
    .lane_overflow ({lane1_overflow, lane0_overflow}),
    .tag_empty     (tag_empty),
    .tag_head      (tag_head),
    .open          (open),
    .open_load     (open_load),
    .tag_pop       (tag_pop),
    .rd_active     (rd_active),
    .rd_word       (rd_word),
    .rd_advance    (rd_advance),
    .line_data     (line_data),
    .line_check    (line_check),
    .line_slot     (line_slot),
    .line_mask     (line_mask),
    .sts_drop      (sts_drop),
    .sts_overflow  (sts_overflow)
  );

  assign sts_open = open;

  // OUTPUT
  wire [1:0]   chk_wen;
  wire [13:0]  chk_wslot;
  wire [127:0] chk_wword;

  rob_chan_out u_out (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .rd_active    (rd_active),
    .rd_word      (rd_word),
    .lane0_word   (lane0_rdata),
    .lane1_word   (lane1_rdata),
    .line_data    (line_data),
    .line_check   (line_check),
    .line_slot    (line_slot),
    .line_mask    (line_mask),
    .wr_valid     (wr_valid),
    .wr_beat      (wr_beat),
    .wr_slot      (wr_slot),
    .wr_data      (wr_data),
    .wr_ecc_valid (wr_ecc_valid),
    .wr_ecc_slot  (wr_ecc_slot),
    .wr_ecc       (wr_ecc),
    .chk_wen      (chk_wen),
    .chk_wslot    (chk_wslot),
    .chk_wword    (chk_wword)
  );

  // CHECK BUFFER
  rob_chk_buf #(
    .DEPTH (CHK_DEPTH)
  ) u_chk_buf (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .wr_valid    (chk_wen),
    .wr_slot     (chk_wslot),
    .wr_word     (chk_wword),
    .chk_valid   (chk_valid),
    .chk_slot    (chk_slot),
    .chk_pending (chk_pending),
    .chk_grant   (chk_grant),
    .chk_dvalid  (chk_dvalid),
    .chk_dslot   (chk_dslot),
    .chk_dword   (chk_dword),
    .lk_valid    (lk_valid),
    .lk_slot     (lk_slot),
    .lk_hit      (lk_hit),
    .lk_word     (lk_word)
  );

endmodule
