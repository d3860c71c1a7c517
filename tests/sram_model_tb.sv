module sram_model_tb;

  logic clk = 1'b0;
  logic ce = 1'b0;
  logic we = 1'b0;
  logic [7:0] addr = 8'd0;
  logic [127:0] wide_wdata = '0;
  logic [63:0] narrow_wdata = '0;
  logic [127:0] wide_rdata;
  logic [63:0] narrow_rdata;
  int errors = 0;

  always #5 clk = ~clk;

  fakeram_256x128 u_wide (
    .rd_out(wide_rdata),
    .addr_in(addr),
    .we_in(we),
    .wd_in(wide_wdata),
    .clk(clk),
    .ce_in(ce)
  );

  fakeram_256x64 u_narrow (
    .rd_out(narrow_rdata),
    .addr_in(addr),
    .we_in(we),
    .wd_in(narrow_wdata),
    .clk(clk),
    .ce_in(ce)
  );

  task automatic access(input logic write, input logic [7:0] index, input logic [127:0] data);
    @(negedge clk);
    ce = 1'b1;
    we = write;
    addr = index;
    wide_wdata = data;
    narrow_wdata = data[63:0];
    @(negedge clk);
    ce = 1'b0;
    we = 1'b0;
  endtask

  // OVERWRITE ONE WORD
  initial begin
    access(1'b1, 8'd37, {16{8'hF0}});
    access(1'b1, 8'd37, {16{8'h0F}});
    access(1'b0, 8'd37, '0);
    if (wide_rdata !== {16{8'h0F}}) begin
      $display("ERROR: 256x128 word 37 reads %h after writes of F0.. and 0F..", wide_rdata);
      errors++;
    end
    if (narrow_rdata !== {8{8'h0F}}) begin
      $display("ERROR: 256x64 word 37 reads %h after writes of F0.. and 0F..", narrow_rdata);
      errors++;
    end
    if (errors == 0) begin
      $display("SRAM MODEL PASS");
    end else begin
      $display("SRAM MODEL FAIL");
    end
    $finish;
  end

endmodule
