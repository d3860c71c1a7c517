// Four-state testbench of the final obr_top netlist: switched outputs unknown while clamped, then power-up and traffic.
`timescale 1ns / 1ps

module obr_top_netsim_tb;

  localparam real CORE_PERIOD = 1.111;
  localparam real APB_PERIOD = 10.0;
  localparam int PRELOAD_CYCLES = 24;   // covers two clk_apb edges
  localparam int RESET_CYCLES = 24;
  localparam int OFF_CYCLES = 200;      // rail off and clamped before the first access
  localparam int RAIL_CYCLES = 12;      // rail up before pwr_good
  localparam int QUIET_CYCLES = 48;
  localparam int SEGMENT_LIMIT = 4000;
  localparam int POLL_LIMIT = 40;
  localparam int REPORT_LIMIT = 20;
  localparam real WATCHDOG_NS = 40_000.0;

  // CASE RECORDS
  localparam int RECORDS = 1024;
  localparam int SEGMENTS = 16;
  localparam int OPS = 256;
  localparam logic [3:0] K_HEADER = 4'd1;
  localparam logic [3:0] K_SEGMENT = 4'd2;
  localparam logic [3:0] K_WRITE = 4'd3;
  localparam logic [3:0] K_EVENT = 4'd4;
  localparam logic [3:0] K_OWN = 4'd5;
  localparam logic [3:0] K_UPDATE = 4'd8;
  localparam logic [3:0] K_READ = 4'd9;
  localparam logic [3:0] K_END = 4'd15;
  localparam int U_OUT_A = 1;
  localparam int R_SLVERR = 4;

  // REGISTERS
  localparam logic [11:0] TOP_ID = 12'h000;
  localparam logic [11:0] VENUE_EN = 12'h004;
  localparam logic [11:0] PWR_CTRL = 12'h008;
  localparam logic [11:0] PWR_STATUS = 12'h00C;
  localparam logic [31:0] TOP_ID_VALUE = 32'h0B70_0001;
  localparam logic [7:0] PART_STATUS = 8'h04;

  logic clk_core = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_apb_n = 1'b0;
  logic [3:0] feed_valid = '0;
  logic [127:0] feed_data [4];
  logic own_valid = 1'b0;
  logic [63:0] own_data = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic pwr_good = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;

  wire [3:0] feed_ready;
  wire own_ready;
  wire upd0_valid;
  wire [63:0] upd0_data;
  wire upd1_valid;
  wire [63:0] upd1_data;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [35:0] scan_out;

  initial begin
    for (int stream = 0; stream < 4; stream++)
      feed_data[stream] = '0;
  end

  always #(CORE_PERIOD / 2) clk_core = !clk_core;

  // The APB clock starts out of phase with the core clock, as the two are asynchronous.
  initial begin
    #2.7;
    forever #(APB_PERIOD / 2) clk_apb = !clk_apb;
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

  // Registers, clock gates, clamps and forces of the netlist, written by probes.py
  `include "probes.svh"

  // VERDICT
  int errors = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("NETSIM ERROR %t: %0s", $realtime, text);
  endtask

  task automatic stop(string text);
    fail(text);
    $display("NETSIM FAIL obr_top: %0s", text);
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    stop($sformatf("watchdog: still running after %0.0f ns", WATCHDOG_NS));
  end

  // UNKNOWN CHECK
  // Every probe is sampled on the falling edge of clk_core. A clk_apb register
  // holds each of its values for nine of these samples.
  localparam int OUTPUT_BITS = 205;

  wire [OUTPUT_BITS-1:0] top_outputs = {scan_out, apb_pslverr, apb_pready, apb_prdata, upd1_data, upd1_valid,
                                        upd0_data, upd0_valid, own_ready, feed_ready};

  function automatic string output_name(int index);
    if (index < 4) return $sformatf("feed%0d_ready", index);
    if (index == 4) return "own_ready";
    if (index == 5) return "upd0_valid";
    if (index < 70) return $sformatf("upd0_data[%0d]", index - 6);
    if (index == 70) return "upd1_valid";
    if (index < 135) return $sformatf("upd1_data[%0d]", index - 71);
    if (index < 167) return $sformatf("apb_prdata[%0d]", index - 135);
    if (index == 167) return "apb_pready";
    if (index == 168) return "apb_pslverr";
    return $sformatf("scan_out[%0d]", index - 169);
  endfunction

  bit checking = 1'b0;
  bit clamps_on = 1'b1;
  int core_cycles = 0;
  int clamped_cycles = 0;
  int unknown_cycles = 0;
  int unknown_clamped_cycles = 0;
  int reports = 0;
  logic [AON_REGISTERS-1:0] aon_seen = '0;
  logic [CLOCK_GATE_PINS-1:0] gate_seen = '0;
  logic [OUTPUT_BITS-1:0] output_seen = '0;
  logic [CLAMPS-1:0] clamp_seen = '0;

  task automatic report(string kind, string name);
    reports++;
    if (reports <= REPORT_LIMIT)
      $display("NETSIM X %t %0s %0s", $realtime, kind, name);
  endtask

  function automatic int aon_unknowns();
    int count = 0;
    for (int index = 0; index < AON_REGISTERS; index++)
      count += aon_q[index] !== 1'b0 && aon_q[index] !== 1'b1;
    return count;
  endfunction

  function automatic int switched_unknowns();
    int count = 0;
    for (int index = 0; index < SWITCHED_REGISTERS; index++)
      count += switched_q[index] !== 1'b0 && switched_q[index] !== 1'b1;
    return count;
  endfunction

  always @(negedge clk_core) begin
    if (checking) begin
      bit unknown;
      bit open;
      unknown = 1'b0;
      open = 1'b1;
      core_cycles++;

      sample_aon();
      if ((^aon_q) === 1'bx) begin
        unknown = 1'b1;
        for (int index = 0; index < AON_REGISTERS; index++)
          if (aon_q[index] !== 1'b0 && aon_q[index] !== 1'b1 && !aon_seen[index]) begin
            aon_seen[index] = 1'b1;
            report("register", aon_names[index]);
          end
      end
      if ((^clock_gate_pins) === 1'bx) begin
        unknown = 1'b1;
        for (int index = 0; index < CLOCK_GATE_PINS; index++)
          if (clock_gate_pins[index] !== 1'b0 && clock_gate_pins[index] !== 1'b1 && !gate_seen[index]) begin
            gate_seen[index] = 1'b1;
            report("clock gate", clock_gate_names[index]);
          end
      end
      if ((^top_outputs) === 1'bx) begin
        unknown = 1'b1;
        for (int index = 0; index < OUTPUT_BITS; index++)
          if (top_outputs[index] !== 1'b0 && top_outputs[index] !== 1'b1 && !output_seen[index]) begin
            output_seen[index] = 1'b1;
            report("output", output_name(index));
          end
      end

      // A clamp must give a known output whenever its isolation input is not 1.
      sample_clamps();
      if (clamp_isolate_n !== '1) begin
        for (int index = 0; index < CLAMPS; index++)
          if (clamp_isolate_n[index] !== 1'b1) begin
            open = 1'b0;
            if (clamp_out[index] !== 1'b0 && clamp_out[index] !== 1'b1) begin
              unknown = 1'b1;
              if (!clamp_seen[index]) begin
                clamp_seen[index] = 1'b1;
                report("clamp", clamp_names[index]);
              end
            end
          end
      end

      clamps_on = !open;
      if (clamps_on)
        clamped_cycles++;
      if (unknown) begin
        unknown_cycles++;
        if (clamps_on)
          unknown_clamped_cycles++;
      end
    end
  end

  // STIMULUS
  task automatic core_wait(int count);
    repeat (count) @(negedge clk_core);
  endtask

  // Inputs that the bench reads back are sampled a quarter cycle after the
  // falling edge, once anything that they depend on has settled.
  task automatic settle();
    #(CORE_PERIOD / 4);
  endtask

  task automatic set_core_reset(logic value);
    @(posedge clk_core);
    #(CORE_PERIOD * 0.37);
    rst_core_n = value;
  endtask

  task automatic set_pwr_good(logic value);
    @(posedge clk_core);
    #(CORE_PERIOD * 0.61);
    pwr_good = value;
  endtask

  // APB
  int apb_accesses = 0;

  task automatic apb_access(logic write, logic [11:0] address, logic [31:0] data, output logic [31:0] rdata,
                            output logic error);
    int waited = 0;
    @(negedge clk_apb);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge clk_apb);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1) begin
      @(negedge clk_apb);
      waited++;
      if (waited > 100)
        stop($sformatf("no apb_pready within 100 clk_apb cycles at address %h", address));
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge clk_apb);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_accesses++;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    apb_access(1'b1, address, data, rdata, error);
    if (error !== 1'b0)
      fail($sformatf("write of %h to %h ended with PSLVERR %b", data, address, error));
  endtask

  task automatic apb_check(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] rdata;
    logic error;
    apb_access(1'b0, address, 32'd0, rdata, error);
    if (error !== 1'b0 || (rdata & mask) !== (expected & mask))
      fail($sformatf("%0s: %h read %h with PSLVERR %b, expected %h under mask %h", what, address, rdata, error,
                     expected, mask));
  endtask

  task automatic apb_poll(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] rdata;
    logic error;
    for (int attempt = 0; attempt < POLL_LIMIT; attempt++) begin
      apb_access(1'b0, address, 32'd0, rdata, error);
      if (error === 1'b0 && (rdata & mask) === (expected & mask))
        return;
    end
    stop($sformatf("%0s: %h still reads %h after %0d reads", what, address, rdata, POLL_LIMIT));
  endtask

  function automatic logic [11:0] register_address(int venue, logic [11:0] address);
    return venue >= 8 ? address : 12'h800 | (12'(venue) << 8) | {4'd0, address[7:0]};
  endfunction

  task automatic wait_init(int first, int last);
    for (int venue = first; venue <= last; venue++)
      apb_poll(register_address(venue, {4'd0, PART_STATUS}), 32'h1, 32'h1, $sformatf("venue %0d init sweep", venue));
  endtask

  // CASE
  logic [191:0] records [RECORDS];
  int segment_first [SEGMENTS];
  int segment_count = 0;

  function automatic logic [3:0] kind_of(int index);
    return records[index][191:188];
  endfunction

  function automatic int venue_of(int index);
    return int'(records[index][187:184]);
  endfunction

  function automatic int option_of(int index);
    return int'(records[index][175:172]);
  endfunction

  task automatic load_case(string path);
    int index;
    for (int record = 0; record < RECORDS; record++)
      records[record] = '0;
    $readmemh(path, records);
    if (kind_of(0) !== K_HEADER || records[0][15:8] !== 8'd1)
      stop({"cannot read the case file ", path});
    index = 1;
    while (index < RECORDS && kind_of(index) !== K_END) begin
      if (kind_of(index) === K_SEGMENT) begin
        if (segment_count == SEGMENTS)
          stop("the case holds too many segments");
        segment_first[segment_count] = index;
        segment_count++;
      end
      index++;
    end
    if (index == RECORDS || segment_count != int'(records[0][31:16]))
      stop({path, " is truncated"});
    $display("NETSIM obr_top: case %0s, %0d records, %0d segments", path, index + 1, segment_count);
  endtask

  // UPDATE CHECK
  // An update must be the oldest one still expected for its venue and slot.
  logic [63:0] expect_word [OPS];
  int expect_out [OPS];
  bit expect_done [OPS];
  int expect_count = 0;
  int received [8];
  int venue_updates [8];
  int venue_events [8];
  int venue_owns [8];
  int updates0 = 0;
  int updates1 = 0;
  int last_update_cycle = 0;

  task automatic check_update(int out, logic [63:0] word);
    int venue = int'(word[2:0]);
    int slot = int'(word[7:3]);
    int found = -1;
    last_update_cycle = core_cycles;
    venue_updates[venue]++;
    for (int index = 0; index < expect_count && found < 0; index++)
      if (!expect_done[index] && expect_word[index][2:0] == word[2:0] && expect_word[index][7:3] == word[7:3])
        found = index;
    if (found < 0) begin
      fail($sformatf("unexpected update %h on upd%0d (venue %0d slot %0d)", word, out, venue, slot));
    end else begin
      expect_done[found] = 1'b1;
      received[venue]++;
      if (expect_word[found] !== word || expect_out[found] != out)
        fail($sformatf("update %h on upd%0d, expected %h on upd%0d", word, out, expect_word[found],
                       expect_out[found]));
    end
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      if (upd0_valid === 1'b1) begin
        updates0++;
        check_update(0, upd0_data);
      end
      if (upd1_valid === 1'b1) begin
        updates1++;
        check_update(1, upd1_data);
      end
    end
  end

  // TRAFFIC
  int stream_ops [4][OPS];
  int stream_count [4];
  int own_ops [OPS];
  int own_count = 0;
  int read_ops [OPS];
  int read_count = 0;
  int feed_transfers = 0;
  int own_transfers = 0;

  task automatic send_stream(int stream);
    for (int op = 0; op < stream_count[stream]; op++) begin
      int index = stream_ops[stream][op];
      int waited = 0;
      feed_data[stream] = records[index][127:0];
      feed_valid[stream] = 1'b1;
      settle();
      while (feed_ready[stream] !== 1'b1) begin
        @(negedge clk_core);
        settle();
        if (++waited > SEGMENT_LIMIT)
          stop($sformatf("no feed%0d_ready within %0d cycles", stream, SEGMENT_LIMIT));
      end
      @(negedge clk_core);
      feed_transfers++;
      venue_events[venue_of(index)]++;
    end
    feed_valid[stream] = 1'b0;
    feed_data[stream] = '0;
  endtask

  task automatic send_own(int index);
    int venue = venue_of(index);
    int waited = 0;
    own_data = records[index][63:0];
    own_valid = 1'b1;
    settle();
    while (own_ready !== 1'b1) begin
      @(negedge clk_core);
      settle();
      if (++waited > SEGMENT_LIMIT)
        stop($sformatf("no own_ready within %0d cycles", SEGMENT_LIMIT));
    end
    @(negedge clk_core);
    own_valid = 1'b0;
    own_data = '0;
    own_transfers++;
    venue_owns[venue]++;

    // The next own order waits for this one's updates.
    waited = 0;
    while (received[venue] < int'(records[index][159:128])) begin
      @(negedge clk_core);
      if (++waited > SEGMENT_LIMIT)
        stop($sformatf("own order %h to venue %0d not answered within %0d cycles", records[index][63:0], venue,
                       SEGMENT_LIMIT));
    end
  endtask

  task automatic run_segment(int number);
    int index = segment_first[number] + 1;
    int waited = 0;
    int missing;
    int record;
    logic [11:0] address;
    logic [31:0] rdata;
    logic error;
    expect_count = 0;
    own_count = 0;
    read_count = 0;
    for (int stream = 0; stream < 4; stream++)
      stream_count[stream] = 0;
    for (int venue = 0; venue < 8; venue++)
      received[venue] = 0;

    while (kind_of(index) !== K_SEGMENT && kind_of(index) !== K_END) begin
      case (kind_of(index))
        K_WRITE: apb_write(register_address(venue_of(index), records[index][171:160]), records[index][31:0]);
        K_EVENT: begin
          stream_ops[venue_of(index) / 2][stream_count[venue_of(index) / 2]] = index;
          stream_count[venue_of(index) / 2]++;
        end
        K_OWN: begin
          own_ops[own_count] = index;
          own_count++;
        end
        K_UPDATE: begin
          expect_word[expect_count] = records[index][63:0];
          expect_out[expect_count] = (option_of(index) & U_OUT_A) != 0;
          expect_done[expect_count] = 1'b0;
          expect_count++;
        end
        K_READ: begin
          read_ops[read_count] = index;
          read_count++;
        end
        default: stop($sformatf("case record %0d of kind %0d is not played by this bench", index, kind_of(index)));
      endcase
      index++;
    end
    if (own_count != 0 && stream_count[0] + stream_count[1] + stream_count[2] + stream_count[3] != 0)
      stop($sformatf("segment %0d holds both feed events and own orders", number));

    @(negedge clk_core);
    fork
      send_stream(0);
      send_stream(1);
      send_stream(2);
      send_stream(3);
    join
    for (int op = 0; op < own_count; op++)
      send_own(own_ops[op]);

    // Every expected update, then a quiet spell in which nothing else may come
    forever begin
      @(negedge clk_core);
      missing = 0;
      for (int entry = 0; entry < expect_count; entry++)
        missing += !expect_done[entry];
      if (missing == 0 && core_cycles - last_update_cycle >= QUIET_CYCLES)
        break;
      if (++waited > SEGMENT_LIMIT) begin
        for (int entry = 0; entry < expect_count; entry++)
          if (!expect_done[entry])
            fail($sformatf("segment %0d: update %h never came", number, expect_word[entry]));
        break;
      end
    end

    for (int read = 0; read < read_count; read++) begin
      record = read_ops[read];
      address = register_address(venue_of(record), records[record][171:160]);
      apb_access(1'b0, address, 32'd0, rdata, error);
      if ((option_of(record) & R_SLVERR) != 0) begin
        if (error !== 1'b1 || rdata !== 32'd0)
          fail($sformatf("read of %h gave PSLVERR %b data %h, expected PSLVERR with data 0", address, error, rdata));
      end else if (option_of(record) != 0) begin
        stop($sformatf("case record %0d has a read option that this bench does not play", record));
      end else if (error !== 1'b0 || (rdata & records[record][159:128]) !== records[record][31:0]) begin
        fail($sformatf("read of %h gave %h with PSLVERR %b, expected %h under mask %h", address, rdata, error,
                       records[record][31:0], records[record][159:128]));
      end
    end
    $display("NETSIM obr_top: segment %0d, %0d updates, done at %0d cycles", number, expect_count, core_cycles);
  endtask

  // Clock edges at u_part_4 once the rail is up
  int switched_edges = 0;

  always @(posedge dut.u_part_4.clk_core)
    if (dut.u_part_4.clk_core === 1'b1)
      switched_edges++;

  // The clocks of u_part_0 to u_part_3 stop at the end of the preload and
  // start again once the top has left reset, with the partitions' resets
  // held. On the first edge each partition still runs on its preloaded state,
  // so its macros' read words are loaded again after that edge (see
  // sim/netsim/probes.py, load_aon_part_read_words).
  task automatic reload_after_first_edge(int part);
    case (part)
      0: do @(posedge dut.u_part_0.clk_core); while (dut.u_part_0.clk_core !== 1'b1);
      1: do @(posedge dut.u_part_1.clk_core); while (dut.u_part_1.clk_core !== 1'b1);
      2: do @(posedge dut.u_part_2.clk_core); while (dut.u_part_2.clk_core !== 1'b1);
      default: do @(posedge dut.u_part_3.clk_core); while (dut.u_part_3.clk_core !== 1'b1);
    endcase
    #(CORE_PERIOD / 8);
    load_aon_part_read_words(part);
  endtask

  // SEQUENCE
  string case_path;
  int switched_unknown;
  int aon_unknown;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("case=%s", case_path))
      case_path = "tests/cases/netsim_traffic.mem";
    load_case(case_path);
    for (int venue = 0; venue < 8; venue++) begin
      venue_updates[venue] = 0;
      venue_events[venue] = 0;
      venue_owns[venue] = 0;
    end

    // Rail off from the start, so every switched output is unknown.
    force_switched_outputs();

    // Always-on preload and reset
    core_wait(4);
    force_aon_preload();
    scan_en = 1'b1;
    test_mode = 1'b1;
    core_wait(2);
    load_aon_memories();
    core_wait(PRELOAD_CYCLES);
    scan_en = 1'b0;
    test_mode = 1'b0;
    release_aon_preload();
    load_aon_read_words();
    fork
      reload_after_first_edge(0);
      reload_after_first_edge(1);
      reload_after_first_edge(2);
      reload_after_first_edge(3);
    join_none
    core_wait(RESET_CYCLES);
    #1.3;
    rst_apb_n = 1'b1;
    set_core_reset(1'b1);
    @(negedge clk_core);
    checking = 1'b1;

    sample_aon();
    sample_switched();
    aon_unknown = aon_unknowns();
    switched_unknown = switched_unknowns();
    $display("NETSIM obr_top: after reset, %0d of %0d always-on registers and %0d of %0d registers of u_part_4 to u_part_7 unknown",
             aon_unknown, AON_REGISTERS, switched_unknown, SWITCHED_REGISTERS);
    if (switched_unknown != SWITCHED_REGISTERS)
      fail("registers of u_part_4 to u_part_7 are known before the rail is up");

    // RAIL OFF, CLAMPS ON
    core_wait(OFF_CYCLES);
    apb_check(TOP_ID, TOP_ID_VALUE, 32'hFFFF_FFFF, "TOP_ID");
    apb_check(PWR_STATUS, 32'h0000_0F50, 32'hFFFF_FFFF, "PWR_STATUS with the rail off");
    wait_init(0, 3);
    for (int segment = 0; segment < 3; segment++)
      run_segment(segment);

    // Power-up: the request waits for pwr_good, and the rail comes up with
    // the partitions' clocks off and their resets held.
    apb_write(VENUE_EN, 32'hFF);
    apb_write(PWR_CTRL, 32'h1);
    apb_check(PWR_STATUS, 32'h0000_0F00, 32'h0000_FF07, "PWR_STATUS before pwr_good");
    $display("NETSIM obr_top: rail off and clamps on for %0d cycles, %0d with an unknown probe, %0d probes reported",
             clamped_cycles, unknown_clamped_cycles, reports);
    if (unknown_clamped_cycles != 0)
      stop($sformatf("unknowns in %0d of %0d cycles with the clamps on", unknown_clamped_cycles, clamped_cycles));
    sample_switched();
    switched_unknown = switched_unknowns();
    release_switched_outputs();
    $display("NETSIM obr_top: rail up at %t, %0d of %0d registers of u_part_4 to u_part_7 unknown",
             $realtime, switched_unknown, SWITCHED_REGISTERS);

    // Flops and SRAMs power up holding arbitrary values. The switched
    // registers take theirs on the first edges of their clock, with reset
    // still held, so that no unknown start state outlives the rail's rise.
    force_switched_preload();
    switched_edges = 0;
    core_wait(RAIL_CYCLES);
    set_pwr_good(1'b1);
    fork
      apb_poll(PWR_STATUS, 32'h0000_FF03, 32'h0000_FF07, "switched group on");
      begin
        int waited;
        waited = 0;
        while (switched_edges < 2) begin
          @(negedge clk_core);
          if (++waited > SEGMENT_LIMIT)
            stop("no clock edge reached u_part_4 after pwr_good");
        end
        release_switched_preload();
        load_switched_memories();
        load_switched_read_words();
        sample_switched();
        $display("NETSIM obr_top: %0d of %0d registers of u_part_4 to u_part_7 unknown after their first clock edges at %t",
                 switched_unknowns(), SWITCHED_REGISTERS, $realtime);
      end
    join
    $display("NETSIM obr_top: switched group on at %t, after %0d cycles with the clamps on", $realtime,
             clamped_cycles);
    wait_init(4, 7);

    // TRAFFIC ON EVERY VENUE
    for (int segment = 3; segment < segment_count; segment++)
      run_segment(segment);
    core_wait(QUIET_CYCLES);
    checking = 1'b0;

    $display("NETSIM obr_top: %0d clk_core cycles checked, %0d with the clamps on; %0d always-on registers, %0d clock gate pins, %0d output bits and %0d clamps in each",
             core_cycles, clamped_cycles, AON_REGISTERS, CLOCK_GATE_PINS, OUTPUT_BITS, CLAMPS);
    $display("NETSIM obr_top: %0d feed and %0d own transfers, %0d updates on upd0 and %0d on upd1, %0d APB accesses",
             feed_transfers, own_transfers, updates0, updates1, apb_accesses);
    for (int venue = 0; venue < 8; venue++)
      $display("NETSIM obr_top: venue %0d, %0d events, %0d own orders, %0d updates", venue, venue_events[venue],
               venue_owns[venue], venue_updates[venue]);
    if (unknown_cycles != 0)
      fail($sformatf("unknowns in %0d cycles, %0d of them with the clamps on", unknown_cycles, unknown_clamped_cycles));
    for (int venue = 0; venue < 8; venue++)
      if (venue_events[venue] == 0 || venue_updates[venue] < 2)
        fail($sformatf("venue %0d: too little traffic to judge", venue));
    if (errors != 0)
      $display("NETSIM FAIL obr_top: %0d errors", errors);
    else
      $display("NETSIM PASS obr_top");
    $finish;
  end

endmodule
