// Enable sequencer of one venue's clock and reset.
module obr_venue_seq (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic enable,
  output logic clk_en_q,
  output logic hold_q
);

  typedef enum logic [1:0] {
    OFF,
    START,
    ON,
    STOP
  } state_e;

  state_e     state_q;
  state_e     state_next;
  logic [3:0] count_q;

  // The reset is held with the clock running for 16 cycles on the way in and
  // on the way out, so the partition is reset before its clock stops.
  // Test mode holds the state, because these registers are outside the scan
  // chains and keep clocking through shift and capture.
  always_comb begin
    state_next = state_q;
    if (!test_mode) begin
      case (state_q)
        OFF: if (enable) state_next = START;
        START: begin
          if (!enable) begin
            state_next = STOP;
          end else if (count_q == 4'd15) begin
            state_next = ON;
          end
        end
        ON: if (!enable) state_next = STOP;
        default: if (count_q == 4'd15) state_next = OFF;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= OFF;
      count_q <= '0;
      clk_en_q <= 1'b0;
      hold_q <= 1'b1;
    end else begin
      state_q <= state_next;
      if (state_next != state_q) begin
        count_q <= '0;
      end else if (!test_mode) begin
        count_q <= count_q + 1'b1;
      end
      clk_en_q <= state_next != OFF;
      hold_q <= state_next != ON;
    end
  end

endmodule
