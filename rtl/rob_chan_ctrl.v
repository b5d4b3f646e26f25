// Channel control: open sequence, line start and tag pop.
module rob_chan_ctrl (
  input         clk,
  input         rst_n,
  input         cfg_phase,
  input  [1:0]  lane_armed,
  input  [1:0]  lane_visible,
  input  [1:0]  lane_overflow,
  input         tag_empty,
  input  [64:0] tag_head,
  output        open,
  output        open_load,
  output        tag_pop,
  output        rd_active,
  output [1:0]  rd_word,
  output        rd_advance,
  output        line_data,
  output        line_check,
  output [55:0] line_slot,
  output [7:0]  line_mask,
  output        sts_drop,
  output        sts_overflow
);

  // OPEN SEQUENCE
  reg open_q;

  assign open_load = (&lane_armed) & ~open_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
    end else if (open_load) begin
      open_q <= 1'b1;
    end
  end

  assign open = open_q;

  // LINE START AND READ SEQUENCE
  reg [1:0] word_q;

  wire busy  = word_q != 2'd0;
  wire start = cfg_phase & open_q & (&lane_visible) & ~busy;

  always @(posedge clk) begin
    if (!rst_n) begin
      word_q <= 2'd0;
    end else if (start | busy) begin
      word_q <= word_q + 2'd1;
    end
  end

  assign rd_active  = start | busy;
  assign rd_word    = word_q;
  assign rd_advance = word_q == 2'd3;

  // TAG POP
  reg        line_data_q;
  reg        line_check_q;
  reg [55:0] line_slot_q;
  reg [7:0]  line_mask_q;
  reg        drop_q;

  assign tag_pop = start & ~tag_empty;

  always @(posedge clk) begin
    if (!rst_n) begin
      line_data_q  <= 1'b0;
      line_check_q <= 1'b0;
      drop_q       <= 1'b0;
    end else begin
      drop_q <= start & tag_empty;
      if (start) begin
        line_data_q  <= ~tag_empty & ~tag_head[64];
        line_check_q <= ~tag_empty & tag_head[64];
      end
    end
  end

  always @(posedge clk) begin
    if (start) begin
      line_slot_q <= tag_head[63:8];
      line_mask_q <= tag_head[7:0];
    end
  end

  assign line_data  = line_data_q;
  assign line_check = line_check_q;
  assign line_slot  = line_slot_q;
  assign line_mask  = line_mask_q;
  assign sts_drop   = drop_q;

  // OVERFLOW STATUS
  reg overflow_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      overflow_q <= 1'b0;
    end else begin
      overflow_q <= |lane_overflow;
    end
  end

  assign sts_overflow = overflow_q;

  // ASSERTIONS
  always @(posedge clk) begin
    if (rst_n & start) begin
      assert (!busy);
    end
    if (rst_n & busy) begin
      assert (rd_active & open_q);
    end
  end

endmodule
