// Round-robin merge of four venues' updates onto one output, with update credits.
module obr_merge #(
  parameter logic [2:0] VENUE_BASE = 3'd0,
  parameter bit         REJECTS = 1'b0,
  parameter int         REJECT_DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       upd_valid,
  input  logic [3:0][63:3] upd_data,
  input  logic [3:0]       venue_ready,
  output logic [3:0]       upd_credit,

  /* verilator lint_off UNUSEDSIGNAL */
  // Only merge 0 takes rejects.
  input  logic             reject_valid,
  input  logic [15:0]      reject_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]       reject_count,

  output logic             out_valid,
  output logic [63:0]      out_data
);

  import obr_pkg::*;

  localparam int INPUTS = REJECTS ? 5 : 4;

  logic [INPUTS-1:0] request;
  logic [INPUTS-1:0] grant;

  // VENUE FIFOS
  logic [3:0][63:3] head_data;

  for (genvar venue = 0; venue < 4; venue++) begin : g_venue
    logic [63:3] entry_q [2];
    logic        write_pointer_q;
    logic        read_pointer_q;
    logic [1:0]  count_q;
    logic [1:0]  count_next;
    logic [1:0]  owed_q;
    logic        credit_send;

    assign count_next = count_q + {1'b0, upd_valid[venue]} - {1'b0, grant[venue]};
    assign request[venue] = count_q != '0;
    assign head_data[venue] = entry_q[read_pointer_q];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_q[0] <= '0;
        entry_q[1] <= '0;
        write_pointer_q <= 1'b0;
        read_pointer_q <= 1'b0;
        count_q <= '0;
      end else begin
        if (upd_valid[venue]) begin
          entry_q[write_pointer_q] <= upd_data[venue];
          write_pointer_q <= !write_pointer_q;
        end
        if (grant[venue]) begin
          read_pointer_q <= !read_pointer_q;
        end
        count_q <= count_next;
      end
    end

    // Credits are owed for free entries. Until the venue is ready they are
    // only counted, so a venue coming out of reset gets every free entry.
    assign credit_send = venue_ready[venue] && owed_q != '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owed_q <= '0;
        upd_credit[venue] <= 1'b0;
      end else begin
        if (!venue_ready[venue]) begin
          owed_q <= 2'd2 - count_next;
        end else begin
          owed_q <= owed_q + {1'b0, grant[venue]} - {1'b0, credit_send};
        end
        upd_credit[venue] <= credit_send;
      end
    end
  end

  // REJECT QUEUE
  logic [63:0] reject_update;

  if (REJECTS) begin : g_reject
    localparam int POINTER_W = $clog2(REJECT_DEPTH);

    logic [15:0]          entry_q [REJECT_DEPTH];
    logic [POINTER_W-1:0] write_pointer_q;
    logic [POINTER_W-1:0] read_pointer_q;
    logic [3:0]           count_q;
    logic [15:0]          head;
    update_t              update;

    assign request[4] = count_q != '0;
    assign head = entry_q[read_pointer_q];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        for (int index = 0; index < REJECT_DEPTH; index++) begin
          entry_q[index] <= '0;
        end
        write_pointer_q <= '0;
        read_pointer_q <= '0;
        count_q <= '0;
      end else begin
        if (reject_valid) begin
          entry_q[write_pointer_q] <= reject_data;
          write_pointer_q <= write_pointer_q + 1'b1;
        end
        if (grant[4]) begin
          read_pointer_q <= read_pointer_q + 1'b1;
        end
        count_q <= count_q + {3'b0, reject_valid} - {3'b0, grant[4]};
      end
    end

    // Queue entry: level [15:8], slot [7:3], venue [2:0]
    always_comb begin
      update = '0;
      update.venue = head[2:0];
      update.slot = head[7:3];
      update.reason = RSN_REJECT;
      update.level = head[15:8];
    end

    assign reject_update = update;
    assign reject_count = count_q;
  end else begin : g_no_reject
    assign reject_update = '0;
    assign reject_count = '0;
  end

  // ROUND-ROBIN ARBITER
  // The lowest request above the last grant wins, else the lowest request.
  logic [2:0] last_q;
  logic [2:0] chosen;
  logic       any_request;

  always_comb begin
    any_request = |request;
    chosen = '0;
    for (int index = INPUTS - 1; index >= 0; index--) begin
      if (request[index]) begin
        chosen = 3'(index);
      end
    end
    for (int index = INPUTS - 1; index >= 0; index--) begin
      if (request[index] && 3'(index) > last_q) begin
        chosen = 3'(index);
      end
    end
  end

  always_comb begin
    for (int index = 0; index < INPUTS; index++) begin
      grant[index] = any_request && chosen == 3'(index);
    end
  end

  // OUTPUT REGISTER
  logic [63:0] chosen_update;

  always_comb begin
    if (REJECTS && chosen == 3'd4) begin
      chosen_update = reject_update;
    end else begin
      chosen_update = {head_data[chosen[1:0]], VENUE_BASE + chosen};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_q <= 3'(INPUTS - 1);
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      if (any_request) begin
        last_q <= chosen;
      end
      out_valid <= any_request;
      out_data <= any_request ? chosen_update : '0;
    end
  end

endmodule
