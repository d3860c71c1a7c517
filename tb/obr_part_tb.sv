module obr_part_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // RECORD KINDS
  localparam logic [7:0] K_END = 8'h00;
  localparam logic [7:0] K_EVENT = 8'h01;
  localparam logic [7:0] K_OWN = 8'h02;
  localparam logic [7:0] K_CFG_WRITE = 8'h03;
  localparam logic [7:0] K_CFG_READ = 8'h04;
  localparam logic [7:0] K_CHECK = 8'h05;
  localparam logic [7:0] K_REG = 8'h06;
  localparam logic [7:0] K_LEVEL = 8'h07;
  localparam logic [7:0] K_ORDER = 8'h08;
  localparam logic [7:0] K_CHECK_END = 8'h09;
  localparam logic [7:0] K_IDLE = 8'h0A;
  localparam logic [7:0] K_HOLD = 8'h0B;
  localparam logic [7:0] K_RELEASE = 8'h0C;
  localparam logic [7:0] K_RESET = 8'h0D;
  localparam logic [7:0] K_MARK_START = 8'h0E;
  localparam logic [7:0] K_MARK_END = 8'h0F;
  localparam logic [7:0] K_UPDATE = 8'h10;
  localparam logic [7:0] K_GRANT = 8'h11;
  localparam logic [7:0] K_REPEAT = 8'h12;
  localparam logic [7:0] K_HEADER = 8'h7F;
  localparam logic [31:0] MAGIC = 32'h0B5E_C0DE;

  localparam logic [7:0] CHECK_LEVELS = 8'h01;
  localparam logic [7:0] CHECK_NODES = 8'h02;
  localparam logic [7:0] CHECK_LISTED = 8'h04;

  localparam logic [7:0] RESET_CREDIT_LOST = 8'h01;   // upd_credit in every cycle of the reset
  localparam logic [7:0] RESET_CREDIT_FIRST = 8'h02;  // one upd_credit in the first cycle after it, then held
  localparam logic [7:0] RESET_AGAIN = 8'h04;         // reset again during the init sweep

  localparam int FIG_EVENT_INTERVAL = 1;
  localparam int FIG_SAME_LEVEL = 2;
  localparam int FIG_DELETE_REPLACE = 3;
  localparam int FIG_DROP_FULL = 4;
  localparam int FIG_SAME_ORDER = 5;
  localparam int FIG_REQUEUE_NEIGHBOURS = 6;
  localparam int FIG_REQUEUE_ONE_BANK = 7;
  localparam int FIG_REQUEUE_IN_PLACE = 8;
  localparam int FIG_EVEN_BOOK = 9;
  localparam int FIG_REQUEUE_IN_PLACE_ONE_BANK = 10;

  // REGISTERS
  localparam logic [7:0] A_ID = 8'h00;
  localparam logic [7:0] A_STATUS = 8'h04;
  localparam logic [7:0] A_LIVE = 8'h08;
  localparam logic [7:0] A_FREE = 8'h0C;
  localparam logic [7:0] A_DROP_FULL = 8'h24;
  localparam logic [7:0] A_OWN_REJECTS = 8'h28;
  localparam logic [7:0] A_UPDATES = 8'h2C;
  localparam logic [7:0] A_BASE = 8'h40;
  localparam logic [7:0] A_BOOK_SEL = 8'h60;
  localparam logic [7:0] A_BOOK_DATA = 8'h70;

  // LIMITS
  localparam int SCRIPT_DEPTH = 16384;
  localparam int CYCLE_LIMIT = 400000;
  localparam int WAIT_LIMIT = 5000;
  localparam int EVENT_FIFO = 4;
  localparam int OWN_FIFO = 3;
  localparam int MERGE_FIFO = 2;
  localparam int SWEEP_CYCLES = 256;
  localparam int FIRST_CREDIT = SWEEP_CYCLES + 3;   // bench cycles from the release to R+258
  localparam int RESET_GRACE = 3;
  localparam int NODES = 512;
  localparam int REASON_REJECT = 5;
  localparam int REASON_CANCEL = 3;

  typedef enum int {PH_RUN, PH_RESET, PH_SWEEP} phase_e;

  // DUT
  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic ev_valid = 1'b0;
  logic [127:0] ev_data = '0;
  logic ev_credit;
  logic own_valid = 1'b0;
  logic [63:0] own_data = '0;
  logic own_credit;
  logic upd_valid;
  logic [63:0] upd_data;
  logic upd_credit = 1'b0;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  obr_part dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .ev_valid(ev_valid),
    .ev_data(ev_data),
    .ev_credit(ev_credit),
    .own_valid(own_valid),
    .own_data(own_data),
    .own_credit(own_credit),
    .upd_valid(upd_valid),
    .upd_data(upd_data),
    .upd_credit(upd_credit),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCK AND WATCHDOG
  real period_ns = 1.111;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #1;
    #(period_ns * CYCLE_LIMIT * 1.1);
    $display("BENCH FAIL watchdog: simulation time limit reached");
    $display("BENCH FAIL");
    $finish;
  end

  // BENCH STATE
  logic [143:0] script [SCRIPT_DEPTH];
  int position;
  int cycle;
  int errors;
  int own_slots;
  phase_e phase;
  int grace;
  int release_cycle;

  int ev_credits;
  int own_credits;
  int ev_granted;
  int own_granted;
  bit sent_event;
  bit sent_own;
  int segment_ops;
  int paired_cycles;

  int upd_debt;
  bit upd_hold;
  bit credits_enabled;
  longint credits_given;
  longint updates_seen;
  longint rejects_seen;

  bit cfg_busy;
  bit ack_seen;
  logic [31:0] ack_data;

  logic [95:0] slot_queue [32][$];   // {operation, update}, in order
  logic [95:0] reject_queue [$];
  bit slot_live [32];

  int repeat_left;
  int repeat_first;
  int repeat_last;

  bit mark_open;
  int mark_events;
  int mark_updates;
  int mark_fifth;
  int mark_last;
  longint mark_drop_base;

  // REPORTING
  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      finish_run();
    end
  endtask

  function automatic string reason_name(input logic [2:0] reason);
    case (reason)
      3'd0: return "NEW";
      3'd1: return "RESIZE";
      3'd2: return "REQUEUE";
      3'd3: return "CANCEL";
      3'd4: return "AHEAD";
      3'd5: return "REJECT";
      default: return $sformatf("reason%0d", reason);
    endcase
  endfunction

  function automatic string describe(input logic [63:0] word);
    return $sformatf("slot %0d %s level 0x%02h ahead %0d tag %0d", word[7:3], reason_name(word[10:8]),
                     word[18:11], word[50:19], word[63:51]);
  endfunction

  // CYCLE
  task automatic receive_update(input logic [63:0] word);
    int slot;
    int found;
    logic [95:0] expected;

    updates_seen++;
    upd_debt++;
    if (updates_seen > credits_given) begin
      fail($sformatf("update without an update credit: %s", describe(word)));
    end
    if (word[2:0] != 3'd0) begin
      fail($sformatf("venue field %0d in a partition update", word[2:0]));
    end
    if (mark_open) begin
      mark_updates++;
    end

    slot = int'(word[7:3]);
    if (word[10:8] == 3'(REASON_REJECT)) begin
      rejects_seen++;
      found = -1;
      for (int index = 0; index < reject_queue.size(); index++) begin
        if (reject_queue[index][63:0] == word) begin
          found = index;
          break;
        end
      end
      if (found >= 0) begin
        reject_queue.delete(found);
      end else begin
        fail($sformatf("unexpected update %s", describe(word)));
      end
      return;
    end

    if (slot_queue[slot].size() == 0) begin
      fail($sformatf("unexpected update %s", describe(word)));
      return;
    end
    expected = slot_queue[slot].pop_front();
    if (expected[63:0] != word) begin
      fail($sformatf("update of operation %0d: expected %s, seen %s", expected[95:64], describe(expected[63:0]),
                     describe(word)));
    end
    slot_live[slot] = (word[10:8] != 3'(REASON_CANCEL));
  endtask

  // Sweep credits: events in R+258 to R+261, own orders in R+258 to R+260
  // A missing credit fails here, and the bench then keeps to the credits it was granted, so that the
  // rest of the run is still judged.
  task automatic first_credits();
    int offset;
    offset = cycle - release_cycle - FIRST_CREDIT;
    if (offset < 0 && cycle - release_cycle >= SWEEP_CYCLES && (ev_credit || own_credit)) begin
      fail($sformatf("credit at R+%0d, before R+%0d", offset + SWEEP_CYCLES + 2, SWEEP_CYCLES + 2));
    end
    if (offset >= 0 && offset < EVENT_FIFO) begin
      if (ev_credit) begin
        ev_granted++;
      end else begin
        fail($sformatf("no ev_credit at R+%0d after the init sweep", offset + SWEEP_CYCLES + 2));
      end
    end
    if (offset >= 0 && offset < OWN_FIFO) begin
      if (own_credit) begin
        own_granted++;
      end else begin
        fail($sformatf("no own_credit at R+%0d after the init sweep", offset + SWEEP_CYCLES + 2));
      end
    end
  endtask

  task automatic observe();
    // Outputs may still show the state before the reset for a few cycles
    if (grace > 0) begin
      grace--;
      if (upd_valid && own_slots != 0) begin
        receive_update(upd_data);
      end
      return;
    end

    if (phase == PH_RESET) begin
      if (ev_credit || own_credit || cfg_ack || upd_valid) begin
        fail($sformatf("output active while rst_n is low: ev_credit %0b own_credit %0b cfg_ack %0b upd_valid %0b",
                       ev_credit, own_credit, cfg_ack, upd_valid));
      end
      return;
    end

    if (phase == PH_SWEEP && (ev_credit || own_credit)) begin
      if (cycle - release_cycle < SWEEP_CYCLES) begin
        fail($sformatf("credit %0d cycles after reset, before the init sweep can have ended", cycle - release_cycle));
      end
      phase = PH_RUN;
    end
    if (phase == PH_SWEEP && upd_valid) begin
      fail("update during the init sweep");
    end
    first_credits();

    if (ev_credit) begin
      ev_credits++;
      if (ev_credits > ev_granted) begin
        fail($sformatf("%0d event credits held, %0d granted after the sweep, the FIFO has %0d entries", ev_credits,
                       ev_granted, EVENT_FIFO));
      end
    end
    if (own_credit) begin
      own_credits++;
      if (own_credits > own_granted) begin
        fail($sformatf("%0d own credits held, %0d granted after the sweep, the FIFO has %0d entries", own_credits,
                       own_granted, OWN_FIFO));
      end
    end
    if (cfg_ack) begin
      if (!cfg_busy || ack_seen) begin
        fail("cfg_ack without a request");
      end
      ack_seen = 1'b1;
      ack_data = cfg_rdata;
    end
    if (upd_valid && phase == PH_RUN) begin
      receive_update(upd_data);
    end
  endtask

  // Inputs change at the falling edge, so outputs are read when stable and inputs are stable at the rising edge.
  task automatic tick();
    @(negedge clk_core);
    cycle++;
    if (cycle > CYCLE_LIMIT) begin
      fail("cycle limit reached");
      finish_run();
    end
    ev_valid = 1'b0;
    own_valid = 1'b0;
    cfg_req = 1'b0;
    upd_credit = 1'b0;
    sent_event = 1'b0;
    sent_own = 1'b0;
    observe();
    if (credits_enabled && !upd_hold && upd_debt > 0 && rst_n) begin
      upd_credit = 1'b1;
      upd_debt--;
      credits_given++;
    end
  endtask

  task automatic idle(input int cycles);
    for (int count = 0; count < cycles; count++) begin
      tick();
    end
  endtask

  // CONFIGURATION ACCESS
  task automatic cfg_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int start;
    int latency;
    bit after_sweep;

    after_sweep = (phase == PH_RUN);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_busy = 1'b1;
    ack_seen = 1'b0;
    start = cycle;
    do begin
      tick();
    end while (!ack_seen && cycle - start < WAIT_LIMIT);

    latency = cycle - start;
    if (!ack_seen) begin
      fail($sformatf("no cfg_ack for %s of 0x%02h", write ? "write" : "read", address));
    end else if (latency < 2) begin
      fail($sformatf("cfg_ack %0d cycle after the request to 0x%02h", latency, address));
    end else if (write && address == A_BOOK_SEL) begin
      if (after_sweep && latency > 32) begin
        fail($sformatf("BOOK_SEL write acknowledged %0d cycles after the request", latency));
      end
    end else if (latency > 8) begin
      fail($sformatf("cfg_ack %0d cycles after the request to 0x%02h", latency, address));
    end
    cfg_busy = 1'b0;
    read_data = ack_data;
  endtask

  task automatic cfg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1'b1, address, data, unused);
  endtask

  task automatic cfg_read(input logic [7:0] address, output logic [31:0] data);
    cfg_access(1'b0, address, '0, data);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;
    cfg_read(address, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("register 0x%02h: expected 0x%08h, read 0x%08h (mask 0x%08h)", address, expected, value, mask));
    end
  endtask

  task automatic book_select(input logic node_table, input int index);
    cfg_write(A_BOOK_SEL, {19'd0, node_table, 3'd0, 9'(index)});
  endtask

  task automatic book_read(input int words, output logic [127:0] word);
    logic [31:0] part;
    word = '0;
    for (int index = 0; index < words; index++) begin
      cfg_read(A_BOOK_DATA + 8'(4 * index), part);
      word[32 * index +: 32] = part;
    end
  endtask

  // EXPECTED UPDATES
  task automatic load_segment(input int start);
    int ops;
    logic [7:0] kind;
    logic [63:0] word;
    logic [63:0] reject;

    ops = 0;
    for (int index = start; index < SCRIPT_DEPTH; index++) begin
      kind = script[index][143:136];
      if (kind == K_RESET || kind == K_END) begin
        break;
      end
      if (kind == K_EVENT) begin
        ops++;
      end else if (kind == K_REPEAT) begin
        ops += (int'(script[index][31:0]) - 1) * int'(script[index][63:32]);
      end else if (kind == K_OWN) begin
        word = script[index][63:0];
        // Slots at or above OWN_SLOTS are refused, so the bench forms those rejects itself.
        if (int'(word[9:5]) >= own_slots) begin
          reject = {13'(ops), 32'd0, word[12:10], word[18:14], 3'(REASON_REJECT), word[9:5], 3'd0};
          reject_queue.push_back({32'(ops), reject});
        end
        ops++;
      end else if (kind == K_UPDATE) begin
        word = script[index][63:0];
        if (int'(word[7:3]) < own_slots) begin
          if (word[10:8] == 3'(REASON_REJECT)) begin
            reject_queue.push_back(script[index][95:0]);
          end else begin
            slot_queue[word[7:3]].push_back(script[index][95:0]);
          end
        end
      end
    end
  endtask

  function automatic int pending_before(input int ops);
    int count;
    count = 0;
    for (int slot = 0; slot < 32; slot++) begin
      for (int index = 0; index < slot_queue[slot].size(); index++) begin
        if (int'(slot_queue[slot][index][95:64]) < ops) begin
          count++;
        end
      end
    end
    for (int index = 0; index < reject_queue.size(); index++) begin
      if (int'(reject_queue[index][95:64]) < ops) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic report_missing();
    int shown;
    shown = 0;
    for (int slot = 0; slot < 32 && shown < 4; slot++) begin
      if (slot_queue[slot].size() > 0 && int'(slot_queue[slot][0][95:64]) < segment_ops) begin
        fail($sformatf("missing update of operation %0d: %s", slot_queue[slot][0][95:64],
                       describe(slot_queue[slot][0][63:0])));
        shown++;
      end
    end
    if (reject_queue.size() > 0 && int'(reject_queue[0][95:64]) < segment_ops) begin
      fail($sformatf("missing update of operation %0d: %s", reject_queue[0][95:64], describe(reject_queue[0][63:0])));
    end
  endtask

  task automatic clear_expectations();
    for (int slot = 0; slot < 32; slot++) begin
      slot_queue[slot].delete();
      slot_live[slot] = 1'b0;
    end
    reject_queue.delete();
  endtask

  // FLOW
  task automatic drain();
    int start;
    start = cycle;
    while (!(ev_credits == ev_granted && own_credits == own_granted)) begin
      if (cycle - start > WAIT_LIMIT) begin
        fail($sformatf("credits not returned: %0d of %0d event, %0d of %0d own", ev_credits, ev_granted,
                       own_credits, own_granted));
        finish_run();
      end
      tick();
    end
  endtask

  task automatic wait_updates();
    int start;
    start = cycle;
    while (pending_before(segment_ops) > 0) begin
      if (cycle - start > WAIT_LIMIT) begin
        report_missing();
        finish_run();
      end
      tick();
    end
  endtask

  // A BOOK_SEL read is taken after every earlier operation has made its writes.
  task automatic settle();
    drain();
    wait_updates();
    book_select(1'b0, 0);
  endtask

  task automatic send_event(input logic [127:0] data);
    int start;
    start = cycle;
    while (!(phase == PH_RUN && ev_credits > 0 && !sent_event && !sent_own)) begin
      if (cycle - start > WAIT_LIMIT) begin
        fail("no event credit");
        finish_run();
      end
      tick();
    end
    ev_valid = 1'b1;
    ev_data = data;
    ev_credits--;
    sent_event = 1'b1;
    segment_ops++;
    if (mark_open) begin
      if (mark_events == 4) begin
        mark_fifth = cycle;
      end
      mark_last = cycle;
      mark_events++;
    end
  endtask

  task automatic send_own(input logic [63:0] data, input logic separate);
    int start;
    start = cycle;
    while (!(phase == PH_RUN && own_credits > 0 && !sent_own && !(separate && sent_event))) begin
      if (cycle - start > WAIT_LIMIT) begin
        fail("no own-order credit");
        finish_run();
      end
      tick();
    end
    own_valid = 1'b1;
    own_data = data;
    own_credits--;
    sent_own = 1'b1;
    segment_ops++;
    paired_cycles += int'(sent_event);
  endtask

  // RESET
  task automatic reset_partition(input int low_cycles, input logic first_write, input logic [31:0] base1,
                                 input logic [7:0] flags, input int again_cycles);
    logic [31:0] value;
    int start;
    int passes;

    // A second pass cuts the init sweep of the first short, and the sweep must start over
    passes = (flags & RESET_AGAIN) != 0 ? 2 : 1;
    for (int pass = 0; pass < passes; pass++) begin
      if (pass > 0) begin
        while (cycle - release_cycle < again_cycles) begin
          tick();
        end
      end

      rst_n = 1'b0;
      phase = PH_RESET;
      grace = RESET_GRACE;
      credits_enabled = 1'b0;
      upd_hold = 1'b0;
      upd_debt = 0;
      // Credits given while rst_n is low must be lost; the one in the first cycle after it must be kept.
      upd_credit = (flags & RESET_CREDIT_LOST) != 0;
      for (int count = 0; count < low_cycles; count++) begin
        tick();
        if (count == low_cycles - 2) begin
          // Made in the last cycle of the reset, so it is lost and no acknowledge may follow
          cfg_req = 1'b1;
          cfg_we = 1'b0;
          cfg_addr = A_ID;
        end
        if (count < low_cycles - 1) begin
          upd_credit = (flags & RESET_CREDIT_LOST) != 0;
        end else begin
          upd_credit = (flags & RESET_CREDIT_FIRST) != 0;
        end
      end

      ev_credits = 0;
      own_credits = 0;
      ev_granted = 0;
      own_granted = 0;
      segment_ops = 0;
      credits_given = longint'(upd_credit);
      updates_seen = 0;
      rejects_seen = 0;
      clear_expectations();

      // An access in the first cycle after the reset, whose acknowledge is judged even after a one-cycle reset
      rst_n = 1'b1;
      phase = PH_SWEEP;
      grace = 0;
      release_cycle = cycle;
      if (first_write) begin
        cfg_write(A_BASE + 8'd4, base1);
      end
      cfg_read(A_ID, value);
      if (value[15:8] != 8'd1 || value[31:16] != 16'd0 || value[7:0] < 8 || value[7:0] > 32) begin
        fail($sformatf("ID reads 0x%08h: version 1 and OWN_SLOTS 8 to 32 expected", value));
      end else if (own_slots != 0 && int'(value[7:0]) != own_slots) begin
        fail("OWN_SLOTS changed across a reset");
      end
      own_slots = int'(value[7:0]);
      if (first_write) begin
        expect_register(A_BASE + 8'd4, base1, 32'hFFFF_FFFF);
      end
      if (cycle - release_cycle < SWEEP_CYCLES - 20) begin
        expect_register(A_STATUS, 32'h0, 32'h1);
      end
    end

    // A book read made during the sweep waits for its end
    if (!first_write) begin
      book_select(1'b0, 0);
      if (cycle - release_cycle < SWEEP_CYCLES) begin
        fail($sformatf("BOOK_SEL write during the init sweep acknowledged %0d cycles after the reset",
                       cycle - release_cycle));
      end
      expect_register(A_BOOK_DATA, 32'h0, 32'hFFFF_FFFF);
      expect_register(A_BOOK_DATA + 8'd4, 32'h0, 32'hFFFF_FFFF);
    end

    start = cycle;
    while (phase == PH_SWEEP) begin
      if (cycle - start > WAIT_LIMIT) begin
        fail("no credit after the init sweep");
        finish_run();
      end
      tick();
    end
    credits_enabled = 1'b1;
    upd_debt = MERGE_FIFO - int'(credits_given);
    upd_hold = (flags & RESET_CREDIT_FIRST) != 0;
    load_segment(position + 1);

    // An event or own order and an access in the first cycle after the sweep
    if (first_write && script[position + 1][143:136] == K_EVENT) begin
      position++;
      send_event(script[position][127:0]);
    end else if (first_write && script[position + 1][143:136] == K_OWN) begin
      position++;
      send_own(script[position][63:0], script[position][128]);
    end
    expect_register(A_STATUS, 32'h1, 32'h1);
  endtask

  // CHECKPOINT
  bit level_listed [256];
  logic [40:0] level_total [256];
  int level_count [256];
  int level_first [256];
  bit node_visited [NODES];

  task automatic walk_level(input int level, input logic [8:0] head, input logic [8:0] tail);
    logic [127:0] word;
    logic [143:0] expected;
    logic [8:0] node;
    logic [8:0] previous;

    node = head;
    previous = head;
    for (int index = 0; index < level_count[level]; index++) begin
      if (node_visited[node]) begin
        fail($sformatf("level 0x%02h: node %0d reached twice", level, node));
        return;
      end
      node_visited[node] = 1'b1;
      book_select(1'b1, int'(node));
      book_read(4, word);
      expected = script[level_first[level] + index];
      if (!word[107]) begin
        fail($sformatf("level 0x%02h order %0d: node %0d on the list has valid 0", level, index, node));
      end
      if (word[97:66] != expected[31:0] || word[106] != expected[32] || word[105:98] != expected[47:40]
          || word[65:18] != expected[111:64]) begin
        fail($sformatf("level 0x%02h order %0d: expected quantity %0d side %0d level 0x%02h seq %0d, node %0d holds quantity %0d side %0d level 0x%02h seq %0d",
                       level, index, expected[31:0], expected[32], expected[47:40], expected[111:64], node,
                       word[97:66], word[106], word[105:98], word[65:18]));
      end
      if (word[17:9] != previous) begin
        fail($sformatf("level 0x%02h order %0d: node %0d prev %0d, expected %0d", level, index, node, word[17:9],
                       previous));
      end
      if (index == level_count[level] - 1) begin
        if (word[8:0] != node) begin
          fail($sformatf("level 0x%02h: tail node %0d has next %0d, expected its own index", level, node,
                         word[8:0]));
        end
        if (node != tail) begin
          fail($sformatf("level 0x%02h: list ends at node %0d, level tail is %0d", level, node, tail));
        end
      end else if (word[8:0] == node) begin
        fail($sformatf("level 0x%02h: list ends after %0d orders, %0d expected", level, index + 1,
                       level_count[level]));
        return;
      end
      previous = node;
      node = word[8:0];
    end
  endtask

  task automatic check_levels(input bit listed_only);
    logic [127:0] word;
    for (int level = 0; level < 256; level++) begin
      if (listed_only && !level_listed[level]) begin
        continue;
      end
      book_select(1'b0, level);
      book_read(2, word);
      if (word[59] != (level_count[level] > 0) || word[58:18] != level_total[level]) begin
        fail($sformatf("level 0x%02h: expected non-empty %0d total %0d, read non-empty %0d total %0d", level,
                       level_count[level] > 0, level_total[level], word[59], word[58:18]));
      end else if (level_count[level] > 0) begin
        walk_level(level, word[8:0], word[17:9]);
      end
    end
  endtask

  task automatic check_nodes(input bit all_walked, input int live, input logic [31:0] free);
    logic [31:0] low;
    logic [31:0] high;
    bit valid [NODES];
    logic [8:0] next [NODES];
    int incoming [NODES];
    bit seen [NODES];
    int count;
    int heads;
    int start;
    int node;

    count = 0;
    for (int index = 0; index < NODES; index++) begin
      book_select(1'b1, index);
      cfg_read(A_BOOK_DATA, low);
      cfg_read(A_BOOK_DATA + 8'hC, high);
      valid[index] = high[11];
      next[index] = low[8:0];
      incoming[index] = 0;
      seen[index] = 1'b0;
      if (valid[index]) begin
        count++;
        if (all_walked && !node_visited[index]) begin
          fail($sformatf("node %0d is valid but on no level list", index));
        end
      end
    end
    if (count != live) begin
      fail($sformatf("%0d valid nodes, LIVE reads %0d", count, live));
    end

    // Free chains, one a bank
    for (int bank = 0; bank < 2; bank++) begin
      count = 0;
      for (int index = bank; index < NODES; index += 2) begin
        if (!valid[index]) begin
          count++;
          if (next[index] != 9'(index) && next[index][0] == 1'(bank) && !valid[next[index]]) begin
            incoming[next[index]]++;
          end
        end
      end
      if (count != int'(free[16 * bank +: 9])) begin
        fail($sformatf("bank %0d: %0d nodes with valid 0, FREE reads %0d", bank, count, free[16 * bank +: 9]));
        continue;
      end
      if (count == 0) begin
        continue;
      end
      heads = 0;
      start = -1;
      for (int index = bank; index < NODES; index += 2) begin
        if (!valid[index]) begin
          if (incoming[index] == 0) begin
            heads++;
            start = index;
          end else if (start < 0) begin
            start = index;
          end
        end
      end
      if (heads > 1) begin
        fail($sformatf("bank %0d: free nodes form %0d separate chains", bank, heads));
        continue;
      end
      // With no head, the chain closes on itself and may start anywhere
      node = start;
      seen[node] = 1'b1;
      for (int step = 1; step < count; step++) begin
        if (next[node][0] != 1'(bank) || valid[next[node]] || seen[next[node]]) begin
          fail($sformatf("bank %0d: free chain breaks at node %0d (next %0d) after %0d of %0d nodes", bank, node,
                         next[node], step, count));
          break;
        end
        node = int'(next[node]);
        seen[node] = 1'b1;
      end
    end
  endtask

  task automatic checkpoint(input logic [7:0] flags);
    logic [143:0] record;
    logic [127:0] payload;
    logic [31:0] live;
    logic [31:0] free;
    logic [31:0] value;
    int level;

    settle();
    for (int index = 0; index < 256; index++) begin
      level_listed[index] = 1'b0;
      level_total[index] = '0;
      level_count[index] = 0;
    end
    for (int index = 0; index < NODES; index++) begin
      node_visited[index] = 1'b0;
    end

    // Registers and expected levels
    position++;
    while (script[position][143:136] != K_CHECK_END) begin
      record = script[position];
      payload = record[127:0];
      case (record[143:136])
        K_REG: expect_register(payload[39:32], payload[31:0], payload[95:64]);
        K_LEVEL: begin
          level = int'(payload[7:0]);
          level_listed[level] = 1'b1;
          level_count[level] = int'(payload[17:8]);
          level_total[level] = payload[104:64];
          level_first[level] = position + 1;
        end
        K_ORDER, K_UPDATE: ;
        default: begin
          fail($sformatf("record %0d: kind 0x%02h inside a checkpoint", position, record[143:136]));
          finish_run();
        end
      endcase
      position++;
    end

    cfg_read(A_LIVE, live);
    cfg_read(A_FREE, free);
    if (int'(free[8:0]) + int'(free[24:16]) + int'(live[9:0]) != NODES || free[8:0] > 256 || free[24:16] > 256) begin
      fail($sformatf("LIVE %0d with FREE %0d + %0d does not make %0d nodes", live[9:0], free[8:0], free[24:16],
                     NODES));
    end
    cfg_read(A_UPDATES, value);
    if (longint'(value) != updates_seen) begin
      fail($sformatf("UPDATES reads %0d, %0d updates received", value, updates_seen));
    end
    cfg_read(A_OWN_REJECTS, value);
    if (longint'(value) != rejects_seen) begin
      fail($sformatf("OWN_REJECTS reads %0d, %0d REJECT updates received", value, rejects_seen));
    end

    if ((flags & CHECK_LEVELS) != 0) begin
      check_levels((flags & CHECK_LISTED) != 0);
    end
    if ((flags & CHECK_NODES) != 0) begin
      check_nodes((flags & CHECK_LEVELS) != 0 && (flags & CHECK_LISTED) == 0, int'(live[9:0]), free);
    end
  endtask

  // FIGURES
  task automatic mark_start(input int figure);
    logic [31:0] value;
    if (figure == FIG_DROP_FULL) begin
      settle();
      cfg_read(A_DROP_FULL, value);
      mark_drop_base = longint'(value);
    end
    if (figure == FIG_EVENT_INTERVAL) begin
      $display("FIGURE workload_start_ns %0.1f", $realtime);
    end
    mark_open = 1'b1;
    mark_events = 0;
    mark_updates = 0;
  endtask

  task automatic mark_end(input int figure);
    logic [31:0] value;
    real interval;
    int live_slots;

    mark_open = 1'b0;
    if (figure == FIG_DROP_FULL) begin
      settle();
      cfg_read(A_DROP_FULL, value);
      $display("FIGURE drop_full_count %0d", longint'(value) - mark_drop_base);
      return;
    end

    // The first four events fill the FIFO and do not count
    if (mark_events < 10) begin
      fail($sformatf("only %0d events in the measured window", mark_events));
      return;
    end
    interval = real'(mark_last - mark_fifth) / real'(mark_events - 5);
    case (figure)
      FIG_EVENT_INTERVAL: begin
        $display("FIGURE workload_end_ns %0.1f", $realtime);
        $display("FIGURE event_interval_cycles %0.2f", interval);
        live_slots = 0;
        for (int slot = 0; slot < own_slots; slot++) begin
          live_slots += int'(slot_live[slot]);
        end
        $display("FIGURE live_own_slots %0d", live_slots);
        if (live_slots != own_slots) begin
          fail($sformatf("%0d of %0d own slots live in the workload", live_slots, own_slots));
        end
      end
      FIG_SAME_LEVEL: $display("FIGURE same_level_interval_cycles %0.2f", interval);
      FIG_SAME_ORDER: $display("FIGURE same_order_interval_cycles %0.2f", interval);
      FIG_DELETE_REPLACE: $display("FIGURE delete_replace_interval_cycles %0.2f", interval);
      FIG_REQUEUE_NEIGHBOURS: $display("FIGURE requeue_neighbours_one_bank_interval_cycles %0.2f", interval);
      FIG_REQUEUE_ONE_BANK: $display("FIGURE requeue_one_bank_interval_cycles %0.2f", interval);
      FIG_REQUEUE_IN_PLACE: $display("FIGURE requeue_in_place_neighbours_one_bank_interval_cycles %0.2f", interval);
      FIG_REQUEUE_IN_PLACE_ONE_BANK: $display("FIGURE requeue_in_place_one_bank_interval_cycles %0.2f", interval);
      FIG_EVEN_BOOK: $display("FIGURE even_node_book_interval_cycles %0.2f", interval);
      default: fail($sformatf("unknown figure %0d", figure));
    endcase

    // Rate limits
    if (figure == FIG_EVENT_INTERVAL && interval > 4.0) begin
      fail($sformatf("%0.2f cycles per event, at most 4 allowed", interval));
    end
    if ((figure == FIG_SAME_LEVEL || figure == FIG_SAME_ORDER) && interval > 8.0) begin
      fail($sformatf("%0.2f cycles per event on one level, at most 8 allowed", interval));
    end
    $display("window: %0d events, %0d updates received, %0.2f cycles per event", mark_events, mark_updates,
             interval);
  endtask

  // END OF RUN
  task automatic final_checks();
    int left;
    drain();
    wait_updates();
    idle(64);
    left = 0;
    for (int slot = 0; slot < 32; slot++) begin
      left += slot_queue[slot].size();
    end
    left += reject_queue.size();
    if (left != 0) begin
      fail($sformatf("%0d expected updates belong to no operation", left));
    end
  endtask

  // CASE FILES
  task automatic load_case(input string name);
    string path;
    for (int index = 0; index < SCRIPT_DEPTH; index++) begin
      script[index] = '0;
    end
    path = {"tests/cases/", name, ".hex"};
    $readmemh(path, script);
    if (script[0][143:136] != K_HEADER || script[0][31:0] != MAGIC || script[0][63:32] < 2
        || script[int'(script[0][63:32]) - 1][143:136] != K_END) begin
      $display("BENCH FAIL %s is missing or not a case file", path);
      $finish;
    end
    $display("case %s: %0d records", path, script[0][63:32]);
  endtask

  // MAIN
  initial begin : main
    string test_name;
    string names [$];
    int start;
    logic [143:0] record;
    logic [127:0] payload;
    bit case_done;

    errors = 0;
    cycle = 0;
    own_slots = 0;
    phase = PH_RESET;
    grace = RESET_GRACE;
    mark_open = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME given");
      $finish;
    end

    // Cases named with commas run in turn, each from its own reset
    start = 0;
    for (int index = 0; index <= test_name.len(); index++) begin
      if (index == test_name.len() || test_name[index] == ",") begin
        names.push_back(test_name.substr(start, index - 1));
        start = index + 1;
      end
    end

    foreach (names[number]) begin
      load_case(names[number]);
      paired_cycles = 0;
      repeat_left = 0;
      position = 0;
      reset_partition(10, 1'b0, '0, '0, 0);
      $display("OWN_SLOTS %0d", own_slots);
      position = 1;
      case_done = 1'b0;

      while (!case_done) begin
        record = script[position];
        payload = record[127:0];
        case (record[143:136])
          K_EVENT: send_event(payload);
          K_OWN: send_own(payload[63:0], record[128]);
          K_UPDATE: ;
          K_CFG_WRITE: begin
            if (record[128]) begin
              drain();
            end
            cfg_write(payload[39:32], payload[31:0]);
          end
          K_CFG_READ: begin
            if (record[128]) begin
              settle();
            end
            expect_register(payload[39:32], payload[31:0], payload[95:64]);
          end
          K_CHECK: checkpoint(record[135:128]);
          K_IDLE: idle(int'(payload[31:0]));
          K_HOLD: begin
            if (record[128]) begin
              settle();
            end
            upd_hold = 1'b1;
          end
          K_RELEASE: begin
            // Updates were waiting, so every credit given must have been used
            if (record[128] && updates_seen != credits_given) begin
              fail($sformatf("%0d updates sent on %0d update credits while more were waiting", updates_seen,
                             credits_given));
            end
            upd_hold = 1'b0;
          end
          K_GRANT: upd_debt += int'(payload[7:0]);
          K_RESET: reset_partition(int'(payload[31:0]), 1'b1, payload[63:32], record[135:128],
                                   int'(payload[95:64]));
          K_MARK_START: mark_start(int'(payload[7:0]));
          K_MARK_END: mark_end(int'(payload[7:0]));
          // The next payload[63:32] records, events only, run payload[31:0] times
          K_REPEAT: begin
            repeat_left = int'(payload[31:0]) - 1;
            repeat_first = position + 1;
            repeat_last = position + int'(payload[63:32]);
          end
          K_END: begin
            final_checks();
            $display("%0d cycles, %0d of them with an event and an own order", cycle, paired_cycles);
            case_done = 1'b1;
          end
          default: begin
            fail($sformatf("record %0d: unknown kind 0x%02h", position, record[143:136]));
            finish_run();
          end
        endcase
        if (repeat_left > 0 && position == repeat_last) begin
          repeat_left--;
          position = repeat_first - 1;
        end
        position++;
      end
    end
    finish_run();
  end

endmodule
