// obr_node_queue as of commit 2bc98dd, kept as the reference of the search equivalence proof and written by make_ref.sh.
module obr_node_queue_ref #(
  parameter int WIDTH = 108
) (
  input  logic clk,
  input  logic rst_n,

  input  logic open_valid,
  input  logic [7:0] open_addr,
  input  logic [1:0] open_role,
  output logic [1:0] open_slot,

  input  logic fill_valid,
  input  logic [1:0] fill_slot,
  input  logic [WIDTH-1:0] fill_data,

  input  logic close,
  input  logic [2:0] close_prev_set,       // per role: prev, next, tail
  input  logic [2:0][8:0] close_prev,
  input  logic [2:0] close_next_set,
  input  logic [2:0][8:0] close_next,

  input  logic push_valid,
  input  logic [7:0] push_addr,
  input  logic [WIDTH-1:0] push_data,

  input  logic drain,
  output logic head_ready,
  output logic [7:0] head_addr,
  output logic [WIDTH-1:0] head_data,
  output logic [2:0] count,

  output logic [3:0] held,
  output logic [3:0][7:0] held_addr,

  input  logic [7:0] search_addr,
  output logic search_hit,
  output logic [WIDTH-1:0] search_data
);

  // Links sit in the low bits of a node word: prev [17:9], next [8:0].
  localparam int PREV_LSB = 9;

  logic [3:0] entry_valid;
  logic [3:0] entry_closed;
  logic [3:0] entry_filled;
  logic [3:0][1:0] entry_role;
  logic [3:0][7:0] entry_addr;
  logic [3:0][WIDTH-1:0] entry_data;
  logic [1:0] write_ptr;
  logic [1:0] read_ptr;
  logic [1:0] push_slot;

  assign push_slot = write_ptr;
  assign open_slot = write_ptr + 2'(push_valid);

  // ENTRIES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_closed <= '0;
      entry_filled <= '0;
    end else begin
      for (int index = 0; index < 4; index++) begin
        if (close && entry_valid[index]) begin
          entry_closed[index] <= 1'b1;
        end
        if (fill_valid && fill_slot == 2'(index)) begin
          entry_filled[index] <= 1'b1;
        end
        if (drain && read_ptr == 2'(index)) begin
          entry_valid[index] <= 1'b0;
        end
        if (push_valid && push_slot == 2'(index)) begin
          entry_valid[index] <= 1'b1;
          entry_closed[index] <= 1'b1;
          entry_filled[index] <= 1'b1;
        end
        if (open_valid && open_slot == 2'(index)) begin
          entry_valid[index] <= 1'b1;
          entry_closed[index] <= 1'b0;
          entry_filled[index] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      if (close && entry_valid[index] && !entry_closed[index]) begin
        logic [WIDTH-1:0] closed;
        closed = entry_data[index];
        if (close_prev_set[entry_role[index]]) begin
          closed[PREV_LSB +: 9] = close_prev[entry_role[index]];
        end
        if (close_next_set[entry_role[index]]) begin
          closed[8:0] = close_next[entry_role[index]];
        end
        entry_data[index] <= closed;
      end
      if (fill_valid && fill_slot == 2'(index)) begin
        entry_data[index] <= fill_data;
      end
      if (push_valid && push_slot == 2'(index)) begin
        entry_addr[index] <= push_addr;
        entry_data[index] <= push_data;
      end
      if (open_valid && open_slot == 2'(index)) begin
        entry_addr[index] <= open_addr;
        entry_role[index] <= open_role;
      end
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      write_ptr <= write_ptr + 2'(push_valid) + 2'(open_valid);
      read_ptr <= read_ptr + 2'(drain);
      count <= count + 3'(push_valid) + 3'(open_valid) - 3'(drain);
    end
  end

  assign head_ready = entry_valid[read_ptr] && entry_closed[read_ptr];
  assign head_addr = entry_addr[read_ptr];
  assign head_data = entry_data[read_ptr];
  assign held = entry_valid;
  assign held_addr = entry_addr;

  // SEARCH, NEWEST WORD FIRST
  // An open entry holds the word as it stood when it was read, which is the
  // newest one, so it is searched once its word has arrived.
  logic [3:0][1:0] age;
  logic [3:0] match;
  logic [3:0] select;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      age[index] = 2'(index) - read_ptr;
      match[index] = entry_valid[index] && entry_filled[index] && entry_addr[index] == search_addr;
    end
    for (int index = 0; index < 4; index++) begin
      select[index] = match[index];
      for (int other = 0; other < 4; other++) begin
        if (match[other] && age[other] > age[index]) begin
          select[index] = 1'b0;
        end
      end
    end
    search_hit = |match;
    search_data = '0;
    for (int index = 0; index < 4; index++) begin
      search_data = search_data | ({WIDTH{select[index]}} & entry_data[index]);
    end
  end

endmodule
