module lane_pair (
  input        clk,
  input        rst_n,
  input [63:0] lane_rdata,
  input        lane_rvalid,
  input [2:0]  cfg_offset
);

  wire [1:0]  wen;
  wire [4:0]  wrow [2];
  wire [63:0] wdata [2];
  wire [5:0]  wptr [2];
  wire [1:0]  done;

  rob_lane_rx u_ref (
    .clk         (clk),
    .rst_n       (rst_n),
    .lane_rdata  (lane_rdata),
    .lane_rvalid (lane_rvalid),
    .cfg_offset  (cfg_offset),
    .buf_wen     (wen[0]),
    .buf_wrow    (wrow[0]),
    .buf_wdata   (wdata[0]),
    .wptr        (wptr[0]),
    .done        (done[0])
  );

  rob_lane_rx_mutant u_mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .lane_rdata  (lane_rdata),
    .lane_rvalid (lane_rvalid),
    .cfg_offset  (cfg_offset),
    .buf_wen     (wen[1]),
    .buf_wrow    (wrow[1]),
    .buf_wdata   (wdata[1]),
    .wptr        (wptr[1]),
    .done        (done[1])
  );

  reg started = 1'b0;
  reg odd_q = 1'b0;                 // odd number of marks so far in the current run

  always @(posedge clk) begin
    started <= 1'b1;
    odd_q <= lane_rvalid ? ~odd_q : 1'b0;
  end

  // PHY
  always @* begin
    if (!started)
      assume (!rst_n);
`ifndef BREAK_RULE
    if (odd_q)
      assume (lane_rvalid);
`endif
  end

  // PROPERTIES
  always @* begin
    if (started) begin
      // the lane buffer takes the row only with its write enable
      assert (wen[0] == wen[1] && wdata[0] == wdata[1]);
      if (wen[0])
        assert (wrow[0] == wrow[1]);
      assert (wptr[0] == wptr[1] && done[0] == done[1]);
      assert (u_ref.raw_q == u_mutant.raw_q && u_ref.prev_q == u_mutant.prev_q);
      assert (u_ref.mark_q == u_mutant.mark_q && u_ref.open_q == u_mutant.open_q);
      assert (u_ref.quiet_count_q == u_mutant.quiet_count_q);
      assert (u_ref.in_pair_q == u_mutant.in_pair_q && u_ref.pair_slot_q == u_mutant.pair_slot_q);
      assert (u_ref.alloc_slot_q == u_mutant.alloc_slot_q && u_ref.first_hist_q == u_mutant.first_hist_q);
      assert (u_ref.slot_hist_q == u_mutant.slot_hist_q);
      assert (u_ref.wen_q == u_mutant.wen_q && u_ref.wlast_q == u_mutant.wlast_q);
      assert (u_ref.wptr_q == u_mutant.wptr_q);
      assert (u_ref.u_offset_sync.sync_q1 == u_mutant.u_offset_sync.sync_q1);
      assert (u_ref.u_offset_sync.sync_q2 == u_mutant.u_offset_sync.sync_q2);

`ifndef BREAK_RULE
      // the second group of a pair always follows its first, so pair_high_q is read only
      // in the cycle after it was loaded
      if (u_ref.in_pair_q)
        assert (u_ref.pair_high_q == u_mutant.pair_high_q);
      if (u_ref.open_q)
        assert (u_ref.in_pair_q == (u_ref.mark_q && !odd_q));
      else
        assert (!u_ref.in_pair_q);
      if (!u_ref.open_q && u_ref.quiet_count_q >= 2)
        assert (odd_q == u_ref.mark_q);
`endif
    end
  end

endmodule
