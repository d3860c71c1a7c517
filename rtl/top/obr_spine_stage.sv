// Register stage of the spine between the partition rows.
module obr_spine_stage #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] stage_in,
  output logic [WIDTH-1:0] stage_out
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_out <= '0;
    end else begin
      stage_out <= stage_in;
    end
  end

endmodule
