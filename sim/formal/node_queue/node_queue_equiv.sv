// Miter of the node queue with registered search matches against the one that compares the returned read's address.
module node_queue_equiv #(
  // Every data bit is written and selected on its own, so the width does not
  // change the control proof. 18 bits hold both links, and two more bits are
  // left that a close never rewrites.
  parameter int WIDTH = 20
) (
  input  logic clk,
  input  logic rst_n,

  input  logic open_valid,
  input  logic [1:0] open_role,
  input  logic fill_valid,
  input  logic [1:0] fill_slot,
  input  logic [WIDTH-1:0] fill_data,
  input  logic close,
  input  logic [2:0] close_prev_set,
  input  logic [2:0][8:0] close_prev,
  input  logic [2:0] close_next_set,
  input  logic [2:0][8:0] close_next,
  input  logic push_valid,
  input  logic [7:0] push_addr,
  input  logic [WIDTH-1:0] push_data,
  input  logic drain,
  input  logic [7:0] issue_addr
);

  // SHARED READ ADDRESS
  // The book drives open_addr and search_issue_addr from the same read
  // address of a bank, so both copies get issue_addr on both ports. The
  // registered search never compares open_addr, because an entry opened in
  // the issue cycle is unfilled in the return cycle.
  logic [7:0] search_addr;  // address of the read returning now

  always_ff @(posedge clk) begin
    search_addr <= issue_addr;
  end

  // REFERENCE
  logic [1:0] reference_open_slot;
  logic reference_head_ready;
  logic [7:0] reference_head_addr;
  logic [WIDTH-1:0] reference_head_data;
  logic [2:0] reference_count;
  logic [3:0] reference_held;
  logic [3:0][7:0] reference_held_addr;
  logic reference_search_hit;
  logic [WIDTH-1:0] reference_search_data;

  obr_node_queue_ref #(
    .WIDTH(WIDTH)
  ) u_reference (
    .clk(clk),
    .rst_n(rst_n),
    .open_valid(open_valid),
    .open_addr(issue_addr),
    .open_role(open_role),
    .open_slot(reference_open_slot),
    .fill_valid(fill_valid),
    .fill_slot(fill_slot),
    .fill_data(fill_data),
    .close(close),
    .close_prev_set(close_prev_set),
    .close_prev(close_prev),
    .close_next_set(close_next_set),
    .close_next(close_next),
    .push_valid(push_valid),
    .push_addr(push_addr),
    .push_data(push_data),
    .drain(drain),
    .head_ready(reference_head_ready),
    .head_addr(reference_head_addr),
    .head_data(reference_head_data),
    .count(reference_count),
    .held(reference_held),
    .held_addr(reference_held_addr),
    .search_addr(search_addr),
    .search_hit(reference_search_hit),
    .search_data(reference_search_data)
  );

  // QUEUE UNDER PROOF
  logic [1:0] queue_open_slot;
  logic queue_head_ready;
  logic [7:0] queue_head_addr;
  logic [WIDTH-1:0] queue_head_data;
  logic [2:0] queue_count;
  logic [3:0] queue_held;
  logic [3:0][7:0] queue_held_addr;
  logic queue_search_hit;
  logic [WIDTH-1:0] queue_search_data;

  obr_node_queue #(
    .WIDTH(WIDTH)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .open_valid(open_valid),
    .open_addr(issue_addr),
    .open_role(open_role),
    .open_slot(queue_open_slot),
    .fill_valid(fill_valid),
    .fill_slot(fill_slot),
    .fill_data(fill_data),
    .close(close),
    .close_prev_set(close_prev_set),
    .close_prev(close_prev),
    .close_next_set(close_next_set),
    .close_next(close_next),
    .push_valid(push_valid),
    .push_addr(push_addr),
    .push_data(push_data),
    .drain(drain),
    .head_ready(queue_head_ready),
    .head_addr(queue_head_addr),
    .head_data(queue_head_data),
    .count(queue_count),
    .held(queue_held),
    .held_addr(queue_held_addr),
    .search_issue_addr(issue_addr),
    .search_hit(queue_search_hit),
    .search_data(queue_search_data)
  );

  // ROLES
  // The book opens an entry only for a P, N or T read, with the role taken as
  // the read's offset from READ_PREV (0 to 2). Role 3 would index the 3-entry
  // close arrays out of range, and the solver picks that unknown separately
  // in each copy, so the two copies would part on a value that RTL
  // simulation shows as X in both.
  always_comb begin
    assume (!open_valid || open_role != 2'd3);
  end

  // FIRST CYCLE
  // Both copies power up with the same entries and pointers, because they
  // stand for the same flops. Addresses, words and roles have no reset, and
  // an open, push or close in the reset cycle still writes them. Power-up
  // roles are held to 0 to 2 for the reason above. The search registers
  // power up free.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (u_reference.entry_valid == u_queue.entry_valid);
      assume (u_reference.entry_closed == u_queue.entry_closed);
      assume (u_reference.entry_filled == u_queue.entry_filled);
      assume (u_reference.entry_role == u_queue.entry_role);
      for (int index = 0; index < 4; index++) begin
        assume (u_reference.entry_role[index] != 2'd3);
      end
      assume (u_reference.entry_addr == u_queue.entry_addr);
      assume (u_reference.entry_data == u_queue.entry_data);
      assume (u_reference.write_ptr == u_queue.write_ptr);
      assume (u_reference.read_ptr == u_queue.read_ptr);
      assume (u_reference.count == u_queue.count);
    end
  end

  // OUTPUTS
  // The outputs of the reset cycle itself still show the power-up state and
  // are not compared.
  always_comb begin
    if (started) begin
      search_hit_equal: assert (queue_search_hit == reference_search_hit);
      search_data_equal: assert (queue_search_data == reference_search_data);
      head_ready_equal: assert (queue_head_ready == reference_head_ready);
      head_addr_equal: assert (queue_head_addr == reference_head_addr);
      head_data_equal: assert (queue_head_data == reference_head_data);
      count_equal: assert (queue_count == reference_count);
      held_equal: assert (queue_held == reference_held);
      held_addr_equal: assert (queue_held_addr == reference_held_addr);
      open_slot_equal: assert (queue_open_slot == reference_open_slot);
    end
  end

  // ENTRY STATE
  // Both copies update their entries and pointers with the same logic. The
  // hidden part of that state is compared as well, because an unreachable
  // pair of states that differs only in a stale word or a pointer would
  // otherwise break the induction step at any depth.
  always_comb begin
    if (started) begin
      closed_equal: assert (u_queue.entry_closed == u_reference.entry_closed);
      filled_equal: assert (u_queue.entry_filled == u_reference.entry_filled);
      role_equal: assert (u_queue.entry_role == u_reference.entry_role);
      role_in_range: assert (u_queue.entry_role[0] != 2'd3 && u_queue.entry_role[1] != 2'd3
                             && u_queue.entry_role[2] != 2'd3 && u_queue.entry_role[3] != 2'd3);
      data_equal: assert (u_queue.entry_data == u_reference.entry_data);
      write_ptr_equal: assert (u_queue.write_ptr == u_reference.write_ptr);
      read_ptr_equal: assert (u_queue.read_ptr == u_reference.read_ptr);
    end
  end

endmodule
