// Partition configuration registers, event counters and the book read port.
module obr_cfg #(
  parameter int OWN_SLOTS = 16
) (
  input  logic clk,
  input  logic rst_n,
  // The partition's reset pin itself, for the request register only
  input  logic pin_rst_n,

  input  logic cfg_req,
  input  logic cfg_we,
  input  logic [5:0] cfg_word,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic init_done,
  output logic [7:0][31:0] base_price,

  output logic book_read_req,
  output logic [8:0] book_read_index,
  output logic book_read_table,
  input  logic book_read_issued,
  input  logic book_read_valid,
  input  logic [127:0] book_read_data,

  input  logic event_taken,
  input  logic own_taken,
  input  logic drop_valid,
  input  obr_pkg::drop_e drop_reason,
  input  logic own_reject,
  input  logic update_sent,
  input  logic hash_full,
  input  logic node_full,
  input  logic stash_used,
  input  logic [9:0] live_count,
  input  logic [8:0] free_count0,
  input  logic [8:0] free_count1
);

  import obr_pkg::*;

  localparam int COUNTERS = 8;
  localparam int C_EVENTS = 0;
  localparam int C_OWNS = 1;
  localparam int C_DROP_WINDOW = 2;
  localparam int C_OWN_REJECTS = 6;
  localparam int C_UPDATES = 7;

  logic req_q;
  logic we_q;
  logic [5:0] word_q;
  logic [31:0] wdata_q;
  logic [2:0] status_sticky;
  logic [31:0] counter [COUNTERS];
  logic [COUNTERS-1:0] count_up;
  logic book_wait;
  logic [127:0] book_data;
  logic [31:0] read_value;
  logic book_sel_write;
  logic [2:0] counter_index;

  // REQUEST REGISTERS
  // A request in the first cycle after the reset ends is kept: this register
  // follows the pin, and the logic behind it leaves reset on the same edge.
  always_ff @(posedge clk) begin
    if (!pin_rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_req) begin
      we_q <= cfg_we;
      word_q <= cfg_word;
      wdata_q <= cfg_wdata;
    end
  end

  assign book_sel_write = req_q && we_q && (word_q == 6'h18);

  // BASE PRICES, STATUS AND BOOK SELECT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_price <= '0;
      status_sticky <= '0;
      book_read_req <= 1'b0;
      book_read_index <= '0;
      book_read_table <= 1'b0;
      book_wait <= 1'b0;
    end else begin
      if (req_q && we_q && (word_q[5:3] == 3'b010)) begin
        base_price[word_q[2:0]] <= wdata_q;
      end

      if (req_q && we_q && (word_q == 6'h01)) begin
        status_sticky <= status_sticky & ~wdata_q[3:1];
      end
      if (hash_full) begin
        status_sticky[0] <= 1'b1;
      end
      if (node_full) begin
        status_sticky[1] <= 1'b1;
      end
      if (stash_used) begin
        status_sticky[2] <= 1'b1;
      end

      if (book_sel_write) begin
        book_read_index <= wdata_q[8:0];
        book_read_table <= wdata_q[12];
        book_read_req <= 1'b1;
        book_wait <= 1'b1;
      end else begin
        if (book_read_issued) begin
          book_read_req <= 1'b0;
        end
        if (book_read_valid) begin
          book_wait <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (book_wait && book_read_valid) begin
      book_data <= book_read_data;
    end
  end

  // COUNTERS
  always_comb begin
    count_up = '0;
    count_up[C_EVENTS] = event_taken;
    count_up[C_OWNS] = own_taken;
    count_up[C_DROP_WINDOW + int'(drop_reason)] = drop_valid;
    count_up[C_OWN_REJECTS] = own_reject;
    count_up[C_UPDATES] = update_sent;
  end

  // Counters stop at 2^32-1 instead of wrapping.
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter[index] <= '0;
      end else if (count_up[index] && (counter[index] != '1)) begin
        counter[index] <= counter[index] + 32'd1;
      end
    end
  end

  // READ DATA
  assign counter_index = word_q[2:0] - 3'd4;

  always_comb begin
    read_value = '0;
    case (word_q)
      6'h00: read_value = {16'd0, 8'd1, 8'(OWN_SLOTS)};
      6'h01: read_value = {28'd0, status_sticky, init_done};
      6'h02: read_value = {22'd0, live_count};
      6'h03: read_value = {7'd0, free_count1, 7'd0, free_count0};
      6'h18: read_value = {19'd0, book_read_table, 3'd0, book_read_index};
      default: begin
        if ((word_q >= 6'h04) && (word_q <= 6'h0B)) begin
          read_value = counter[counter_index];
        end
        if (word_q[5:3] == 3'b010) begin
          read_value = base_price[word_q[2:0]];
        end
        if (word_q[5:2] == 4'b0111) begin
          read_value = book_data[32*word_q[1:0] +: 32];
        end
      end
    endcase
  end

  // ACKNOWLEDGE
  // A BOOK_SEL write is acknowledged when the book's answer is in BOOK_DATA.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= (req_q && !book_sel_write) || (book_wait && book_read_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else if (req_q && !book_sel_write) begin
      cfg_rdata <= we_q ? 32'd0 : read_value;
    end else if (book_wait && book_read_valid) begin
      cfg_rdata <= 32'd0;
    end
  end

endmodule
