// Order-book partition of one venue.
module obr_part #(
  parameter int OWN_SLOTS = 8
) (
  input  logic clk_core,
  input  logic rst_n,

  input  logic ev_valid,
  input  logic [127:0] ev_data,
  output logic ev_credit,

  input  logic own_valid,
  input  logic [63:0] own_data,
  output logic own_credit,

  output logic upd_valid,
  output logic [63:0] upd_data,
  input  logic upd_credit,

  input  logic cfg_req,
  input  logic cfg_we,
  input  logic [7:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  import obr_pkg::*;

  // INIT SWEEP
  logic init_active;
  logic [7:0] init_index;
  logic [127:0] init_node0_word;
  logic [127:0] init_node1_word;
  logic init_done;
  logic init_done_pulse;

  // ISSUE AND BOOK QUEUE
  logic issue_ready;
  logic ev_issue;
  feed_event_t ev_issue_event;
  logic [TAG_W-1:0] ev_issue_opnum;
  logic slot_busy;
  logic hash_op_valid;
  book_op_t hash_op;
  logic hash_op_ready;
  logic op_valid;
  book_op_t op;
  logic op_ready;

  // CONFIGURATION
  logic [7:0][31:0] base_price;
  logic book_read_req;
  logic [8:0] book_read_index;
  logic book_read_table;
  logic book_read_issued;
  logic book_read_valid;
  logic [127:0] book_read_data;
  logic event_taken;
  logic own_taken;
  logic drop_valid;
  drop_e drop_reason;
  logic hash_full;
  logic node_full;
  logic stash_used;
  logic reject_pulse;
  logic update_pulse;
  logic [9:0] live_count;
  logic upd_credit_q;

  // FREE LISTS
  logic [1:0] node_available;
  logic [8:0] take_node0;
  logic [8:0] take_node1;
  logic pop_valid;
  logic pop_bank;
  logic free_push_valid;
  logic [8:0] free_push_node;
  logic [8:0] free_head0;
  logic [8:0] free_head1;
  logic free_empty0;
  logic free_empty1;
  logic refill_req0;
  logic [8:0] refill_node0;
  logic refill_req1;
  logic [8:0] refill_node1;
  logic refill_valid0;
  logic [8:0] refill_next0;
  logic refill_valid1;
  logic [8:0] refill_next1;
  logic [8:0] free_count0;
  logic [8:0] free_count1;

  // BACK END
  logic exec_done;
  logic exec_whole;
  logic tail_bank_we;
  logic [7:0] tail_bank_level;
  logic tail_bank_value;
  logic rec_valid;
  own_record_t rec;
  logic rec_ready;

  // SRAM PORTS
  logic h0_ce;
  logic h0_we;
  logic [7:0] h0_addr;
  logic [127:0] h0_wdata;
  logic [127:0] h0_rdata;
  logic h1_ce;
  logic h1_we;
  logic [7:0] h1_addr;
  logic [127:0] h1_wdata;
  logic [127:0] h1_rdata;
  logic n0_ce;
  logic n0_we;
  logic [7:0] n0_addr;
  logic [127:0] n0_wdata;
  logic [127:0] n0_rdata;
  logic n1_ce;
  logic n1_we;
  logic [7:0] n1_addr;
  logic [127:0] n1_wdata;
  logic [127:0] n1_rdata;
  logic l_ce;
  logic l_we;
  logic [7:0] l_addr;
  logic [63:0] l_wdata;
  logic [63:0] l_rdata;

  // Scan chains are stitched in the flow.
  assign scan_out = '0;

  // Scan inputs are connected by scan insertion, and registers are word aligned.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;
  assign unused_inputs = scan_en ^ (^scan_in) ^ (^cfg_addr[1:0]);
  /* verilator lint_on UNUSEDSIGNAL */

  // RESET REGISTER
  // rst_n is registered once at the pin, so the top's reset register drives
  // one load and the partition's reset tree has a whole cycle. The two input
  // registers that a sender may fill in the first cycle after the reset ends,
  // the configuration request and the update credit, take the pin itself; the
  // logic behind them leaves reset on the edge that they load.
  logic rst_q;

  always_ff @(posedge clk_core) begin
    rst_q <= rst_n;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      upd_credit_q <= 1'b0;
    end else begin
      upd_credit_q <= upd_credit;
    end
  end

  obr_init u_init (
    .clk(clk_core),
    .rst_n(rst_q),
    .active(init_active),
    .index(init_index),
    .node0_word(init_node0_word),
    .node1_word(init_node1_word),
    .done(init_done),
    .done_pulse(init_done_pulse)
  );

  obr_ingress u_ingress (
    .clk(clk_core),
    .rst_n(rst_q),
    .init_done_pulse(init_done_pulse),
    .init_done(init_done),
    .ev_valid(ev_valid),
    .ev_data(ev_data),
    .ev_credit(ev_credit),
    .own_valid(own_valid),
    .own_data(own_data),
    .own_credit(own_credit),
    .issue_ready(issue_ready),
    .ev_issue(ev_issue),
    .ev_issue_event(ev_issue_event),
    .ev_issue_opnum(ev_issue_opnum),
    .slot_busy(slot_busy),
    .hash_op_valid(hash_op_valid),
    .hash_op(hash_op),
    .hash_op_ready(hash_op_ready),
    .book_read_req(book_read_req),
    .book_read_index(book_read_index),
    .book_read_table(book_read_table),
    .book_read_issued(book_read_issued),
    .op_valid(op_valid),
    .op(op),
    .op_ready(op_ready),
    .event_taken(event_taken),
    .own_taken(own_taken)
  );

  obr_hash u_hash (
    .clk(clk_core),
    .rst_n(rst_q),
    .init_done(init_done),
    .issue_ready(issue_ready),
    .ev_issue(ev_issue),
    .ev_issue_event(ev_issue_event),
    .ev_issue_opnum(ev_issue_opnum),
    .slot_busy(slot_busy),
    .hash_op_valid(hash_op_valid),
    .hash_op(hash_op),
    .hash_op_ready(hash_op_ready),
    .base_price(base_price),
    .h0_ce(h0_ce),
    .h0_we(h0_we),
    .h0_addr(h0_addr),
    .h0_wdata(h0_wdata),
    .h0_rdata(h0_rdata),
    .h1_ce(h1_ce),
    .h1_we(h1_we),
    .h1_addr(h1_addr),
    .h1_wdata(h1_wdata),
    .h1_rdata(h1_rdata),
    .node_available(node_available),
    .nodes_free((free_count0 != 9'd0) || (free_count1 != 9'd0)),
    .take_node0(take_node0),
    .take_node1(take_node1),
    .pop_valid(pop_valid),
    .pop_bank(pop_bank),
    .tail_bank_we(tail_bank_we),
    .tail_bank_level(tail_bank_level),
    .tail_bank_value(tail_bank_value),
    .exec_done(exec_done),
    .exec_whole(exec_whole),
    .free_push(free_push_valid),
    .drop_valid(drop_valid),
    .drop_reason(drop_reason),
    .hash_full(hash_full),
    .node_full(node_full),
    .stash_used(stash_used)
  );

  obr_freelist u_freelist (
    .clk(clk_core),
    .rst_n(rst_q),
    .load(init_done_pulse),
    .pop_valid(pop_valid),
    .pop_bank(pop_bank),
    .push_valid(free_push_valid),
    .push_node(free_push_node),
    .refill_valid0(refill_valid0),
    .refill_next0(refill_next0),
    .refill_valid1(refill_valid1),
    .refill_next1(refill_next1),
    .available(node_available),
    .take_node0(take_node0),
    .take_node1(take_node1),
    .head0(free_head0),
    .head1(free_head1),
    .empty0(free_empty0),
    .empty1(free_empty1),
    .refill_req0(refill_req0),
    .refill_node0(refill_node0),
    .refill_req1(refill_req1),
    .refill_node1(refill_node1),
    .count0(free_count0),
    .count1(free_count1)
  );

  obr_book u_book (
    .clk(clk_core),
    .rst_n(rst_q),
    .init_done(init_done),
    .op_valid(op_valid),
    .op(op),
    .op_ready(op_ready),
    .exec_done(exec_done),
    .exec_whole(exec_whole),
    .free_push_valid(free_push_valid),
    .free_push_node(free_push_node),
    .free_head0(free_head0),
    .free_head1(free_head1),
    .free_empty0(free_empty0),
    .free_empty1(free_empty1),
    .refill_req0(refill_req0),
    .refill_node0(refill_node0),
    .refill_req1(refill_req1),
    .refill_node1(refill_node1),
    .refill_valid0(refill_valid0),
    .refill_next0(refill_next0),
    .refill_valid1(refill_valid1),
    .refill_next1(refill_next1),
    .tail_bank_we(tail_bank_we),
    .tail_bank_level(tail_bank_level),
    .tail_bank_value(tail_bank_value),
    .book_read_valid(book_read_valid),
    .book_read_data(book_read_data),
    .live_count(live_count),
    .rec_valid(rec_valid),
    .rec(rec),
    .rec_ready(rec_ready),
    .n0_ce(n0_ce),
    .n0_we(n0_we),
    .n0_addr(n0_addr),
    .n0_wdata(n0_wdata),
    .n0_rdata(n0_rdata),
    .n1_ce(n1_ce),
    .n1_we(n1_we),
    .n1_addr(n1_addr),
    .n1_wdata(n1_wdata),
    .n1_rdata(n1_rdata),
    .l_ce(l_ce),
    .l_we(l_we),
    .l_addr(l_addr),
    .l_wdata(l_wdata),
    .l_rdata(l_rdata)
  );

  obr_own #(
    .OWN_SLOTS(OWN_SLOTS)
  ) u_own (
    .clk(clk_core),
    .rst_n(rst_q),
    .init_done(init_done),
    .rec_valid(rec_valid),
    .rec(rec),
    .rec_ready(rec_ready),
    .upd_valid(upd_valid),
    .upd_data(upd_data),
    .upd_credit(upd_credit_q),
    .reject_pulse(reject_pulse),
    .update_pulse(update_pulse)
  );

  obr_cfg #(
    .OWN_SLOTS(OWN_SLOTS)
  ) u_cfg (
    .clk(clk_core),
    .rst_n(rst_q),
    .pin_rst_n(rst_n),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_word(cfg_addr[7:2]),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .init_done(init_done),
    .base_price(base_price),
    .book_read_req(book_read_req),
    .book_read_index(book_read_index),
    .book_read_table(book_read_table),
    .book_read_issued(book_read_issued),
    .book_read_valid(book_read_valid),
    .book_read_data(book_read_data),
    .event_taken(event_taken),
    .own_taken(own_taken),
    .drop_valid(drop_valid),
    .drop_reason(drop_reason),
    .own_reject(reject_pulse),
    .update_sent(update_pulse),
    .hash_full(hash_full),
    .node_full(node_full),
    .stash_used(stash_used),
    .live_count(live_count),
    .free_count0(free_count0),
    .free_count1(free_count1)
  );

  // SRAMS
  // The init sweep owns every SRAM port until it ends.
  obr_sram_256x128 u_h0 (
    .clk(clk_core),
    .ce(init_active || h0_ce),
    .we(init_active || h0_we),
    .addr(init_active ? init_index : h0_addr),
    .wdata(init_active ? 128'd0 : h0_wdata),
    .rdata(h0_rdata)
  );

  obr_sram_256x128 u_h1 (
    .clk(clk_core),
    .ce(init_active || h1_ce),
    .we(init_active || h1_we),
    .addr(init_active ? init_index : h1_addr),
    .wdata(init_active ? 128'd0 : h1_wdata),
    .rdata(h1_rdata)
  );

  obr_sram_256x128 u_n0 (
    .clk(clk_core),
    .ce(init_active || n0_ce),
    .we(init_active || n0_we),
    .addr(init_active ? init_index : n0_addr),
    .wdata(init_active ? init_node0_word : n0_wdata),
    .rdata(n0_rdata)
  );

  obr_sram_256x128 u_n1 (
    .clk(clk_core),
    .ce(init_active || n1_ce),
    .we(init_active || n1_we),
    .addr(init_active ? init_index : n1_addr),
    .wdata(init_active ? init_node1_word : n1_wdata),
    .rdata(n1_rdata)
  );

  obr_sram_256x64 u_l (
    .clk(clk_core),
    .ce(init_active || l_ce),
    .we(init_active || l_we),
    .addr(init_active ? init_index : l_addr),
    .wdata(init_active ? 64'd0 : l_wdata),
    .rdata(l_rdata)
  );

endmodule
