// Four-state testbench of obr_top: no unknown control output after reset, idle, powering up and with traffic.
`timescale 1ns / 1ps

module obr_top_fourstate_tb;

  localparam real CORE_PERIOD = 1.111;
  localparam real APB_PERIOD = 10.0;
  localparam int RESET_CYCLES = 40;
  localparam int IDLE_CYCLES = 400;
  localparam int SWEEP_CYCLES = 400;
  localparam int TRAFFIC_CYCLES = 400;
  localparam int REPORT_LIMIT = 20;

  localparam logic [11:0] TOP_ID = 12'h000;
  localparam logic [11:0] VENUE_EN = 12'h004;
  localparam logic [11:0] PWR_CTRL = 12'h008;
  localparam logic [11:0] PWR_STATUS = 12'h00C;
  localparam logic [11:0] FEED_DROPS = 12'h010;
  localparam logic [2:0] STATE_OFF = 3'd0;
  localparam logic [2:0] STATE_ON = 3'd3;

  logic clk_core = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_apb_n = 1'b0;
  logic [3:0] feed_valid = '0;
  logic [3:0][127:0] feed_data = '0;
  logic own_valid = 1'b0;
  logic [63:0] own_data = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic pwr_good = 1'b1;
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

  // UNKNOWN CHECK
  // Each clock's outputs are sampled on its falling edge.
  bit checking = 1'b0;
  int unknowns = 0;
  int core_cycles = 0;
  int apb_cycles = 0;

  task automatic check_known(string name, logic [63:0] value, int width);
    logic [63:0] mask;
    mask = width == 64 ? '1 : (64'd1 << width) - 64'd1;
    if ((^(value & mask)) === 1'bx) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT)
        $display("FOURSTATE X %t %s = %0h", $realtime, name, value & mask);
    end
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      core_cycles++;
      for (int stream = 0; stream < 4; stream++)
        check_known($sformatf("feed%0d_ready", stream), feed_ready[stream], 1);
      check_known("own_ready", own_ready, 1);
      check_known("upd0_valid", upd0_valid, 1);
      check_known("upd1_valid", upd1_valid, 1);
      if (upd0_valid === 1'b1)
        check_known("upd0_data", upd0_data, 64);
      if (upd1_valid === 1'b1)
        check_known("upd1_data", upd1_data, 64);
    end
  end

  always @(negedge clk_apb) begin
    if (checking) begin
      apb_cycles++;
      check_known("apb_pready", apb_pready, 1);
      check_known("apb_pslverr", apb_pslverr, 1);
      if (apb_pready === 1'b1)
        check_known("apb_prdata", apb_prdata, 32);
    end
  end

  // UPDATE COUNTS
  // Cycles in which a switched partition drives unknowns into its clamps
  int updates0 = 0;
  int updates1 = 0;
  int clamped_unknown_cycles = 0;

  always @(posedge clk_core) begin
    if (checking) begin
      if ((^dut.raw_ev_credit[7:4]) === 1'bx || (^dut.raw_upd_valid[7:4]) === 1'bx)
        clamped_unknown_cycles++;
      if (upd0_valid === 1'b1)
        updates0++;
      if (upd1_valid === 1'b1)
        updates1++;
    end
  end

  // STIMULUS
  // Inputs change on the falling edge of their clock, away from the sampling edge.
  task automatic core_cycles_wait(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic fail(string reason);
    $display("FOURSTATE FAIL obr_top: %s", reason);
    $finish;
  endtask

  int apb_accesses = 0;

  task automatic apb_access(logic write, logic [11:0] address, logic [31:0] data, output logic [31:0] rdata);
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
        fail($sformatf("no apb_pready within 100 cycles at address %h", address));
    end
    rdata = apb_prdata;
    @(negedge clk_apb);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_accesses++;
  endtask

  int feed_transfers = 0;
  int own_transfers = 0;

  function automatic logic [127:0] add_event(logic pair, logic [47:0] id, logic [31:0] price,
                                             logic [31:0] quantity);
    return {8'd0, quantity, price, id, 1'b0, 1'b0, 3'd0, pair, 2'd0};
  endfunction

  task automatic send_feed(int stream, logic [127:0] data);
    int waited = 0;
    feed_valid[stream] = 1'b1;
    feed_data[stream] = data;
    while (feed_ready[stream] !== 1'b1) begin
      core_cycles_wait(1);
      waited++;
      if (waited > 500)
        fail($sformatf("no feed%0d_ready within 500 cycles", stream));
    end
    core_cycles_wait(1);
    feed_valid[stream] = 1'b0;
    feed_data[stream] = '0;
    feed_transfers++;
  endtask

  task automatic send_own(logic [2:0] venue, logic [4:0] slot, logic [4:0] offset, logic [31:0] quantity);
    int waited = 0;
    own_valid = 1'b1;
    own_data = {13'd0, quantity, offset, 1'b0, 3'd0, slot, venue, 2'd0};
    while (own_ready !== 1'b1) begin
      core_cycles_wait(1);
      waited++;
      if (waited > 500)
        fail("no own_ready within 500 cycles");
    end
    core_cycles_wait(1);
    own_valid = 1'b0;
    own_data = '0;
    own_transfers++;
  endtask

  logic [31:0] rdata;
  int polls;

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // Reset with every input driven
    core_cycles_wait(RESET_CYCLES);
    #0.2;
    rst_core_n = 1'b1;
    rst_apb_n = 1'b1;
    checking = 1'b1;

    // Idle, switched group off
    core_cycles_wait(IDLE_CYCLES);
    apb_access(1'b0, TOP_ID, 32'd0, rdata);
    $display("FOURSTATE obr_top: TOP_ID %h", rdata);

    // Power up the switched group through VENUE_EN and PWR_CTRL
    apb_access(1'b1, VENUE_EN, 32'hFF, rdata);
    apb_access(1'b1, PWR_CTRL, 32'd1, rdata);
    polls = 0;
    do begin
      apb_access(1'b0, PWR_STATUS, 32'd0, rdata);
      polls++;
      if (polls > 20)
        fail($sformatf("switched group not on, PWR_STATUS %h", rdata));
    end while (rdata[2:0] !== STATE_ON || rdata[15:8] !== 8'hFF);
    $display("FOURSTATE obr_top: switched group on, PWR_STATUS %h", rdata);
    core_cycles_wait(SWEEP_CYCLES);

    // A little traffic on every stream and both update outputs
    for (int stream = 0; stream < 4; stream++) begin
      send_feed(stream, add_event(1'b0, 48'h2000 + 48'(stream), 32'd3, 32'd10));
      send_feed(stream, add_event(1'b1, 48'h3000 + 48'(stream), 32'd4, 32'd20));
    end
    send_own(3'd0, 5'd0, 5'd3, 32'd5);
    send_own(3'd5, 5'd1, 5'd4, 32'd5);
    send_own(3'd2, 5'd2, 5'd3, 32'd5);
    apb_access(1'b0, 12'h800, 32'd0, rdata);
    apb_access(1'b0, 12'hD08, 32'd0, rdata);
    apb_access(1'b0, FEED_DROPS, 32'd0, rdata);
    core_cycles_wait(TRAFFIC_CYCLES);

    // Power down, traffic for an isolated venue
    apb_access(1'b1, PWR_CTRL, 32'd0, rdata);
    polls = 0;
    do begin
      apb_access(1'b0, PWR_STATUS, 32'd0, rdata);
      polls++;
      if (polls > 20)
        fail($sformatf("switched group not off, PWR_STATUS %h", rdata));
    end while (rdata[2:0] !== STATE_OFF);
    send_feed(2, add_event(1'b1, 48'h4000, 32'd5, 32'd30));
    send_own(3'd6, 5'd0, 5'd3, 32'd5);
    apb_access(1'b0, 12'hE00, 32'd0, rdata);
    core_cycles_wait(TRAFFIC_CYCLES);

    // Verdict
    checking = 1'b0;
    $display("FOURSTATE obr_top: %0d clk_core and %0d clk_apb cycles checked, %0d feed and %0d own transfers, %0d and %0d updates, %0d APB accesses",
             core_cycles, apb_cycles, feed_transfers, own_transfers, updates0, updates1, apb_accesses);
    $display("FOURSTATE obr_top: switched partitions drove unknowns into their clamps in %0d cycles",
             clamped_unknown_cycles);
    if (unknowns != 0)
      fail($sformatf("%0d unknown outputs", unknowns));
    else if (feed_transfers != 9 || own_transfers != 4 || updates0 < 3 || updates1 < 1)
      fail("too little traffic to judge");
    $display("FOURSTATE PASS obr_top");
    $finish;
  end

endmodule
