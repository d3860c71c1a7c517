// Hash mover that removes whole-executed orders and empties the stash in the idle hash cycles.
module obr_mover (
  input  logic clk,
  input  logic rst_n,
  input  logic init_done,
  input  logic [1:0] phase,

  input  logic [3:0] stash_valid,
  input  obr_pkg::hash_way_t [3:0] stash_way,
  input  logic [3:0] stash_equal,
  input  logic [3:0][7:0] stash_index0,
  input  logic [3:0][7:0] stash_index1,

  input  logic head_remove,
  input  logic [obr_pkg::ID_W-1:0] head_id,
  input  logic [15:0] head_key,
  output logic removed,

  input  logic [obr_pkg::ID_W-1:0] event_id,
  input  logic [1:0] event_write,
  input  logic [1:0][7:0] event_index,
  input  logic event_remove,
  input  logic [3:0] event_stash_clear,

  input  logic [1:0][127:0] port_wdata,
  input  logic [1:0][127:0] rdata,

  output logic [1:0] read_valid,
  output logic [1:0][7:0] read_addr,
  output logic [1:0] write_valid,
  output logic [1:0][7:0] write_addr,
  output logic [1:0][127:0] write_data,
  output logic [3:0] write_clear,
  output logic [3:0] stash_clear,
  output logic move_step,
  output logic [3:0] place_tried
);

  import obr_pkg::*;

  typedef enum logic [2:0] {
    OP_NONE,
    OP_REMOVE,
    OP_PLACE,
    OP_COPY,
    OP_CLEAR
  } mover_op_e;

  typedef enum logic [1:0] {
    MOVE_IDLE,
    MOVE_COPY,
    MOVE_CLEAR
  } move_state_e;

  mover_op_e op;
  mover_op_e next_op;
  move_state_e state;
  logic [1:0][7:0] addr;
  logic [1:0] entry;
  logic [1:0] pick;
  logic [1:0] entry_start;
  logic entry_alive;
  logic killed;
  logic [15:0] chosen_crc;
  logic [1:0] forward;
  logic [3:0] live;
  logic event_is_resident;
  logic [ID_W-1:0] resident_key;
  logic resident_equal;
  logic [1:0] resident_choice;

  hash_way_t resident;
  logic resident_bank;
  logic resident_way;
  logic [7:0] resident_source;
  logic [7:0] resident_target;

  logic [1:0][127:0] word;
  hash_way_t [3:0] way;
  logic [3:0] free;
  logic [3:0] head_match;
  logic [1:0][1:0] free_count;
  logic [3:0] stash_match;
  logic place_bank;
  logic place_way;
  hash_way_t moving;
  hash_way_t chosen;
  logic source_valid;
  logic [ID_W-1:0] source_id;
  logic [1:0] copy_free;
  logic copy_way;
  logic source_holds;
  logic entry_ok;
  logic [3:0] way_write;
  logic [3:0] way_clear;
  logic [1:0] target_way;
  logic [63:0] target_data;
  logic [7:0] pick_index0;
  logic [7:0] pick_index1;
  move_state_e next_state;

  // ENTRY CHOICE
  // Stash entries are tried in turn, so one that cannot be placed does not block the others.
  always_comb begin
    pick = entry_start;
    for (int step = 3; step >= 0; step--) begin
      if (stash_valid[2'(entry_start + 2'(step))]) begin
        pick = 2'(entry_start + 2'(step));
      end
    end
  end

  assign chosen_crc = id_crc(chosen.id);

  // One comparator checks the resident against the event in cycle 1 and the removal in cycle 3.
  assign resident_key = (phase == 2'd1) ? event_id : head_id;
  assign resident_equal = (resident.id == resident_key);

  // READ IN CYCLE 1 FOR CYCLE 2
  always_comb begin
    next_op = OP_NONE;
    read_valid = '0;
    read_addr = addr;
    if (init_done) begin
      if (head_remove) begin
        next_op = OP_REMOVE;
        read_valid = 2'b11;
        read_addr[0] = head_key[7:0];
        read_addr[1] = head_key[15:8];
      end else if (state == MOVE_COPY) begin
        next_op = OP_COPY;
        if (resident_bank) begin
          read_valid[0] = 1'b1;
          read_addr[0] = resident_target;
        end else begin
          read_valid[1] = 1'b1;
          read_addr[1] = resident_target;
        end
      end else if (state == MOVE_CLEAR) begin
        next_op = OP_CLEAR;
        if (resident_bank) begin
          read_valid[1] = 1'b1;
          read_addr[1] = resident_source;
        end else begin
          read_valid[0] = 1'b1;
          read_addr[0] = resident_source;
        end
      end else if (stash_valid != 4'd0) begin
        next_op = OP_PLACE;
        read_valid = 2'b11;
        read_addr[0] = pick_index0;
        read_addr[1] = pick_index1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op <= OP_NONE;
      entry_start <= '0;
      entry <= '0;
      resident_choice <= '0;
    end else if (phase == 2'd1) begin
      op <= next_op;
      if (next_op == OP_PLACE) begin
        entry_start <= pick + 2'd1;
        entry <= pick;
        // The resident advances once a round of entries, so every entry meets all four
        if (pick <= entry) begin
          resident_choice <= resident_choice + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd1) begin
      addr <= read_addr;
      event_is_resident <= resident_equal;
    end
  end

  // READ DATA IN CYCLE 3
  // The event writes in the same cycle as the data arrives, so its write data replaces the
  // read data of the same word. Way k is way k[0] of bank k[1].
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward <= '0;
    end else if (phase == 2'd2) begin
      for (int bank = 0; bank < 2; bank++) begin
        forward[bank] <= event_write[bank] && (event_index[bank] == addr[bank]);
      end
    end
  end

  // The event's stash clears and the mover's writes land together, so the mover sees them now.
  assign live = stash_valid & ~event_stash_clear;

  for (genvar bank = 0; bank < 2; bank++) begin : g_word
    assign word[bank] = forward[bank] ? port_wdata[bank] : rdata[bank];
    assign free_count[bank] = 2'(free[2*bank]) + 2'(free[2*bank+1]);
  end

  for (genvar k = 0; k < 4; k++) begin : g_way
    assign way[k] = word[k/2][64*(k%2) +: $bits(hash_way_t)];
    assign free[k] = !way[k].valid;
    assign head_match[k] = way[k].valid && (way[k].id == head_id);
  end

  assign stash_match = live & stash_equal;

  assign place_bank = (free_count[0] < free_count[1]);
  assign place_way = place_bank ? !free[2] : !free[0];
  assign copy_free = resident_bank ? free[1:0] : free[3:2];
  assign copy_way = !copy_free[0];
  assign source_holds = source_valid && (source_id == resident.id);
  assign entry_ok = entry_alive && live[entry];

  // SELECTS
  always_comb begin
    case (pick)
      2'd0: begin
        pick_index0 = stash_index0[0];
        pick_index1 = stash_index1[0];
      end
      2'd1: begin
        pick_index0 = stash_index0[1];
        pick_index1 = stash_index1[1];
      end
      2'd2: begin
        pick_index0 = stash_index0[2];
        pick_index1 = stash_index1[2];
      end
      default: begin
        pick_index0 = stash_index0[3];
        pick_index1 = stash_index1[3];
      end
    endcase
  end

  always_comb begin
    case (entry)
      2'd0: moving = stash_way[0];
      2'd1: moving = stash_way[1];
      2'd2: moving = stash_way[2];
      default: moving = stash_way[3];
    endcase
  end

  always_comb begin
    case (resident_choice)
      2'd0: chosen = way[0];
      2'd1: chosen = way[1];
      2'd2: chosen = way[2];
      default: chosen = way[3];
    endcase
  end

  always_comb begin
    case ({resident_bank, resident_way})
      2'd0: begin
        source_valid = way[0].valid;
        source_id = way[0].id;
      end
      2'd1: begin
        source_valid = way[1].valid;
        source_id = way[1].id;
      end
      2'd2: begin
        source_valid = way[2].valid;
        source_id = way[2].id;
      end
      default: begin
        source_valid = way[3].valid;
        source_id = way[3].id;
      end
    endcase
  end

  // WRITE FOR CYCLE 0
  // The written way comes from registers and valid bits only. The ID compares decide the write
  // enables and the cleared ways, to keep the SRAM-to-register path short.
  always_comb begin
    target_way = {resident_bank, resident_way};
    target_data = {6'd0, moving};
    case (op)
      OP_PLACE: begin
        target_way = {place_bank, place_way};
      end
      OP_COPY: begin
        target_way = {!resident_bank, copy_way};
        target_data = {6'd0, resident};
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    write_valid = '0;
    way_clear = '0;
    stash_clear = '0;
    removed = 1'b0;
    next_state = state;
    if (phase == 2'd3) begin
      case (op)
        OP_REMOVE: begin
          removed = 1'b1;
          stash_clear = stash_match;
          way_clear = head_match;
          write_valid[0] = head_match[0] || head_match[1];
          write_valid[1] = head_match[2] || head_match[3];
          if ((state == MOVE_COPY) && resident_equal) begin
            next_state = MOVE_IDLE;
          end
        end
        OP_PLACE: begin
          if (live[entry]) begin
            if ((free_count[0] != 2'd0) || (free_count[1] != 2'd0)) begin
              write_valid[place_bank] = 1'b1;
              stash_clear[entry] = 1'b1;
            end else begin
              next_state = MOVE_COPY;
            end
          end
        end
        OP_COPY: begin
          next_state = MOVE_IDLE;
          if (!killed && !(event_remove && event_is_resident) && (copy_free != 2'd0)) begin
            write_valid[!resident_bank] = 1'b1;
            next_state = MOVE_CLEAR;
          end
        end
        OP_CLEAR: begin
          next_state = MOVE_IDLE;
          way_clear[{resident_bank, resident_way}] = !entry_ok;
          if (entry_ok && (source_holds || !source_valid)) begin
            write_valid[resident_bank] = 1'b1;
            stash_clear[entry] = 1'b1;
          end else if (source_holds) begin
            write_valid[resident_bank] = 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_target
    assign way_write[k] = (op != OP_REMOVE) && (target_way == 2'(k));
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_write
    assign write_data[bank][63:0] = way_write[2*bank] ? target_data : word[bank][63:0];
    assign write_data[bank][127:64] = way_write[2*bank+1] ? target_data : word[bank][127:64];
  end

  assign write_clear = way_clear;
  assign write_addr = addr;

  // Copy and clear end a move that frees a stash entry or a way
  assign move_step = (op == OP_COPY) || (op == OP_CLEAR);

  for (genvar k = 0; k < 4; k++) begin : g_tried
    assign place_tried[k] = (phase == 2'd3) && (op == OP_PLACE) && (entry == 2'(k));
  end

  // MOVE STATE
  // A resident is first copied to its other word and only then replaced in its own word, so a
  // lookup always finds it. Any removal of its ID before the copy is written abandons the move.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= MOVE_IDLE;
      killed <= 1'b0;
      entry_alive <= 1'b0;
    end else begin
      state <= next_state;
      if ((phase == 2'd3) && (op == OP_PLACE) && (next_state == MOVE_COPY)) begin
        killed <= 1'b0;
        entry_alive <= 1'b1;
      end else begin
        if ((phase == 2'd3) && event_remove && event_is_resident) begin
          killed <= 1'b1;
        end
        if (event_stash_clear[entry] || ((phase == 2'd3) && (op == OP_REMOVE) && stash_match[entry])) begin
          entry_alive <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((phase == 2'd3) && (op == OP_PLACE) && (next_state == MOVE_COPY)) begin
      resident <= chosen;
      resident_bank <= resident_choice[1];
      resident_way <= resident_choice[0];
      resident_source <= resident_choice[1] ? addr[1] : addr[0];
      resident_target <= resident_choice[1] ? chosen_crc[7:0] : chosen_crc[15:8];
    end
  end

endmodule
