// Core side of the APB crossing: top registers and the configuration bus to the partitions.
module obr_apb_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // CROSSING
  input  logic        request,
  input  logic        request_write,
  input  logic [11:2] request_addr,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic [31:0] response_rdata,
  output logic        response_error,

  // CONFIGURATION BUS
  output logic [7:0]  cfg_req,
  output logic        cfg_we,
  output logic [7:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        west_cfg_ack,
  input  logic        west_cfg_error,
  input  logic [31:0] west_cfg_rdata,
  input  logic        east_cfg_ack,
  input  logic        east_cfg_error,
  input  logic [31:0] east_cfg_rdata,

  // POWER AND VENUE CONTROL
  output logic [7:0]  venue_enable,
  output logic        power_write,
  output logic        power_request_in,
  output logic        lost_clear,
  input  logic        power_request,
  input  logic [2:0]  power_state,
  input  logic        power_good,
  input  logic        isolation,
  input  logic        group_clk_en,
  input  logic        group_hold,
  input  logic        power_lost,
  input  logic [7:0]  venue_live,

  // COUNTER EVENTS
  input  logic [3:0]  feed_drop,
  input  logic        own_reject
);

  localparam logic [31:0] TOP_ID = 32'h0B70_0001;

  // REQUEST SYNCHRONIZER
  logic request_sync;

  obr_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(request),
    .sync_out(request_sync)
  );

  // COUNTERS
  logic [3:0]  feed_drop_q;
  logic        own_reject_q;
  logic [31:0] feed_drops_q;
  logic [31:0] own_rejects_q;
  logic [32:0] feed_drops_sum;
  logic [32:0] own_rejects_sum;
  logic [2:0]  drop_increment;

  assign drop_increment = {2'b0, feed_drop_q[0]} + {2'b0, feed_drop_q[1]}
                        + {2'b0, feed_drop_q[2]} + {2'b0, feed_drop_q[3]};
  assign feed_drops_sum = {1'b0, feed_drops_q} + {30'b0, drop_increment};
  assign own_rejects_sum = {1'b0, own_rejects_q} + {32'b0, own_reject_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_drop_q <= '0;
      own_reject_q <= 1'b0;
      feed_drops_q <= '0;
      own_rejects_q <= '0;
    end else begin
      feed_drop_q <= feed_drop;
      own_reject_q <= own_reject;
      feed_drops_q <= feed_drops_sum[32] ? '1 : feed_drops_sum[31:0];
      own_rejects_q <= own_rejects_sum[32] ? '1 : own_rejects_sum[31:0];
    end
  end

  // STATUS
  logic [7:0]  venue_live_q;
  logic        west_ack_q;
  logic        west_error_q;
  logic [31:0] west_rdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      venue_live_q <= '0;
      west_ack_q <= 1'b0;
      west_error_q <= 1'b0;
      west_rdata_q <= '0;
    end else begin
      venue_live_q <= venue_live;
      west_ack_q <= west_cfg_ack;
      west_error_q <= west_cfg_error;
      west_rdata_q <= west_cfg_rdata;
    end
  end

  // TOP REGISTER READ
  logic        partition_space;
  logic [31:0] top_rdata;

  assign partition_space = request_addr[11];

  always_comb begin
    case (request_addr[10:2])
      9'd0: top_rdata = TOP_ID;
      9'd1: top_rdata = {24'b0, venue_enable};
      9'd2: top_rdata = {31'b0, power_request};
      9'd3: top_rdata = {16'b0, venue_live_q, power_lost, group_hold, group_clk_en, isolation, power_good,
                         power_state};
      9'd4: top_rdata = feed_drops_q;
      9'd5: top_rdata = own_rejects_q;
      default: top_rdata = '0;
    endcase
  end

  // ACCESS
  typedef enum logic [1:0] {
    IDLE,
    WAIT_PARTITION,
    ACKNOWLEDGE
  } state_e;

  state_e state_q;
  logic   withdrawn_q;
  logic   start;
  logic   top_write;
  logic   response;

  assign start = state_q == IDLE && request_sync;
  assign top_write = start && !partition_space && request_write;
  assign response = west_ack_q || west_error_q || east_cfg_ack || east_cfg_error;

  assign power_write = top_write && request_addr[10:2] == 9'd2 && !test_mode;
  assign power_request_in = request_wdata[0];
  assign lost_clear = top_write && request_addr[10:2] == 9'd3 && request_wdata[7];

  // The request synchronizer shows the true request from the second cycle
  // after a reset.
  logic [1:0] settle_q;
  logic       settled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_q <= '0;
    end else begin
      settle_q <= {settle_q[0], 1'b1};
    end
  end

  assign settled = settle_q[1];

  // A fall of the request before the answer means that the APB side was reset.
  // The access still runs to its end here, and then no acknowledge is given.
  // An answer already given survives a reset of this side: the acknowledge and
  // its data are held until the request is seen low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= state_e'(acknowledge ? ACKNOWLEDGE : IDLE);
      withdrawn_q <= 1'b0;
      if (!acknowledge) begin
        response_rdata <= '0;
        response_error <= 1'b0;
      end
      cfg_req <= '0;
      cfg_we <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
    end else begin
      cfg_req <= '0;
      case (state_q)
        IDLE: begin
          withdrawn_q <= 1'b0;
          if (request_sync) begin
            if (partition_space) begin
              cfg_req[request_addr[10:8]] <= 1'b1;
              cfg_we <= request_write;
              cfg_addr <= {request_addr[7:2], 2'b00};
              cfg_wdata <= request_wdata;
              state_q <= WAIT_PARTITION;
            end else begin
              response_rdata <= request_write ? '0 : top_rdata;
              response_error <= 1'b0;
              acknowledge <= 1'b1;
              state_q <= ACKNOWLEDGE;
            end
          end
        end
        WAIT_PARTITION: begin
          if (response) begin
            if (withdrawn_q || !request_sync) begin
              state_q <= IDLE;
            end else begin
              response_error <= west_error_q || east_cfg_error;
              response_rdata <= (west_error_q || east_cfg_error) ? '0 : (west_rdata_q | east_cfg_rdata);
              acknowledge <= 1'b1;
              state_q <= ACKNOWLEDGE;
            end
          end else if (!request_sync) begin
            withdrawn_q <= 1'b1;
          end
        end
        default: begin
          if (settled && !request_sync) begin
            acknowledge <= 1'b0;
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // VENUE ENABLES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      venue_enable <= 8'h0F;
    end else if (top_write && request_addr[10:2] == 9'd1 && !test_mode) begin
      venue_enable <= request_wdata[7:0];
    end
  end

endmodule
