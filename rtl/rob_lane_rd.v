// Core side of one lane: pointer and done synchronizers and the read pointer.
module rob_lane_rd #(
  parameter EB_DEPTH = 24
) (
  input                   clk,
  input                   rst_n,
  input  [EB_DEPTH/4-1:0] rx_wptr,
  input                   rx_done,
  input                   open,
  input                   open_load,
  input                   advance,
  output                  visible,
  output                  armed,
  output [2:0]            rd_slot,
  output                  overflow
);

  localparam integer SLOTS = EB_DEPTH / 4;

  localparam integer LAST_SLOT_VALUE = SLOTS - 1;
  localparam integer STATES_VALUE    = 2 * SLOTS;

  localparam [2:0] LAST_SLOT = LAST_SLOT_VALUE[2:0];
  localparam [2:0] SLOT_MAX  = SLOTS[2:0];
  localparam [3:0] STATES    = STATES_VALUE[3:0];

  // Johnson code to step count: ones fill from bit 0, then clear from bit 0
  function [2:0] ones_of(input [SLOTS-1:0] code);
    integer index;
    begin
      ones_of = 3'd0;
      for (index = 0; index < SLOTS; index = index + 1) begin
        ones_of = ones_of + {2'd0, code[index]};
      end
    end
  endfunction

  function [3:0] count_of(input [SLOTS-1:0] code);
    begin
      count_of = code[SLOTS-1] ? STATES - {1'b0, ones_of(code)} : {1'b0, ones_of(code)};
    end
  endfunction

  function [2:0] slot_of(input [SLOTS-1:0] code);
    begin
      slot_of = code[SLOTS-1] ? SLOT_MAX - ones_of(code) : ones_of(code);
    end
  endfunction

  // SYNCHRONIZERS
  wire [SLOTS-1:0] wptr_sync;
  wire             done_sync;

  rob_sync #(
    .WIDTH (SLOTS)
  ) u_wptr_sync (
    .clk (clk),
    .d   (rx_wptr),
    .q   (wptr_sync)
  );

  rob_sync u_done_sync (
    .clk (clk),
    .d   (rx_done),
    .q   (done_sync)
  );

  // ARMED HANDSHAKE
  reg seen_low_q;
  reg armed_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      seen_low_q <= 1'b0;
      armed_q    <= 1'b0;
    end else begin
      if (!done_sync) begin
        seen_low_q <= 1'b1;
      end
      if (seen_low_q & done_sync) begin
        armed_q <= 1'b1;
      end
    end
  end

  assign armed = armed_q;

  // READ POINTER
  reg [SLOTS-1:0] rptr_q;
  reg [2:0]       rd_slot_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      rptr_q    <= {SLOTS{1'b0}};
      rd_slot_q <= 3'd0;
    end else if (open_load) begin
      rptr_q    <= wptr_sync;
      rd_slot_q <= slot_of(wptr_sync);
    end else if (advance) begin
      rptr_q    <= {rptr_q[SLOTS-2:0], ~rptr_q[SLOTS-1]};
      rd_slot_q <= (rd_slot_q == LAST_SLOT) ? 3'd0 : rd_slot_q + 3'd1;
    end
  end

  assign visible = wptr_sync != rptr_q;
  assign rd_slot = rd_slot_q;

  // OVERFLOW CHECK
  wire [3:0] write_count = count_of(wptr_sync);
  wire [3:0] read_count  = count_of(rptr_q);
  wire [3:0] occupancy   = (write_count >= read_count) ? write_count - read_count
                                                       : write_count + STATES - read_count;
  reg        overflow_q;
  reg        overflow_pulse_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      overflow_q       <= 1'b0;
      overflow_pulse_q <= 1'b0;
    end else begin
      overflow_q       <= open & (occupancy > {1'b0, SLOT_MAX});
      overflow_pulse_q <= open & (occupancy > {1'b0, SLOT_MAX}) & ~overflow_q;
    end
  end

  assign overflow = overflow_pulse_q;

endmodule
