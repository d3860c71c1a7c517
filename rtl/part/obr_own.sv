// Own-order table: quantity ahead of each own order, pending updates and the update sender.
module obr_own
  import obr_pkg::*;
#(
  parameter int OWN_SLOTS = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic init_done,

  input  logic rec_valid,
  input  own_record_t rec,
  output logic rec_ready,

  output logic upd_valid,
  output logic [63:0] upd_data,
  input  logic upd_credit,

  output logic reject_pulse,
  output logic update_pulse
);

  localparam int REQUESTERS = OWN_SLOTS + 1;     // slots, then the reject register
  localparam int GRANT_W = $clog2(REQUESTERS);

  typedef struct packed {
    logic is_own;
    logic [TAG_W-1:0] opnum;
    logic [LEVEL_W-1:0] level;
    logic [SEQ_W-1:0] seq;
    logic [TOTAL_W-1:0] amount;
    own_op_e op;
    logic [4:0] slot;
    logic side;
    logic [QTY_W-1:0] quantity;
  } record_t;

  // RECORD FIFO
  // Entry 0 is the record being applied.
  record_t [3:0] fifo;
  logic [2:0] fifo_count;
  logic fifo_push;
  logic apply;
  record_t incoming;

  always_comb begin
    incoming.is_own = rec.is_own;
    incoming.opnum = rec.opnum;
    incoming.level = rec.is_own ? {rec.own.symbol, rec.own.offset} : rec.level;
    incoming.seq = rec.seq;
    incoming.amount = rec.amount;
    incoming.op = rec.own.op;
    incoming.slot = rec.own.slot;
    incoming.side = rec.own.side;
    incoming.quantity = rec.own.quantity;
  end

  assign rec_ready = init_done && fifo_count != 3'd4;
  assign fifo_push = rec_valid && rec_ready;

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      if (apply && index < 3) begin
        fifo[index] <= fifo[index+1];
      end
      if (fifo_push && 3'(index) == fifo_count - 3'(apply)) begin
        fifo[index] <= incoming;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= '0;
    end else begin
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(apply);
    end
  end

  record_t current;
  logic current_valid;

  assign current = fifo[0];
  assign current_valid = fifo_count != '0;

  // SLOTS
  logic [OWN_SLOTS-1:0] slot_valid;
  logic [OWN_SLOTS-1:0] slot_pending;
  logic [OWN_SLOTS-1:0] slot_side;
  logic [OWN_SLOTS-1:0][LEVEL_W-1:0] slot_level;
  logic [OWN_SLOTS-1:0][QTY_W-1:0] slot_quantity;
  logic [OWN_SLOTS-1:0][TOTAL_W-1:0] slot_ahead;
  logic [OWN_SLOTS-1:0][SEQ_W-1:0] slot_seq;
  reason_e [OWN_SLOTS-1:0] slot_reason;
  logic [OWN_SLOTS-1:0][TAG_W-1:0] slot_tag;

  logic reject_valid;
  logic [4:0] reject_slot;
  logic [LEVEL_W-1:0] reject_level;
  logic [TAG_W-1:0] reject_tag;

  // REMOVAL MATCH
  // The slots that a removal changes are found a cycle early, for the record
  // that will head the FIFO, so the apply decision starts from a register.
  // Only an applied own record changes a slot's valid, level or sequence, and
  // removals then wait one cycle for a fresh match.
  logic [LEVEL_W-1:0] next_level;
  logic [SEQ_W-1:0] next_seq;
  logic [QTY_W-1:0] next_amount;
  logic [OWN_SLOTS-1:0] next_match;
  logic [OWN_SLOTS-1:0] match;
  logic match_fresh;
  logic own_applied;
  logic [OWN_SLOTS-1:0][TOTAL_W-1:0] lowered;

  always_comb begin
    logic [1:0] source;                 // 0 head, 1 second entry, 2 incoming record
    if (apply) begin
      source = (fifo_count >= 3'd2) ? 2'd1 : 2'd2;
    end else begin
      source = (fifo_count != 3'd0) ? 2'd0 : 2'd2;
    end
    next_level = incoming.level;
    next_seq = incoming.seq;
    next_amount = incoming.amount[QTY_W-1:0];
    if (source != 2'd2) begin
      next_level = fifo[source].level;
      next_seq = fifo[source].seq;
      next_amount = fifo[source].amount[QTY_W-1:0];
    end
  end

  // The record's order is older when slot seq minus record seq is 1 to 2^47-1.
  // Its top bit is formed from a 47-bit compare, which is cheaper per slot than
  // a 48-bit subtraction and its zero test. A removal takes at most one order's
  // quantity, so only 32 bits of its amount are subtracted.
  always_comb begin
    for (int slot = 0; slot < OWN_SLOTS; slot++) begin
      logic [TOTAL_W:0] difference;
      logic borrow;
      logic older;
      logic [SEQ_W-1:0] seq;
      seq = slot_seq[slot];
      borrow = seq[SEQ_W-2:0] < next_seq[SEQ_W-2:0];
      older = seq != next_seq
              && !(seq[SEQ_W-1] ^ next_seq[SEQ_W-1] ^ borrow);
      next_match[slot] = slot_valid[slot] && slot_level[slot] == next_level && older
                         && next_amount != '0;
      difference = {1'b0, slot_ahead[slot]} - {{(TOTAL_W-QTY_W+1){1'b0}}, current.amount[QTY_W-1:0]};
      lowered[slot] = difference[TOTAL_W] ? '0 : difference[TOTAL_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    match <= next_match;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_fresh <= 1'b0;
    end else begin
      match_fresh <= !own_applied;
    end
  end

  // OWN RECORD TARGET
  logic target_valid;
  logic target_pending;
  logic target_side;
  logic [LEVEL_W-1:0] target_level;
  logic [QTY_W-1:0] target_quantity;
  logic in_range;
  logic reject;
  logic keep_place;
  logic empties;
  reason_e own_reason;

  always_comb begin
    target_valid = 1'b0;
    target_pending = 1'b0;
    target_side = 1'b0;
    target_level = '0;
    target_quantity = '0;
    for (int slot = 0; slot < OWN_SLOTS; slot++) begin
      if (current.slot == 5'(slot)) begin
        target_valid = slot_valid[slot];
        target_pending = slot_pending[slot];
        target_side = slot_side[slot];
        target_level = slot_level[slot];
        target_quantity = slot_quantity[slot];
      end
    end
    in_range = 32'(current.slot) < OWN_SLOTS;
    reject = current.op == OWN_RESERVED || !in_range || (current.op != OWN_NEW && !target_valid);
    empties = current.op == OWN_CANCEL || (current.op == OWN_MODIFY && current.quantity == '0);
    keep_place = current.op == OWN_MODIFY && target_level == current.level
                 && target_side == current.side && current.quantity <= target_quantity;
    if (current.op == OWN_NEW) begin
      own_reason = RSN_NEW;
    end else if (empties) begin
      own_reason = RSN_CANCEL;
    end else if (keep_place) begin
      own_reason = RSN_RESIZE;
    end else begin
      own_reason = RSN_REQUEUE;
    end
  end

  // APPLY
  // A record that would change a slot with an unsent update waits, so every
  // change leaves as its own update. The sender never waits on the FIFO.
  logic removal_wait;
  logic own_wait;

  assign own_applied = apply && current.is_own && !reject;
  assign removal_wait = |(match & slot_pending);
  assign own_wait = reject ? reject_valid : target_pending;
  assign apply = current_valid && (current.is_own ? !own_wait : (match_fresh && !removal_wait));

  // SENDER
  logic [3:0] credits;
  logic [REQUESTERS-1:0] requests;
  logic [REQUESTERS-1:0] above_last;
  logic [REQUESTERS-1:0] masked;
  logic [REQUESTERS-1:0] grant;
  logic [GRANT_W-1:0] grant_index;
  logic [GRANT_W-1:0] last_grant;
  logic send;
  update_t update;

  always_comb begin
    requests = {reject_valid, slot_pending};
    for (int index = 0; index < REQUESTERS; index++) begin
      above_last[index] = GRANT_W'(index) > last_grant;
    end
    masked = requests & above_last;
    grant = (|masked) ? (masked & (~masked + 1'b1)) : (requests & (~requests + 1'b1));
    send = credits != '0 && (|requests);

    grant_index = '0;
    for (int index = 0; index < REQUESTERS; index++) begin
      if (grant[index]) begin
        grant_index = GRANT_W'(index);
      end
    end
  end

  always_comb begin
    logic [TOTAL_W-1:0] ahead;
    update = '0;
    ahead = '0;
    for (int slot = 0; slot < OWN_SLOTS; slot++) begin
      if (grant[slot]) begin
        update.tag = update.tag | slot_tag[slot];
        update.level = update.level | slot_level[slot];
        update.reason = reason_e'(update.reason | slot_reason[slot]);
        update.slot = update.slot | 5'(slot);
        ahead = ahead | slot_ahead[slot];
      end
    end
    if (grant[OWN_SLOTS]) begin
      update.tag = update.tag | reject_tag;
      update.level = update.level | reject_level;
      update.reason = reason_e'(update.reason | RSN_REJECT);
      update.slot = update.slot | reject_slot;
    end
    update.ahead = (|ahead[TOTAL_W-1:32]) ? '1 : ahead[31:0];
  end

  // SLOT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_pending <= '0;
    end else begin
      for (int slot = 0; slot < OWN_SLOTS; slot++) begin
        if (send && grant[slot]) begin
          slot_pending[slot] <= 1'b0;
        end
        if (apply && current.is_own && !reject && current.slot == 5'(slot)) begin
          slot_valid[slot] <= !empties;
          slot_pending[slot] <= 1'b1;
        end
        if (apply && !current.is_own && match[slot]) begin
          slot_pending[slot] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < OWN_SLOTS; slot++) begin
      if (apply && current.is_own && !reject && current.slot == 5'(slot)) begin
        slot_reason[slot] <= own_reason;
        slot_tag[slot] <= current.opnum;
        if (empties) begin
          slot_ahead[slot] <= '0;
        end else begin
          slot_quantity[slot] <= current.quantity;
          if (!keep_place) begin
            slot_level[slot] <= current.level;
            slot_side[slot] <= current.side;
            slot_ahead[slot] <= current.amount;
            slot_seq[slot] <= current.seq;
          end
        end
      end
      if (apply && !current.is_own && match[slot]) begin
        slot_reason[slot] <= RSN_AHEAD;
        slot_tag[slot] <= current.opnum;
        slot_ahead[slot] <= lowered[slot];
      end
    end
  end

  // REJECT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reject_valid <= 1'b0;
      reject_pulse <= 1'b0;
    end else begin
      if (send && grant[OWN_SLOTS]) begin
        reject_valid <= 1'b0;
      end
      if (apply && current.is_own && reject) begin
        reject_valid <= 1'b1;
      end
      reject_pulse <= apply && current.is_own && reject;
    end
  end

  always_ff @(posedge clk) begin
    if (apply && current.is_own && reject) begin
      reject_slot <= current.slot;
      reject_level <= current.level;
      reject_tag <= current.opnum;
    end
  end

  // CREDITS AND OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
      last_grant <= GRANT_W'(REQUESTERS - 1);
      upd_valid <= 1'b0;
    end else begin
      credits <= credits + 4'(upd_credit) - 4'(send);
      if (send) begin
        last_grant <= grant_index;
      end
      upd_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      upd_data <= update;
    end
  end

  assign update_pulse = upd_valid;

endmodule
