// Power sequencer of the switched group (venues 4 to 7), always on in clk_core.
module obr_power_seq (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       pwr_good,

  input  logic       power_write,
  input  logic       power_request_in,
  input  logic       lost_clear,

  output logic       power_request,
  output logic [2:0] state,
  output logic       power_good,
  output logic       power_lost,

  output logic       iso_q,
  output logic       clk_en_q,
  output logic       rst_hold_q
);

  typedef enum logic [2:0] {
    OFF = 3'd0,
    CLOCK = 3'd1,
    RELEASE = 3'd2,
    ON = 3'd3,
    DRAIN = 3'd4
  } state_e;

  // POWER GOOD
  logic pwr_good_sync;
  logic pwr_good_last_q;
  logic pwr_good_fall;

  obr_sync u_pwr_good_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(pwr_good),
    .sync_out(pwr_good_sync)
  );

  assign pwr_good_fall = pwr_good_last_q && !pwr_good_sync;
  assign power_good = pwr_good_sync;

  state_e     state_q;
  state_e     state_next;
  logic [3:0] count_q;
  logic       count_end;

  // REQUEST AND LOSS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pwr_good_last_q <= 1'b0;
      power_request <= 1'b0;
      power_lost <= 1'b0;
    end else begin
      pwr_good_last_q <= pwr_good_sync;
      if (pwr_good_fall) begin
        power_request <= 1'b0;
      end else if (power_write) begin
        power_request <= power_request_in;
      end
      if (pwr_good_fall && state_q != OFF) begin
        power_lost <= 1'b1;
      end else if (lost_clear) begin
        power_lost <= 1'b0;
      end
    end
  end

  // STATE
  // A low power good sends every state to OFF, in test mode too. Otherwise
  // test mode holds the state, so scan never opens the clamps or starts a clock.
  assign count_end = state_q == RELEASE ? count_q == 4'd1 : count_q == 4'd15;

  always_comb begin
    state_next = state_q;
    if (!pwr_good_sync) begin
      state_next = OFF;
    end else if (!test_mode) begin
      case (state_q)
        OFF: if (power_request) state_next = CLOCK;
        CLOCK: if (count_end) state_next = RELEASE;
        RELEASE: if (count_end) state_next = ON;
        ON: if (!power_request) state_next = DRAIN;
        DRAIN: if (count_end) state_next = OFF;
        default: state_next = OFF;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= OFF;
      count_q <= '0;
      iso_q <= 1'b1;
      clk_en_q <= 1'b0;
      rst_hold_q <= 1'b1;
    end else begin
      state_q <= state_next;
      if (state_next != state_q) begin
        count_q <= '0;
      end else if (!test_mode) begin
        count_q <= count_q + 1'b1;
      end
      iso_q <= state_next != RELEASE && state_next != ON;
      clk_en_q <= state_next != OFF;
      rst_hold_q <= state_next != ON;
    end
  end

  assign state = state_q;

endmodule
