// Executes sent to the book and not yet settled, oldest first.
module obr_exec_queue (
  input  logic clk,
  input  logic rst_n,
  input  logic push,
  input  logic [obr_pkg::ID_W-1:0] push_id,
  input  logic [15:0] push_key,
  input  logic done,
  input  logic whole,
  input  logic [15:0] compare_key,
  output logic match,
  output logic unsettled,
  output logic full,
  output logic head_remove,
  output logic [obr_pkg::ID_W-1:0] head_id,
  output logic [15:0] head_key,
  input  logic removed
);

  import obr_pkg::*;

  // A new execute waits in E2 while the queue is full.
  localparam int DEPTH = 4;

  logic [ID_W-1:0] id [DEPTH];
  logic [15:0] key [DEPTH];
  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] settled_whole;
  logic [DEPTH-1:0] settled;
  logic [1:0] head;
  logic [1:0] tail;
  logic [1:0] answer;
  logic [2:0] answered;
  logic head_done;
  logic pop;
  logic [DEPTH-1:0] hit;
  logic [DEPTH-1:0] waiting;

  assign head_done = (answered != 3'd0);
  assign head_remove = head_done && settled_whole[head];
  assign head_id = id[head];
  assign head_key = key[head];
  assign pop = head_done && (!settled_whole[head] || removed);
  assign full = &valid;

  // The hold compares the hash indices, so another ID with the same indices only waits longer.
  // A partial execute changes no hash entry, so it stops holding from the cycle of its answer.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_match
    logic partial;
    assign partial = (settled[entry] && !settled_whole[entry]) || (done && !whole && (answer == 2'(entry)));
    assign waiting[entry] = valid[entry] && !partial;
    assign hit[entry] = waiting[entry] && (key[entry] == compare_key);
  end

  // Whole or not yet answered: its ID may still take a way or a stash entry
  assign match = |hit;
  assign unsettled = |waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      settled <= '0;
      head <= '0;
      tail <= '0;
      answer <= '0;
      answered <= '0;
    end else begin
      answered <= answered + 3'(done) - 3'(pop);
      if (push) begin
        valid[tail] <= 1'b1;
        settled[tail] <= 1'b0;
        tail <= tail + 2'd1;
      end
      if (done) begin
        settled[answer] <= 1'b1;
        answer <= answer + 2'd1;
      end
      if (pop) begin
        valid[head] <= 1'b0;
        head <= head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      id[tail] <= push_id;
      key[tail] <= push_key;
    end
    if (done) begin
      settled_whole[answer] <= whole;
    end
  end

endmodule
