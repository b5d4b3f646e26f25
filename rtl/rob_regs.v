// Core-domain registers and the core side of the register mailbox.
module rob_regs (
  input             core_clk,
  input             rst_n,
  input             mb_req,
  input             mb_write,
  input       [4:0] mb_addr,
  input      [31:0] mb_wdata,
  output reg        mb_ack,
  output reg [31:0] mb_rdata,
  output     [47:0] cfg_offset,
  input       [7:0] sts_open,
  input       [7:0] sts_drop,
  input       [7:0] sts_overflow,
  input       [1:0] ev_ce,
  input       [1:0] ev_ue,
  input       [7:0] ev_proto,
  input       [1:0] ev_log,
  input       [1:0] ev_log_ue,
  input      [11:0] ev_log_rid,
  input      [13:0] ev_log_slot,
  input       [5:0] ev_log_word,
  input      [15:0] ev_log_syn,
  input      [63:0] ev_log_addr
);

  localparam integer STATUS = 1;
  localparam integer CHAN_CFG = 4;
  localparam integer DROP_CNT = 12;
  localparam integer CE_CNT = 20;
  localparam integer UE_CNT = 22;
  localparam integer PROTO_CNT = 24;
  localparam integer ERR_LOG = 28;

  wire [31:0] word = {27'd0, mb_addr};

  // MAILBOX
  wire req_sync;

  rob_sync #(.WIDTH(1)) u_req_sync (
    .clk (core_clk),
    .d   (mb_req),
    .q   (req_sync)
  );

  // A request still high from before the core reset must not be performed,
  // so the core side acts only after it has seen the request low.
  reg armed;

  always @(posedge core_clk) begin
    if (!rst_n)
      armed <= 1'b0;
    else if (!req_sync)
      armed <= 1'b1;
  end

  wire access = req_sync && armed && !mb_ack;
  wire write = access && mb_write;

  always @(posedge core_clk) begin
    if (!rst_n)
      mb_ack <= 1'b0;
    else if (access)
      mb_ack <= 1'b1;
    else if (!req_sync)
      mb_ack <= 1'b0;
  end

  // EVENT REGISTERS
  reg  [7:0] open_q;
  reg  [7:0] drop_q;
  reg  [7:0] overflow_q;
  reg  [1:0] ce_q;
  reg  [1:0] ue_q;
  reg  [7:0] proto_q;
  reg  [1:0] log_q;
  reg  [1:0] log_ue_q;
  reg [11:0] log_rid_q;
  reg [13:0] log_slot_q;
  reg  [5:0] log_word_q;
  reg [15:0] log_syn_q;
  reg [63:0] log_addr_q;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      open_q <= 8'd0;
      drop_q <= 8'd0;
      overflow_q <= 8'd0;
      ce_q <= 2'd0;
      ue_q <= 2'd0;
      proto_q <= 8'd0;
      log_q <= 2'd0;
      log_ue_q <= 2'd0;
      log_rid_q <= 12'd0;
      log_slot_q <= 14'd0;
      log_word_q <= 6'd0;
      log_syn_q <= 16'd0;
      log_addr_q <= 64'd0;
    end else begin
      open_q <= sts_open;
      drop_q <= sts_drop;
      overflow_q <= sts_overflow;
      ce_q <= ev_ce;
      ue_q <= ev_ue;
      proto_q <= ev_proto;
      log_q <= ev_log;
      log_ue_q <= ev_log_ue;
      log_rid_q <= ev_log_rid;
      log_slot_q <= ev_log_slot;
      log_word_q <= ev_log_word;
      log_syn_q <= ev_log_syn;
      log_addr_q <= ev_log_addr;
    end
  end

  // STATUS
  reg [7:0] overflow_seen;

  always @(posedge core_clk) begin
    if (!rst_n)
      overflow_seen <= 8'd0;
    else
      overflow_seen <= overflow_seen | overflow_q;
  end

  // CHANNEL REGISTERS
  reg  [5:0] chan_cfg [0:7];
  reg [15:0] drop_count [0:7];

  genvar c;
  generate
    for (c = 0; c < 8; c = c + 1) begin : g_chan
      wire        write_cfg = write && (word == CHAN_CFG + c);
      wire        write_drop = write && (word == DROP_CNT + c);
      wire [15:0] drop_base = write_drop ? mb_wdata[15:0] : drop_count[c];
      wire [16:0] drop_sum = {1'b0, drop_base} + {16'd0, drop_q[c]};

      always @(posedge core_clk) begin
        if (!rst_n)
          chan_cfg[c] <= 6'd0;
        else if (write_cfg)
          chan_cfg[c] <= {mb_wdata[6:4], mb_wdata[2:0]};
      end

      always @(posedge core_clk) begin
        if (!rst_n)
          drop_count[c] <= 16'd0;
        else if (drop_sum[16])
          drop_count[c] <= 16'hFFFF;
        else
          drop_count[c] <= drop_sum[15:0];
      end

      assign cfg_offset[6*c+5:6*c] = chan_cfg[c];
    end
  endgenerate

  // HALF REGISTERS
  reg [31:0] ce_count [0:1];
  reg [31:0] ue_count [0:1];
  reg [15:0] proto_count [0:1];
  reg        log_valid [0:1];
  reg        log_ue [0:1];
  reg  [5:0] log_rid [0:1];
  reg  [6:0] log_slot [0:1];
  reg  [2:0] log_word [0:1];
  reg  [7:0] log_syn [0:1];
  reg [31:0] log_addr [0:1];

  genvar h;
  generate
    for (h = 0; h < 2; h = h + 1) begin : g_half
      wire        write_ce = write && (word == CE_CNT + h);
      wire        write_ue = write && (word == UE_CNT + h);
      wire        write_proto = write && (word == PROTO_CNT + h);
      wire        clear_log = write && (word == ERR_LOG + 2 * h) && mb_wdata[31];
      wire [31:0] ce_base = write_ce ? mb_wdata : ce_count[h];
      wire [31:0] ue_base = write_ue ? mb_wdata : ue_count[h];
      wire [15:0] proto_base = write_proto ? mb_wdata[15:0] : proto_count[h];
      wire [32:0] ce_sum = {1'b0, ce_base} + {32'd0, ce_q[h]};
      wire [32:0] ue_sum = {1'b0, ue_base} + {32'd0, ue_q[h]};
      wire [16:0] proto_sum = {1'b0, proto_base} + {13'd0, proto_q[4*h+3:4*h]};

      // COUNTERS
      always @(posedge core_clk) begin
        if (!rst_n) begin
          ce_count[h] <= 32'd0;
          ue_count[h] <= 32'd0;
          proto_count[h] <= 16'd0;
        end else begin
          ce_count[h] <= ce_sum[32] ? 32'hFFFFFFFF : ce_sum[31:0];
          ue_count[h] <= ue_sum[32] ? 32'hFFFFFFFF : ue_sum[31:0];
          proto_count[h] <= proto_sum[16] ? 16'hFFFF : proto_sum[15:0];
        end
      end

      // ERROR LOG
      always @(posedge core_clk) begin
        if (!rst_n) begin
          log_valid[h] <= 1'b0;
          log_ue[h] <= 1'b0;
          log_rid[h] <= 6'd0;
          log_slot[h] <= 7'd0;
          log_word[h] <= 3'd0;
          log_syn[h] <= 8'd0;
          log_addr[h] <= 32'd0;
        end else if (clear_log) begin
          log_valid[h] <= 1'b0;
        end else if (!log_valid[h] && log_q[h]) begin
          log_valid[h] <= 1'b1;
          log_ue[h] <= log_ue_q[h];
          log_rid[h] <= log_rid_q[6*h+5:6*h];
          log_slot[h] <= log_slot_q[7*h+6:7*h];
          log_word[h] <= log_word_q[3*h+2:3*h];
          log_syn[h] <= log_syn_q[8*h+7:8*h];
          log_addr[h] <= log_addr_q[32*h+31:32*h];
        end
      end
    end
  endgenerate

  // READ DATA
  reg [31:0] read_value;
  integer i;

  always @* begin
    read_value = 32'd0;
    if (word == STATUS)
      read_value = {16'd0, overflow_seen, open_q};
    for (i = 0; i < 8; i = i + 1) begin
      if (word == CHAN_CFG + i)
        read_value = {25'd0, chan_cfg[i][5:3], 1'b0, chan_cfg[i][2:0]};
      if (word == DROP_CNT + i)
        read_value = {16'd0, drop_count[i]};
    end
    for (i = 0; i < 2; i = i + 1) begin
      if (word == CE_CNT + i)
        read_value = ce_count[i];
      if (word == UE_CNT + i)
        read_value = ue_count[i];
      if (word == PROTO_CNT + i)
        read_value = {16'd0, proto_count[i]};
      if (word == ERR_LOG + 2 * i)
        read_value = {log_valid[i], log_ue[i], log_rid[i], 1'b0, log_slot[i], 1'b0, log_word[i], 4'd0, log_syn[i]};
      if (word == ERR_LOG + 2 * i + 1)
        read_value = log_addr[i];
    end
  end

  always @(posedge core_clk) begin
    if (!rst_n)
      mb_rdata <= 32'd0;
    else if (access && !mb_write)
      mb_rdata <= read_value;
  end

endmodule
