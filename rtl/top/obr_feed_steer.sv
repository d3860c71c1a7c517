// Feed stream input buffer and steering to the two venues of the stream.
module obr_feed_steer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         feed_valid,
  input  logic [127:0] feed_data,
  output logic         feed_ready,

  input  logic [1:0]   venue_live,
  input  logic [1:0]   venue_off,
  input  logic [1:0]   credit_return,

  output logic [1:0]   ev_valid,
  output logic [127:0] ev_data,
  output logic         drop
);

  import obr_pkg::*;

  // INPUT BUFFER
  feed_event_t entry_q [2];
  logic        write_pointer_q;
  logic        read_pointer_q;
  logic [1:0]  count_q;
  logic [1:0]  count_next;
  logic        push;
  logic        pop;
  feed_event_t incoming;

  // Reserved bits are dropped here, so the spine carries and drives them as 0.
  always_comb begin
    incoming = feed_event_t'(feed_data);
    incoming.reserved_hi = '0;
    incoming.reserved_lo = 1'b0;
  end

  assign push = feed_valid && feed_ready;
  assign count_next = count_q + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_q[0] <= '0;
      entry_q[1] <= '0;
      write_pointer_q <= 1'b0;
      read_pointer_q <= 1'b0;
      count_q <= '0;
      feed_ready <= 1'b0;
    end else begin
      if (push) begin
        entry_q[write_pointer_q] <= incoming;
        write_pointer_q <= !write_pointer_q;
      end
      if (pop) begin
        read_pointer_q <= !read_pointer_q;
      end
      count_q <= count_next;
      feed_ready <= count_next != 2'd2;
    end
  end

  // STEERING
  feed_event_t head;
  logic        head_valid;
  logic        head_venue;
  logic        send;
  logic [2:0]  credit_q [2];

  assign head = entry_q[read_pointer_q];
  assign head_valid = count_q != '0;
  assign head_venue = head.pair;
  // Only a venue that is off drops its events. A venue that is coming up holds
  // no credits yet, and its events wait at the head and hold up the pair.
  assign send = head_valid && !venue_off[head_venue] && venue_live[head_venue] && credit_q[head_venue] != '0;
  assign drop = head_valid && venue_off[head_venue];
  assign pop = send || drop;

  assign ev_valid[0] = send && !head_venue;
  assign ev_valid[1] = send && head_venue;
  assign ev_data = head;

  // EVENT CREDITS
  for (genvar venue = 0; venue < 2; venue++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!rst_n || !venue_live[venue]) begin
        credit_q[venue] <= '0;
      end else begin
        credit_q[venue] <= credit_q[venue] + {2'b0, credit_return[venue]} - {2'b0, ev_valid[venue]};
      end
    end
  end

endmodule
