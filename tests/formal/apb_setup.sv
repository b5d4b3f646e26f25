module apb_setup (
  input        apb_clk,
  input        rst_n,
  input        core_rst_n,
  input        apb_psel,
  input        apb_penable,
  input        apb_pwrite,
  input [11:0] apb_paddr,
  input [31:0] apb_pwdata,
  input        mb_ack,
  input [31:0] mb_rdata
);

  wire [31:0] prdata [2];
  wire [1:0]  pready;
  wire [1:0]  pslverr;
  wire [1:0]  mb_req;
  wire [1:0]  mb_write;
  wire [4:0]  mb_addr [2];
  wire [31:0] mb_wdata [2];

  rob_apb u_ref (
    .apb_clk     (apb_clk),
    .rst_n       (rst_n),
    .core_rst_n  (core_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (prdata[0]),
    .apb_pready  (pready[0]),
    .apb_pslverr (pslverr[0]),
    .mb_req      (mb_req[0]),
    .mb_write    (mb_write[0]),
    .mb_addr     (mb_addr[0]),
    .mb_wdata    (mb_wdata[0]),
    .mb_ack      (mb_ack),
    .mb_rdata    (mb_rdata)
  );

  rob_apb_mutant u_mutant (
    .apb_clk     (apb_clk),
    .rst_n       (rst_n),
    .core_rst_n  (core_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (prdata[1]),
    .apb_pready  (pready[1]),
    .apb_pslverr (pslverr[1]),
    .mb_req      (mb_req[1]),
    .mb_write    (mb_write[1]),
    .mb_addr     (mb_addr[1]),
    .mb_wdata    (mb_wdata[1]),
    .mb_ack      (mb_ack),
    .mb_rdata    (mb_rdata)
  );

  reg started = 1'b0;

  always @(posedge apb_clk)
    started <= 1'b1;

  // APB3 MASTER
  // The master keeps to the protocol across every edge at which the slave is out of reset; an
  // APB reset lets it drop or restart a transfer.
  reg past_rst_n = 1'b0;
  reg past_setup = 1'b0;
  reg past_wait  = 1'b0;
  reg past_done  = 1'b0;

  always @(posedge apb_clk) begin
    past_rst_n <= rst_n;
    past_setup <= apb_psel && !apb_penable;
    past_wait  <= apb_psel && apb_penable && !pready[0];
    past_done  <= apb_psel && apb_penable && pready[0];
  end

  always @* begin
    if (!started)
      assume (!rst_n && !apb_psel);
    if (!apb_psel)
      assume (!apb_penable);
`ifndef BREAK_RULE
    if (started && past_rst_n && (past_setup || past_wait))
      assume (apb_psel && apb_penable);
`endif
    if (started && past_rst_n && past_done)
      assume (!apb_penable);
  end

  // PROPERTIES
  always @* begin
    if (started) begin
      assert (u_ref.state == u_mutant.state);
      assert (prdata[0] == prdata[1] && pready[0] == pready[1] && pslverr[0] == pslverr[1]);
      assert (mb_req[0] == mb_req[1] && mb_write[0] == mb_write[1]);
      assert (mb_addr[0] == mb_addr[1] && mb_wdata[0] == mb_wdata[1]);
      assert (u_ref.u_ack_sync.sync_q1 == u_mutant.u_ack_sync.sync_q1);
      assert (u_ref.u_ack_sync.sync_q2 == u_mutant.u_ack_sync.sync_q2);
`ifndef BREAK_RULE
      // pready rises only in an access phase, so start never sees a setup phase with it
      assert (!pready[0] || (apb_psel && apb_penable));
      assert (u_ref.state == 2'd0 || (apb_psel && apb_penable));
`endif
    end
  end

endmodule
