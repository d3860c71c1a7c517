// Book back end: node and level accesses, link changes, level totals and the records for the own table.
module obr_book
  import obr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic init_done,

  input  logic op_valid,
  input  book_op_t op,
  output logic op_ready,

  output logic exec_done,
  output logic exec_whole,

  output logic free_push_valid,
  output logic [NODE_W-1:0] free_push_node,
  input  logic [NODE_W-1:0] free_head0,
  input  logic [NODE_W-1:0] free_head1,
  input  logic free_empty0,
  input  logic free_empty1,

  input  logic refill_req0,
  input  logic refill_req1,
  input  logic [NODE_W-1:0] refill_node0,
  input  logic [NODE_W-1:0] refill_node1,
  output logic refill_valid0,
  output logic refill_valid1,
  output logic [NODE_W-1:0] refill_next0,
  output logic [NODE_W-1:0] refill_next1,

  output logic tail_bank_we,
  output logic [LEVEL_W-1:0] tail_bank_level,
  output logic tail_bank_value,

  output logic book_read_valid,
  output logic [127:0] book_read_data,

  output logic [9:0] live_count,

  output logic n0_ce,
  output logic n0_we,
  output logic [7:0] n0_addr,
  output logic [127:0] n0_wdata,
  input  logic [127:0] n0_rdata,
  output logic n1_ce,
  output logic n1_we,
  output logic [7:0] n1_addr,
  output logic [127:0] n1_wdata,
  input  logic [127:0] n1_rdata,
  output logic l_ce,
  output logic l_we,
  output logic [7:0] l_addr,
  output logic [63:0] l_wdata,
  input  logic [63:0] l_rdata,

  output logic rec_valid,
  output own_record_t rec,
  input  logic rec_ready
);

  // WORDS AND RECORDS
  typedef struct packed {
    logic valid;
    logic side;
    logic [LEVEL_W-1:0] level;
    logic [QTY_W-1:0] quantity;
    logic [SEQ_W-1:0] seq;
    logic [NODE_W-1:0] prev;
    logic [NODE_W-1:0] next;
  } node_t;

  typedef struct packed {
    logic nonempty;
    logic [TOTAL_W-1:0] total;
    logic [NODE_W-1:0] tail;
    logic [NODE_W-1:0] head;
  } level_t;

  localparam int NODE_BITS = $bits(node_t);
  localparam int LEVEL_BITS = $bits(level_t);

  typedef struct packed {
    op_kind_e kind;
    logic [TAG_W-1:0] opnum;
    logic [NODE_W-1:0] node;
    logic [LEVEL_W-1:0] level;
    logic side;
    logic [QTY_W-1:0] quantity;
    own_op_e own_op;
    logic [4:0] own_slot;
  } entry_t;

  // Link-stage operation, formed in the transfer cycle
  typedef struct packed {
    logic add;
    logic removes;                 // delete, whole execute
    logic requeue;
    logic same_level;              // re-queue on its own level
    logic execute;
    logic [TAG_W-1:0] opnum;
    logic [NODE_W-1:0] node;
    node_t old;                    // the node's word before the operation
    logic [LEVEL_W-1:0] level;     // the node's level, side and quantity after it
    logic side;
    logic [QTY_W-1:0] quantity;
    logic has_prev;
    logic has_next;
    logic has_tail;
    logic tail_is_prev;
    logic tail_is_next;
    logic [NODE_W-1:0] tail;
    logic need_old;
    logic need_prev;
    logic need_next;
    logic need_tail;
    logic writes_new;
    logic [1:0] level_writes;
    logic [QTY_W-1:0] removed;
    logic has_record;
    logic [TOTAL_W-1:0] level_total;
    logic [TOTAL_W-1:0] addend;
    logic [NODE_W-1:0] level_head;
    logic [NODE_W-1:0] level_tail;
    logic [NODE_W-1:0] free_next;  // a removed node's link into its free chain
  } link_t;

  typedef enum logic [2:0] {
    READ_NONE,
    READ_PREV,
    READ_NEXT,
    READ_TAIL,
    READ_LOOKUP,
    READ_REFILL
  } node_read_e;

  typedef enum logic [1:0] {
    LEVEL_READ_NONE,
    LEVEL_READ_OLD,
    LEVEL_READ_LOOKUP
  } level_read_e;

  // SRAM PORTS AS BANK ARRAYS
  logic [1:0] bank_ce;
  logic [1:0] bank_we;
  logic [1:0][7:0] bank_addr;
  logic [1:0][NODE_BITS-1:0] bank_wdata;
  logic [1:0][NODE_BITS-1:0] bank_rdata;

  assign n0_ce = bank_ce[0];
  assign n0_we = bank_we[0];
  assign n0_addr = bank_addr[0];
  assign n0_wdata = {{(128-NODE_BITS){1'b0}}, bank_wdata[0]};
  assign n1_ce = bank_ce[1];
  assign n1_we = bank_we[1];
  assign n1_addr = bank_addr[1];
  assign n1_wdata = {{(128-NODE_BITS){1'b0}}, bank_wdata[1]};
  assign bank_rdata[0] = n0_rdata[NODE_BITS-1:0];
  assign bank_rdata[1] = n1_rdata[NODE_BITS-1:0];

  logic [1:0] free_empty;
  logic [1:0][NODE_W-1:0] free_head;
  logic [1:0] refill_req;
  logic [1:0][NODE_W-1:0] refill_node;
  logic [1:0] refill_valid;
  logic [1:0][NODE_W-1:0] refill_next;

  assign free_empty = {free_empty1, free_empty0};
  assign free_head = {free_head1, free_head0};
  assign refill_req = {refill_req1, refill_req0};
  assign refill_node = {refill_node1, refill_node0};
  assign refill_valid0 = refill_valid[0];
  assign refill_valid1 = refill_valid[1];
  assign refill_next0 = refill_next[0];
  assign refill_next1 = refill_next[1];

  // BOOK QUEUE
  // Entry 0 is the operation in the lookup stage.
  entry_t [2:0] queue;
  logic [1:0] queue_count;
  logic queue_push;
  logic queue_pop;
  entry_t incoming;

  always_comb begin
    incoming.kind = op.kind;
    incoming.opnum = op.opnum;
    incoming.node = op.node;
    incoming.level = op.level;
    incoming.side = op.side;
    incoming.quantity = op.quantity;
    incoming.own_op = op.own.op;
    incoming.own_slot = op.own.slot;
    if (op.kind == OP_OWN) begin
      incoming.level = {op.own.symbol, op.own.offset};
      incoming.side = op.own.side;
      incoming.quantity = op.own.quantity;
    end
    if (op.kind == OP_BOOK_READ) begin
      incoming.level = op.node[LEVEL_W-1:0];
    end
  end

  assign op_ready = init_done && queue_count != 2'd3;
  assign queue_push = op_valid && op_ready;

  always_ff @(posedge clk) begin
    for (int index = 0; index < 3; index++) begin
      if (queue_pop && index < 2) begin
        queue[index] <= queue[index+1];
      end
      if (queue_push && 2'(index) == queue_count - 2'(queue_pop)) begin
        queue[index] <= incoming;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
    end
  end

  entry_t head;
  logic head_valid;
  logic head_add;
  logic head_delete;
  logic head_execute;
  logic head_replace;
  logic head_own;
  logic head_book_read;
  logic head_event;

  assign head = queue[0];
  assign head_valid = queue_count != '0;
  assign head_add = head_valid && head.kind == OP_ADD;
  assign head_delete = head_valid && head.kind == OP_DELETE;
  assign head_execute = head_valid && head.kind == OP_EXECUTE;
  assign head_replace = head_valid && head.kind == OP_REPLACE;
  assign head_own = head_valid && head.kind == OP_OWN;
  assign head_book_read = head_valid && head.kind == OP_BOOK_READ;
  assign head_event = head_add || head_delete || head_execute || head_replace;

  // STATE
  link_t link;
  logic link_valid;
  logic link_issued_old;
  logic link_issued_prev;
  logic link_issued_next;
  logic link_issued_tail;
  logic link_have_old;
  logic link_have_prev;
  logic link_have_next;
  logic link_have_tail;
  level_t link_old_word;

  logic lookup_node_issued;
  logic lookup_node_have;
  logic lookup_level_issued;
  logic lookup_level_have;
  node_t lookup_node;
  level_t lookup_level;
  logic lookup_has_prev;
  logic lookup_has_next;
  logic lookup_whole;
  logic lookup_cut;
  logic lookup_same_level;

  logic [SEQ_W-1:0] arrival_seq;
  logic commit;
  logic transfer;

  // WRITE QUEUES
  // A link read opens an entry of its bank's queue and fills it with the word
  // it reads. The commit closes the open entries with their new links and
  // queues X's word, so the words read by the link stage are held only there.
  logic [1:0] bank_open;
  logic [1:0][7:0] bank_open_addr;
  logic [1:0][1:0] bank_open_role;
  logic [1:0][1:0] bank_open_slot;
  logic [1:0] bank_fill;
  logic [1:0][1:0] node_read_slot;
  logic [1:0] bank_close;
  logic [2:0] close_prev_set;
  logic [2:0][NODE_W-1:0] close_prev;
  logic [2:0] close_next_set;
  logic [2:0][NODE_W-1:0] close_next;
  logic [1:0] bank_push;
  logic [1:0] bank_drain;
  logic [1:0] bank_head_ready;
  logic [1:0][7:0] bank_head_addr;
  logic [1:0][NODE_BITS-1:0] bank_head_data;
  logic [1:0][2:0] bank_count;
  logic [1:0][3:0] bank_held;
  logic [1:0][3:0][7:0] bank_held_addr;
  logic [1:0] bank_search_hit;
  logic [1:0][NODE_BITS-1:0] bank_search_data;
  node_t node_word;
  node_t [1:0] node_return;

  logic [1:0][7:0] node_read_issue_addr;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_queue
    obr_node_queue #(
      .WIDTH(NODE_BITS)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .open_valid(bank_open[bank]),
      .open_addr(bank_open_addr[bank]),
      .open_role(bank_open_role[bank]),
      .open_slot(bank_open_slot[bank]),
      .fill_valid(bank_fill[bank]),
      .fill_slot(node_read_slot[bank]),
      .fill_data(node_return[bank]),
      .close(bank_close[bank]),
      .close_prev_set(close_prev_set),
      .close_prev(close_prev),
      .close_next_set(close_next_set),
      .close_next(close_next),
      .push_valid(bank_push[bank]),
      .push_addr(link.node[NODE_W-1:1]),
      .push_data(node_word),
      .drain(bank_drain[bank]),
      .head_ready(bank_head_ready[bank]),
      .head_addr(bank_head_addr[bank]),
      .head_data(bank_head_data[bank]),
      .count(bank_count[bank]),
      .held(bank_held[bank]),
      .held_addr(bank_held_addr[bank]),
      .search_issue_addr(node_read_issue_addr[bank]),
      .search_hit(bank_search_hit[bank]),
      .search_data(bank_search_data[bank])
    );
  end

  logic [1:0] level_push_valid;
  logic [1:0][7:0] level_push_addr;
  logic [1:0][LEVEL_BITS-1:0] level_push_data;
  logic level_drain;
  logic [7:0] level_head_addr;
  logic [LEVEL_BITS-1:0] level_head_data;
  logic [1:0] level_count;
  logic [7:0] level_search_addr;
  logic level_search_hit;
  logic [LEVEL_BITS-1:0] level_search_data;
  logic [1:0] level_queued;
  logic [1:0][7:0] level_queued_addr;

  obr_write_queue #(
    .DEPTH(2),
    .WIDTH(LEVEL_BITS),
    .PORTS(2)
  ) u_level_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push_valid(level_push_valid),
    .push_addr(level_push_addr),
    .push_data(level_push_data),
    .drain(level_drain),
    .head_addr(level_head_addr),
    .head_data(level_head_data),
    .count(level_count),
    .queued(level_queued),
    .queued_addr(level_queued_addr),
    .search_addr(level_search_addr),
    .search_hit(level_search_hit),
    .search_data(level_search_data)
  );

  // READ RETURNS
  // SRAM data is valid only in the cycle after the read, so every return is
  // merged with its queue's newest match and registered, or filled into its
  // queue entry, in that cycle.
  node_read_e [1:0] node_read_role;
  level_read_e level_read_role;
  logic [7:0] level_read_addr;
  level_t level_return;

  assign level_search_addr = level_read_addr;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      node_return[bank] = bank_search_hit[bank] ? bank_search_data[bank] : bank_rdata[bank];
    end
    level_return = level_search_hit ? level_search_data : l_rdata[LEVEL_BITS-1:0];
  end

  // LINK-STAGE WRITE SET
  // A lookup read of a node or level that the link-stage operation writes waits
  // for its commit. A read issued in the commit cycle returns after the writes
  // are queued, so the queue search gives it the new word.
  logic link_writes_node;
  logic link_writes_level;

  always_comb begin
    link_writes_node = link_valid && !commit && (
        head.node == link.node
        || (link.need_prev && head.node == link.old.prev)
        || (link.need_next && head.node == link.old.next)
        || ((link.add || link.requeue) && link.has_tail && head.node == link.tail));
    link_writes_level = link_valid && !commit && (
        (link.need_old && head.level == link.old.level)
        || (link.writes_new && head.level == link.level));
  end

  // LOOKUP STAGE
  logic need_node;
  logic need_level;
  logic serial_wait;
  logic lookup_node_request;
  logic lookup_level_request;
  logic lookup_done;

  assign need_node = head_delete || head_execute || head_replace || (head_book_read && head.side);
  assign need_level = head_add || head_replace || head_own || (head_book_read && !head.side);

  // Own orders and book reads see every older operation's writes and the
  // sequence counter after them, so they start only with the link stage empty.
  assign serial_wait = (head_own || head_book_read) && link_valid;

  assign lookup_node_request = init_done && need_node && !lookup_node_issued && !serial_wait
                               && !link_writes_node;
  assign lookup_level_request = init_done && need_level && !lookup_level_issued && !serial_wait
                                && !link_writes_level && !(head_own && !rec_ready);
  assign lookup_done = head_valid && (!need_node || lookup_node_have)
                       && (!need_level || lookup_level_have);

  assign transfer = lookup_done && head_event && (!link_valid || commit);

  // LINK-STAGE OPERATION FROM THE LOOKUP RESULTS
  link_t enter;

  always_comb begin
    logic [QTY_W-1:0] decrease;
    logic [QTY_W:0] increase;
    logic partial;
    logic cut;
    logic unlink;
    logic append;

    enter = '0;
    enter.add = head_add;
    enter.removes = head_delete || (head_execute && lookup_whole);
    partial = head_execute && !lookup_whole;
    cut = head_replace && lookup_cut;
    enter.requeue = head_replace && !lookup_cut;
    enter.same_level = lookup_same_level;
    enter.execute = head_execute;
    enter.opnum = head.opnum;
    enter.node = head.node;
    enter.old = lookup_node;
    enter.level = head.level;
    enter.side = head.side;
    enter.has_prev = lookup_has_prev;
    enter.has_next = lookup_has_next;
    unlink = enter.removes || enter.requeue;
    append = enter.add || enter.requeue;

    // Tail that receives the node. On its own level the node is unlinked
    // first, so a node at the tail goes back behind its prev.
    enter.has_tail = lookup_level.nonempty;
    enter.tail = lookup_level.tail;
    if (enter.requeue && enter.same_level) begin
      if (!lookup_has_next) begin
        enter.has_tail = lookup_has_prev;
        enter.tail = lookup_node.prev;
        enter.tail_is_prev = lookup_has_prev;
      end else begin
        enter.has_tail = 1'b1;
        enter.tail_is_next = lookup_level.tail == lookup_node.next;
      end
    end

    enter.need_old = enter.removes || partial || (enter.requeue && !enter.same_level);
    enter.need_prev = unlink && lookup_has_prev;
    enter.need_next = unlink && lookup_has_next;
    enter.need_tail = append && enter.has_tail && !enter.tail_is_prev && !enter.tail_is_next;
    enter.writes_new = enter.add || cut || enter.requeue;

    enter.level_writes = 2'(enter.need_old) + 2'(enter.writes_new);

    // Quantities
    decrease = lookup_node.quantity - head.quantity;
    increase = {1'b0, head.quantity} - {1'b0, lookup_node.quantity};
    enter.quantity = head.quantity;
    if (partial) begin
      enter.quantity = decrease;
    end
    enter.removed = lookup_node.quantity;
    if (partial || cut) begin
      enter.removed = partial ? head.quantity : decrease;
    end
    enter.has_record = !enter.add && enter.removed != '0;

    // New-level word, less the node's own links
    enter.level_total = lookup_level.total;
    if (cut || (enter.requeue && enter.same_level)) begin
      enter.addend = {{(TOTAL_W-QTY_W-1){increase[QTY_W]}}, increase};
    end else begin
      enter.addend = {{(TOTAL_W-QTY_W){1'b0}}, head.quantity};
    end
    enter.level_head = lookup_level.nonempty ? lookup_level.head : head.node;
    enter.level_tail = head.node;
    enter.free_next = free_empty[head.node[0]] ? head.node : free_head[head.node[0]];
    if (cut) begin
      enter.level_head = lookup_level.head;
      enter.level_tail = lookup_level.tail;
    end else if (enter.requeue && enter.same_level && !lookup_has_prev) begin
      enter.level_head = lookup_has_next ? lookup_node.next : head.node;
    end
  end

  // LINK-STAGE READS
  // Taken from the entering operation in its transfer cycle, so the first
  // link reads start in the cycle in which the older operation commits.
  logic source_need_old;
  logic source_need_prev;
  logic source_need_next;
  logic source_need_tail;
  logic [LEVEL_W-1:0] source_old_level;
  logic [NODE_W-1:0] source_prev;
  logic [NODE_W-1:0] source_next;
  logic [NODE_W-1:0] source_tail;
  logic [1:0] open_room;
  logic want_prev;
  logic want_next;
  logic want_tail;
  logic select_prev;
  logic select_next;
  logic select_tail;

  always_comb begin
    if (transfer) begin
      source_need_old = enter.need_old;
      source_need_prev = enter.need_prev;
      source_need_next = enter.need_next;
      source_need_tail = enter.need_tail;
      source_old_level = enter.old.level;
      source_prev = enter.old.prev;
      source_next = enter.old.next;
      source_tail = enter.tail;
    end else begin
      source_need_old = link_valid && link.need_old && !link_issued_old;
      source_need_prev = link_valid && link.need_prev && !link_issued_prev;
      source_need_next = link_valid && link.need_next && !link_issued_next;
      source_need_tail = link_valid && link.need_tail && !link_issued_tail;
      source_old_level = link.old.level;
      source_prev = link.old.prev;
      source_next = link.old.next;
      source_tail = link.tail;
    end
    // A link read needs a free entry in its bank's queue, after the word
    // that a commit in this cycle queues.
    for (int bank = 0; bank < 2; bank++) begin
      open_room[bank] = 3'(bank_count[bank]) + 3'(commit && link.node[0] == 1'(bank)) < 3'd4;
    end
    want_prev = source_need_prev && open_room[source_prev[0]];
    want_next = source_need_next && open_room[source_next[0]];
    want_tail = source_need_tail && open_room[source_tail[0]];
    select_prev = want_prev;
    select_next = want_next && !(want_prev && source_prev[0] == source_next[0]);
    select_tail = want_tail
                  && !(want_prev && source_prev[0] == source_tail[0])
                  && !(want_next && source_next[0] == source_tail[0]);
  end

  // COMMIT CONDITION
  logic link_pending;
  logic node_room;
  logic level_room;

  assign link_pending = (link.need_old && !link_have_old) || (link.need_prev && !link_have_prev)
                        || (link.need_next && !link_have_next) || (link.need_tail && !link_have_tail);

  // The words read by the link stage already hold their entries, so the
  // commit needs room for X's word only.
  assign node_room = bank_count[link.node[0]] != 3'd4;
  assign level_room = 3'(level_count) + 3'(link.level_writes) <= 3'd2;

  assign commit = link_valid && !link_pending && node_room && level_room
                  && (!link.has_record || rec_ready);

  // NODE BANK PORTS
  // Reads go first: link reads, the free-list refill, lookup reads. A read
  // whose word is still queued skips the SRAM and takes the word from the
  // queue on return, so the port can drain another word in that cycle. The
  // head entry is kept back when it holds the word being read.
  logic [1:0] refill_pending;
  logic [1:0][7:0] refill_addr;
  logic [1:0] refill_grant;
  node_read_e [1:0] node_read_issue;
  logic [1:0] lookup_node_grant;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      logic [7:0] read_addr;
      logic queued;
      logic [3:0] held;
      logic [3:0][7:0] held_addr;
      node_read_issue[bank] = READ_NONE;
      read_addr = source_prev[NODE_W-1:1];
      if (select_prev && source_prev[0] == 1'(bank)) begin
        node_read_issue[bank] = READ_PREV;
      end else if (select_next && source_next[0] == 1'(bank)) begin
        node_read_issue[bank] = READ_NEXT;
        read_addr = source_next[NODE_W-1:1];
      end else if (select_tail && source_tail[0] == 1'(bank)) begin
        node_read_issue[bank] = READ_TAIL;
        read_addr = source_tail[NODE_W-1:1];
      end else if (init_done && refill_pending[bank]) begin
        node_read_issue[bank] = READ_REFILL;
        read_addr = refill_addr[bank];
      end else if (lookup_node_request && head.node[0] == 1'(bank)) begin
        node_read_issue[bank] = READ_LOOKUP;
        read_addr = head.node[NODE_W-1:1];
      end
      node_read_issue_addr[bank] = read_addr;
      lookup_node_grant[bank] = node_read_issue[bank] == READ_LOOKUP;
      refill_grant[bank] = node_read_issue[bank] == READ_REFILL;
      bank_open[bank] = node_read_issue[bank] == READ_PREV || node_read_issue[bank] == READ_NEXT
                        || node_read_issue[bank] == READ_TAIL;
      bank_open_addr[bank] = read_addr;
      bank_open_role[bank] = 2'(node_read_issue[bank] - READ_PREV);

      // An entry opened in the last cycle is filled before this read returns.
      queued = 1'b0;
      held = bank_held[bank];
      held_addr = bank_held_addr[bank];
      for (int index = 0; index < 4; index++) begin
        if (held[index] && held_addr[index] == read_addr) begin
          queued = 1'b1;
        end
      end

      bank_ce[bank] = 1'b0;
      bank_we[bank] = 1'b0;
      bank_drain[bank] = 1'b0;
      bank_addr[bank] = read_addr;
      if (node_read_issue[bank] != READ_NONE && !queued) begin
        bank_ce[bank] = 1'b1;
      end else if (init_done && bank_head_ready[bank]
                   && !(node_read_issue[bank] != READ_NONE && bank_head_addr[bank] == read_addr)) begin
        bank_drain[bank] = 1'b1;
        bank_ce[bank] = 1'b1;
        bank_we[bank] = 1'b1;
        bank_addr[bank] = bank_head_addr[bank];
      end
      bank_wdata[bank] = bank_head_data[bank];
    end
  end

  // LEVEL PORT
  level_read_e level_read_issue;
  logic [7:0] level_read_issue_addr;

  always_comb begin
    logic queued;
    level_read_issue = LEVEL_READ_NONE;
    level_read_issue_addr = source_old_level;
    if (source_need_old) begin
      level_read_issue = LEVEL_READ_OLD;
    end else if (lookup_level_request) begin
      level_read_issue = LEVEL_READ_LOOKUP;
      level_read_issue_addr = head.level;
    end

    queued = 1'b0;
    for (int index = 0; index < 2; index++) begin
      if (level_queued[index] && level_queued_addr[index] == level_read_issue_addr) begin
        queued = 1'b1;
      end
    end

    level_drain = 1'b0;
    l_ce = 1'b0;
    l_we = 1'b0;
    l_addr = level_read_issue_addr;
    if (level_read_issue != LEVEL_READ_NONE && !queued) begin
      l_ce = 1'b1;
    end else if (init_done && level_count != '0
                 && !(level_read_issue != LEVEL_READ_NONE && level_head_addr == level_read_issue_addr)) begin
      level_drain = 1'b1;
      l_ce = 1'b1;
      l_we = 1'b1;
      l_addr = level_head_addr;
    end
    l_wdata = {{(64-LEVEL_BITS){1'b0}}, level_head_data};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_read_role <= {READ_NONE, READ_NONE};
      level_read_role <= LEVEL_READ_NONE;
    end else begin
      node_read_role <= node_read_issue;
      level_read_role <= level_read_issue;
    end
  end

  always_ff @(posedge clk) begin
    node_read_slot <= bank_open_slot;
    level_read_addr <= level_read_issue_addr;
  end

  // FREE-LIST REFILL
  // A request is taken when none is open, and not in the cycle of its answer,
  // so a requester may hold it until it sees refill_valid.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      refill_valid[bank] = node_read_role[bank] == READ_REFILL;
      refill_next[bank] = node_return[bank].next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_pending <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (refill_grant[bank]) begin
          refill_pending[bank] <= 1'b0;
        end else if (refill_req[bank] && !refill_pending[bank] && !refill_valid[bank]) begin
          refill_pending[bank] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (refill_req[bank] && !refill_pending[bank] && !refill_valid[bank]) begin
        refill_addr[bank] <= 8'(refill_node[bank] >> 1);
      end
    end
  end

  // LOOKUP RESULTS
  node_t lookup_return;
  logic own_arrival;

  assign lookup_return = node_return[head.node[0]];
  assign own_arrival = level_read_role == LEVEL_READ_LOOKUP && head_own;

  always_ff @(posedge clk) begin
    if (!rst_n || queue_pop) begin
      lookup_node_issued <= 1'b0;
      lookup_node_have <= 1'b0;
      lookup_level_issued <= 1'b0;
      lookup_level_have <= 1'b0;
    end else begin
      if (|lookup_node_grant) begin
        lookup_node_issued <= 1'b1;
      end
      if (node_read_role[head.node[0]] == READ_LOOKUP) begin
        lookup_node_have <= 1'b1;
      end
      if (level_read_issue == LEVEL_READ_LOOKUP) begin
        lookup_level_issued <= 1'b1;
      end
      if (level_read_role == LEVEL_READ_LOOKUP) begin
        lookup_level_have <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (node_read_role[head.node[0]] == READ_LOOKUP) begin
      lookup_node <= lookup_return;
      lookup_has_prev <= lookup_return.prev != head.node;
      lookup_has_next <= lookup_return.next != head.node;
      lookup_whole <= head.quantity >= lookup_return.quantity;
      lookup_same_level <= lookup_return.level == head.level;
      lookup_cut <= lookup_return.level == head.level && lookup_return.side == head.side
                    && head.quantity <= lookup_return.quantity;
    end
    if (level_read_role == LEVEL_READ_LOOKUP) begin
      lookup_level <= level_return;
    end
  end

  assign book_read_valid = head_book_read && lookup_done;
  assign book_read_data = head.side ? {{(128-NODE_BITS){1'b0}}, lookup_node}
                                    : {{(128-LEVEL_BITS){1'b0}}, lookup_level};

  assign queue_pop = transfer || own_arrival || book_read_valid;

  // LINK STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else if (transfer) begin
      link_valid <= 1'b1;
    end else if (commit) begin
      link_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      link <= enter;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_issued_old <= 1'b0;
      link_issued_prev <= 1'b0;
      link_issued_next <= 1'b0;
      link_issued_tail <= 1'b0;
      link_have_old <= 1'b0;
      link_have_prev <= 1'b0;
      link_have_next <= 1'b0;
      link_have_tail <= 1'b0;
    end else begin
      if (transfer) begin
        link_issued_old <= source_need_old;
        link_issued_prev <= select_prev;
        link_issued_next <= select_next;
        link_issued_tail <= select_tail;
        link_have_old <= 1'b0;
        link_have_prev <= 1'b0;
        link_have_next <= 1'b0;
        link_have_tail <= 1'b0;
      end else begin
        link_issued_old <= link_issued_old || source_need_old;
        link_issued_prev <= link_issued_prev || select_prev;
        link_issued_next <= link_issued_next || select_next;
        link_issued_tail <= link_issued_tail || select_tail;
        if (level_read_role == LEVEL_READ_OLD) begin
          link_have_old <= 1'b1;
        end
        if (node_read_role[0] == READ_PREV || node_read_role[1] == READ_PREV) begin
          link_have_prev <= 1'b1;
        end
        if (node_read_role[0] == READ_NEXT || node_read_role[1] == READ_NEXT) begin
          link_have_next <= 1'b1;
        end
        if (node_read_role[0] == READ_TAIL || node_read_role[1] == READ_TAIL) begin
          link_have_tail <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (level_read_role == LEVEL_READ_OLD) begin
      link_old_word <= level_return;
    end
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_fill[bank] = node_read_role[bank] == READ_PREV || node_read_role[bank] == READ_NEXT
                        || node_read_role[bank] == READ_TAIL;
    end
  end

  // NEW WORDS
  level_t old_level_word;
  level_t new_level_word;
  logic [NODE_W-1:0] prev_index;
  logic [NODE_W-1:0] next_index;

  assign prev_index = link.old.prev;
  assign next_index = link.old.next;

  // New links of the words held open for P, N and T
  always_comb begin
    close_prev_set = 3'b010;
    close_prev[0] = prev_index;
    close_prev[1] = link.has_prev ? prev_index : next_index;
    close_prev[2] = prev_index;
    close_next_set = {1'b1, link.tail_is_next, 1'b1};
    close_next[0] = link.tail_is_prev ? link.node : (link.has_next ? next_index : prev_index);
    close_next[1] = link.node;
    close_next[2] = link.node;
  end

  always_comb begin
    // A freed node keeps only its link into the free chain of its bank.
    if (link.removes) begin
      node_word = '0;
      node_word.next = link.free_next;
    end else if (link.add || link.requeue) begin
      node_word.valid = 1'b1;
      node_word.side = link.side;
      node_word.level = link.level;
      node_word.quantity = link.quantity;
      node_word.seq = arrival_seq;
      node_word.prev = link.has_tail ? link.tail : link.node;
      node_word.next = link.node;
    end else begin
      node_word = link.old;
      node_word.quantity = link.quantity;
    end

    old_level_word = link_old_word;
    old_level_word.total = link_old_word.total - {{(TOTAL_W-QTY_W){1'b0}}, link.removed};
    if (link.removes || link.requeue) begin
      if (!link.has_prev) begin
        old_level_word.head = next_index;
      end
      if (!link.has_next) begin
        old_level_word.tail = prev_index;
      end
      if (!link.has_prev && !link.has_next) begin
        old_level_word.nonempty = 1'b0;
        old_level_word.head = '0;
        old_level_word.tail = '0;
      end
    end

    new_level_word.nonempty = 1'b1;
    new_level_word.total = link.level_total + link.addend;
    new_level_word.tail = link.level_tail;
    new_level_word.head = link.level_head;
  end

  // QUEUED WRITES
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_close[bank] = commit;
      bank_push[bank] = commit && link.node[0] == 1'(bank);
    end
    level_push_valid = {commit && link.writes_new, commit && link.need_old};
    level_push_addr = {link.level, link.old.level};
    level_push_data = {new_level_word, old_level_word};
  end

  // RECORDS TO THE OWN TABLE
  always_comb begin
    rec_valid = own_arrival || (commit && link.has_record);
    rec = '0;
    if (own_arrival) begin
      rec.is_own = 1'b1;
      rec.opnum = head.opnum;
      rec.level = head.level;
      rec.seq = arrival_seq;
      rec.amount = level_return.total;
      rec.own.op = head.own_op;
      rec.own.slot = head.own_slot;
      rec.own.symbol = head.level[7:5];
      rec.own.offset = head.level[4:0];
      rec.own.side = head.side;
      rec.own.quantity = head.quantity;
    end else begin
      rec.opnum = link.opnum;
      rec.level = link.old.level;
      rec.seq = link.old.seq;
      rec.amount = {{(TOTAL_W-QTY_W){1'b0}}, link.removed};
    end
  end

  // FREE PUSH
  // A removed node goes back to its free list in the transfer cycle, ahead of
  // the commit, so an add in the next slot can take it. Its word keeps the
  // chain link given in that cycle until the commit writes it.
  assign free_push_valid = transfer && enter.removes;
  assign free_push_node = head.node;

  // COUNTERS AND EXECUTE RESULTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_seq <= '0;
      live_count <= '0;
      exec_done <= 1'b0;
      exec_whole <= 1'b0;
    end else begin
      if (commit && (link.add || link.requeue)) begin
        arrival_seq <= arrival_seq + SEQ_W'(1);
      end
      if (commit && link.add) begin
        live_count <= live_count + 10'd1;
      end else if (commit && link.removes) begin
        live_count <= live_count - 10'd1;
      end
      exec_done <= commit && link.execute;
      exec_whole <= commit && link.execute && link.removes;
    end
  end

  // TAIL-BANK HINTS
  // A re-queue to another level can move two tails. The old level's hint
  // waits a cycle in its own register; a newer one replaces it.
  logic tail_change;
  logic [LEVEL_W-1:0] tail_change_level;
  logic tail_change_bank;
  logic old_tail_change;
  logic deferred_valid;
  logic [LEVEL_W-1:0] deferred_level;
  logic deferred_bank;

  always_comb begin
    tail_change = commit && (link.add || link.requeue
                             || (link.removes && !link.has_next && link.has_prev));
    tail_change_level = link.level;
    tail_change_bank = link.node[0];
    if (!(link.add || link.requeue)) begin
      tail_change_level = link.old.level;
      tail_change_bank = prev_index[0];
    end
    old_tail_change = commit && link.requeue && !link.same_level && !link.has_next && link.has_prev;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_bank_we <= 1'b0;
      deferred_valid <= 1'b0;
    end else begin
      tail_bank_we <= tail_change || deferred_valid;
      if (old_tail_change) begin
        deferred_valid <= 1'b1;
      end else if (!tail_change) begin
        deferred_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tail_change) begin
      tail_bank_level <= tail_change_level;
      tail_bank_value <= tail_change_bank;
    end else if (deferred_valid) begin
      tail_bank_level <= deferred_level;
      tail_bank_value <= deferred_bank;
    end
    if (old_tail_change) begin
      deferred_level <= link.old.level;
      deferred_bank <= prev_index[0];
    end
  end

endmodule
