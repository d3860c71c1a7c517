// Scan shift testbench of the obr_top netlist with its partitions, with the switched rail on or off.
`timescale 1ns / 1ps

module obr_top_scan_tb;

  localparam real SHIFT_PERIOD = 10.0;
  localparam logic [11:0] PWR_CTRL = 12'h008;
  localparam logic [11:0] PWR_STATUS = 12'h00C;

  // Both clocks shift at 10 ns, and the APB clock is taken from the same
  // source, because no chain crosses from one clock to the other.
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_apb_n = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic pwr_good = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [35:0] scan_in;
  wire [35:0] scan_out;
  wire [3:0] feed_ready;
  wire own_ready;
  wire upd0_valid;
  wire [63:0] upd0_data;
  wire upd1_valid;
  wire [63:0] upd1_data;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  always #(SHIFT_PERIOD / 2) clk_core = !clk_core;

  obr_top dut (
    .clk_core(clk_core),
    .clk_apb(clk_core),
    .rst_core_n(rst_core_n),
    .rst_apb_n(rst_apb_n),
    .feed0_valid(1'b0),
    .feed0_data(128'd0),
    .feed0_ready(feed_ready[0]),
    .feed1_valid(1'b0),
    .feed1_data(128'd0),
    .feed1_ready(feed_ready[1]),
    .feed2_valid(1'b0),
    .feed2_data(128'd0),
    .feed2_ready(feed_ready[2]),
    .feed3_valid(1'b0),
    .feed3_data(128'd0),
    .feed3_ready(feed_ready[3]),
    .own_valid(1'b0),
    .own_data(64'd0),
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

  scan_flush #(.CHAINS(36)) u_flush (
    .clk(clk_core),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // SWITCHED PARTITION CLOCKS
  // Rising edges at the clock pins of u_part_4 to u_part_7 while shifting,
  // which must be none while the group is off.
  bit shifting = 1'b0;
  int switched_edges [4] = '{0, 0, 0, 0};

  always @(posedge dut.u_part_4.clk_core) if (shifting) switched_edges[0]++;
  always @(posedge dut.u_part_5.clk_core) if (shifting) switched_edges[1]++;
  always @(posedge dut.u_part_6.clk_core) if (shifting) switched_edges[2]++;
  always @(posedge dut.u_part_7.clk_core) if (shifting) switched_edges[3]++;

  // APB
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    int waited;
    waited = 0;
    @(negedge clk_core);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge clk_core);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1 && waited < 100) begin
      @(negedge clk_core);
      waited++;
    end
    rdata = apb_prdata;
    @(negedge clk_core);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    if (waited >= 100) begin
      $display("SCAN FAIL obr_top: no apb_pready at address %h", address);
      $finish;
    end
  endtask

  // RUN
  string rail;
  bit rail_on;
  int part_flops;
  int top_flops;
  int max_length;
  logic [35:0] clamped;
  logic [31:0] status;
  int polls;
  int found;
  bit failed;

  initial begin
    if (!$value$plusargs("part_flops=%d", part_flops) || !$value$plusargs("top_flops=%d", top_flops)
        || !$value$plusargs("rail=%s", rail) || !(rail == "on" || rail == "off")) begin
      $display("SCAN FAIL obr_top: +part_flops=N +top_flops=N +rail=on|off not given");
      $finish;
    end
    rail_on = rail == "on";
    max_length = part_flops > top_flops ? part_flops : top_flops;
    scan_in = '0;

    // Functional reset, then the switched group on through PWR_CTRL, or left off
    pwr_good = rail_on;
    repeat (10) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_apb_n = 1'b1;
    repeat (10) @(negedge clk_core);
    if (rail_on) begin
      apb_access(1'b1, PWR_CTRL, 32'd1, status);
      polls = 0;
      do begin
        apb_access(1'b0, PWR_STATUS, 32'd0, status);
        polls++;
      end while (status[2:0] != 3'd3 && polls < 40);
    end else begin
      apb_access(1'b0, PWR_STATUS, 32'd0, status);
    end
    $display("SCAN obr_top: VDD_SW %s, PWR_STATUS %h (state %0d, isolation %0d, switched clock enable %0d)",
             rail, status, status[2:0], status[4], status[5]);
    if (rail_on ? (status[2:0] != 3'd3 || status[4] || !status[5])
                : (status[2:0] != 3'd0 || !status[4] || status[5])) begin
      $display("SCAN FAIL obr_top: the switched group did not reach the %s state", rail_on ? "ON" : "OFF");
      $finish;
    end

    // Shift
    test_mode = 1'b1;
    repeat (2) @(negedge clk_core);
    scan_en = 1'b1;
    clamped = rail_on ? '0 : {4'b0, 16'hFFFF, 16'h0000};
    shifting = 1'b1;
    u_flush.run(max_length, clamped);
    shifting = 1'b0;

    // Verdict
    failed = 1'b0;
    for (int chain = 0; chain < 36; chain++) begin
      if (clamped[chain]) begin
        $display("SCAN obr_top chain %0d: clamped, %0d cycles not 0", chain, u_flush.mismatches[chain]);
      end else begin
        $display("SCAN obr_top chain %0d: %0d flops, scan_out %0d after the fill, %0d mismatches",
                 chain, u_flush.lengths[chain], u_flush.parities[chain], u_flush.mismatches[chain]);
        if (u_flush.lengths[chain] <= 0) begin
          $display("SCAN FAIL obr_top chain %0d: no marker at scan_out", chain);
          failed = 1'b1;
        end else if (u_flush.parities[chain] != u_flush.lengths[chain][0]) begin
          $display("SCAN FAIL obr_top chain %0d: scan_out after the fill does not match %0d inverting flops",
                   chain, u_flush.lengths[chain]);
          failed = 1'b1;
        end
      end
      if (u_flush.mismatches[chain] != 0) begin
        $display("SCAN FAIL obr_top chain %0d: %0d cycles differ from the expected output", chain,
                 u_flush.mismatches[chain]);
        failed = 1'b1;
      end
    end

    for (int group = 0; group < 9; group++) begin
      found = 0;
      if (group < 8 && clamped[4 * group])
        continue;
      for (int chain = 4 * group; chain < 4 * group + 4; chain++)
        if (u_flush.lengths[chain] > 0)
          found += u_flush.lengths[chain];
      if (group < 8) begin
        $display("SCAN obr_top u_part_%0d: %0d of %0d scan flops on its chains", group, found, part_flops);
        if (found != part_flops) begin
          $display("SCAN FAIL obr_top u_part_%0d: %0d scan flops are on no chain", group, part_flops - found);
          failed = 1'b1;
        end
      end else begin
        $display("SCAN obr_top top level: %0d of %0d scan flops on its chains", found, top_flops);
        if (found != top_flops) begin
          $display("SCAN FAIL obr_top top level: %0d scan flops are on no chain", top_flops - found);
          failed = 1'b1;
        end
      end
    end

    for (int venue = 4; venue < 8; venue++) begin
      $display("SCAN obr_top u_part_%0d: %0d clock edges while shifting", venue, switched_edges[venue - 4]);
      if (rail_on ? switched_edges[venue - 4] != u_flush.shift_cycles : switched_edges[venue - 4] != 0) begin
        $display("SCAN FAIL obr_top u_part_%0d: %0d clock edges in %0d shift cycles with VDD_SW %s", venue,
                 switched_edges[venue - 4], u_flush.shift_cycles, rail);
        failed = 1'b1;
      end
    end

    $display("SCAN obr_top: %0d shift cycles with VDD_SW %s", u_flush.shift_cycles, rail);
    if (failed)
      $display("SCAN FAIL obr_top, VDD_SW %s", rail);
    else
      $display("SCAN PASS obr_top, VDD_SW %s", rail);
    $finish;
  end

endmodule
