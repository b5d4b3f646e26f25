// Lane capture in the read clock domain.
module rob_lane_rx #(
  parameter EB_DEPTH     = 24,
  parameter QUIET_CYCLES = 64
) (
  input                   clk,
  input                   rst_n,
  input  [63:0]           lane_rdata,
  input                   lane_rvalid,
  input  [2:0]            cfg_offset,
  output                  buf_wen,
  output [4:0]            buf_wrow,
  output [63:0]           buf_wdata,
  output [EB_DEPTH/4-1:0] wptr,
  output                  done
);

  localparam integer SLOTS = EB_DEPTH / 4;
  localparam QUIET_W = bit_width(QUIET_CYCLES);

  localparam integer LAST_SLOT_VALUE  = SLOTS - 1;
  localparam integer LAST_QUIET_VALUE = QUIET_CYCLES - 1;

  localparam [2:0]         LAST_SLOT  = LAST_SLOT_VALUE[2:0];
  localparam [QUIET_W-1:0] LAST_QUIET = LAST_QUIET_VALUE[QUIET_W-1:0];

  function integer bit_width(input integer value);
    integer remain;
    begin
      bit_width = 1;
      for (remain = value - 1; remain > 1; remain = remain / 2) begin
        bit_width = bit_width + 1;
      end
    end
  endfunction

  // PIN REGISTERS
  reg [63:0] raw_q;
  reg        mark_q;

  always @(posedge clk) begin
    raw_q <= lane_rdata;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      mark_q <= 1'b0;
    end else begin
      mark_q <= lane_rvalid;
    end
  end

  // QUIET TIME AND OPEN
  reg [QUIET_W-1:0] quiet_count_q;
  reg               open_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      quiet_count_q <= {QUIET_W{1'b0}};
      open_q      <= 1'b0;
    end else if (!open_q) begin
      if (mark_q) begin
        quiet_count_q <= {QUIET_W{1'b0}};
      end else if (quiet_count_q == LAST_QUIET) begin
        open_q <= 1'b1;
      end else begin
        quiet_count_q <= quiet_count_q + 1'b1;
      end
    end
  end

  assign done = open_q;

  // BURST SORTING
  reg        in_pair_q;     // next marked cycle is the second group of a pair
  reg        pair_high_q;   // current pair carries groups 2 and 3
  reg [2:0]  pair_slot_q;
  reg [2:0]  alloc_slot_q;
  reg [3:0]  first_hist_q;  // first-half pair starts, newest in bit 0
  reg [11:0] slot_hist_q;

  wire       take        = mark_q & open_q;
  wire       pair_start  = take & ~in_pair_q;
  wire       second_half = first_hist_q[3];
  wire       new_burst   = pair_start & ~second_half;
  wire [2:0] start_slot  = second_half ? slot_hist_q[11:9] : alloc_slot_q;
  wire [2:0] take_slot   = pair_start ? start_slot : pair_slot_q;
  wire [1:0] take_word   = pair_start ? {second_half, 1'b0} : {pair_high_q, 1'b1};

  always @(posedge clk) begin
    if (!rst_n) begin
      in_pair_q    <= 1'b0;
      alloc_slot_q <= 3'd0;
      first_hist_q <= 4'd0;
    end else begin
      first_hist_q <= {first_hist_q[2:0], new_burst};
      if (take) begin
        in_pair_q <= ~in_pair_q;
      end
      if (new_burst) begin
        alloc_slot_q <= (alloc_slot_q == LAST_SLOT) ? 3'd0 : alloc_slot_q + 3'd1;
      end
    end
  end

  always @(posedge clk) begin
    slot_hist_q <= {slot_hist_q[8:0], alloc_slot_q};
    if (pair_start) begin
      pair_slot_q <= start_slot;
      pair_high_q <= second_half;
    end
  end

  // BUFFER WRITE
  reg        wen_q;
  reg        wlast_q;
  reg [4:0]  wrow_q;
  reg [63:0] prev_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      wen_q   <= 1'b0;
      wlast_q <= 1'b0;
    end else begin
      wen_q   <= take;
      wlast_q <= take & in_pair_q & pair_high_q;
    end
  end

  always @(posedge clk) begin
    wrow_q <= {take_slot, take_word};
    prev_q <= raw_q;
  end

  // Offset is static while bursts arrive, so two plain flops are enough.
  wire [2:0] offset;

  rob_sync #(
    .WIDTH (3)
  ) u_offset_sync (
    .clk (clk),
    .d   (cfg_offset),
    .q   (offset)
  );

  // BEAT ALIGNMENT
  wire [119:0] word_pair = {raw_q[55:0], prev_q};

  assign buf_wen   = wen_q;
  assign buf_wrow  = wrow_q;
  assign buf_wdata = word_pair[{1'b0, offset, 3'b000} +: 64];

  // WRITE POINTER
  reg [SLOTS-1:0] wptr_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      wptr_q <= {SLOTS{1'b0}};
    end else if (wlast_q) begin
      wptr_q <= {wptr_q[SLOTS-2:0], ~wptr_q[SLOTS-1]};
    end
  end

  assign wptr = wptr_q;

endmodule
