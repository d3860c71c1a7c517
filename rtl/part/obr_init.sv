// Init sweep that clears the hash and level tables and chains the free nodes after reset.
module obr_init (
  input  logic clk,
  input  logic rst_n,
  output logic active,
  output logic [7:0] index,
  output logic [127:0] node0_word,
  output logic [127:0] node1_word,
  output logic done,
  output logic done_pulse
);

  logic last;

  assign last = (index == 8'd255);

  // SWEEP COUNTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b1;
      index <= 8'd0;
      done <= 1'b0;
      done_pulse <= 1'b0;
    end else begin
      done_pulse <= active && last;
      if (active) begin
        index <= index + 8'd1;
        if (last) begin
          active <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // FREE NODE WORDS
  // Word i of N0 holds node 2i and of N1 node 2i+1. Each points to the next node of its bank,
  // and the last node of each bank points to itself.
  always_comb begin
    node0_word = '0;
    node1_word = '0;
    node0_word[8:1] = last ? index : index + 8'd1;
    node1_word[8:1] = last ? index : index + 8'd1;
    node1_word[0] = 1'b1;
  end

endmodule
