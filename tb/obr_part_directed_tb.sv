module obr_part_directed_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // MESSAGE CODES
  localparam logic [1:0] EV_ADD = 2'd0;
  localparam logic [1:0] EV_DELETE = 2'd1;
  localparam logic [1:0] OWN_NEW = 2'd0;
  localparam logic [1:0] OWN_MODIFY = 2'd1;
  localparam logic [2:0] RSN_NEW = 3'd0;
  localparam logic [2:0] RSN_RESIZE = 3'd1;
  localparam logic [2:0] RSN_AHEAD = 3'd4;

  // REGISTERS
  localparam logic [7:0] A_LIVE = 8'h08;
  localparam logic [7:0] A_FREE = 8'h0C;
  localparam logic [7:0] A_DROP_FULL = 8'h24;
  localparam logic [7:0] A_BOOK_SEL = 8'h60;
  localparam logic [7:0] A_BOOK_DATA = 8'h70;

  // LIMITS
  localparam int CYCLE_LIMIT = 100000;
  localparam int WAIT_LIMIT = 2000;
  localparam int EVENT_FIFO = 4;
  localparam int OWN_FIFO = 3;
  localparam int UPDATE_CREDITS = 4;
  localparam int NODES = 512;
  localparam int TRIALS = 4;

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
    .scan_en(1'b0),
    .scan_in(4'b0),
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
    $finish;
  end

  // BENCH STATE
  int cycle;
  int errors;
  int ev_credits;
  int own_credits;
  int credit_pulses;
  int credits_owed;
  int operations;
  int events_sent;
  int issue_cycle [$];                  // per event, cycle of the credit pulse that freed its entry
  logic [63:0] update_word [$];
  int update_cycle [$];
  bit ack_seen;
  logic [31:0] ack_data;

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
    if (errors >= 10) begin
      finish_run();
    end
  endtask

  function automatic string describe(input logic [63:0] word);
    return $sformatf("slot %0d reason %0d level 0x%02h ahead %0d tag %0d", word[7:3], word[10:8], word[18:11],
                     word[50:19], word[63:51]);
  endfunction

  // CYCLE
  // Inputs change at the falling edge and outputs are read there.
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

    // The first EVENT_FIFO pulses after reset are the initial credits.
    if (ev_credit) begin
      ev_credits++;
      if (credit_pulses >= EVENT_FIFO) begin
        issue_cycle.push_back(cycle);
      end
      credit_pulses++;
    end
    if (own_credit) begin
      own_credits++;
    end
    if (cfg_ack) begin
      ack_seen = 1'b1;
      ack_data = cfg_rdata;
    end
    if (upd_valid) begin
      update_word.push_back(upd_data);
      update_cycle.push_back(cycle);
      credits_owed++;
    end

    if (rst_n && credits_owed > 0) begin
      upd_credit = 1'b1;
      credits_owed--;
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) tick();
  endtask

  // RESET AND INIT SWEEP
  task automatic reset_partition();
    rst_n = 1'b0;
    idle(10);
    rst_n = 1'b1;
    ev_credits = 0;
    own_credits = 0;
    credit_pulses = 0;
    credits_owed = UPDATE_CREDITS;
    operations = 0;
    events_sent = 0;
    issue_cycle.delete();
    update_word.delete();
    update_cycle.delete();
    for (int count = 0; count < WAIT_LIMIT && !(ev_credits == EVENT_FIFO && own_credits == OWN_FIFO); count++) begin
      tick();
    end
    if (!(ev_credits == EVENT_FIFO && own_credits == OWN_FIFO)) begin
      fail("no credits after the init sweep");
      finish_run();
    end
  endtask

  // STREAMS
  task automatic send_event(input logic [1:0] kind, input logic [47:0] id, input logic [2:0] symbol,
                            input logic [31:0] price, input logic [31:0] quantity, output int index);
    for (int count = 0; count < WAIT_LIMIT && ev_credits == 0; count++) begin
      tick();
    end
    if (ev_credits == 0) begin
      fail("no event credit");
      finish_run();
    end
    ev_valid = 1'b1;
    ev_data = {8'd0, quantity, price, id, 1'b0, 1'b0, symbol, 1'b0, kind};
    ev_credits--;
    index = events_sent;
    events_sent++;
    operations++;
    tick();
  endtask

  task automatic add_order(input int id, input logic [2:0] symbol, input int price, input int quantity);
    int index;
    send_event(EV_ADD, 48'(id), symbol, 32'(price), 32'(quantity), index);
  endtask

  task automatic delete_order(input int id, output int index);
    send_event(EV_DELETE, 48'(id), 3'd0, 32'd0, 32'd0, index);
  endtask

  task automatic send_own(input logic [1:0] op, input int slot, input logic [7:0] level, input int quantity);
    for (int count = 0; count < WAIT_LIMIT && own_credits == 0; count++) begin
      tick();
    end
    if (own_credits == 0) begin
      fail("no own-order credit");
      finish_run();
    end
    own_valid = 1'b1;
    own_data = {13'd0, 32'(quantity), level[4:0], 1'b0, level[7:5], 5'(slot), 3'd0, op};
    own_credits--;
    operations++;
    tick();
  endtask

  task automatic wait_issue(input int index);
    for (int count = 0; count < WAIT_LIMIT && issue_cycle.size() <= index; count++) begin
      tick();
    end
    if (issue_cycle.size() <= index) begin
      fail($sformatf("event %0d never left the event FIFO", index));
      finish_run();
    end
  endtask

  task automatic drain();
    for (int count = 0; count < WAIT_LIMIT && !(ev_credits == EVENT_FIFO && own_credits == OWN_FIFO); count++) begin
      tick();
    end
    idle(40);
  endtask

  // UPDATES
  task automatic expect_update(input int slot, input logic [2:0] reason, input logic [7:0] level, input int ahead,
                               input int operation, output int seen_cycle);
    logic [63:0] expected;
    logic [63:0] word;
    expected = {13'(operation), 32'(ahead), level, reason, 5'(slot), 3'd0};
    for (int count = 0; count < WAIT_LIMIT && update_word.size() == 0; count++) begin
      tick();
    end
    if (update_word.size() == 0) begin
      fail($sformatf("no update, expected %s", describe(expected)));
      finish_run();
    end
    word = update_word.pop_front();
    seen_cycle = update_cycle.pop_front();
    if (word != expected) begin
      fail($sformatf("expected %s, seen %s", describe(expected), describe(word)));
    end
  endtask

  task automatic expect_quiet(input int cycles);
    idle(cycles);
    while (update_word.size() > 0) begin
      fail($sformatf("unexpected update %s", describe(update_word.pop_front())));
      void'(update_cycle.pop_front());
    end
  endtask

  // CONFIGURATION ACCESS
  task automatic cfg_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    ack_seen = 1'b0;
    tick();
    for (int count = 0; count < WAIT_LIMIT && !ack_seen; count++) begin
      tick();
    end
    if (!ack_seen) begin
      fail($sformatf("no cfg_ack from 0x%02h", address));
      finish_run();
    end
    read_data = ack_data;
  endtask

  task automatic cfg_read(input logic [7:0] address, output logic [31:0] data);
    cfg_access(1'b0, address, '0, data);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    cfg_read(address, value);
    if (value != expected) begin
      fail($sformatf("register 0x%02h: expected 0x%08h, read 0x%08h", address, expected, value));
    end
  endtask

  task automatic book_word(input logic node_table, input int index, output logic [127:0] word);
    logic [31:0] part;
    cfg_access(1'b1, A_BOOK_SEL, {19'd0, node_table, 3'd0, 9'(index)}, part);
    for (int part_index = 0; part_index < 4; part_index++) begin
      cfg_read(A_BOOK_DATA + 8'(4 * part_index), part);
      word[32 * part_index +: 32] = part;
    end
  endtask

  // SEQUENCE WINDOW
  // A slot takes the sequence counter when it loads. Removal records older
  // than the slot lower its ahead, where older means 1 to 2^47-1 behind it
  // modulo 2^48. An own record must never lower another slot, whatever the
  // distance, and it carries the counter, so it can look older only once the
  // counter has run more than 2^47 past the slot.
  task automatic test_sequence_window();
    localparam logic [7:0] LEVEL = 8'h05;
    localparam logic [47:0] DISTANCE = 48'h8000_0000_0001;
    logic [127:0] word;
    logic [47:0] slot_seq;
    int seen;

    reset_partition();

    add_order(1, 3'd0, 5, 100);
    send_own(OWN_NEW, 7, LEVEL, 10);
    expect_update(7, RSN_NEW, LEVEL, 100, 1, seen);
    drain();

    // STATE DEPOSIT
    // The counter is set 2^47 + 1 past slot 7's sequence, the state after that
    // many adds deleted again on other levels. Reaching it through the ports
    // takes about 7 days of device time at one add every 4 cycles.
    slot_seq = 48'd1;                   // the counter after one add
    dut.u_book.arrival_seq = slot_seq + DISTANCE;

    // The next add shows the deposited counter in its node word.
    add_order(2, 3'd0, 6, 50);
    drain();
    book_word(1'b0, 6, word);
    book_word(1'b1, int'(word[8:0]), word);
    if (word[65:18] != slot_seq + DISTANCE) begin
      fail($sformatf("the add after the deposit has sequence 0x%012h, expected 0x%012h", word[65:18],
                     slot_seq + DISTANCE));
      finish_run();
    end

    // An own record on slot 7's level, 2^47 + 2 past it
    send_own(OWN_NEW, 0, LEVEL, 10);
    expect_update(0, RSN_NEW, LEVEL, 100, 3, seen);

    // A size cut of slot 7 reports the ahead that it keeps.
    send_own(OWN_MODIFY, 7, LEVEL, 5);
    expect_update(7, RSN_RESIZE, LEVEL, 100, 4, seen);
    expect_quiet(100);
  endtask

  // REFILL TIMING
  // With bank 0 empty, a delete frees a node there and leaves the bank with
  // one free node and no successor. The design makes no refill read for that
  // node, so a lookup on bank 0 right after the delete's commit goes out
  // unhindered. The trial deletes A (bank 0, between two bank-1 neighbours on
  // another level), and B (bank 0, on slot 7's level) two issue slots later,
  // so that B's lookup comes 3 cycles after A's commit. B's AHEAD update must
  // follow B's issue by the same number of cycles as for B alone. The
  // interface gives no event-to-update latency, so this holds the RTL to the
  // plan's refill rule through timing alone.
  task automatic test_refill_timing();
    localparam logic [7:0] LEVEL = 8'h00;
    localparam logic [7:0] SPARE_LEVEL = 8'h20;
    logic [127:0] word;
    int b_ids [$];
    int a_ids [$];
    int ahead;
    int next_id;
    int a_index;
    int b_index;
    int seen;
    int baseline;
    int latency;

    reset_partition();

    // Every node live, 64 orders on LEVEL, quantity = ID
    ahead = 0;
    for (int id = 1; id <= NODES; id++) begin
      add_order(id, 3'd0, id <= 64 ? 0 : 1 + id % 31, id);
      if (id <= 64) begin
        ahead += id;
      end
    end
    drain();
    expect_register(A_DROP_FULL, 32'd0);
    expect_register(A_LIVE, 32'(NODES));
    expect_register(A_FREE, 32'd0);

    send_own(OWN_NEW, 7, LEVEL, 10);
    expect_update(7, RSN_NEW, LEVEL, ahead, operations - 1, seen);
    drain();

    // Bank 0 nodes for A and B
    for (int node = 0; node < NODES && (b_ids.size() <= TRIALS || a_ids.size() < TRIALS); node += 2) begin
      book_word(1'b1, node, word);
      if (!word[107]) begin
        continue;
      end
      if (word[105:98] == LEVEL) begin
        b_ids.push_back(int'(word[97:66]));
      end else if (word[17:9] != 9'(node) && word[8:0] != 9'(node) && word[9] && word[0]) begin
        a_ids.push_back(int'(word[97:66]));
      end
    end
    if (b_ids.size() <= TRIALS || a_ids.size() < TRIALS) begin
      fail($sformatf("%0d orders for A and %0d for B found in bank 0", a_ids.size(), b_ids.size()));
      finish_run();
    end

    // B alone, then one add to empty bank 0 again
    next_id = 1000;
    delete_order(b_ids[0], b_index);
    ahead -= b_ids[0];
    expect_update(7, RSN_AHEAD, LEVEL, ahead, operations - 1, seen);
    baseline = seen - issue_cycle[b_index];
    $display("B alone: update %0d cycles after issue", baseline);
    drain();
    add_order(next_id, SPARE_LEVEL[7:5], SPARE_LEVEL[4:0], next_id);
    next_id++;
    drain();
    expect_register(A_FREE, 32'd0);

    for (int trial = 1; trial <= TRIALS; trial++) begin
      delete_order(a_ids[trial - 1], a_index);
      wait_issue(a_index);

      // Sent 1 to 4 cycles after A's issue, B takes the second issue slot after A.
      while (cycle < issue_cycle[a_index] + 3) begin
        tick();
      end
      delete_order(b_ids[trial], b_index);
      ahead -= b_ids[trial];
      expect_update(7, RSN_AHEAD, LEVEL, ahead, operations - 1, seen);
      if (issue_cycle[b_index] - issue_cycle[a_index] != 8) begin
        fail($sformatf("trial %0d: B issued %0d cycles after A, the trial needs 8", trial,
                       issue_cycle[b_index] - issue_cycle[a_index]));
      end
      latency = seen - issue_cycle[b_index];
      $display("trial %0d: A %0d, B %0d, update %0d cycles after issue", trial, a_ids[trial - 1], b_ids[trial],
               latency);
      if (latency != baseline) begin
        fail($sformatf("trial %0d: B's update %0d cycles after its issue, %0d for B alone", trial, latency,
                       baseline));
      end
      drain();

      // Two adds take both freed nodes, because bank 1 has none.
      add_order(next_id, SPARE_LEVEL[7:5], SPARE_LEVEL[4:0], next_id);
      next_id++;
      add_order(next_id, SPARE_LEVEL[7:5], SPARE_LEVEL[4:0], next_id);
      next_id++;
      drain();
      expect_register(A_FREE, 32'd0);
    end
    expect_quiet(100);
  endtask

  // MAIN
  initial begin : main
    string test_name;
    errors = 0;
    cycle = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME given");
      $finish;
    end
    case (test_name)
      "sequence_window": test_sequence_window();
      "refill_timing": test_refill_timing();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%s: %0d cycles", test_name, cycle);
    finish_run();
  end

endmodule
