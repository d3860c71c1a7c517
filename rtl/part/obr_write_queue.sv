// Write queue in front of one single-port SRAM, searched by the reads of that SRAM.
module obr_write_queue #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 108,
  parameter int PORTS = 4
) (
  input  logic clk,
  input  logic rst_n,

  input  logic [PORTS-1:0] push_valid,
  input  logic [PORTS-1:0][7:0] push_addr,
  input  logic [PORTS-1:0][WIDTH-1:0] push_data,

  input  logic drain,
  output logic [7:0] head_addr,
  output logic [WIDTH-1:0] head_data,
  output logic [$clog2(DEPTH+1)-1:0] count,

  output logic [DEPTH-1:0] queued,
  output logic [DEPTH-1:0][7:0] queued_addr,

  input  logic [7:0] search_addr,
  output logic search_hit,
  output logic [WIDTH-1:0] search_data
);

  localparam int PTR_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH+1);

  logic [DEPTH-1:0][7:0] entry_addr;
  logic [DEPTH-1:0][WIDTH-1:0] entry_data;
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;

  // SLOT OF EACH PUSHED WORD
  // Pushed words are packed in port order behind the newest entry.
  logic [PORTS-1:0][PTR_W-1:0] push_slot;
  logic [COUNT_W-1:0] push_count;

  always_comb begin
    logic [PTR_W-1:0] slot;
    slot = write_ptr;
    push_count = '0;
    for (int port = 0; port < PORTS; port++) begin
      push_slot[port] = slot;
      if (push_valid[port]) begin
        slot = slot + PTR_W'(1);
        push_count = push_count + COUNT_W'(1);
      end
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      for (int port = 0; port < PORTS; port++) begin
        if (push_valid[port] && push_slot[port] == PTR_W'(index)) begin
          entry_addr[index] <= push_addr[port];
          entry_data[index] <= push_data[port];
        end
      end
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      write_ptr <= write_ptr + PTR_W'(push_count);
      read_ptr <= read_ptr + PTR_W'(drain);
      count <= count + push_count - COUNT_W'(drain);
    end
  end

  assign queued_addr = entry_addr;
  assign head_addr = entry_addr[read_ptr];
  assign head_data = entry_data[read_ptr];

  // SEARCH, NEWEST MATCH FIRST
  logic [DEPTH-1:0][PTR_W-1:0] age;
  logic [DEPTH-1:0] match;
  logic [DEPTH-1:0] select;

  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      age[index] = PTR_W'(index) - read_ptr;
      queued[index] = COUNT_W'(age[index]) < count;
      match[index] = queued[index] && entry_addr[index] == search_addr;
    end
    for (int index = 0; index < DEPTH; index++) begin
      select[index] = match[index];
      for (int other = 0; other < DEPTH; other++) begin
        if (match[other] && age[other] > age[index]) begin
          select[index] = 1'b0;
        end
      end
    end
    search_hit = |match;
    search_data = '0;
    for (int index = 0; index < DEPTH; index++) begin
      search_data = search_data | ({WIDTH{select[index]}} & entry_data[index]);
    end
  end

endmodule
