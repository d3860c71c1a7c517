// Partition ingress with input registers, event and own FIFOs, arrival order, issue and credits.
module obr_ingress (
  input  logic clk,
  input  logic rst_n,
  input  logic init_done_pulse,
  input  logic init_done,

  input  logic ev_valid,
  input  logic [127:0] ev_data,
  output logic ev_credit,
  input  logic own_valid,
  input  logic [63:0] own_data,
  output logic own_credit,

  input  logic issue_ready,
  output logic ev_issue,
  output obr_pkg::feed_event_t ev_issue_event,
  output logic [obr_pkg::TAG_W-1:0] ev_issue_opnum,
  input  logic slot_busy,
  input  logic hash_op_valid,
  input  obr_pkg::book_op_t hash_op,
  output logic hash_op_ready,

  input  logic book_read_req,
  input  logic [8:0] book_read_index,
  input  logic book_read_table,
  output logic book_read_issued,

  output logic op_valid,
  output obr_pkg::book_op_t op,
  input  logic op_ready,

  output logic event_taken,
  output logic own_taken
);

  import obr_pkg::*;

  feed_event_t ev_in;
  own_order_t own_in;
  logic ev_in_valid;
  logic own_in_valid;

  feed_event_t ev_fifo [4];
  logic [1:0] ev_read;
  logic [1:0] ev_write;
  own_order_t own_fifo [3];
  logic [1:0] own_read;
  logic [1:0] own_write;

  logic [6:0] order;
  logic [2:0] order_count;
  logic [6:0] next_order;
  logic [2:0] next_count;
  logic head_is_own;

  logic own_select;
  logic book_select;
  logic own_go;
  logic [TAG_W-1:0] opnum;
  logic [2:0] ev_owed;
  logic [1:0] own_owed;
  book_op_t own_op;
  book_op_t read_op;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_in_valid <= 1'b0;
      own_in_valid <= 1'b0;
    end else begin
      ev_in_valid <= ev_valid;
      own_in_valid <= own_valid;
    end
  end

  // Used fields only
  always_ff @(posedge clk) begin
    if (ev_valid) begin
      ev_in <= ev_data;
      ev_in.pair <= 1'b0;
      ev_in.reserved_lo <= 1'b0;
      ev_in.reserved_hi <= '0;
    end
    if (own_valid) begin
      own_in <= own_data;
      own_in.venue <= '0;
      own_in.reserved <= '0;
    end
  end

  // EVENT FIFO
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_read <= '0;
      ev_write <= '0;
    end else begin
      if (ev_in_valid) begin
        ev_write <= ev_write + 2'd1;
      end
      if (ev_issue) begin
        ev_read <= ev_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ev_in_valid) begin
      ev_fifo[ev_write] <= ev_in;
    end
  end

  // OWN FIFO
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_read <= 1'b0;
      own_write <= 1'b0;
    end else begin
      if (own_in_valid) begin
        own_write <= (own_write == 2'd2) ? 2'd0 : own_write + 2'd1;
      end
      if (own_go) begin
        own_read <= (own_read == 2'd2) ? 2'd0 : own_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (own_in_valid) begin
      own_fifo[own_write] <= own_in;
    end
  end

  // ARRIVAL ORDER
  // One bit per waiting operation, 1 for an own order, event first when both arrive together.
  always_comb begin
    next_order = order;
    next_count = order_count;
    if (ev_issue || own_go) begin
      next_order = {1'b0, order[6:1]};
      next_count = next_count - 3'd1;
    end
    if (ev_in_valid) begin
      next_order[next_count] = 1'b0;
      next_count = next_count + 3'd1;
    end
    if (own_in_valid) begin
      next_order[next_count] = 1'b1;
      next_count = next_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order <= '0;
      order_count <= '0;
    end else begin
      order <= next_order;
      order_count <= next_count;
    end
  end

  assign head_is_own = order[0];

  // ISSUE
  // Events enter the hash slot at a slot boundary. Own orders and book reads go straight to the
  // book queue, but only while no event is in the slot and no event operation is waiting, so
  // operation order is kept.
  assign ev_issue = issue_ready && (order_count != 3'd0) && !head_is_own && !book_read_req;
  assign ev_issue_event = ev_fifo[ev_read];
  assign ev_issue_opnum = opnum;

  assign own_select = init_done && (order_count != 3'd0) && head_is_own && !slot_busy && !hash_op_valid && !book_read_req;
  assign book_select = init_done && book_read_req && !slot_busy && !hash_op_valid;
  assign own_go = own_select && op_ready;
  assign book_read_issued = book_select && op_ready;

  always_comb begin
    own_op = '0;
    own_op.kind = OP_OWN;
    own_op.opnum = opnum;
    own_op.own = own_fifo[own_read];
  end

  always_comb begin
    read_op = '0;
    read_op.kind = OP_BOOK_READ;
    read_op.opnum = opnum;
    read_op.node = book_read_index;
    read_op.side = book_read_table;
  end

  assign op_valid = hash_op_valid || own_select || book_select;
  assign op = hash_op_valid ? hash_op : (book_select ? read_op : own_op);
  assign hash_op_ready = op_ready;

  // OPERATION NUMBER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opnum <= '0;
    end else if (ev_issue || own_go) begin
      opnum <= opnum + 1'b1;
    end
  end

  assign event_taken = ev_issue;
  assign own_taken = own_go;

  // CREDITS
  // Whole FIFO after the sweep, then one per freed entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_owed <= '0;
      own_owed <= '0;
      ev_credit <= 1'b0;
      own_credit <= 1'b0;
    end else begin
      ev_credit <= (ev_owed != 3'd0);
      own_credit <= (own_owed != 2'd0);
      if (init_done_pulse) begin
        ev_owed <= 3'd4;
        own_owed <= 2'd3;
      end else begin
        ev_owed <= ev_owed - 3'(ev_owed != 3'd0) + 3'(ev_issue);
        own_owed <= own_owed - 2'(own_owed != 2'd0) + 2'(own_go);
      end
    end
  end

endmodule
