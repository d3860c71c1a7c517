// Scan shift testbench of the obr_part netlist: every chain flushed with scan_en held at 1.
`timescale 1ns / 1ps

module obr_part_scan_tb;

  localparam real SHIFT_PERIOD = 10.0;

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in;
  wire [3:0] scan_out;
  wire ev_credit;
  wire own_credit;
  wire upd_valid;
  wire [63:0] upd_data;
  wire cfg_ack;
  wire [31:0] cfg_rdata;

  always #(SHIFT_PERIOD / 2) clk_core = !clk_core;

  obr_part dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .ev_valid(1'b0),
    .ev_data(128'd0),
    .ev_credit(ev_credit),
    .own_valid(1'b0),
    .own_data(64'd0),
    .own_credit(own_credit),
    .upd_valid(upd_valid),
    .upd_data(upd_data),
    .upd_credit(1'b0),
    .cfg_req(1'b0),
    .cfg_we(1'b0),
    .cfg_addr(8'd0),
    .cfg_wdata(32'd0),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_flush #(.CHAINS(4)) u_flush (
    .clk(clk_core),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int scan_flops;
  int found;
  bit failed;

  initial begin
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      $display("SCAN FAIL obr_part: +scan_flops=N not given");
      $finish;
    end

    repeat (4) @(negedge clk_core);
    scan_en = 1'b1;
    u_flush.run(scan_flops, 4'b0000);

    failed = 1'b0;
    found = 0;
    for (int chain = 0; chain < 4; chain++) begin
      $display("SCAN obr_part chain %0d: %0d flops, scan_out %0d after the fill, %0d mismatches",
               chain, u_flush.lengths[chain], u_flush.parities[chain], u_flush.mismatches[chain]);
      if (u_flush.lengths[chain] <= 0) begin
        $display("SCAN FAIL obr_part chain %0d: no marker at scan_out", chain);
        failed = 1'b1;
      end else begin
        found += u_flush.lengths[chain];
        if (u_flush.parities[chain] != u_flush.lengths[chain][0]) begin
          $display("SCAN FAIL obr_part chain %0d: %0d flops invert %0s times, scan_out after the fill is %0d",
                   chain, u_flush.lengths[chain], u_flush.lengths[chain][0] ? "an odd number of" : "an even number of",
                   u_flush.parities[chain]);
          failed = 1'b1;
        end
      end
      if (u_flush.mismatches[chain] != 0) begin
        $display("SCAN FAIL obr_part chain %0d: pattern differs in %0d cycles", chain, u_flush.mismatches[chain]);
        failed = 1'b1;
      end
    end
    $display("SCAN obr_part: %0d of %0d scan flops on the chains, %0d shift cycles", found, scan_flops,
             u_flush.shift_cycles);
    if (found != scan_flops) begin
      $display("SCAN FAIL obr_part: the chains hold %0d flops, the netlist %0d", found, scan_flops);
      failed = 1'b1;
    end
    if (!failed)
      $display("SCAN PASS obr_part");
    $finish;
  end

endmodule
