// Testbench of obr_top with all eight venues, APB, power sequencing and both resets.
`timescale 1ns / 1ps

module obr_top_tb;

  // CASE RECORDS
  localparam int RECORDS = 32768;
  localparam int SEGMENTS = 16;

  localparam logic [3:0] K_HEADER = 4'd1;
  localparam logic [3:0] K_SEGMENT = 4'd2;
  localparam logic [3:0] K_WRITE = 4'd3;
  localparam logic [3:0] K_EVENT = 4'd4;
  localparam logic [3:0] K_OWN = 4'd5;
  localparam logic [3:0] K_PAUSE = 4'd6;
  localparam logic [3:0] K_FLAG = 4'd7;
  localparam logic [3:0] K_UPDATE = 4'd8;
  localparam logic [3:0] K_READ = 4'd9;
  localparam logic [3:0] K_LEVEL = 4'd10;
  localparam logic [3:0] K_NODE = 4'd11;
  localparam logic [3:0] K_END = 4'd15;

  localparam int U_OUT_A = 1;
  localparam int U_OUT_B = 2;
  localparam int U_EITHER = 4;
  localparam int U_OPTIONAL = 8;
  localparam int R_DELTA = 1;
  localparam int R_FREE_SUM = 2;
  localparam int R_SLVERR = 4;

  // REGISTERS
  localparam logic [11:0] TOP_ID = 12'h000;
  localparam logic [11:0] VENUE_EN = 12'h004;
  localparam logic [11:0] PWR_CTRL = 12'h008;
  localparam logic [11:0] PWR_STATUS = 12'h00C;
  localparam logic [31:0] TOP_ID_VALUE = 32'h0B70_0001;
  localparam logic [7:0] PART_STATUS = 8'h04;
  localparam logic [7:0] PART_BASE = 8'h40;
  localparam logic [7:0] BOOK_SEL = 8'h60;
  localparam logic [7:0] BOOK_DATA = 8'h70;

  // LIMITS
  localparam int OWN_GAP = 16;          // cycles between a feed and an own transfer of one venue
  localparam int STREAM_QUIET = 64;     // idle cycles of a feed stream before an own order for its venues
  localparam int OWN_LATENCY_LIMIT = 16;
  localparam int OWN_CADENCE = 4;       // cycles between own orders of one venue in the rate run
  localparam int QUIET_CYCLES = 48;
  localparam int STALL_CYCLES = 4000;   // no transfer and no update while a segment is awaited
  localparam int APB_TIMEOUT = 300;     // clk_apb cycles
  localparam int POLL_LIMIT = 60;
  localparam int MEASURE_SKIP = 16;     // events that only fill the buffers
  localparam real EVENT_INTERVAL_LIMIT = 4.05;  // 4-cycle slots, with room for holds on one hash set
  localparam real SAME_LEVEL_INTERVAL_LIMIT = 8.0;
  localparam real FULL_STORE_INTERVAL_LIMIT = 4.0;  // the case never shares a hash set, so no hold
  localparam logic [7:0] FULL_STORE_VENUES = 8'h44;
  localparam int REPORT_LIMIT = 30;
  localparam int POWER_TRIALS = 7;
  localparam int RESET_TRIALS = 12;
  localparam int CROSS_RESET_POINTS = 34;  // rst_core_n points over one APB read
  localparam real WATCHDOG_NS = 200_000.0;

  // CLOCKS AND RESETS
  real core_period_ns = 1.111;
  logic clk_core = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_apb_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  // clk_apb is asynchronous to clk_core, so its phase is set apart.
  initial begin
    #2.3;
    forever #5.0 clk_apb = ~clk_apb;
  end

  // DUT
  logic [3:0] feed_valid = '0;
  logic [127:0] feed_data [4];
  logic [3:0] feed_ready;
  logic own_valid = 1'b0;
  logic [63:0] own_data = '0;
  logic own_ready;
  logic upd0_valid;
  logic [63:0] upd0_data;
  logic upd1_valid;
  logic [63:0] upd1_data;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic pwr_good = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  initial begin
    for (int k = 0; k < 4; k++) begin
      feed_data[k] = '0;
    end
  end

  obr_top dut (
    .clk_core(clk_core),
    .clk_apb(clk_apb),
    .rst_core_n(rst_core_n),
    .rst_apb_n(rst_apb_n),
    .feed0_valid(feed_valid[0]),
    .feed0_data(feed_data[0]),
    .feed0_ready(feed_ready[0]),
    .feed1_valid(feed_valid[1]),
    .feed1_data(feed_data[1]),
    .feed1_ready(feed_ready[1]),
    .feed2_valid(feed_valid[2]),
    .feed2_data(feed_data[2]),
    .feed2_ready(feed_ready[2]),
    .feed3_valid(feed_valid[3]),
    .feed3_data(feed_data[3]),
    .feed3_ready(feed_ready[3]),
    .own_valid(own_valid),
    .own_data(own_data),
    .own_ready(own_ready),
    .upd0_valid(upd0_valid),
    .upd0_data(upd0_data),
    .upd1_valid(upd1_valid),
    .upd1_data(upd1_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .pwr_good(pwr_good),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // BENCH STATE
  logic [191:0] records [RECORDS];
  int segment_first [SEGMENTS];
  int segment_count = 0;
  int own_slots = 0;
  bit power_up_at_start = 1'b0;
  string test_name = "";
  bit case_loaded = 1'b0;
  bit outputs_judged = 1'b0;    // registers start random, so nothing is judged before the first reset

  longint cycle = 0;
  int errors = 0;
  int current_segment = -1;
  logic [7:0] lossy = '0;
  int segment_ops = 0;

  typedef struct packed {
    logic [63:0] word_a;
    logic [63:0] word_b;
    logic out_a;
    logic out_b;
    logic either;
    logic optional;
  } expect_t;

  expect_t expect_q [8][32][$];
  logic [31:0] baseline [int];

  int venue_ops [8][$];
  int own_queue [$];
  longint last_feed_transfer [8];
  longint last_own_transfer [8];
  longint last_stream_transfer [4];
  int owed [8];                 // updates due once the venue's transferred operations are done
  int received [8];
  int own_outstanding [8];      // own orders transferred whose update has not left
  int own_reserved_venue = -1;
  int stream_record [4];
  int own_record = 0;
  int own_waiting [8];
  bit event_presented [8];
  bit pause_armed [8];
  longint pause_end [8];
  bit flags [32];
  bit stream_busy [4];
  int stream_venue [4];
  bit stream_turn [4];
  bit own_busy = 1'b0;
  int own_venue = 0;
  int core_reset_age = 0;
  int apb_reset_age = 0;
  bit present_in_reset = 1'b0;  // offer traffic while rst_core_n is low and hold it until it is taken

  longint beats [8];
  longint last_beat_cycle = 0;
  longint last_beat [8];
  logic [63:0] last_word [8];
  int last_out [8];
  bit slot_live [8][32];

  bit measuring = 1'b0;
  int measure_count [8];
  longint measure_mark [8];
  longint measure_last [8];

  bit latency_tracking = 1'b0;
  bit latency_limited = 1'b1;
  bit latency_armed [8][32];
  longint own_transfer_cycle [8][32];
  int latency_worst [8];
  int latency_samples [8];

  // In the rate run each venue's next own order is due at own_due, whatever the other venues do
  bit own_paced = 1'b0;
  longint own_due [8];
  bit own_rate_measuring = 1'b0;
  int own_wait_cycles = 0;
  int own_wait_orders = 0;
  int own_wait_longest = 0;
  int own_wait_current = 0;

  initial begin
    /* verilator unroll_disable */
    for (int v = 0; v < 8; v++) begin
      last_feed_transfer[v] = -1000;
      last_own_transfer[v] = -1000;
      own_waiting[v] = 0;
      owed[v] = 0;
      received[v] = 0;
      own_outstanding[v] = 0;
      event_presented[v] = 1'b0;
      pause_armed[v] = 1'b0;
      pause_end[v] = 0;
      beats[v] = 0;
      last_beat[v] = 0;
      last_word[v] = '0;
      last_out[v] = 0;
      measure_count[v] = 0;
      measure_mark[v] = 0;
      measure_last[v] = 0;
      latency_worst[v] = 0;
      latency_samples[v] = 0;
      /* verilator unroll_disable */
      for (int s = 0; s < 32; s++) begin
        slot_live[v][s] = 1'b0;
        latency_armed[v][s] = 1'b0;
        own_transfer_cycle[v][s] = 0;
      end
    end
    for (int k = 0; k < 4; k++) begin
      stream_busy[k] = 1'b0;
      stream_venue[k] = 2 * k;
      stream_record[k] = 0;
      last_stream_transfer[k] = -1000;
      stream_turn[k] = 1'b0;
    end
    for (int f = 0; f < 32; f++) begin
      flags[f] = 1'b0;
    end
  end

  // RECORD FIELDS
  function automatic logic [3:0] kind_of(int index);
    return records[index][191:188];
  endfunction

  function automatic int venue_of(int index);
    return int'(records[index][187:184]);
  endfunction

  function automatic int option_of(int index);
    return int'(records[index][175:172]);
  endfunction

  function automatic logic [11:0] address_of(int index);
    return records[index][171:160];
  endfunction

  function automatic logic [31:0] extra_of(int index);
    return records[index][159:128];
  endfunction

  function automatic logic [127:0] data_of(int index);
    return records[index][127:0];
  endfunction

  function automatic logic [11:0] register_address(int venue, logic [11:0] address);
    if (venue >= 8) begin
      return address;
    end
    return 12'h800 | (12'(venue) << 8) | {4'd0, address[7:0]};
  endfunction

  // REPORTING
  function automatic string register_name(int venue, logic [11:0] address);
    if (venue >= 8) begin
      case (address)
        12'h000: return "TOP_ID";
        12'h004: return "VENUE_EN";
        12'h008: return "PWR_CTRL";
        12'h00C: return "PWR_STATUS";
        12'h010: return "FEED_DROPS";
        12'h014: return "OWN_REJECTS";
        default: return $sformatf("0x%03x", address);
      endcase
    end
    case (address[7:0])
      8'h00: return "ID";
      8'h04: return "STATUS";
      8'h08: return "LIVE";
      8'h0C: return "FREE";
      8'h10: return "EVENTS";
      8'h14: return "OWNS";
      8'h18: return "DROP_WINDOW";
      8'h1C: return "DROP_UNKN";
      8'h20: return "DROP_DUP";
      8'h24: return "DROP_FULL";
      8'h28: return "OWN_REJECTS";
      8'h2C: return "UPDATES";
      default: return $sformatf("0x%02x", address[7:0]);
    endcase
  endfunction

  function automatic string reason_name(logic [2:0] reason);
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

  function automatic string update_text(logic [63:0] word, int out);
    return $sformatf("venue %0d slot %0d %0s level 0x%02x ahead %0d tag %0d on upd%0d",
                     word[2:0], word[7:3], reason_name(word[10:8]), word[18:11], word[50:19], word[63:51], out);
  endfunction

  function automatic string expect_text(expect_t entry);
    string text;
    text = update_text(entry.word_a, int'(entry.out_a));
    if (entry.either) begin
      text = {text, " or ", update_text(entry.word_b, int'(entry.out_b))};
    end
    return text;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR cycle %0d (%0.1f ns), segment %0d: %0s", cycle, $realtime, current_segment, text);
    end
    if (errors == REPORT_LIMIT) begin
      $display("ERROR later errors are counted only");
    end
  endfunction

  task automatic finish_bench(bit completed);
    if (!completed) begin
      fail("the run stopped before its last step");
    end
    $display("errors: %0d, cycles: %0d", errors, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %0s", errors, test_name);
    end
    $finish;
  endtask

  // Loops over venues and slots stay rolled, because Verilator would otherwise copy their message
  // formatting into every iteration and the bench would take minutes to compile.
  function automatic void report_outstanding();
    /* verilator unroll_disable */
    for (int v = 0; v < 8; v++) begin
      if (venue_ops[v].size() != 0) begin
        $display("  venue %0d: %0d operations not sent, next kind %0d", v, venue_ops[v].size(),
                 kind_of(venue_ops[v][0]));
      end
      if (event_presented[v] || own_waiting[v] != 0) begin
        $display("  venue %0d: event offered %0d, own orders waiting %0d", v, event_presented[v], own_waiting[v]);
      end
      /* verilator unroll_disable */
      for (int s = 0; s < 32; s++) begin
        if (expect_q[v][s].size() != 0) begin
          $display("  venue %0d slot %0d: %0d updates missing, next %0s", v, s, expect_q[v][s].size(),
                   expect_text(expect_q[v][s][0]));
        end
      end
    end
  endfunction

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: the run is still going after %0.0f ns", WATCHDOG_NS));
    report_outstanding();
    finish_bench(1'b0);
  end

  // UPDATE CHECK
  function automatic void check_beat(int out, logic [63:0] word);
    int venue;
    int slot;
    expect_t entry;
    venue = int'(word[2:0]);
    slot = int'(word[7:3]);
    beats[venue]++;
    last_beat[venue] = cycle;
    last_word[venue] = word;
    last_out[venue] = out;
    last_beat_cycle = cycle;

    if (out == 1 && venue < 4) begin
      fail({"update of an always-on venue on upd1: ", update_text(word, out)});
    end
    if (out == 0 && venue >= 4 && word[10:8] != 3'd5) begin
      fail({"update of a switched venue on upd0 that is not a reject: ", update_text(word, out)});
    end
    if (word[10:8] != 3'd4 && own_outstanding[venue] > 0) begin
      own_outstanding[venue]--;
    end
    if (expect_q[venue][slot].size() == 0) begin
      fail({"unexpected update ", update_text(word, out)});
      received[venue]++;
      return;
    end

    entry = expect_q[venue][slot].pop_front();
    if (!entry.optional) begin
      received[venue]++;
    end
    if (!((word == entry.word_a && out == int'(entry.out_a))
          || (entry.either && word == entry.word_b && out == int'(entry.out_b)))) begin
      fail({"expected ", expect_text(entry), ", seen ", update_text(word, out)});
      return;
    end

    case (word[10:8])
      3'd0, 3'd1, 3'd2, 3'd4: slot_live[venue][slot] = 1'b1;
      3'd3: slot_live[venue][slot] = 1'b0;
      default: ;
    endcase

    if (latency_tracking && latency_armed[venue][slot]) begin
      int latency;
      latency = int'(cycle - own_transfer_cycle[venue][slot]);
      latency_armed[venue][slot] = 1'b0;
      latency_samples[venue]++;
      if (latency > latency_worst[venue]) begin
        latency_worst[venue] = latency;
      end
      if (latency_limited && latency > OWN_LATENCY_LIMIT) begin
        fail($sformatf("own order latency %0d cycles for %0s", latency, update_text(word, out)));
      end
    end
  endfunction

  // TRAFFIC
  function automatic void drop_traffic();
    /* verilator unroll_disable */
    for (int v = 0; v < 8; v++) begin
      venue_ops[v].delete();
      own_waiting[v] = 0;
      own_outstanding[v] = 0;
      event_presented[v] = 1'b0;
      pause_armed[v] = 1'b0;
    end
    own_queue.delete();
    own_busy = 1'b0;
    for (int k = 0; k < 4; k++) begin
      stream_busy[k] = 1'b0;
    end
  endfunction

  function automatic void take_transfers();
    for (int k = 0; k < 4; k++) begin
      if (feed_valid[k] && feed_ready[k]) begin
        int venue;
        venue = stream_venue[k];
        stream_busy[k] = 1'b0;
        event_presented[venue] = 1'b0;
        last_feed_transfer[venue] = cycle;
        last_stream_transfer[k] = cycle;
        owed[venue] = int'(extra_of(stream_record[k]));
        if (measuring) begin
          measure_count[venue]++;
          if (measure_count[venue] == MEASURE_SKIP) begin
            measure_mark[venue] = cycle;
          end
          measure_last[venue] = cycle;
        end
      end
    end
    if (own_valid && own_ready) begin
      int slot;
      slot = int'(own_data[9:5]);
      own_busy = 1'b0;
      own_waiting[own_venue]--;
      own_outstanding[own_venue]++;
      owed[own_venue] = int'(extra_of(own_record));
      last_own_transfer[own_venue] = cycle;
      own_transfer_cycle[own_venue][slot] = cycle;
      latency_armed[own_venue][slot] = 1'b1;
      if (own_wait_current > 0) begin
        own_wait_orders++;
        own_wait_longest = own_wait_current > own_wait_longest ? own_wait_current : own_wait_longest;
      end
      own_wait_current = 0;
    end else if (own_valid && own_rate_measuring) begin
      own_wait_cycles++;
      own_wait_current++;
    end
  endfunction

  // An own order waits until no event or own order ahead of it can still be waiting for a credit.
  // Own orders go one at a time, and the venue's feed stream must be idle with every update of the
  // pair's transferred events seen, since a credit wait lets either stream pass the other.
  function automatic bit own_may_leave(int venue);
    int stream;
    stream = venue / 2;
    if (own_queue.size() != 0 || own_busy || event_presented[venue]) begin
      return 1'b0;
    end
    if (own_reserved_venue >= 0 && own_reserved_venue != venue) begin
      return 1'b0;
    end
    if (cycle + 1 - last_feed_transfer[venue] < OWN_GAP || cycle + 1 - last_stream_transfer[stream] < STREAM_QUIET) begin
      return 1'b0;
    end
    /* verilator unroll_disable */
    for (int v = 0; v < 8; v++) begin
      if (own_outstanding[v] != 0) begin
        return 1'b0;
      end
    end
    /* verilator unroll_disable */
    for (int v = 2 * stream; v < 2 * stream + 2; v++) begin
      if (!lossy[v] && received[v] < owed[v]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void advance_venues();
    /* verilator unroll_disable */
    for (int v = 0; v < 8; v++) begin
      while (venue_ops[v].size() != 0) begin
        int index;
        index = venue_ops[v][0];
        if (kind_of(index) == K_PAUSE) begin
          if (!pause_armed[v]) begin
            pause_armed[v] = 1'b1;
            pause_end[v] = cycle + longint'(records[index][31:0]);
          end
          if (cycle < pause_end[v]) begin
            break;
          end
          pause_armed[v] = 1'b0;
          void'(venue_ops[v].pop_front());
        end else if (kind_of(index) == K_FLAG) begin
          if (!flags[records[index][4:0]]) begin
            break;
          end
          void'(venue_ops[v].pop_front());
        end else if (kind_of(index) == K_OWN) begin
          if (own_paced ? cycle < own_due[v] : !own_may_leave(v)) begin
            break;
          end
          own_queue.push_back(index);
          own_waiting[v]++;
          own_due[v] += OWN_CADENCE;
          void'(venue_ops[v].pop_front());
        end else begin
          break;
        end
      end
    end
  endfunction

  function automatic void present_feed();
    for (int k = 0; k < 4; k++) begin
      if (!stream_busy[k]) begin
        for (int pick = 0; pick < 2; pick++) begin
          int venue;
          venue = 2 * k + int'(stream_turn[k] ^ pick[0]);
          if (venue_ops[venue].size() != 0 && kind_of(venue_ops[venue][0]) == K_EVENT
              && own_waiting[venue] == 0 && cycle + 1 - last_own_transfer[venue] >= OWN_GAP) begin
            int index;
            index = venue_ops[venue].pop_front();
            feed_data[k] <= data_of(index);
            stream_record[k] = index;
            stream_busy[k] = 1'b1;
            stream_venue[k] = venue;
            event_presented[venue] = 1'b1;
            stream_turn[k] = ~venue[0];
            break;
          end
        end
      end
      feed_valid[k] <= stream_busy[k];
    end
  endfunction

  function automatic void present_own();
    if (!own_busy && own_queue.size() != 0) begin
      int index;
      index = own_queue.pop_front();
      own_record = index;
      own_data <= records[index][63:0];
      own_venue = venue_of(index);
      own_busy = 1'b1;
    end
    own_valid <= own_busy;
  endfunction

  always @(posedge clk_core) begin
    cycle++;
    if (upd0_valid && outputs_judged) begin
      check_beat(0, upd0_data);
    end
    if (upd1_valid && outputs_judged) begin
      check_beat(1, upd1_data);
    end
    if (!rst_core_n) begin
      core_reset_age++;
      if (outputs_judged && core_reset_age >= 2 && (feed_ready != '0 || own_ready)) begin
        fail($sformatf("ready while rst_core_n is asserted: feed %b, own %b", feed_ready, own_ready));
      end
      if (present_in_reset) begin
        advance_venues();
        present_feed();
        present_own();
      end else begin
        drop_traffic();
        feed_valid <= '0;
        own_valid <= 1'b0;
      end
    end else begin
      core_reset_age = 0;
      take_transfers();
      advance_venues();
      present_feed();
      present_own();
    end
  end

  // APB MASTER
  always @(posedge clk_apb) begin
    if (!rst_apb_n) begin
      apb_reset_age++;
      if (outputs_judged && apb_reset_age >= 2 && apb_pready) begin
        fail("apb_pready is 1 while rst_apb_n is asserted");
      end
    end else begin
      apb_reset_age = 0;
    end
  end

  // The clk_core domain is in reset from the first edge with rst_core_n low until the third edge
  // after the release. An access started then must wait for the end of that reset.
  bit core_in_reset = 1'b0;
  int core_release_edges = 0;
  bit pready_barred = 1'b0;
  string barred_access = "";

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_in_reset = 1'b1;
      core_release_edges = 0;
    end else if (core_in_reset) begin
      core_release_edges++;
      core_in_reset = core_release_edges < 3;
    end
  end

  always @(posedge clk_apb) begin
    if (pready_barred && core_in_reset && apb_pready) begin
      fail($sformatf("%0s: apb_pready is 1 while clk_core is in reset, PSLVERR %0d PRDATA 0x%08x", barred_access,
                     apb_pslverr, apb_prdata));
    end
  end

  // Every access goes through one engine process, because Verilator inlines each task call and
  // the bench would otherwise hold hundreds of copies of the protocol.
  bit apb_request = 1'b0;
  bit apb_in_access = 1'b0;
  logic apb_request_write = 1'b0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_data = '0;
  logic [31:0] apb_result_data = '0;
  logic apb_result_error = 1'b0;
  bit apb_result_done = 1'b0;
  longint apb_result_cycle = 0;
  realtime apb_access_ns = 0.0;
  realtime apb_result_ns = 0.0;

  initial begin
    forever begin
      int waited;
      @(posedge clk_apb);
      if (apb_request && rst_apb_n) begin
        apb_psel <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite <= apb_request_write;
        apb_paddr <= apb_request_address;
        apb_pwdata <= apb_request_write ? apb_request_data : 32'h0;
        @(posedge clk_apb or negedge rst_apb_n);
        apb_result_done = 1'b0;
        if (rst_apb_n) begin
          apb_penable <= 1'b1;
          apb_in_access = 1'b1;
          apb_access_ns = $realtime;
          waited = 0;
          forever begin
            @(posedge clk_apb or negedge rst_apb_n);
            if (!rst_apb_n) begin
              break;
            end
            if (apb_pready) begin
              apb_result_done = 1'b1;
              apb_result_data = apb_prdata;
              apb_result_error = apb_pslverr;
              apb_result_cycle = cycle;
              apb_result_ns = $realtime;
              break;
            end
            if (++waited > APB_TIMEOUT) begin
              fail($sformatf("APB access to 0x%03x not answered in %0d clk_apb cycles", apb_paddr, APB_TIMEOUT));
              report_outstanding();
              finish_bench(1'b0);
            end
          end
        end
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        apb_in_access = 1'b0;
        apb_request = 1'b0;
      end
    end
  end

  task automatic apb_launch(logic write, logic [11:0] address, logic [31:0] data);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_result_done = 1'b0;
    apb_request = 1'b1;
  endtask

  task automatic apb_collect(output logic [31:0] data, output logic error, output bit done);
    while (apb_request) begin
      @(posedge clk_apb or negedge rst_apb_n);
    end
    data = apb_result_done ? apb_result_data : 32'h0;
    error = apb_result_done ? apb_result_error : 1'b0;
    done = apb_result_done;
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, output logic error);
    bit done;
    apb_launch(1'b0, address, 32'h0);
    apb_collect(data, error, done);
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, output logic error);
    logic [31:0] unused;
    bit done;
    apb_launch(1'b1, address, data);
    apb_collect(unused, error, done);
  endtask

  task automatic write_checked(logic [11:0] address, logic [31:0] data);
    logic error;
    apb_write(address, data, error);
    if (error) begin
      fail($sformatf("APB write of 0x%08x to 0x%03x ended with PSLVERR", data, address));
    end
  endtask

  task automatic read_checked(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    logic error;
    apb_read(address, data, error);
    if (error) begin
      fail($sformatf("%0s: read of 0x%03x ended with PSLVERR", what, address));
    end else if ((data & mask) != (expected & mask)) begin
      fail($sformatf("%0s: 0x%03x read 0x%08x, expected 0x%08x under mask 0x%08x", what, address, data,
                     expected, mask));
    end
  endtask

  task automatic read_plain(logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_read(address, data, error);
    if (error) begin
      fail($sformatf("read of 0x%03x ended with PSLVERR", address));
    end
  endtask

  task automatic poll(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    logic error;
    for (int attempt = 0; attempt < POLL_LIMIT; attempt++) begin
      apb_read(address, data, error);
      if (!error && (data & mask) == (expected & mask)) begin
        return;
      end
    end
    fail($sformatf("%0s: 0x%03x still reads 0x%08x (error %0d) after %0d reads, waiting for 0x%08x under 0x%08x",
                   what, address, data, error, POLL_LIMIT, expected, mask));
  endtask

  task automatic wait_init(logic [7:0] venues);
    /* verilator unroll_disable */
    for (int v = 0; v < 8; v++) begin
      if (venues[v]) begin
        poll(register_address(v, {4'd0, PART_STATUS}), 32'h1, 32'h1, $sformatf("venue %0d init sweep", v));
      end
    end
  endtask

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // Resets and pwr_good change between clock edges, as asynchronous inputs do.
  task automatic set_core_reset(logic value);
    @(posedge clk_core);
    #(core_period_ns * 0.37);
    rst_core_n = value;
  endtask

  task automatic set_pwr_good(logic value);
    @(posedge clk_core);
    #(core_period_ns * 0.61);
    pwr_good = value;
  endtask

  // SEGMENTS
  function automatic int segment_end(int segment);
    int index;
    index = segment_first[segment] + 1;
    while (kind_of(index) != K_SEGMENT && kind_of(index) != K_END) begin
      index++;
    end
    return index;
  endfunction

  task automatic do_begin_segment(int segment);
    int last;
    last = segment_end(segment);
    current_segment = segment;
    lossy = records[segment_first[segment]][135:128];

    for (int index = segment_first[segment] + 1; index < last; index++) begin
      if (kind_of(index) == K_WRITE) begin
        write_checked(register_address(venue_of(index), address_of(index)), records[index][31:0]);
      end else if (kind_of(index) == K_READ && (option_of(index) & R_DELTA) != 0) begin
        logic [31:0] data;
        read_plain(register_address(venue_of(index), address_of(index)), data);
        baseline[index] = data;
      end
    end

    segment_ops = 0;
    segment_started = cycle;
    /* verilator unroll_disable */
    for (int v = 0; v < 8; v++) begin
      owed[v] = 0;
      received[v] = 0;
      own_outstanding[v] = 0;
    end
    for (int index = segment_first[segment] + 1; index < last; index++) begin
      int venue;
      venue = venue_of(index);
      case (kind_of(index))
        K_EVENT, K_OWN, K_PAUSE, K_FLAG: begin
          if (kind_of(index) == K_EVENT && int'(records[index][2]) != (venue & 1)) begin
            fail($sformatf("case record %0d: pair bit does not match venue %0d", index, venue));
          end
          venue_ops[venue].push_back(index);
          segment_ops++;
        end
        K_UPDATE: begin
          expect_t entry;
          entry.word_a = records[index][63:0];
          entry.word_b = records[index][127:64];
          entry.out_a = (option_of(index) & U_OUT_A) != 0;
          entry.out_b = (option_of(index) & U_OUT_B) != 0;
          entry.either = (option_of(index) & U_EITHER) != 0;
          entry.optional = (option_of(index) & U_OPTIONAL) != 0;
          expect_q[venue][int'(entry.word_a[7:3])].push_back(entry);
        end
        default: ;
      endcase
    end
  endtask

  function automatic bit traffic_idle();
    if (own_queue.size() != 0 || own_busy) begin
      return 1'b0;
    end
    /* verilator unroll_disable */
    for (int v = 0; v < 8; v++) begin
      if (venue_ops[v].size() != 0 || event_presented[v] || own_waiting[v] != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit updates_done();
    /* verilator unroll_disable */
    for (int v = 0; v < 8; v++) begin
      if (!lossy[v]) begin
        /* verilator unroll_disable */
        for (int s = 0; s < 32; s++) begin
          if (expect_q[v][s].size() != 0 && !expect_q[v][s][0].optional) begin
            return 1'b0;
          end
        end
      end
    end
    return 1'b1;
  endfunction

  task automatic do_wait_segment();
    longint start;
    longint limit;
    longint progress;
    start = cycle;
    limit = 30000 + 60 * longint'(segment_ops);
    forever begin
      @(posedge clk_core);
      if (traffic_idle() && updates_done() && cycle - last_beat_cycle >= QUIET_CYCLES) begin
        break;
      end
      progress = start;
      /* verilator unroll_disable */
      for (int v = 0; v < 8; v++) begin
        progress = last_feed_transfer[v] > progress ? last_feed_transfer[v] : progress;
        progress = last_own_transfer[v] > progress ? last_own_transfer[v] : progress;
      end
      progress = last_beat_cycle > progress ? last_beat_cycle : progress;
      if (cycle - progress > STALL_CYCLES) begin
        fail($sformatf("segment %0d: no transfer and no update for %0d cycles", current_segment, STALL_CYCLES));
        report_outstanding();
        drop_traffic();
        break;
      end
      if (cycle - start > limit) begin
        fail($sformatf("segment %0d not finished after %0d cycles", current_segment, limit));
        report_outstanding();
        finish_bench(1'b0);
      end
    end
  endtask

  function automatic void drop_expectations(bit report);
    /* verilator unroll_disable */
    for (int v = 0; v < 8; v++) begin
      /* verilator unroll_disable */
      for (int s = 0; s < 32; s++) begin
        while (expect_q[v][s].size() != 0) begin
          expect_t entry;
          entry = expect_q[v][s].pop_front();
          if (report && !lossy[v] && !entry.optional) begin
            fail({"missing update ", expect_text(entry)});
          end
        end
      end
    end
  endfunction

  task automatic check_level(int index);
    int venue;
    int count;
    logic [31:0] words [4];
    logic [63:0] level_word;
    logic [127:0] node;
    logic [8:0] current;
    logic [8:0] previous;
    logic [8:0] tail;
    logic [11:0] select;
    string where;

    venue = venue_of(index);
    count = int'(extra_of(index));
    select = register_address(venue, {4'd0, BOOK_SEL});
    where = $sformatf("venue %0d level 0x%02x", venue, records[index][167:160]);
    write_checked(select, {19'd0, 1'b0, 3'd0, records[index][168:160]});
    read_plain(register_address(venue, {4'd0, BOOK_DATA}), words[0]);
    read_plain(register_address(venue, {4'd0, BOOK_DATA + 8'h4}), words[1]);
    level_word = {words[1], words[0]};
    if (level_word[59] != records[index][41] || level_word[58:18] != records[index][40:0]) begin
      fail($sformatf("%0s: non-empty %0d total %0d, expected non-empty %0d total %0d", where, level_word[59],
                     level_word[58:18], records[index][41], records[index][40:0]));
      return;
    end
    if (count == 0) begin
      return;
    end

    current = level_word[8:0];
    previous = current;
    tail = level_word[17:9];
    for (int position = 0; position < count; position++) begin
      logic [127:0] expected;
      if (kind_of(index + 1 + position) != K_NODE) begin
        fail($sformatf("case record %0d: %0d orders of %0s are not listed", index, count, where));
        return;
      end
      expected = data_of(index + 1 + position);
      write_checked(select, {19'd0, 1'b1, 3'd0, current});
      /* verilator unroll_disable */
      for (int word = 0; word < 4; word++) begin
        read_plain(register_address(venue, {4'd0, BOOK_DATA + 8'(4 * word)}), words[word]);
      end
      node = {words[3], words[2], words[1], words[0]};
      if (!node[107] || node[106] != expected[88] || node[105:98] != expected[87:80]
          || node[97:66] != expected[31:0] || node[65:18] != expected[79:32]) begin
        fail($sformatf("%0s order %0d (node %0d): valid %0d side %0d level 0x%02x quantity %0d sequence %0d, expected side %0d level 0x%02x quantity %0d sequence %0d",
                       where, position, current, node[107], node[106], node[105:98], node[97:66], node[65:18],
                       expected[88], expected[87:80], expected[31:0], expected[79:32]));
        return;
      end
      if (node[17:9] != previous) begin
        fail($sformatf("%0s order %0d (node %0d): prev %0d, expected %0d", where, position, current, node[17:9],
                       previous));
        return;
      end
      if (position == count - 1) begin
        if (node[8:0] != current || current != tail) begin
          fail($sformatf("%0s: last order at node %0d has next %0d, level tail %0d", where, current, node[8:0],
                         tail));
        end
      end else if (node[8:0] == current) begin
        fail($sformatf("%0s: list ends at order %0d of %0d", where, position, count));
        return;
      end
      previous = current;
      current = node[8:0];
    end
  endtask

  task automatic run_checks();
    int last;
    last = segment_end(current_segment);
    for (int index = segment_first[current_segment] + 1; index < last; index++) begin
      if (kind_of(index) == K_READ) begin
        logic [11:0] address;
        logic [31:0] data;
        logic [31:0] value;
        logic [31:0] mask;
        logic error;
        string where;
        address = register_address(venue_of(index), address_of(index));
        where = venue_of(index) >= 8 ? "top" : $sformatf("venue %0d", venue_of(index));
        mask = extra_of(index);
        apb_read(address, data, error);
        if ((option_of(index) & R_SLVERR) != 0) begin
          if (!error || data != 0) begin
            fail($sformatf("%0s: read of 0x%03x gave PSLVERR %0d data 0x%08x, expected PSLVERR with data 0", where,
                           address, error, data));
          end
        end else if (error) begin
          fail($sformatf("%0s: read of 0x%03x ended with PSLVERR", where, address));
        end else begin
          value = data;
          if ((option_of(index) & R_DELTA) != 0) begin
            value = data - baseline[index];
          end
          if ((option_of(index) & R_FREE_SUM) != 0) begin
            value = {23'd0, data[8:0]} + {23'd0, data[24:16]};
          end
          if ((value & mask) != records[index][31:0]) begin
            fail($sformatf("%0s: %0s %0s 0x%08x (%0d), expected 0x%08x (%0d) under mask 0x%08x", where,
                           register_name(venue_of(index), address_of(index)),
                           (option_of(index) & R_FREE_SUM) != 0 ? "counts add to"
                           : (option_of(index) & R_DELTA) != 0 ? "rose by" : "read",
                           value & mask, value & mask, records[index][31:0], records[index][31:0], mask));
          end
        end
      end else if (kind_of(index) == K_LEVEL) begin
        check_level(index);
      end
    end
  endtask

  longint segment_started = 0;

  task automatic do_end_segment();
    longint checks_started;
    checks_started = cycle;
    drop_expectations(1'b1);
    run_checks();
    lossy = '0;
    $display("segment %0d: %0d cycles of traffic, %0d cycles of register checks", current_segment,
             checks_started - segment_started, cycle - checks_started);
  endtask

  // The segment steps run in one process of their own, for the reason given at the APB engine.
  // A request is served in the same time step, so traffic can start in the cycle it is asked for.
  int segment_command = 0;
  int segment_argument = 0;

  initial begin
    forever begin
      wait (segment_command != 0);
      case (segment_command)
        1: do_begin_segment(segment_argument);
        2: do_wait_segment();
        default: do_end_segment();
      endcase
      segment_command = 0;
    end
  end

  task automatic segment_request(int command, int argument);
    segment_argument = argument;
    segment_command = command;
    wait (segment_command == 0);
  endtask

  task automatic begin_segment(int number);
    segment_request(1, number);
  endtask

  task automatic wait_segment();
    segment_request(2, 0);
  endtask

  task automatic end_segment();
    segment_request(3, 0);
  endtask

  task automatic segment(int number);
    begin_segment(number);
    wait_segment();
    end_segment();
  endtask

  task automatic wait_for_flag(logic [7:0] venues, int flag);
    longint start;
    start = cycle;
    forever begin
      bit reached;
      @(posedge clk_core);
      reached = 1'b1;
      /* verilator unroll_disable */
      for (int v = 0; v < 8; v++) begin
        if (venues[v]) begin
          if (venue_ops[v].size() == 0 || kind_of(venue_ops[v][0]) != K_FLAG
              || int'(records[venue_ops[v][0]][4:0]) != flag || event_presented[v] || own_waiting[v] != 0) begin
            reached = 1'b0;
          end
        end
      end
      if (reached) begin
        return;
      end
      if (cycle - start > 20000) begin
        fail($sformatf("venues %b never reached flag %0d", venues, flag));
        report_outstanding();
        finish_bench(1'b0);
      end
    end
  endtask

  // COMMON STEPS
  logic [2:0] off_state = '0;

  task automatic load_case();
    string path;
    int index;
    path = {"tests/cases/top_", test_name, ".hex"};
    for (int i = 0; i < RECORDS; i++) begin
      records[i] = '0;
    end
    $readmemh(path, records);
    if (kind_of(0) != K_HEADER || records[0][15:8] != 8'd1) begin
      fail({"cannot read the case file ", path});
      finish_bench(1'b0);
      return;
    end
    own_slots = int'(records[0][7:0]);
    power_up_at_start = records[0][32];
    index = 1;
    while (index < RECORDS && kind_of(index) != K_END) begin
      if (kind_of(index) == K_SEGMENT && segment_count == SEGMENTS) begin
        fail($sformatf("%0s holds more than %0d segments", path, SEGMENTS));
        finish_bench(1'b0);
        return;
      end else if (kind_of(index) == K_SEGMENT) begin
        segment_first[segment_count] = index;
        segment_count++;
      end else if (kind_of(index) == K_HEADER || kind_of(index) == 4'd0) begin
        fail($sformatf("%0s: record %0d cannot be read", path, index));
        finish_bench(1'b0);
        return;
      end
      index++;
    end
    if (index == RECORDS || segment_count != int'(records[0][31:16])) begin
      fail({path, " is truncated"});
      finish_bench(1'b0);
      return;
    end
    case_loaded = 1'b1;
    $display("case %0s: %0d records, %0d segments, OWN_SLOTS %0d", path, index + 1, segment_count, own_slots);
  endtask

  task automatic power_up_group();
    write_checked(VENUE_EN, 32'hFF);
    write_checked(PWR_CTRL, 32'h1);
    poll(PWR_STATUS, 32'hFF03, 32'hFF07, "switched group live");
    read_checked(PWR_STATUS, 32'h0028, 32'h00F8, "switched group on");
  endtask

  task automatic prologue();
    logic [31:0] status;
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    pwr_good = 1'b1;
    core_wait(24);
    #1.3;
    rst_apb_n = 1'b1;
    set_core_reset(1'b1);
    core_wait(4);
    outputs_judged = 1'b1;

    read_checked(TOP_ID, TOP_ID_VALUE, 32'hFFFF_FFFF, "TOP_ID");
    read_checked(VENUE_EN, 32'h0F, 32'hFFFF_FFFF, "VENUE_EN after reset");
    read_checked(PWR_CTRL, 32'h0, 32'hFFFF_FFFF, "PWR_CTRL after reset");
    poll(PWR_STATUS, 32'h0F00, 32'hFF00, "always-on venues live");
    read_plain(PWR_STATUS, status);
    if (status[7:0] != 8'h58) begin
      fail($sformatf("PWR_STATUS 0x%08x after reset: expected OFF, pwr_good seen, isolation on, clocks off, reset held",
                     status));
    end
    off_state = status[2:0];

    if (power_up_at_start) begin
      power_up_group();
    end
    wait_init(power_up_at_start ? 8'hFF : 8'h0F);
    /* verilator unroll_disable */
    for (int v = 0; v < (power_up_at_start ? 8 : 4); v++) begin
      logic [31:0] id;
      read_plain(register_address(v, 12'h0), id);
      if (id[15:8] != 8'd1) begin
        fail($sformatf("venue %0d ID 0x%08x: version is not 1", v, id));
      end
      if (int'(id[7:0]) != own_slots) begin
        fail($sformatf("venue %0d reports OWN_SLOTS %0d, the cases were written for %0d; run python3 model/gen_top_cases.py --own-slots %0d",
                       v, id[7:0], own_slots, id[7:0]));
        finish_bench(1'b0);
      end
    end
  endtask

  function automatic real interval(int venue);
    if (measure_count[venue] <= MEASURE_SKIP) begin
      return -1.0;
    end
    return real'(measure_last[venue] - measure_mark[venue]) / real'(measure_count[venue] - MEASURE_SKIP);
  endfunction

  function automatic void start_measure();
    /* verilator unroll_disable */
    for (int v = 0; v < 8; v++) begin
      measure_count[v] = 0;
    end
    measuring = 1'b1;
  endfunction

  function automatic int live_slots();
    int count;
    count = 0;
    /* verilator unroll_disable */
    for (int v = 0; v < 8; v++) begin
      /* verilator unroll_disable */
      for (int s = 0; s < 32; s++) begin
        count += int'(slot_live[v][s]);
      end
    end
    return count;
  endfunction

  // RUN: WORKLOAD
  task automatic run_workload();
    real worst;
    int worst_venue;
    prologue();
    segment(0);
    segment(1);

    begin_segment(2);
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    start_measure();
    wait_segment();
    measuring = 1'b0;
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    worst = 0.0;
    worst_venue = 0;
    /* verilator unroll_disable */
    for (int v = 0; v < 8; v++) begin
      $display("venue %0d: %0d events accepted, %0.3f cycles per event", v, measure_count[v], interval(v));
      if (interval(v) < 0.0) begin
        fail($sformatf("venue %0d accepted too few events to measure", v));
      end else if (interval(v) > worst) begin
        worst = interval(v);
        worst_venue = v;
      end
    end
    $display("live own slots during the measured traffic: %0d of %0d", live_slots(), 8 * own_slots);
    if (live_slots() != 8 * own_slots) begin
      fail("not every own slot was live during the measured traffic");
    end
    end_segment();

    segment(3);
    if (live_slots() != 8 * own_slots) begin
      fail($sformatf("%0d own slots live at the end, expected %0d", live_slots(), 8 * own_slots));
    end
    $display("worst venue %0d", worst_venue);
    if (worst > EVENT_INTERVAL_LIMIT) begin
      fail($sformatf("venue %0d takes %0.3f cycles per event, above %0.2f", worst_venue, worst, EVENT_INTERVAL_LIMIT));
    end
    $display("FIGURE event_interval_cycles %0.3f", worst);
    $display("FIGURE own_slots_live %0d", live_slots());
  endtask

  // RUN: SAME LEVEL
  task automatic run_same_level();
    prologue();
    segment(0);
    begin_segment(1);
    start_measure();
    wait_segment();
    measuring = 1'b0;
    $display("venue 0: %0d events on one level, %0.3f cycles per event", measure_count[0], interval(0));
    if (interval(0) < 0.0) begin
      fail("too few events to measure");
    end else if (interval(0) > SAME_LEVEL_INTERVAL_LIMIT) begin
      fail($sformatf("%0.3f cycles per event on one level, above %0.1f", interval(0), SAME_LEVEL_INTERVAL_LIMIT));
    end
    end_segment();
    $display("FIGURE same_level_interval_cycles %0.3f", interval(0));
  endtask

  // RUN: FULL STORE
  function automatic int venue_live_slots(int venue);
    int count;
    count = 0;
    /* verilator unroll_disable */
    for (int s = 0; s < 32; s++) begin
      count += int'(slot_live[venue][s]);
    end
    return count;
  endfunction

  task automatic full_store_window(int number, string what, output real worst);
    begin_segment(number);
    start_measure();
    wait_segment();
    measuring = 1'b0;
    worst = 0.0;
    /* verilator unroll_disable */
    for (int v = 0; v < 8; v++) begin
      if (FULL_STORE_VENUES[v]) begin
        $display("venue %0d, %0s at a full store: %0d events, %0.3f cycles per event, %0d of %0d own slots live",
                 v, what, measure_count[v], interval(v), venue_live_slots(v), own_slots);
        if (interval(v) < 0.0) begin
          fail($sformatf("venue %0d accepted too few events to measure", v));
        end else if (interval(v) > FULL_STORE_INTERVAL_LIMIT) begin
          fail($sformatf("venue %0d takes %0.3f cycles per event, %0s at a full store, above %0.2f", v, interval(v),
                         what, FULL_STORE_INTERVAL_LIMIT));
        end
        if (venue_live_slots(v) != own_slots) begin
          fail($sformatf("venue %0d: %0d of %0d own slots live at a full store", v, venue_live_slots(v), own_slots));
        end
        worst = interval(v) > worst ? interval(v) : worst;
      end
    end
    end_segment();
  endtask

  task automatic run_full_store();
    real deletes;
    real executes;
    prologue();
    segment(0);
    full_store_window(1, "delete and add", deletes);
    full_store_window(2, "whole execute and add", executes);
    $display("FIGURE full_store_interval_cycles %0.3f", deletes > executes ? deletes : executes);
  endtask

  // RUN: OWN LATENCY
  task automatic run_own_latency();
    int worst;
    prologue();
    segment(0);
    latency_tracking = 1'b1;
    segment(1);
    latency_tracking = 1'b0;
    worst = 0;
    /* verilator unroll_disable */
    for (int v = 0; v < 8; v++) begin
      $display("venue %0d: %0d own orders, longest %0d cycles", v, latency_samples[v], latency_worst[v]);
      if (latency_samples[v] != 5) begin
        fail($sformatf("venue %0d: %0d own order latencies measured, expected 5", v, latency_samples[v]));
      end
      if (latency_worst[v] > worst) begin
        worst = latency_worst[v];
      end
    end
    $display("FIGURE own_latency_cycles %0d", worst);

    // modify rules on every slot, then BASE patterns
    /* verilator unroll_disable */
    for (int number = 2; number < segment_count; number++) begin
      segment(number);
    end
  endtask

  // RUN: OWN-ORDER RATE
  task automatic run_own_rate();
    int worst;
    bit west_measured;
    bit east_measured;
    prologue();
    segment(0);

    // west venues from 8 cycles on, east ones 2 cycles later
    /* verilator unroll_disable */
    for (int v = 0; v < 8; v++) begin
      own_due[v] = cycle + 8 + 2 * (v / 4);
    end
    // The 16-cycle limit holds without contention, so the latency at this rate is only reported
    own_paced = 1'b1;
    own_rate_measuring = 1'b1;
    latency_tracking = 1'b1;
    latency_limited = 1'b0;
    segment(1);
    own_paced = 1'b0;
    own_rate_measuring = 1'b0;
    latency_tracking = 1'b0;
    latency_limited = 1'b1;

    worst = 0;
    west_measured = 1'b0;
    east_measured = 1'b0;
    /* verilator unroll_disable */
    for (int v = 0; v < 8; v++) begin
      if (latency_samples[v] != 0) begin
        $display("venue %0d: %0d own orders every %0d cycles, longest %0d cycles to the update", v,
                 latency_samples[v], OWN_CADENCE, latency_worst[v]);
      end
      if (latency_samples[v] >= 40) begin
        west_measured |= (v < 4);
        east_measured |= (v >= 4);
      end
      worst = latency_worst[v] > worst ? latency_worst[v] : worst;
    end
    if (!west_measured || !east_measured) begin
      fail("fewer than 40 paced own orders to a west venue and to an east venue");
    end
    $display("%0d own orders waited for own_ready, the longest %0d cycles", own_wait_orders, own_wait_longest);
    if (own_wait_cycles != 0) begin
      fail($sformatf("own_ready was 0 for %0d cycles with a paced own order offered", own_wait_cycles));
    end
    $display("FIGURE own_wait_cycles %0d", own_wait_cycles);
    $display("FIGURE own_rate_latency_cycles %0d", worst);
  endtask

  // RUN: POWER
  task automatic run_power();
    int delays [POWER_TRIALS] = '{-10, 0, 2, 5, 8, 11, 14};  // cycles from the own transfer to the fall
    logic ignored;
    prologue();
    segment(0);

    // test_mode holds the enables and the sequencer
    @(posedge clk_core);
    test_mode <= 1'b1;
    write_checked(VENUE_EN, 32'hFF);
    apb_write(PWR_CTRL, 32'h1, ignored);
    core_wait(60);
    read_checked(VENUE_EN, 32'h0F, 32'hFF, "VENUE_EN written under test_mode");
    read_checked(PWR_CTRL, 32'h0, 32'h1, "PWR_CTRL written under test_mode");
    read_checked(PWR_STATUS, 32'h0F58, 32'hFFFF, "power state under test_mode");
    @(posedge clk_core);
    test_mode <= 1'b0;
    core_wait(4);

    // power-up, then a long wait before anything reaches venues 4 to 7
    begin_segment(1);
    write_checked(VENUE_EN, 32'hFF);
    write_checked(PWR_CTRL, 32'h1);
    core_wait(1200);
    read_checked(PWR_STATUS, 32'hFF2B, 32'hFFFF, "switched group after the long wait");
    wait_init(8'hF0);
    flags[1] = 1'b1;
    wait_segment();
    end_segment();

    // power-down and rail off with always-on traffic running
    begin_segment(2);
    write_checked(PWR_CTRL, 32'h0);
    poll(PWR_STATUS, 32'h0F50, 32'hFF77, "switched group off");
    set_pwr_good(1'b0);
    core_wait(20);
    read_checked(PWR_STATUS, 32'h0, 32'h88, "pwr_good fell while the group was OFF");
    write_checked(PWR_STATUS, 32'h80);
    flags[2] = 1'b1;
    wait_for_flag(8'hF0, 3);
    core_wait(40);
    read_checked(PWR_STATUS, 32'h0F50, 32'hFFFF, "switched group while the rail is off");

    // rail on, power-up, an own order to each switched venue during its init sweep
    set_pwr_good(1'b1);
    core_wait(10);
    write_checked(PWR_CTRL, 32'h1);
    poll(PWR_STATUS, 32'hFF03, 32'hFF07, "switched group live again");
    flags[3] = 1'b1;
    wait_for_flag(8'hF0, 4);
    wait_init(8'hF0);
    flags[4] = 1'b1;
    wait_segment();
    end_segment();

    // pwr_good lost with an own order and an APB write to u_part_6 in flight
    begin_segment(3);
    /* verilator unroll_disable */
    for (int trial = 0; trial < POWER_TRIALS; trial++) begin
      logic [31:0] data;
      logic error;
      bit done;
      longint flagged;
      longint fall;
      longint seen;
      longint ended;
      string outcome;
      wait_init(8'h40);
      own_reserved_venue = 6;
      while (own_queue.size() != 0 || own_busy || own_outstanding.sum() != 0) begin
        @(posedge clk_core);
      end
      seen = beats[6];
      apb_launch(1'b1, register_address(6, {4'd0, PART_BASE + 8'h4}), 32'h1000 + 32'(trial));
      while (!apb_in_access) begin
        @(posedge clk_core);
      end
      if (delays[trial] < 0) begin
        set_pwr_good(1'b0);
        fall = cycle;
        core_wait(-delays[trial] - 2);
      end
      flagged = cycle;
      flags[5 + trial] = 1'b1;
      while (last_own_transfer[6] <= flagged) begin
        @(posedge clk_core);
      end
      if (delays[trial] >= 0) begin
        core_wait(delays[trial]);
        set_pwr_good(1'b0);
        fall = cycle;
      end
      own_reserved_venue = -1;
      apb_collect(data, error, done);
      ended = apb_result_cycle;
      core_wait(10);
      read_checked(PWR_STATUS, 32'h00D0, 32'h00FF, "after pwr_good fell");
      read_checked(PWR_CTRL, 32'h0, 32'h1, "PWR_CTRL after pwr_good fell");
      write_checked(PWR_STATUS, 32'h80);
      read_checked(PWR_STATUS, 32'h0, 32'h80, "power-lost bit cleared");
      set_pwr_good(1'b1);
      core_wait(8);
      write_checked(PWR_CTRL, 32'h1);
      poll(PWR_STATUS, 32'hFF03, 32'hFF07, "switched group live after the trial");
      if (beats[6] == seen) begin
        outcome = "lost in the partition";
      end else begin
        outcome = {reason_name(last_word[6][10:8]), $sformatf(" on upd%0d", last_out[6])};
      end
      own_outstanding[6] = 0;
      $display("trial %0d: pwr_good fell %0d cycles after the own transfer; own order %0s; APB write ended %0s, %0d cycles after the fall",
               trial, fall - last_own_transfer[6], outcome, error ? "with PSLVERR" : "normally", ended - fall);
    end

    // under test_mode the enables hold, and a loss of pwr_good still isolates
    @(posedge clk_core);
    test_mode <= 1'b1;
    write_checked(PWR_CTRL, 32'h0);
    write_checked(VENUE_EN, 32'h0F);
    core_wait(40);
    read_checked(PWR_STATUS, 32'hFF2B, 32'hFFFF, "group under test_mode after writes to clear it");
    read_checked(VENUE_EN, 32'hFF, 32'hFF, "VENUE_EN under test_mode");
    set_pwr_good(1'b0);
    core_wait(10);
    read_checked(PWR_STATUS, 32'h0FD0, 32'hFFFF, "pwr_good lost under test_mode");
    @(posedge clk_core);
    test_mode <= 1'b0;
    write_checked(PWR_STATUS, 32'h80);
    set_pwr_good(1'b1);
    wait_segment();
    end_segment();
  endtask

  // RUN: VENUE DISABLE
  task automatic run_venue_disable();
    longint seen;
    longint disabled;
    prologue();
    segment(0);

    begin_segment(1);
    seen = beats[1];
    while (beats[1] == seen) begin
      @(posedge clk_core);
    end
    core_wait(4);
    write_checked(VENUE_EN, 32'h0D);
    disabled = cycle;
    $display("venue 1 disabled after %0d of its updates in this segment", beats[1] - seen);
    wait_segment();
    $display("venue 1 sent %0d updates in this segment, the last %0d cycles after the disable", beats[1] - seen,
             last_beat[1] - disabled);
    if (last_beat[1] > disabled + 64) begin
      fail($sformatf("venue 1 update %0d cycles after its disable write was acknowledged", last_beat[1] - disabled));
    end
    end_segment();
    read_checked(VENUE_EN, 32'h0D, 32'hFF, "VENUE_EN");
    poll(PWR_STATUS, 32'h0D00, 32'hFF00, "venue 1 not live");

    seen = beats[1];
    segment(2);

    begin_segment(3);
    wait_init(8'h02);
    flags[1] = 1'b1;
    wait_segment();
    end_segment();
  endtask

  // RUN: CORE RESET
  task automatic run_reset_core();
    logic [31:0] data;
    logic error;
    bit done;
    longint released;
    realtime answer_ns;
    prologue();
    segment(0);

    // A read of VENUE_EN (0xFF before the reset, 0x0F after) gives the time from the access phase to
    // PREADY. The mid-traffic reset then lands 15 ns before PREADY of a second read, after clk_core has
    // answered, since the answer crosses two clk_apb flops.
    read_checked(VENUE_EN, 32'hFF, 32'hFF, "VENUE_EN before the reset");
    answer_ns = apb_result_ns - apb_access_ns;
    begin_segment(1);
    core_wait(300);
    apb_launch(1'b0, VENUE_EN, 32'h0);
    while (!apb_in_access) begin
      @(posedge clk_apb);
    end
    #(answer_ns - 15.0);
    rst_core_n = 1'b0;
    apb_collect(data, error, done);
    if (error || data != 32'hFF) begin
      fail($sformatf("read of VENUE_EN answered before rst_core_n: PSLVERR %0d data 0x%08x, expected 0x000000ff",
                     error, data));
    end

    // a read started while rst_core_n is asserted
    apb_launch(1'b0, VENUE_EN, 32'h0);
    core_wait(54);
    drop_expectations(1'b0);
    set_core_reset(1'b1);
    released = cycle;
    apb_collect(data, error, done);
    if (!done || apb_result_cycle <= released) begin
      fail("APB read started during rst_core_n was answered before the reset ended");
    end
    if (error || data != 32'h0F) begin
      fail($sformatf("APB read of VENUE_EN held over the reset: PSLVERR %0d data 0x%08x, expected 0x0000000f", error,
                     data));
    end
    wait_segment();
    end_segment();

    poll(PWR_STATUS, 32'h0F00, 32'hFF00, "always-on venues live after the reset");
    wait_init(8'h0F);
    read_plain(PWR_STATUS, data);
    if (data[2:0] != off_state) begin
      fail($sformatf("sequencer state %0d after rst_core_n, %0d after the first reset", data[2:0], off_state));
    end
    segment(2);

    // a reset with traffic and an APB read offered from the first cycle after it ends
    set_core_reset(1'b0);
    core_wait(12);
    set_core_reset(1'b1);
    released = cycle;
    begin_segment(3);
    read_checked(VENUE_EN, 32'h0F, 32'hFF, "first APB access after rst_core_n");
    wait_segment();
    $display("after rst_core_n rose: feed0 transfer in cycle %0d, feed1 in cycle %0d, own in cycle %0d",
             last_feed_transfer[0] - released, last_feed_transfer[2] - released, last_own_transfer[3] - released);
    end_segment();
    wait_init(8'h0F);
    segment(4);
    reset_sweep();
    enable_write_over_reset();
  endtask

  // A VENUE_EN write held over rst_core_n is made a few cycles after the release, while the enable
  // sequencer of venue 0 still holds its reset, so venue 0 stops again and is never live.
  task automatic enable_write_over_reset();
    logic [31:0] data;
    logic error;
    bit done;
    longint released;
    set_core_reset(1'b0);
    apb_launch(1'b1, VENUE_EN, 32'h0E);
    while (!apb_in_access) begin
      @(posedge clk_apb);
    end
    core_wait(40);
    set_core_reset(1'b1);
    released = cycle;
    apb_collect(data, error, done);
    if (!done || error || apb_result_cycle <= released) begin
      fail($sformatf("VENUE_EN write held over rst_core_n: done %0d PSLVERR %0d, answered %0d cycles after the release",
                     done, error, apb_result_cycle - released));
    end
    read_checked(VENUE_EN, 32'h0E, 32'hFF, "VENUE_EN written over rst_core_n");
    read_checked(PWR_STATUS, 32'h0E00, 32'hFF00, "venue 0 after its enable was cleared over the reset");
    apb_read(register_address(0, 12'h0), data, error);
    if (!error || data != 32'h0) begin
      fail($sformatf("read of venue 0 while it is off gave PSLVERR %0d data 0x%08x", error, data));
    end
    write_checked(VENUE_EN, 32'h0F);
    wait_init(8'h0F);
  endtask

  // Each trial cuts a read of venue 2 with rst_core_n one cycle later than the last, under test_mode so
  // that the venue stays off afterwards. Once a trial keeps the value from before the reset, every
  // later one must too, and any other answer is PSLVERR.
  task automatic reset_sweep();
    logic [31:0] data;
    logic error;
    bit done;
    bit answered;
    logic [11:0] address;
    logic [31:0] value;
    address = register_address(2, {4'd0, PART_BASE});
    answered = 1'b0;
    /* verilator unroll_disable */
    for (int trial = 0; trial < RESET_TRIALS; trial++) begin
      value = 32'h5A00_0000 + 32'(trial);
      write_checked(address, value);
      @(posedge clk_core);
      test_mode <= 1'b1;
      apb_launch(1'b0, address, 32'h0);
      while (!apb_in_access) begin
        @(posedge clk_apb);
      end
      #(trial * core_period_ns);
      rst_core_n = 1'b0;
      set_core_reset(1'b1);
      apb_collect(data, error, done);
      $display("reset trial %0d: PSLVERR %0d data 0x%08x", trial, error, data);
      if (!done || (error ? data != 32'h0 : data != value)) begin
        fail($sformatf("reset trial %0d: read of venue 2 BASE[0] gave done %0d PSLVERR %0d data 0x%08x", trial, done,
                       error, data));
      end else if (answered && error) begin
        fail($sformatf("reset trial %0d: PSLVERR after an earlier trial kept the value from before the reset", trial));
      end
      answered |= !error;

      apb_read(address, data, error);
      if (!error || data != 32'h0) begin
        fail($sformatf("reset trial %0d: read of venue 2 while it is off gave PSLVERR %0d data 0x%08x", trial, error,
                       data));
      end
      @(posedge clk_core);
      test_mode <= 1'b0;
      drop_expectations(1'b0);
      wait_init(8'h0F);
    end
    if (!answered) begin
      fail("no trial was answered before its reset");
    end
  endtask

  // RUN: APB RESET
  typedef struct {
    logic write;
    logic [11:0] address;
    int delay;
  } apb_trial_t;

  task automatic run_reset_apb();
    apb_trial_t trials [6];
    trials[0] = '{1'b0, 12'h948, 0};
    trials[1] = '{1'b0, TOP_ID, 1};
    trials[2] = '{1'b1, 12'hB5C, 2};
    trials[3] = '{1'b0, 12'h808, 3};
    trials[4] = '{1'b1, 12'hA58, 1};
    trials[5] = '{1'b0, 12'h94C, 5};
    prologue();
    segment(0);

    // address map
    read_checked(12'h002, TOP_ID_VALUE, 32'hFFFF_FFFF, "TOP_ID with paddr[1:0] set");
    read_checked(12'h018, 32'h0, 32'hFFFF_FFFF, "unused top address");
    read_checked(12'h7FC, 32'h0, 32'hFFFF_FFFF, "unused top address");
    write_checked(12'h020, 32'hFFFF_FFFF);
    read_checked(12'h020, 32'h0, 32'hFFFF_FFFF, "unused top address after a write");
    read_checked(register_address(2, 12'h030), 32'h0, 32'hFFFF_FFFF, "reserved partition address");

    begin_segment(1);
    core_wait(100);
    /* verilator unroll_disable */
    for (int trial = 0; trial < 6; trial++) begin
      bit finished;
      finished = 1'b0;
      apb_launch(trials[trial].write, trials[trial].address, 32'h55AA_0000 + 32'(trial));
      while (!apb_in_access) begin
        @(posedge clk_apb);
      end
      for (int edge_count = 0; edge_count < trials[trial].delay; edge_count++) begin
        @(posedge clk_apb);
        if (!apb_request) begin
          finished = 1'b1;
          break;
        end
      end
      #2.0;
      rst_apb_n = 1'b0;
      repeat (3) @(posedge clk_apb);
      #3.0;
      rst_apb_n = 1'b1;
      $display("trial %0d: rst_apb_n %0s the access to 0x%03x", trial, finished ? "after" : "during",
               trials[trial].address);

      case (trial)
        0, 3: read_checked(TOP_ID, TOP_ID_VALUE, 32'hFFFF_FFFF, "first access after rst_apb_n");
        2: begin
          write_checked(12'hA58, 32'h0000_1357);
          read_checked(12'hA58, 32'h0000_1357, 32'hFFFF_FFFF, "write in the first access after rst_apb_n");
        end
        default: read_checked(VENUE_EN, 32'h0F, 32'hFFFF_FFFF, "first access after rst_apb_n");
      endcase
    end
    flags[1] = 1'b1;
    wait_segment();
    end_segment();
    withdrawn_access();
    cross_reset_sweep();
  endtask

  // Venue 3 is disabled and enabled again, and a BOOK_SEL write to it waits for the end of its
  // init sweep. rst_apb_n withdraws that write meanwhile. The write is still made, without an
  // answer, and the first access after the reset, to the same venue, gets its own answer.
  task automatic withdrawn_access();
    logic [11:0] select;
    select = register_address(3, {4'd0, BOOK_SEL});
    write_checked(VENUE_EN, 32'h07);
    poll(PWR_STATUS, 32'h0700, 32'hFF00, "venue 3 disabled");
    write_checked(VENUE_EN, 32'h0F);
    poll(PWR_STATUS, 32'h0F00, 32'hFF00, "venue 3 live again");
    apb_launch(1'b1, select, 32'h0000_1005);
    while (!apb_in_access) begin
      @(posedge clk_apb);
    end
    repeat (2) @(posedge clk_apb);
    #2.0;
    rst_apb_n = 1'b0;
    repeat (3) @(posedge clk_apb);
    #3.0;
    rst_apb_n = 1'b1;
    read_checked(register_address(3, 12'h0), {16'h0, 8'h01, 8'(own_slots)}, 32'hFFFF_FFFF,
                 "venue 3 ID in the first access after rst_apb_n");
    read_checked(select, 32'h1005, 32'h11FF, "BOOK_SEL written by the withdrawn access");
    read_checked(register_address(3, {4'd0, BOOK_DATA}), 32'h7, 32'hFFFF_FFFF, "node 5 after the init sweep");
  endtask

  // rst_core_n cuts a TOP_ID read at one point of its handshake, and rst_apb_n is pulsed while
  // clk_core is still in reset. The write that follows at once must wait for the end of the core
  // reset, even when the read's acknowledge is held through it.
  task automatic cross_reset_sweep();
    logic [31:0] data;
    logic error;
    bit done;
    realtime answer_ns;
    realtime offset_ns;
    int failed;
    string failed_points;
    failed = 0;
    failed_points = "";
    read_checked(TOP_ID, TOP_ID_VALUE, 32'hFFFF_FFFF, "TOP_ID before the cross-reset trials");
    answer_ns = apb_result_ns - apb_access_ns;

    /* verilator unroll_disable */
    for (int point = 0; point < CROSS_RESET_POINTS; point++) begin
      /* verilator unroll_disable */
      for (int length = 1; length <= 3; length++) begin
        string trial;
        int errors_before;
        errors_before = errors;
        offset_ns = point * answer_ns / CROSS_RESET_POINTS;
        trial = $sformatf("rst_core_n %0.1f ns into the read, rst_apb_n for %0d cycles", offset_ns, length);

        // read cut by both resets
        apb_launch(1'b0, TOP_ID, 32'h0);
        wait (apb_in_access);
        #(offset_ns);
        rst_core_n = 1'b0;
        @(posedge clk_apb);
        #2.0;
        rst_apb_n = 1'b0;
        repeat (length) @(posedge clk_apb);
        #3.0;
        rst_apb_n = 1'b1;
        apb_collect(data, error, done);
        if (done && (error || data != TOP_ID_VALUE)) begin
          fail($sformatf("%0s: read of TOP_ID gave PSLVERR %0d data 0x%08x", trial, error, data));
        end

        // write during the core reset
        apb_launch(1'b1, VENUE_EN, 32'h1F);
        barred_access = {trial, ", VENUE_EN write"};
        pready_barred = 1'b1;
        core_wait(60);
        set_core_reset(1'b1);
        apb_collect(data, error, done);
        pready_barred = 1'b0;
        if (!done || error) begin
          fail($sformatf("%0s: VENUE_EN write made during the core reset gave done %0d PSLVERR %0d", trial, done,
                         error));
        end
        apb_read(VENUE_EN, data, error);
        if (error || data != 32'h1F) begin
          fail($sformatf("%0s: VENUE_EN reads 0x%08x (PSLVERR %0d) after the reset, expected 0x0000001f", trial,
                         data, error));
        end

        // top usable again
        read_checked(TOP_ID, TOP_ID_VALUE, 32'hFFFF_FFFF, {trial, ", TOP_ID afterwards"});
        poll(PWR_STATUS, 32'h0F00, 32'hFF00, {trial, ", always-on venues live"});
        read_checked(register_address(0, 12'h0), {16'h0, 8'h01, 8'(own_slots)}, 32'hFFFF_FFFF,
                     {trial, ", venue 0 ID"});
        if (errors != errors_before) begin
          failed++;
          failed_points = {failed_points, $sformatf(" %0.1f ns/%0d", offset_ns, length)};
        end
      end
    end
    $display("cross-reset trials: read answered after %0.1f ns, %0d of %0d failed%0s", answer_ns, failed,
             3 * CROSS_RESET_POINTS, failed == 0 ? "" : {", at rst_core_n/rst_apb_n cycles:", failed_points});
    write_checked(VENUE_EN, 32'h0F);
    wait_init(8'h0F);
  endtask

  // RUN: UPDATE BURST
  task automatic run_update_burst();
    longint started;
    longint beats_before;
    prologue();
    /* verilator unroll_disable */
    for (int number = 0; number < segment_count - 1; number++) begin
      segment(number);
    end
    beats_before = beats.sum();
    begin_segment(segment_count - 1);
    started = cycle;
    wait_segment();
    $display("%0d updates in %0d cycles", beats.sum() - beats_before, cycle - started);
    end_segment();
    clear_status();
  endtask

  // Every venue has filled a hash set, so STATUS bit 1 is set. A write of 0 keeps the sticky bits,
  // and each bit written 1 clears only itself.
  task automatic clear_status();
    /* verilator unroll_disable */
    for (int v = 0; v < 8; v++) begin
      logic [11:0] address;
      logic [31:0] status;
      address = register_address(v, {4'd0, PART_STATUS});
      read_plain(address, status);
      if (status[1:0] != 2'b11) begin
        fail($sformatf("venue %0d STATUS 0x%08x: init done and hash full seen expected", v, status));
      end
      write_checked(address, 32'h0);
      read_checked(address, status, 32'hFFFF_FFFF, $sformatf("venue %0d STATUS after writing 0", v));
      write_checked(address, 32'h2);
      read_checked(address, status & ~32'h2, 32'hFFFF_FFFF, $sformatf("venue %0d STATUS after writing 1 to bit 1", v));
      write_checked(address, 32'hFFFF_FFFF);
      read_checked(address, 32'h1, 32'hFFFF_FFFF, $sformatf("venue %0d STATUS after writing 1 to every bit", v));
    end
  endtask

  // RUN: TRAFFIC ACROSS THE END OF A RESET
  task automatic run_reset_traffic();
    logic [31:0] data;
    logic error;
    longint released;
    prologue();
    segment(0);

    // rst_core_n with events and own orders offered from its fourth cycle and held until they are taken
    set_core_reset(1'b0);
    core_wait(4);
    present_in_reset = 1'b1;
    begin_segment(1);
    core_wait(20);
    if (!feed_valid[0] || !feed_valid[1] || !feed_valid[2] || !own_valid) begin
      fail($sformatf("traffic not offered while rst_core_n is low: feed valid %b, own valid %b", feed_valid,
                     own_valid));
    end
    set_core_reset(1'b1);
    released = cycle;
    present_in_reset = 1'b0;
    wait_segment();
    $display("after rst_core_n rose: feed0 transfer in cycle %0d, feed2 in cycle %0d, own in cycle %0d",
             last_feed_transfer[0] - released, last_feed_transfer[5] - released, last_own_transfer[1] - released);
    end_segment();

    power_up_group();
    wait_init(8'hFF);

    // venue 1 disabled in mid-traffic
    begin_segment(2);
    core_wait(150);
    write_checked(VENUE_EN, 32'hFD);
    wait_segment();
    end_segment();
    poll(PWR_STATUS, 32'hFD00, 32'hFF00, "venue 1 not live");

    // venue 1 enabled again, with an own order, events and an access offered at once
    begin_segment(3);
    write_checked(VENUE_EN, 32'hFF);
    flags[1] = 1'b1;
    apb_read(register_address(1, 12'h0), data, error);
    $display("venue 1 ID read right after its enable: PSLVERR %0d data 0x%08x", error, data);
    if (error ? data != 32'h0 : data != {16'h0, 8'h01, 8'(own_slots)}) begin
      fail($sformatf("venue 1 ID read right after its enable: PSLVERR %0d data 0x%08x", error, data));
    end
    wait_segment();
    end_segment();

    // the switched group powered down in mid-traffic
    begin_segment(4);
    core_wait(150);
    write_checked(PWR_CTRL, 32'h0);
    wait_segment();
    end_segment();
    poll(PWR_STATUS, 32'h0F50, 32'hFF77, "switched group off");

    // powered up again, with own orders, events and an access offered at once
    begin_segment(5);
    write_checked(PWR_CTRL, 32'h1);
    flags[2] = 1'b1;
    apb_read(register_address(5, 12'h0), data, error);
    $display("venue 5 ID read right after the power-up write: PSLVERR %0d data 0x%08x", error, data);
    if (error ? data != 32'h0 : data != {16'h0, 8'h01, 8'(own_slots)}) begin
      fail($sformatf("venue 5 ID read right after the power-up write: PSLVERR %0d data 0x%08x", error, data));
    end
    wait_segment();
    end_segment();
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%0s", test_name)) begin
      test_name = "workload";
    end
    load_case();
    if (case_loaded) begin
      case (test_name)
        "workload": run_workload();
        "same_level": run_same_level();
        "own_latency": run_own_latency();
        "own_rate": run_own_rate();
        "power": run_power();
        "venue_disable": run_venue_disable();
        "reset_core": run_reset_core();
        "reset_apb": run_reset_apb();
        "reset_traffic": run_reset_traffic();
        "update_burst": run_update_burst();
        "full_store": run_full_store();
        default: begin
          fail({"unknown test ", test_name});
          finish_bench(1'b0);
        end
      endcase
      core_wait(20);
      finish_bench(1'b1);
    end
  end

endmodule
