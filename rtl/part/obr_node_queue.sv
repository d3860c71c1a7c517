// Write queue of one node bank; a link read opens an entry that the commit closes with new links.
module obr_node_queue #(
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

  // The address of the read issued in this cycle, searched when its data
  // returns in the next one.
  input  logic [7:0] search_issue_addr,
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
  // The read's address is compared with every entry's address in the cycle
  // of issue, against the entries as they will stand in the return cycle,
  // and the matches are registered: the return cycle starts from registers
  // (search_match), not from an address compare. An open also writes an
  // entry's address, but that entry is unfilled at the return and cannot
  // match, so only a push's new address is compared.
  logic [3:0] next_valid;
  logic [3:0] next_filled;
  logic [3:0][7:0] next_addr;
  logic [3:0] search_match;
  logic [3:0][1:0] age;
  logic [3:0] select;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      next_valid[index] = entry_valid[index];
      next_filled[index] = entry_filled[index];
      next_addr[index] = entry_addr[index];
      if (fill_valid && fill_slot == 2'(index)) begin
        next_filled[index] = 1'b1;
      end
      if (drain && read_ptr == 2'(index)) begin
        next_valid[index] = 1'b0;
      end
      if (push_valid && push_slot == 2'(index)) begin
        next_valid[index] = 1'b1;
        next_filled[index] = 1'b1;
        next_addr[index] = push_addr;
      end
      if (open_valid && open_slot == 2'(index)) begin
        next_valid[index] = 1'b1;
        next_filled[index] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      search_match[index] <= rst_n && next_valid[index] && next_filled[index]
                             && next_addr[index] == search_issue_addr;
    end
  end

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      age[index] = 2'(index) - read_ptr;
    end
    for (int index = 0; index < 4; index++) begin
      select[index] = search_match[index];
      for (int other = 0; other < 4; other++) begin
        if (search_match[other] && age[other] > age[index]) begin
          select[index] = 1'b0;
        end
      end
    end
    search_hit = |search_match;
    search_data = '0;
    for (int index = 0; index < 4; index++) begin
      search_data = search_data | ({WIDTH{select[index]}} & entry_data[index]);
    end
  end

endmodule
