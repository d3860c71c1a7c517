// Four-state testbench of obr_part: no unknown control output after reset, idle and with traffic.
`timescale 1ns / 1ps

module obr_part_fourstate_tb;

  localparam real CLK_PERIOD = 1.111;
  localparam int RESET_CYCLES = 20;
  localparam int IDLE_CYCLES = 400;
  localparam int TRAFFIC_CYCLES = 600;
  localparam int REPORT_LIMIT = 20;

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic ev_valid = 1'b0;
  logic [127:0] ev_data = '0;
  logic own_valid = 1'b0;
  logic [63:0] own_data = '0;
  logic upd_credit = 1'b0;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;

  wire ev_credit;
  wire own_credit;
  wire upd_valid;
  wire [63:0] upd_data;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire [3:0] scan_out;

  always #(CLK_PERIOD / 2) clk_core = !clk_core;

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

  // UNKNOWN CHECK
  // Outputs are sampled on the falling edge, half a cycle after the registers
  // that drive them have switched.
  bit checking = 1'b0;
  int unknowns = 0;
  int checked_cycles = 0;

  task automatic check_known(string name, logic [127:0] value, int width);
    logic [127:0] mask;
    mask = (128'd1 << width) - 128'd1;
    if ((^(value & mask)) === 1'bx) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT)
        $display("FOURSTATE X %t %s = %0h", $realtime, name, value & mask);
    end
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      checked_cycles++;
      check_known("ev_credit", ev_credit, 1);
      check_known("own_credit", own_credit, 1);
      check_known("upd_valid", upd_valid, 1);
      check_known("cfg_ack", cfg_ack, 1);
      if (upd_valid === 1'b1)
        check_known("upd_data", upd_data, 64);
      if (cfg_ack === 1'b1)
        check_known("cfg_rdata", cfg_rdata, 32);
    end
  end

  // CREDITS AND UPDATES
  int ev_credits = 0;
  int own_credits = 0;
  int ev_credits_seen = 0;
  int own_credits_seen = 0;
  int updates = 0;
  int cfg_acks = 0;

  always @(posedge clk_core) begin
    if (checking) begin
      if (ev_credit === 1'b1) begin
        ev_credits++;
        ev_credits_seen++;
      end
      if (own_credit === 1'b1) begin
        own_credits++;
        own_credits_seen++;
      end
      if (upd_valid === 1'b1)
        updates++;
      if (cfg_ack === 1'b1)
        cfg_acks++;
    end
  end

  // STIMULUS
  // Inputs change on the falling edge, away from the sampling edge.
  task automatic cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_credit(bit own);
    int waited = 0;
    while ((own ? own_credits : ev_credits) == 0) begin
      cycles(1);
      waited++;
      if (waited > 200) begin
        $display("FOURSTATE FAIL obr_part: no %s credit within 200 cycles", own ? "own" : "event");
        $finish;
      end
    end
  endtask

  function automatic logic [127:0] feed_event(logic [1:0] kind, logic [47:0] id, logic [31:0] price,
                                               logic [31:0] quantity);
    return {8'd0, quantity, price, id, 1'b0, 1'b0, 3'd0, 1'b0, kind};
  endfunction

  task automatic send_event(logic [1:0] kind, logic [47:0] id, logic [31:0] price, logic [31:0] quantity);
    wait_credit(1'b0);
    ev_credits--;
    ev_valid = 1'b1;
    ev_data = feed_event(kind, id, price, quantity);
    cycles(1);
    ev_valid = 1'b0;
    ev_data = '0;
  endtask

  task automatic send_own(logic [1:0] op, logic [4:0] slot, logic [4:0] offset, logic [31:0] quantity);
    wait_credit(1'b1);
    own_credits--;
    own_valid = 1'b1;
    own_data = {13'd0, quantity, offset, 1'b0, 3'd0, slot, 3'd0, op};
    cycles(1);
    own_valid = 1'b0;
    own_data = '0;
  endtask

  task automatic configure(logic write, logic [7:0] address, logic [31:0] data);
    int waited = 0;
    int acks_before;
    acks_before = cfg_acks;
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cycles(1);
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    while (cfg_acks == acks_before) begin
      cycles(1);
      waited++;
      if (waited > 100) begin
        $display("FOURSTATE FAIL obr_part: no cfg_ack within 100 cycles");
        $finish;
      end
    end
  endtask

  task automatic give_update_credits(int count);
    repeat (count) begin
      upd_credit = 1'b1;
      cycles(1);
    end
    upd_credit = 1'b0;
  endtask

  localparam logic [1:0] ADD = 2'd0;
  localparam logic [1:0] DELETE = 2'd1;
  localparam logic [1:0] EXECUTE = 2'd2;
  localparam logic [1:0] REPLACE = 2'd3;
  localparam logic [1:0] OWN_NEW = 2'd0;
  localparam logic [1:0] OWN_MODIFY = 2'd1;
  localparam logic [1:0] OWN_CANCEL = 2'd2;

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // Reset with every input driven
    cycles(RESET_CYCLES);
    rst_n = 1'b1;
    @(posedge clk_core);
    checking = 1'b1;

    // Idle, through the init sweep
    cycles(IDLE_CYCLES);

    // A little traffic
    configure(1'b1, 8'h40, 32'd1000);
    configure(1'b0, 8'h00, 32'd0);
    give_update_credits(8);
    send_event(ADD, 48'h1001, 32'd1003, 32'd10);
    send_event(ADD, 48'h1002, 32'd1003, 32'd20);
    send_own(OWN_NEW, 5'd0, 5'd3, 32'd5);
    send_event(ADD, 48'h1003, 32'd1003, 32'd40);
    send_event(DELETE, 48'h1001, 32'd0, 32'd0);
    send_event(EXECUTE, 48'h1002, 32'd0, 32'd5);
    send_event(REPLACE, 48'h1002, 32'd1003, 32'd8);
    send_own(OWN_MODIFY, 5'd0, 5'd3, 32'd4);
    send_event(ADD, 48'h1004, 32'd1040, 32'd1);
    send_own(OWN_CANCEL, 5'd0, 5'd0, 32'd0);
    send_own(OWN_MODIFY, 5'd1, 5'd0, 32'd1);
    configure(1'b1, 8'h60, 32'h0000_1003);
    configure(1'b0, 8'h08, 32'd0);
    cycles(TRAFFIC_CYCLES);

    // Verdict
    checking = 1'b0;
    $display("FOURSTATE obr_part: %0d cycles checked, %0d event and %0d own credits, %0d updates, %0d cfg_ack",
             checked_cycles, ev_credits_seen, own_credits_seen, updates, cfg_acks);
    if (unknowns != 0)
      $display("FOURSTATE FAIL obr_part: %0d unknown outputs", unknowns);
    else if (ev_credits_seen < 4 || own_credits_seen < 2 || updates < 4 || cfg_acks != 4)
      $display("FOURSTATE FAIL obr_part: too little traffic to judge");
    else
      $display("FOURSTATE PASS obr_part");
    $finish;
  end

endmodule
