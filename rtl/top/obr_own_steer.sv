// Own-order input buffer, own credits and steering to the venues or to the reject path.
module obr_own_steer #(
  parameter int REJECT_DEPTH = 8,
  parameter int REJECT_LATENCY = 5
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        own_valid,
  input  logic [63:0] own_data,
  output logic        own_ready,

  input  logic [7:0]  venue_live,
  input  logic [7:0]  credit_return,
  input  logic [3:0]  reject_count,

  output logic [7:0]  order_valid,
  output logic        order_bounce,
  output logic [63:0] order_data
);

  import obr_pkg::*;

  // INPUT BUFFER
  own_order_t entry_q [2];
  logic       write_pointer_q;
  logic       read_pointer_q;
  logic [1:0] count_q;
  logic [1:0] count_next;
  logic       push;
  logic       pop;
  own_order_t incoming;

  always_comb begin
    incoming = own_order_t'(own_data);
    incoming.reserved = '0;
  end

  assign push = own_valid && own_ready;
  assign count_next = count_q + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_q[0] <= '0;
      entry_q[1] <= '0;
      write_pointer_q <= 1'b0;
      read_pointer_q <= 1'b0;
      count_q <= '0;
      own_ready <= 1'b0;
    end else begin
      if (push) begin
        entry_q[write_pointer_q] <= incoming;
        write_pointer_q <= !write_pointer_q;
      end
      if (pop) begin
        read_pointer_q <= !read_pointer_q;
      end
      count_q <= count_next;
      own_ready <= count_next != 2'd2;
    end
  end

  // REJECT QUEUE RESERVATION
  // Any order that leaves may come back as a reject, so an order leaves only
  // when the reject queue has room for it and for every order still on its way
  // there. The spine takes REJECT_LATENCY cycles from here to the queue.
  logic [REJECT_LATENCY-1:0] departed_q;
  logic [3:0]                in_flight;
  logic                      reject_room;

  always_comb begin
    in_flight = '0;
    for (int index = 0; index < REJECT_LATENCY; index++) begin
      in_flight = in_flight + {3'b0, departed_q[index]};
    end
  end

  assign reject_room = {1'b0, reject_count} + {1'b0, in_flight} < 5'(REJECT_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      departed_q <= '0;
    end else begin
      departed_q <= {departed_q[REJECT_LATENCY-2:0], pop};
    end
  end

  // STEERING
  own_order_t head;
  logic       head_valid;
  logic [2:0] head_venue;
  logic       head_accepted;
  logic       send;
  logic       bounce;
  logic [7:0] ready_q;
  logic [1:0] credit_q [8];

  assign head = entry_q[read_pointer_q];
  assign head_valid = count_q != '0;
  assign head_venue = head.venue;
  assign head_accepted = venue_live[head_venue] && ready_q[head_venue];
  assign send = head_valid && reject_room && head_accepted && credit_q[head_venue] != '0;
  assign bounce = head_valid && reject_room && !head_accepted;
  assign pop = send || bounce;

  always_comb begin
    order_valid = '0;
    order_valid[head_venue] = send;
  end

  assign order_bounce = bounce;
  assign order_data = head;

  // OWN CREDITS
  // A venue takes own orders from its first own credit after its reset.
  for (genvar venue = 0; venue < 8; venue++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!rst_n || !venue_live[venue]) begin
        credit_q[venue] <= '0;
        ready_q[venue] <= 1'b0;
      end else begin
        credit_q[venue] <= credit_q[venue] + {1'b0, credit_return[venue]} - {1'b0, order_valid[venue]};
        ready_q[venue] <= ready_q[venue] || credit_return[venue];
      end
    end
  end

endmodule
