// Hash front end with the four-cycle event slot, the stash and the order hash SRAM ports.
module obr_hash (
  input  logic clk,
  input  logic rst_n,
  input  logic init_done,

  output logic issue_ready,
  input  logic ev_issue,
  input  obr_pkg::feed_event_t ev_issue_event,
  input  logic [obr_pkg::TAG_W-1:0] ev_issue_opnum,
  output logic slot_busy,
  output logic hash_op_valid,
  output obr_pkg::book_op_t hash_op,
  input  logic hash_op_ready,

  input  logic [7:0][31:0] base_price,

  output logic h0_ce,
  output logic h0_we,
  output logic [7:0] h0_addr,
  output logic [127:0] h0_wdata,
  input  logic [127:0] h0_rdata,
  output logic h1_ce,
  output logic h1_we,
  output logic [7:0] h1_addr,
  output logic [127:0] h1_wdata,
  input  logic [127:0] h1_rdata,

  input  logic [1:0] node_available,
  input  logic nodes_free,
  input  logic [8:0] take_node0,
  input  logic [8:0] take_node1,
  output logic pop_valid,
  output logic pop_bank,

  input  logic tail_bank_we,
  input  logic [7:0] tail_bank_level,
  input  logic tail_bank_value,

  input  logic exec_done,
  input  logic exec_whole,
  input  logic free_push,

  output logic drop_valid,
  output obr_pkg::drop_e drop_reason,
  output logic hash_full,
  output logic node_full,
  output logic stash_used
);

  import obr_pkg::*;

  logic [1:0] phase;                      // cycle in the slot

  // SLOT
  /* verilator lint_off UNUSEDSIGNAL */
  feed_event_t slot_event;                // pair and reserved bits are not stored
  /* verilator lint_on UNUSEDSIGNAL */
  logic [TAG_W-1:0] slot_opnum;
  logic slot_first;
  logic repeat_slot;

  // E0 RESULTS
  logic [1:0][7:0] index;
  logic [LEVEL_W-1:0] level;
  logic in_window;
  logic keeps_order;
  logic [31:0] slot_base;
  logic low_no_borrow;
  logic [26:0] base_high_next;

  // E1 RESULTS
  logic [3:0] stash_hit;
  logic [NODE_W-1:0] stash_node;
  logic stash_has_free;
  logic [1:0] stash_free_entry;
  logic exec_hold;
  logic exec_full_hold;
  logic place_soon;
  logic op_hold;
  logic tail_hint;
  logic [3:0] next_stash_hit;
  logic [ID_W-1:0] stash_key;
  logic [3:0] stash_equal;
  logic [NODE_W-1:0] next_stash_node;
  logic [1:0] next_stash_free_entry;

  // E2 DECISION
  logic [1:0][127:0] rdata;
  hash_way_t [3:0] way;
  logic [3:0] hit;
  logic [3:0] free;
  logic [1:0][1:0] free_count;
  logic [3:0] way_write;
  logic [3:0] way_clear;
  logic any_hit;
  logic [NODE_W-1:0] hit_node;
  logic word_place;
  logic insert_bank;
  logic insert_way;
  logic node_bank;
  logic node_ok;
  logic [NODE_W-1:0] new_node;
  logic hold;
  logic node_wait;
  logic place_wait;
  logic active;
  logic insert_like;
  logic [15:0] slot_crc;
  logic replace_keeps;
  logic insert_candidate;
  logic do_insert;
  logic do_remove;
  logic do_execute;
  logic do_replace;
  logic drop_now;
  drop_e drop_now_reason;
  hash_way_t new_way;
  logic [1:0] event_we;
  logic commit_insert;
  logic commit_to_stash;
  logic commit_execute;
  logic commit_node_bank;
  logic [3:0] commit_stash_clear;
  logic commit_remove;
  logic [3:0] removals;
  logic [1:0][127:0] event_wdata;
  book_op_t next_op;

  // STASH AND TAIL BANKS
  logic [3:0] stash_valid;
  logic [3:0] next_stash_valid;
  logic stash_insert;
  hash_way_t [3:0] stash_way;
  logic [3:0][7:0] stash_index0;
  logic [3:0][7:0] stash_index1;
  logic [3:0] stash_placeable;
  logic [1:0] way_freed;
  logic [255:0] tail_bank;

  // MOVER AND EXECUTES
  logic exec_match;
  logic exec_unsettled;
  logic exec_full;
  logic head_remove;
  logic [ID_W-1:0] head_id;
  logic [15:0] head_key;
  logic removed;
  logic [1:0] mover_read;
  logic [1:0][7:0] mover_read_addr;
  logic [1:0] mover_write;
  logic [1:0][7:0] mover_write_addr;
  logic [1:0][127:0] mover_write_data;
  logic [3:0] mover_write_clear;
  logic [3:0] mover_stash_clear;
  logic mover_move_step;
  logic [3:0] mover_place_tried;
  logic [3:0] event_stash_clear;

  // PORT REGISTERS
  logic [1:0] port_ce;
  logic [1:0] port_we;
  logic [1:0][7:0] port_addr;
  logic [1:0][127:0] port_wdata;
  logic [3:0] port_clear;
  logic [1:0][127:0] port_out;

  // SLOT PHASE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  assign issue_ready = init_done && (phase == 2'd3) && !(slot_busy && repeat_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= 1'b0;
      slot_first <= 1'b0;
    end else begin
      if (ev_issue) begin
        slot_busy <= 1'b1;
        slot_first <= 1'b1;
      end else if ((phase == 2'd3) && !repeat_slot) begin
        slot_busy <= 1'b0;
      end
      if (phase == 2'd0) begin
        slot_first <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ev_issue) begin
      slot_event <= ev_issue_event;
      slot_opnum <= ev_issue_opnum;
    end
  end

  // E0 INDICES AND LEVEL
  // The high price bits must equal the base's, or the base's plus one when the low bits borrow.
  // A repeated slot keeps the level of its first pass, so a later BASE write does not reach it.
  assign slot_base = base_price[slot_event.symbol];
  assign low_no_borrow = (slot_event.price[4:0] >= slot_base[4:0]);
  assign slot_crc = id_crc(slot_event.id);

  // Each bit of the increment has its own AND of the bits below, to avoid a carry chain.
  assign base_high_next[0] = !slot_base[5];
  for (genvar position = 1; position < 27; position++) begin : g_increment
    assign base_high_next[position] = slot_base[5 + position] ^ (&slot_base[5 +: position]);
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd0) begin
      index[0] <= slot_crc[7:0];
      index[1] <= slot_crc[15:8];
      if (slot_first) begin
        level <= {slot_event.symbol, slot_event.price[4:0] - slot_base[4:0]};
        in_window <= low_no_borrow ? (slot_event.price[31:5] == slot_base[31:5]) : ((slot_event.price[31:5] == base_high_next) && !(&slot_base[31:5]));
        keeps_order <= (slot_event.quantity != '0);
      end
    end
  end

  // E1 STASH, EXECUTES AND TAIL BANK
  // The stash comparators serve the event in cycle 1 and the mover's removal in cycle 3.
  assign stash_key = (phase == 2'd1) ? slot_event.id : head_id;

  for (genvar entry = 0; entry < 4; entry++) begin : g_stash_equal
    assign stash_equal[entry] = (stash_way[entry].id == stash_key);
  end

  always_comb begin
    next_stash_hit = '0;
    next_stash_node = '0;
    next_stash_free_entry = '0;
    for (int entry = 3; entry >= 0; entry--) begin
      next_stash_hit[entry] = stash_valid[entry] && stash_equal[entry];
      if (next_stash_hit[entry]) begin
        next_stash_node = stash_way[entry].node;
      end
      if (!stash_valid[entry]) begin
        next_stash_free_entry = 2'(entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd1) begin
      stash_hit <= next_stash_hit;
      stash_node <= next_stash_node;
      stash_has_free <= (stash_valid != 4'hF);
      stash_free_entry <= next_stash_free_entry;
      exec_hold <= exec_match;
      exec_full_hold <= exec_full && (slot_event.kind == EV_EXECUTE);
      place_soon <= exec_unsettled || ((stash_placeable & stash_valid) != 4'd0);
      op_hold <= hash_op_valid && !hash_op_ready;
      tail_hint <= tail_bank[level];
    end
  end

  // E2 TAG COMPARES AND DECISION
  // The SRAM data is valid only in this cycle, so every use of it ends in a register here.
  assign rdata[0] = h0_rdata;
  assign rdata[1] = h1_rdata;

  // Way k is way k[0] of bank k[1].
  for (genvar k = 0; k < 4; k++) begin : g_way
    assign way[k] = rdata[k/2][64*(k%2) +: $bits(hash_way_t)];
    assign hit[k] = way[k].valid && (way[k].id == slot_event.id);
    assign free[k] = !way[k].valid;
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_free
    assign free_count[bank] = 2'(free[2*bank]) + 2'(free[2*bank+1]);
  end

  assign any_hit = (hit != '0) || (stash_hit != '0);

  always_comb begin
    hit_node = stash_node;
    for (int k = 3; k >= 0; k--) begin
      if (hit[k]) begin
        hit_node = way[k].node;
      end
    end
  end

  // Free way and node
  assign word_place = (free_count[0] != 2'd0) || (free_count[1] != 2'd0);
  assign insert_bank = (free_count[0] < free_count[1]);
  assign insert_way = insert_bank ? !free[2] : !free[0];
  assign node_bank = node_available[!tail_hint] ? !tail_hint : tail_hint;
  assign node_ok = (node_available != 2'b00);
  assign new_node = node_bank ? take_node1 : take_node0;

  assign hold = exec_hold || exec_full_hold || op_hold;
  assign active = slot_busy && (phase == 2'd2) && !hold;
  assign replace_keeps = in_window && keeps_order;

  always_comb begin
    insert_candidate = 1'b0;
    node_wait = 1'b0;
    place_wait = 1'b0;
    do_remove = 1'b0;
    do_execute = 1'b0;
    do_replace = 1'b0;
    drop_now = 1'b0;
    drop_now_reason = DROP_UNKNOWN;
    case (slot_event.kind)
      EV_ADD: begin
        if (any_hit) begin
          drop_now = 1'b1;
          drop_now_reason = DROP_DUPLICATE;
        end else if (!in_window) begin
          drop_now = 1'b1;
          drop_now_reason = DROP_WINDOW;
        end else begin
          insert_candidate = 1'b1;
        end
      end
      EV_DELETE: begin
        do_remove = any_hit;
        drop_now = !any_hit;
      end
      EV_EXECUTE: begin
        do_execute = any_hit;
        drop_now = !any_hit;
      end
      default: begin
        if (any_hit) begin
          do_replace = replace_keeps;
          do_remove = !replace_keeps;
        end else if (replace_keeps) begin
          insert_candidate = 1'b1;
        end else begin
          drop_now = 1'b1;
        end
      end
    endcase
    // An add is dropped only when no place is free or about to be. A place is about to be
    // free while the mover copies or clears, while an execute may still remove its ID, and
    // while a stash entry has a way freed in one of its words since the mover last tried it.
    // With nodes free but none ready in either bank, or with a delete or execute still in the
    // book that may free one, the slot is repeated as well.
    if (insert_candidate && !word_place && !stash_has_free && (place_soon || mover_move_step)) begin
      place_wait = 1'b1;
    end else if (insert_candidate && (word_place || stash_has_free) && !node_ok && (nodes_free || (removals != 4'd0))) begin
      node_wait = 1'b1;
    end else if (insert_candidate && !((word_place || stash_has_free) && node_ok)) begin
      drop_now = 1'b1;
      drop_now_reason = DROP_FULL;
    end
  end

  assign do_insert = insert_candidate && (word_place || stash_has_free) && node_ok;

  always_comb begin
    new_way.valid = 1'b1;
    new_way.id = slot_event.id;
    new_way.node = new_node;
  end

  // The write data depends only on the valid bits and the event type, and the compares only
  // decide the write enables and which ways are cleared, to keep the SRAM-to-register path short.
  assign insert_like = (slot_event.kind == EV_ADD) || ((slot_event.kind == EV_REPLACE) && replace_keeps);

  for (genvar k = 0; k < 4; k++) begin : g_insert
    assign way_write[k] = insert_like && (insert_bank == 1'(k / 2)) && (insert_way == 1'(k % 2));
    assign way_clear[k] = do_remove && hit[k];
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_write
    assign event_we[bank] = (do_insert && word_place && way_write[2*bank]) || (do_insert && word_place && way_write[2*bank+1]) || way_clear[2*bank] || way_clear[2*bank+1];
    assign event_wdata[bank][63:0] = way_write[2*bank] ? {6'd0, new_way} : rdata[bank][63:0];
    assign event_wdata[bank][127:64] = way_write[2*bank+1] ? {6'd0, new_way} : rdata[bank][127:64];
  end

  always_comb begin
    next_op = '0;
    next_op.opnum = slot_opnum;
    next_op.node = hit_node;
    next_op.level = level;
    next_op.side = slot_event.side;
    next_op.quantity = slot_event.quantity;
    next_op.id = slot_event.id;
    if (do_insert) begin
      next_op.kind = OP_ADD;
      next_op.node = new_node;
    end else if (do_remove) begin
      next_op.kind = OP_DELETE;
    end else if (do_execute) begin
      next_op.kind = OP_EXECUTE;
    end else begin
      next_op.kind = OP_REPLACE;
    end
  end

  // E3 COMMIT
  // The pop, the stash change and the execute record land with the SRAM write, from the
  // decision registered in E2, to keep them off the tag compare path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_insert <= 1'b0;
      commit_to_stash <= 1'b0;
      commit_execute <= 1'b0;
      commit_remove <= 1'b0;
      commit_stash_clear <= '0;
    end else begin
      commit_insert <= active && do_insert;
      commit_to_stash <= active && do_insert && !word_place;
      commit_execute <= active && do_execute;
      commit_remove <= active && do_remove;
      commit_stash_clear <= (active && do_remove) ? stash_hit : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd2) begin
      commit_node_bank <= node_bank;
    end
  end

  // REMOVALS IN THE BOOK
  // Deletes and executes sent and not yet answered. Each one ends with a free-list push or,
  // for an execute that leaves quantity, with its execute answer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      removals <= '0;
    end else begin
      removals <= removals + 4'((phase == 2'd3) && (commit_remove || commit_execute)) - 4'(free_push) - 4'(exec_done && !exec_whole);
    end
  end

  assign pop_valid = (phase == 2'd3) && commit_insert;
  assign pop_bank = commit_node_bank;
  assign event_stash_clear = (phase == 2'd3) ? commit_stash_clear : 4'd0;

  // BOOK OPERATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_op_valid <= 1'b0;
    end else if (active && (do_insert || do_remove || do_execute || do_replace)) begin
      hash_op_valid <= 1'b1;
    end else if (hash_op_ready) begin
      hash_op_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (active) begin
      hash_op <= next_op;
    end
  end

  // Held slot repeats from E1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      repeat_slot <= 1'b0;
    end else if (phase == 2'd2) begin
      repeat_slot <= slot_busy && (hold || node_wait || place_wait);
    end
  end

  // COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_valid <= 1'b0;
      drop_reason <= DROP_WINDOW;
      hash_full <= 1'b0;
      node_full <= 1'b0;
      stash_used <= 1'b0;
    end else begin
      drop_valid <= active && drop_now;
      if (active && drop_now) begin
        drop_reason <= drop_now_reason;
      end
      hash_full <= active && insert_candidate && !word_place && !stash_has_free && !place_wait;
      node_full <= active && insert_candidate && !node_ok && !nodes_free && (removals == 4'd0) && !place_wait;
      stash_used <= active && do_insert && !word_place;
    end
  end

  // STASH
  // The event and the mover both change the stash at the end of cycle 3. The event only fills a
  // free entry and the mover only clears valid ones.
  assign stash_insert = (phase == 2'd3) && commit_to_stash;

  always_comb begin
    next_stash_valid = stash_valid & ~event_stash_clear & ~mover_stash_clear;
    if (stash_insert) begin
      next_stash_valid[stash_free_entry] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stash_valid <= '0;
    end else begin
      stash_valid <= next_stash_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stash_insert) begin
      stash_way[stash_free_entry] <= {1'b1, slot_event.id, hash_op.node};
      stash_index0[stash_free_entry] <= index[0];
      stash_index1[stash_free_entry] <= index[1];
    end
  end

  // STASH ENTRIES WITH A FREED WAY
  // A way is freed by a write that clears it: the event's in cycle 3, the mover's in cycle 0.
  // The mover's next place step on the entry sees that way, so the step ends the mark.
  for (genvar bank = 0; bank < 2; bank++) begin : g_freed
    assign way_freed[bank] = port_we[bank] && (port_clear[2*bank] || port_clear[2*bank+1]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stash_placeable <= '0;
    end else begin
      for (int entry = 0; entry < 4; entry++) begin
        if ((stash_insert && (stash_free_entry == 2'(entry))) || mover_place_tried[entry]) begin
          stash_placeable[entry] <= 1'b0;
        end else if ((way_freed[0] && (stash_index0[entry] == port_addr[0])) || (way_freed[1] && (stash_index1[entry] == port_addr[1]))) begin
          stash_placeable[entry] <= 1'b1;
        end
      end
    end
  end

  // TAIL BANKS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_bank <= '0;
    end else if (tail_bank_we) begin
      tail_bank[tail_bank_level] <= tail_bank_value;
    end
  end

  // EXECUTES IN FLIGHT
  obr_exec_queue u_exec_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push((phase == 2'd3) && commit_execute),
    .push_id(slot_event.id),
    .push_key(index),
    .done(exec_done),
    .whole(exec_whole),
    .compare_key(index),
    .match(exec_match),
    .unsettled(exec_unsettled),
    .full(exec_full),
    .head_remove(head_remove),
    .head_id(head_id),
    .head_key(head_key),
    .removed(removed)
  );

  // MOVER
  obr_mover u_mover (
    .clk(clk),
    .rst_n(rst_n),
    .init_done(init_done),
    .phase(phase),
    .stash_valid(stash_valid),
    .stash_way(stash_way),
    .stash_equal(stash_equal),
    .stash_index0(stash_index0),
    .stash_index1(stash_index1),
    .head_remove(head_remove),
    .head_id(head_id),
    .head_key(head_key),
    .removed(removed),
    .event_id(slot_event.id),
    .event_write(active ? event_we : 2'b00),
    .event_index(index),
    .event_remove(commit_remove),
    .event_stash_clear(event_stash_clear),
    .port_wdata(port_out),
    .rdata(rdata),
    .read_valid(mover_read),
    .read_addr(mover_read_addr),
    .write_valid(mover_write),
    .write_addr(mover_write_addr),
    .write_data(mover_write_data),
    .write_clear(mover_write_clear),
    .stash_clear(mover_stash_clear),
    .move_step(mover_move_step),
    .place_tried(mover_place_tried)
  );

  // H0 AND H1 PORTS
  for (genvar bank = 0; bank < 2; bank++) begin : g_port
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_ce[bank] <= 1'b0;
        port_we[bank] <= 1'b0;
      end else begin
        case (phase)
          2'd0: begin
            port_ce[bank] <= slot_busy;
            port_we[bank] <= 1'b0;
          end
          2'd1: begin
            port_ce[bank] <= mover_read[bank];
            port_we[bank] <= 1'b0;
          end
          2'd2: begin
            port_ce[bank] <= active && event_we[bank];
            port_we[bank] <= active && event_we[bank];
          end
          default: begin
            port_ce[bank] <= mover_write[bank];
            port_we[bank] <= mover_write[bank];
          end
        endcase
      end
    end

    always_ff @(posedge clk) begin
      case (phase)
        2'd0: begin
          port_addr[bank] <= slot_crc[8*bank +: 8];
        end
        2'd1: begin
          port_addr[bank] <= mover_read_addr[bank];
        end
        2'd2: begin
          port_addr[bank] <= index[bank];
          if (slot_busy) begin
            port_wdata[bank] <= event_wdata[bank];
          end
        end
        default: begin
          port_addr[bank] <= mover_write_addr[bank];
          if (mover_write[bank]) begin
            port_wdata[bank] <= mover_write_data[bank];
          end
        end
      endcase
    end

    // Cleared ways forced to zero
    assign port_out[bank][63:0] = port_clear[2*bank] ? 64'd0 : port_wdata[bank][63:0];
    assign port_out[bank][127:64] = port_clear[2*bank+1] ? 64'd0 : port_wdata[bank][127:64];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_clear <= '0;
    end else if (phase == 2'd2) begin
      port_clear <= active ? way_clear : 4'd0;
    end else if (phase == 2'd3) begin
      port_clear <= mover_write_clear;
    end
  end

  assign h0_ce = port_ce[0];
  assign h0_we = port_we[0];
  assign h0_addr = port_addr[0];
  assign h0_wdata = port_out[0];
  assign h1_ce = port_ce[1];
  assign h1_we = port_we[1];
  assign h1_addr = port_addr[1];
  assign h1_wdata = port_out[1];

endmodule
