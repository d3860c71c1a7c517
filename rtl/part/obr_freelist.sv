// Free node chains of the two node banks, with head and successor in registers.
module obr_freelist (
  input  logic clk,
  input  logic rst_n,
  input  logic load,
  input  logic pop_valid,
  input  logic pop_bank,
  input  logic push_valid,
  input  logic [8:0] push_node,
  input  logic refill_valid0,
  input  logic [8:0] refill_next0,
  input  logic refill_valid1,
  input  logic [8:0] refill_next1,
  output logic [1:0] available,
  output logic [8:0] take_node0,
  output logic [8:0] take_node1,
  output logic [8:0] head0,
  output logic [8:0] head1,
  output logic empty0,
  output logic empty1,
  output logic refill_req0,
  output logic [8:0] refill_node0,
  output logic refill_req1,
  output logic [8:0] refill_node1,
  output logic [8:0] count0,
  output logic [8:0] count1
);

  logic [8:0] head [2];
  logic [8:0] successor [2];
  logic [1:0] successor_valid;
  logic [8:0] count [2];
  logic [1:0] refill_busy;
  logic [1:0] refill_stale;
  logic [1:0] refill_req;
  logic [8:0] refill_node [2];
  logic [1:0] refill_valid;
  logic [8:0] refill_next [2];
  logic [8:0] saved_successor [2];
  logic [1:0] saved_valid;
  logic [1:0] head_pushed;
  logic [1:0] push;
  logic [1:0] pop;
  logic [8:0] take_node [2];
  logic [8:0] book_head [2];
  logic [1:0] book_empty;

  assign refill_valid = {refill_valid1, refill_valid0};
  assign refill_next[0] = refill_next0;
  assign refill_next[1] = refill_next1;

  // PER BANK
  // A node is chosen in the cycle before its pop, from the head or from a node pushed in that
  // cycle, so a pop always takes the current head.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic single;
    logic need_refill;

    assign push[bank] = push_valid && (push_node[0] == 1'(bank));
    assign pop[bank] = pop_valid && (pop_bank == 1'(bank));
    assign single = (count[bank] == 9'd1);

    // The last free node of a chain has no usable successor, so it can be taken without one.
    assign available[bank] = push[bank] || ((count[bank] != 9'd0) && (single || successor_valid[bank]));
    assign take_node[bank] = push[bank] ? push_node : head[bank];

    // A node freed in the cycle of a pop is linked in front of the popped node's successor.
    assign book_head[bank] = pop[bank] ? successor[bank] : head[bank];
    assign book_empty[bank] = (count[bank] == 9'd0) || (pop[bank] && single);

    assign need_refill = !successor_valid[bank] && (count[bank] > 9'd1) && !refill_busy[bank];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head[bank] <= '0;
        successor[bank] <= '0;
        successor_valid[bank] <= 1'b0;
        count[bank] <= '0;
        refill_busy[bank] <= 1'b0;
        refill_stale[bank] <= 1'b0;
        refill_req[bank] <= 1'b0;
        refill_node[bank] <= '0;
        head_pushed[bank] <= 1'b0;
      end else if (load) begin
        head[bank] <= 9'(bank);
        successor[bank] <= 9'(bank + 2);
        successor_valid[bank] <= 1'b1;
        count[bank] <= 9'd256;
        head_pushed[bank] <= 1'b0;
      end else begin
        refill_req[bank] <= 1'b0;

        // HEAD AND SUCCESSOR
        // A pushed node is often popped by the next add. The successor that
        // the push displaced is kept, so that pop leaves the chain as it was
        // and needs no refill read.
        if (push[bank] && pop[bank]) begin
          head[bank] <= push_node;
          head_pushed[bank] <= 1'b0;
        end else if (push[bank]) begin
          head[bank] <= push_node;
          successor[bank] <= head[bank];
          successor_valid[bank] <= (count[bank] != 9'd0);
          count[bank] <= count[bank] + 9'd1;
          saved_successor[bank] <= successor[bank];
          saved_valid[bank] <= successor_valid[bank] && !refill_busy[bank];
          head_pushed[bank] <= 1'b1;
        end else if (pop[bank]) begin
          head[bank] <= successor[bank];
          successor[bank] <= saved_successor[bank];
          successor_valid[bank] <= head_pushed[bank] && saved_valid[bank];
          count[bank] <= count[bank] - 9'd1;
          head_pushed[bank] <= 1'b0;
        end else if (refill_valid[bank] && !refill_stale[bank]) begin
          successor[bank] <= refill_next[bank];
          successor_valid[bank] <= 1'b1;
        end

        // REFILL READ
        // A push while the read is out makes its answer stale, because the old head has become
        // the successor.
        if (refill_valid[bank]) begin
          refill_busy[bank] <= 1'b0;
          refill_stale[bank] <= 1'b0;
        end else if (need_refill && !push[bank]) begin
          refill_req[bank] <= 1'b1;
          refill_node[bank] <= head[bank];
          refill_busy[bank] <= 1'b1;
          refill_stale[bank] <= 1'b0;
        end else if (refill_busy[bank] && push[bank]) begin
          refill_stale[bank] <= 1'b1;
        end
      end
    end
  end

  // PORTS
  assign take_node0 = take_node[0];
  assign take_node1 = take_node[1];
  assign head0 = book_head[0];
  assign head1 = book_head[1];
  assign empty0 = book_empty[0];
  assign empty1 = book_empty[1];
  assign refill_req0 = refill_req[0];
  assign refill_req1 = refill_req[1];
  assign refill_node0 = refill_node[0];
  assign refill_node1 = refill_node[1];
  assign count0 = count[0];
  assign count1 = count[1];

endmodule
