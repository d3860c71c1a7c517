// Spine tap of one venue, which passes handshakes only while the venue is live.
module obr_tap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,

  // SPINE SIDE
  input  logic        ev_valid_in,
  input  logic        own_valid_in,
  input  logic        cfg_req_in,
  input  logic        upd_credit_in,
  output logic        ev_credit_out,
  output logic        own_credit_out,
  output logic        upd_valid_out,
  output logic        own_reject,
  output logic        cfg_ack_out,
  output logic        cfg_error,
  output logic [31:0] cfg_rdata_out,
  output logic        ready,

  // PARTITION SIDE
  output logic        part_rst_n,
  output logic        ev_valid,
  output logic        own_valid,
  output logic        cfg_req,
  output logic        upd_credit,
  input  logic        ev_credit,
  input  logic        own_credit,
  input  logic        upd_valid,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata
);

  // PARTITION RESET
  // The sequencers release a venue's reset only while its clock runs and its
  // outputs are not isolated, so the reset register is also the venue's live
  // state. Two equal registers hold it: one drives the partition's reset pin,
  // the other the handshake masks, so that neither carries the other's load
  // across the die. Each is one kit flop, which synthesis does not merge.
  logic live;

  obr_keep_flop u_part_rst (.clk(clk), .data_in(rst_n && !hold), .data_out(part_rst_n));
  obr_keep_flop u_live (.clk(clk), .data_in(rst_n && !hold), .data_out(live));

  // INWARD
  assign ev_valid = ev_valid_in && live;
  assign own_valid = own_valid_in && live;
  assign cfg_req = cfg_req_in && live;
  assign upd_credit = upd_credit_in && live;
  assign own_reject = own_valid_in && !live;

  // OUTWARD
  assign ev_credit_out = ev_credit && live;
  assign own_credit_out = own_credit && live;
  assign upd_valid_out = upd_valid && live;

  // CONFIGURATION
  // Every request gets exactly one answer here: the partition's acknowledge,
  // or an error when the venue is not live at the request or stops being live
  // before the acknowledge.
  logic pending_q;

  assign cfg_ack_out = pending_q && live && cfg_ack;
  assign cfg_error = (cfg_req_in && !live) || (pending_q && !live);
  assign cfg_rdata_out = cfg_ack_out ? cfg_rdata : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
    end else if (cfg_req) begin
      pending_q <= 1'b1;
    end else if (cfg_ack_out || cfg_error) begin
      pending_q <= 1'b0;
    end
  end

  // READY
  // Set by the first own credit after reset, when the init sweep has ended.
  always_ff @(posedge clk) begin
    if (!rst_n || !live) begin
      ready <= 1'b0;
    end else if (own_credit) begin
      ready <= 1'b1;
    end
  end

endmodule
