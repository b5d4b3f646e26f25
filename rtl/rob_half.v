// One half of the reorder buffer: tag and write band, check drain, slot queue, release and SRAMs.
module rob_half (
  input          core_clk,
  input          rst_n,
  input          alloc_valid,
  input  [5:0]   alloc_rid,
  input  [31:0]  alloc_addr,
  output         alloc_ready,
  output [6:0]   alloc_slot,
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
  input  [3:0]   wr_valid,
  input  [7:0]   wr_beat,
  input  [27:0]  wr_slot,
  input  [511:0] wr_data,
  input  [3:0]   wr_ecc_valid,
  input  [27:0]  wr_ecc_slot,
  input  [255:0] wr_ecc,
  input  [7:0]   chk_valid,
  input  [55:0]  chk_slot,
  input  [3:0]   chk_pending,
  output [3:0]   chk_grant,
  input  [3:0]   chk_dvalid,
  input  [27:0]  chk_dslot,
  input  [255:0] chk_dword,
  output         lk_valid,
  output [6:0]   lk_slot,
  input  [3:0]   lk_hit,
  input  [255:0] lk_word,
  output         rvalid,
  input          rready,
  output [511:0] rdata,
  output [5:0]   rid,
  output [1:0]   rresp,
  output         rlast,
  output         ev_ce,
  output         ev_ue,
  output [3:0]   ev_proto,
  output         ev_log,
  output         ev_log_ue,
  output [5:0]   ev_log_rid,
  output [6:0]   ev_log_slot,
  output [2:0]   ev_log_word,
  output [7:0]   ev_log_syn,
  output [31:0]  ev_log_addr
);

  // TAG PIPE
  wire [3:0] drain_ch;

  rob_tag_pipe u_tag_pipe (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .stag_valid  (stag_valid),
    .stag_check  (stag_check),
    .stag_slot   (stag_slot),
    .stag_mask   (stag_mask),
    .stag_dready (stag_dready),
    .stag_cready (stag_cready),
    .tag_valid   (tag_valid),
    .tag_check   (tag_check),
    .tag_slot    (tag_slot),
    .tag_mask    (tag_mask),
    .tag_ready   (tag_ready),
    .drain_ch    (drain_ch)
  );

  // WRITE BAND
  wire [7:0]   data_wr_en;
  wire [55:0]  data_wr_addr;
  wire [511:0] data_wr_data;
  wire         rchk_wr_en;
  wire [6:0]   rchk_wr_addr;
  wire [63:0]  rchk_wr_data;
  wire         dp_set_valid;
  wire [6:0]   dp_set_slot;

  rob_wr_band u_wr_band (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .wr_valid     (wr_valid),
    .wr_beat      (wr_beat),
    .wr_slot      (wr_slot),
    .wr_data      (wr_data),
    .wr_ecc_valid (wr_ecc_valid),
    .wr_ecc_slot  (wr_ecc_slot),
    .wr_ecc       (wr_ecc),
    .data_wr_en   (data_wr_en),
    .data_wr_addr (data_wr_addr),
    .data_wr_data (data_wr_data),
    .rchk_wr_en   (rchk_wr_en),
    .rchk_wr_addr (rchk_wr_addr),
    .rchk_wr_data (rchk_wr_data),
    .dp_set_valid (dp_set_valid),
    .dp_set_slot  (dp_set_slot)
  );

  // CHECK DRAIN AND LOOKUP
  wire [127:0] slot_valid;
  wire [127:0] slot_cp;
  wire [127:0] cp_set;
  wire [3:0]   drop_count;
  wire         x_wr_en;
  wire [6:0]   x_wr_addr;
  wire [63:0]  x_wr_data;
  wire         lk_found;
  wire [63:0]  lk_found_word;

  rob_stage u_stage (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .chk_valid     (chk_valid),
    .chk_slot      (chk_slot),
    .slot_valid    (slot_valid),
    .slot_cp       (slot_cp),
    .cp_set        (cp_set),
    .drop_count    (drop_count),
    .chk_pending   (chk_pending),
    .chk_grant     (chk_grant),
    .chk_dvalid    (chk_dvalid),
    .chk_dslot     (chk_dslot),
    .chk_dword     (chk_dword),
    .drain_ch      (drain_ch),
    .x_wr_en       (x_wr_en),
    .x_wr_addr     (x_wr_addr),
    .x_wr_data     (x_wr_data),
    .lk_hit        (lk_hit),
    .lk_word       (lk_word),
    .lk_found      (lk_found),
    .lk_found_word (lk_found_word)
  );

  // SLOT QUEUE
  wire        q_wr_en;
  wire [6:0]  q_wr_addr;
  wire [63:0] q_wr_data;
  wire        ev_proto_data;
  wire        adv;
  wire        pick_valid;
  wire [6:0]  pick_slot;
  wire        done_valid;
  wire [6:0]  done_slot;

  rob_slot_queue u_slot_queue (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .alloc_valid   (alloc_valid),
    .alloc_rid     (alloc_rid),
    .alloc_addr    (alloc_addr),
    .alloc_ready   (alloc_ready),
    .alloc_slot    (alloc_slot),
    .q_wr_en       (q_wr_en),
    .q_wr_addr     (q_wr_addr),
    .q_wr_data     (q_wr_data),
    .dp_set_valid  (dp_set_valid),
    .dp_set_slot   (dp_set_slot),
    .cp_set        (cp_set),
    .drain_valid   (x_wr_en),
    .drain_slot    (x_wr_addr),
    .slot_valid    (slot_valid),
    .slot_cp       (slot_cp),
    .ev_proto_data (ev_proto_data),
    .adv           (adv),
    .pick_valid    (pick_valid),
    .pick_slot     (pick_slot),
    .done_valid    (done_valid),
    .done_slot     (done_slot)
  );

  assign ev_proto = drop_count + {3'd0, ev_proto_data};

  // RELEASE
  wire         rd_en;
  wire [6:0]   rd_addr;
  wire [511:0] data_rd;
  wire [63:0]  rchk_rd;
  wire [63:0]  xchk_rd;
  wire [63:0]  queue_rd;

  rob_release u_release (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .pick_valid  (pick_valid),
    .pick_slot   (pick_slot),
    .adv         (adv),
    .done_valid  (done_valid),
    .done_slot   (done_slot),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr),
    .data_rd     (data_rd),
    .rchk_rd     (rchk_rd),
    .xchk_rd     (xchk_rd),
    .queue_rd    (queue_rd),
    .lk_valid    (lk_valid),
    .lk_slot     (lk_slot),
    .lk_hit      (lk_found),
    .lk_word     (lk_found_word),
    .rvalid      (rvalid),
    .rready      (rready),
    .rdata       (rdata),
    .rid         (rid),
    .rresp       (rresp),
    .rlast       (rlast),
    .ev_ce       (ev_ce),
    .ev_ue       (ev_ue),
    .ev_log      (ev_log),
    .ev_log_ue   (ev_log_ue),
    .ev_log_rid  (ev_log_rid),
    .ev_log_slot (ev_log_slot),
    .ev_log_word (ev_log_word),
    .ev_log_syn  (ev_log_syn),
    .ev_log_addr (ev_log_addr)
  );

  // DATA MACROS
  // Data macro w holds word w of every line and returns it in data_rd[64w+63:64w].
  rob_sram_128x64 u_data_0 (
    .clk     (core_clk),
    .wr_en   (data_wr_en[0]),
    .wr_addr (data_wr_addr[6:0]),
    .wr_data (data_wr_data[63:0]),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (data_rd[63:0])
  );

  rob_sram_128x64 u_data_1 (
    .clk     (core_clk),
    .wr_en   (data_wr_en[1]),
    .wr_addr (data_wr_addr[13:7]),
    .wr_data (data_wr_data[127:64]),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (data_rd[127:64])
  );

  rob_sram_128x64 u_data_2 (
    .clk     (core_clk),
    .wr_en   (data_wr_en[2]),
    .wr_addr (data_wr_addr[20:14]),
    .wr_data (data_wr_data[191:128]),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (data_rd[191:128])
  );

  rob_sram_128x64 u_data_3 (
    .clk     (core_clk),
    .wr_en   (data_wr_en[3]),
    .wr_addr (data_wr_addr[27:21]),
    .wr_data (data_wr_data[255:192]),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (data_rd[255:192])
  );

  rob_sram_128x64 u_data_4 (
    .clk     (core_clk),
    .wr_en   (data_wr_en[4]),
    .wr_addr (data_wr_addr[34:28]),
    .wr_data (data_wr_data[319:256]),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (data_rd[319:256])
  );

  rob_sram_128x64 u_data_5 (
    .clk     (core_clk),
    .wr_en   (data_wr_en[5]),
    .wr_addr (data_wr_addr[41:35]),
    .wr_data (data_wr_data[383:320]),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (data_rd[383:320])
  );

  rob_sram_128x64 u_data_6 (
    .clk     (core_clk),
    .wr_en   (data_wr_en[6]),
    .wr_addr (data_wr_addr[48:42]),
    .wr_data (data_wr_data[447:384]),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (data_rd[447:384])
  );

  rob_sram_128x64 u_data_7 (
    .clk     (core_clk),
    .wr_en   (data_wr_en[7]),
    .wr_addr (data_wr_addr[55:49]),
    .wr_data (data_wr_data[511:448]),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (data_rd[511:448])
  );

  // CHECK AND QUEUE MACROS
  rob_sram_128x64 u_rchk (
    .clk     (core_clk),
    .wr_en   (rchk_wr_en),
    .wr_addr (rchk_wr_addr),
    .wr_data (rchk_wr_data),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rchk_rd)
  );

  rob_sram_128x64 u_xchk (
    .clk     (core_clk),
    .wr_en   (x_wr_en),
    .wr_addr (x_wr_addr),
    .wr_data (x_wr_data),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (xchk_rd)
  );

  rob_sram_128x64 u_queue (
    .clk     (core_clk),
    .wr_en   (q_wr_en),
    .wr_addr (q_wr_addr),
    .wr_data (q_wr_data),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (queue_rd)
  );

endmodule
