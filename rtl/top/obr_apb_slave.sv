// APB slave in clk_apb, which hands each access to clk_core over a four-phase handshake.
module obr_apb_slave (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:2] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // CROSSING
  output logic        request,
  output logic        request_write,
  output logic [11:2] request_addr,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    WAIT_RELEASE
  } state_e;

  state_e state_q;
  logic   acknowledge_sync;
  logic [1:0] settle_q;
  logic   settled;

  obr_sync u_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(acknowledge),
    .sync_out(acknowledge_sync)
  );

  // The acknowledge synchronizer shows the true level from the second edge
  // after a reset. Until then an acknowledge that clk_core holds from before
  // the reset, also while clk_core is itself in reset, would read as low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_q <= '0;
    end else begin
      settle_q <= {settle_q[0], 1'b1};
    end
  end

  assign settled = settle_q[1];

  // A new access waits for the acknowledge of the previous one to fall.
  // A reset keeps the access fields for the edge on which it drops the request, since clk_core
  // may still start that access while its synchronizer shows the request; they are cleared from
  // the next edge of the reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      request <= 1'b0;
      if (!request) begin
        request_write <= 1'b0;
        request_addr <= '0;
        request_wdata <= '0;
      end
      prdata <= '0;
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      pready <= 1'b0;
      case (state_q)
        IDLE: begin
          if (psel && penable && settled && !acknowledge_sync) begin
            request <= 1'b1;
            request_write <= pwrite;
            request_addr <= paddr;
            request_wdata <= pwdata;
            state_q <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (acknowledge_sync) begin
            request <= 1'b0;
            prdata <= response_rdata;
            pslverr <= response_error;
            pready <= 1'b1;
            state_q <= WAIT_RELEASE;
          end
        end
        default: begin
          if (!acknowledge_sync) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
