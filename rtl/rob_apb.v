// APB3 slave and the APB side of the register mailbox.
module rob_apb (
  input             apb_clk,
  input             rst_n,
  input             core_rst_n,   // core reset as seen on apb_clk
  input             apb_psel,
  input             apb_penable,
  input             apb_pwrite,
  input      [11:0] apb_paddr,
  input      [31:0] apb_pwdata,
  output reg [31:0] apb_prdata,
  output reg        apb_pready,
  output reg        apb_pslverr,
  output reg        mb_req,
  output reg        mb_write,
  output reg  [4:0] mb_addr,      // word address
  output reg [31:0] mb_wdata,
  input             mb_ack,
  input      [31:0] mb_rdata
);

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] WAIT = 2'd1;
  localparam [1:0] REQ  = 2'd2;

  localparam [31:0] ID_VALUE = 32'h524F4201;

  // ADDRESS DECODE
  wire [4:0] word = apb_paddr[6:2];
  wire       low_page = (apb_paddr[11:7] == 5'd0) && (apb_paddr[1:0] == 2'd0);
  wire       is_id = low_page && (word == 5'd0);
  wire       is_core = low_page && ((word == 5'd1) || (word >= 5'd4 && word <= 5'd25) || (word >= 5'd28));

  // An access phase whose setup fell inside the APB reset starts the
  // transfer too, since the master holds address and data until pready.
  wire start = apb_psel && (!apb_penable || !apb_pready);

  // MAILBOX ACKNOWLEDGE
  wire ack_sync;

  rob_sync #(.WIDTH(1)) u_ack_sync (
    .clk (apb_clk),
    .d   (mb_ack),
    .q   (ack_sync)
  );

  // TRANSFER CONTROL
  reg [1:0] state;

  always @(posedge apb_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      mb_req <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            if (is_core && core_rst_n) begin
              state <= WAIT;
            end else begin
              apb_pready <= 1'b1;
              apb_pslverr <= is_core;
              apb_prdata <= (is_id && !apb_pwrite) ? ID_VALUE : 32'd0;
            end
          end
        end
        WAIT: begin
          if (!core_rst_n) begin
            state <= IDLE;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= 32'd0;
          end else if (!ack_sync) begin
            state <= REQ;
            mb_req <= 1'b1;
          end
        end
        default: begin
          if (!core_rst_n) begin
            state <= IDLE;
            mb_req <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= 32'd0;
          end else if (ack_sync) begin
            state <= IDLE;
            mb_req <= 1'b0;
            apb_pready <= 1'b1;
            apb_prdata <= mb_write ? 32'd0 : mb_rdata;
          end
        end
      endcase
    end
  end

  // HOLD REGISTERS
  // Loaded only at a start in IDLE, at least one cycle before the request
  // rises. They have no reset, so an APB reset never changes them under a
  // request that the core side may still be sampling.
  always @(posedge apb_clk) begin
    if (rst_n && state == IDLE && start) begin
      mb_write <= apb_pwrite;
      mb_addr <= word;
      mb_wdata <= apb_pwdata;
    end
  end

endmodule
