// Top of the order-book engine: eight partitions around the feed, update and control spine.
module obr_top (
  input  logic         clk_core,
  input  logic         clk_apb,
  input  logic         rst_core_n,
  input  logic         rst_apb_n,

  input  logic         feed0_valid,
  input  logic [127:0] feed0_data,
  output logic         feed0_ready,
  input  logic         feed1_valid,
  input  logic [127:0] feed1_data,
  output logic         feed1_ready,
  input  logic         feed2_valid,
  input  logic [127:0] feed2_data,
  output logic         feed2_ready,
  input  logic         feed3_valid,
  input  logic [127:0] feed3_data,
  output logic         feed3_ready,

  input  logic         own_valid,
  input  logic [63:0]  own_data,
  output logic         own_ready,

  output logic         upd0_valid,
  output logic [63:0]  upd0_data,
  output logic         upd1_valid,
  output logic [63:0]  upd1_data,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  // Registers are 32-bit aligned, so bits 1:0 are ignored.
  input  logic [11:0]  apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         pwr_good,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Bits 35:32 feed the top's own chains, which scan insertion connects.
  input  logic [35:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic apb_rst_n;

  obr_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .rst_out_n(core_rst_n)
  );

  obr_reset_sync u_apb_reset_sync (
    .clk(clk_apb),
    .rst_in_n(rst_apb_n),
    .rst_out_n(apb_rst_n)
  );

  // REGIONAL RESET COPIES
  // One synchronizer output cannot reach the spine registers across the die
  // in a cycle. It feeds five equal copies instead, one for each region, which
  // the placer puts among their loads. Like the synchronizer they are cleared
  // asynchronously, so the domain enters reset as soon as before, and every
  // clk_core register of the top takes a copy, so the whole domain leaves
  // reset on one edge, one cycle after the synchronizer. Like the
  // synchronizer they stay out of the scan chains.
  logic rst_ctrl_q;       // sequencers and the APB core
  logic rst_west_q;       // west edge: steering, stage 1, return 1, merge 0, update ports
  logic rst_taps_west_q;  // taps of venues 0 to 3
  logic rst_mid_q;        // stage 2 and return 2
  logic rst_east_q;       // stage 3, return 3, merge 1, east copies, taps of venues 4 to 7

  obr_reset_copy u_rst_ctrl (.clk(clk_core), .rst_in_n(core_rst_n), .rst_out_n(rst_ctrl_q));
  obr_reset_copy u_rst_west (.clk(clk_core), .rst_in_n(core_rst_n), .rst_out_n(rst_west_q));
  obr_reset_copy u_rst_taps_west (.clk(clk_core), .rst_in_n(core_rst_n), .rst_out_n(rst_taps_west_q));
  obr_reset_copy u_rst_mid (.clk(clk_core), .rst_in_n(core_rst_n), .rst_out_n(rst_mid_q));
  obr_reset_copy u_rst_east (.clk(clk_core), .rst_in_n(core_rst_n), .rst_out_n(rst_east_q));

  // POWER AND VENUE CONTROL
  logic       iso;
  logic       group_clk_en;
  logic       group_hold;
  logic       power_write;
  logic       power_request_in;
  logic       lost_clear;
  logic       power_request;
  logic [2:0] power_state;
  logic       power_good;
  logic       power_lost;
  logic [7:0] venue_enable;
  logic [7:0] venue_clk_en;
  logic [7:0] venue_hold;
  logic [7:0] hold;
  logic [7:0] live_west;
  logic       isolate_n;

  obr_power_seq u_power_seq (
    .clk(clk_core),
    .rst_n(rst_ctrl_q),
    .test_mode(test_mode),
    .pwr_good(pwr_good),
    .power_write(power_write),
    .power_request_in(power_request_in),
    .lost_clear(lost_clear),
    .power_request(power_request),
    .state(power_state),
    .power_good(power_good),
    .power_lost(power_lost),
    .iso_q(iso),
    .clk_en_q(group_clk_en),
    .rst_hold_q(group_hold)
  );

  for (genvar venue = 0; venue < 8; venue++) begin : g_venue_seq
    obr_venue_seq u_venue_seq (
      .clk(clk_core),
      .rst_n(rst_ctrl_q),
      .test_mode(test_mode),
      .enable(venue_enable[venue]),
      .clk_en_q(venue_clk_en[venue]),
      .hold_q(venue_hold[venue])
    );
  end

  assign hold = venue_hold | {{4{group_hold}}, 4'b0};

  // EAST POWER CONTROL
  // The clamps and clock gates of venues 4 to 7 take their enables from copies
  // in the east spine, because the sequencer sits about 600 um away below the
  // north pins. The copy adds one cycle: isolate_n falls within five clk_core
  // periods of a pwr_good fall at the pin, six with a metastable first
  // synchronizer stage. Like the sequencer, these registers stay out of the
  // scan chains.
  logic       iso_east_q;
  logic       group_clk_en_east_q;
  logic [7:4] venue_clk_en_east_q;

  always_ff @(posedge clk_core) begin
    if (!rst_east_q) begin
      iso_east_q <= 1'b1;
      group_clk_en_east_q <= 1'b0;
      venue_clk_en_east_q <= '0;
    end else begin
      iso_east_q <= iso;
      group_clk_en_east_q <= group_clk_en;
      venue_clk_en_east_q <= venue_clk_en[7:4];
    end
  end

  assign isolate_n = !iso_east_q;

  // West-edge copy of the live state, on the same edge as the taps' copies.
  obr_spine_stage #(.WIDTH(8)) u_live_west (
    .clk(clk_core),
    .rst_n(rst_west_q),
    .stage_in(~hold),
    .stage_out(live_west)
  );

  // West-edge copy of the off state, which decides the feed drops
  logic       group_off;
  logic [7:0] venue_off;
  logic [7:0] off_west;

  assign group_off = power_state == 3'd0 || power_state == 3'd4;  // OFF or DRAIN
  assign venue_off = ~venue_enable | {{4{group_off}}, 4'b0};

  obr_spine_stage #(.WIDTH(8)) u_off_west (
    .clk(clk_core),
    .rst_n(rst_west_q),
    .stage_in(venue_off),
    .stage_out(off_west)
  );

  // WEST EDGE: FEED STREAMS
  logic [3:0]        feed_valid;
  logic [3:0][127:0] feed_data;
  logic [3:0]        feed_ready;
  logic [7:0]        steer_ev_valid;
  logic [3:0][127:0] steer_ev_data;
  logic [3:0]        feed_drop;
  logic [7:0]        ev_credit_return;

  assign feed_valid = {feed3_valid, feed2_valid, feed1_valid, feed0_valid};
  assign feed_data = {feed3_data, feed2_data, feed1_data, feed0_data};
  assign {feed3_ready, feed2_ready, feed1_ready, feed0_ready} = feed_ready;

  for (genvar stream = 0; stream < 4; stream++) begin : g_feed
    obr_feed_steer u_feed_steer (
      .clk(clk_core),
      .rst_n(rst_west_q),
      .feed_valid(feed_valid[stream]),
      .feed_data(feed_data[stream]),
      .feed_ready(feed_ready[stream]),
      .venue_live(live_west[2*stream +: 2]),
      .venue_off(off_west[2*stream +: 2]),
      .credit_return(ev_credit_return[2*stream +: 2]),
      .ev_valid(steer_ev_valid[2*stream +: 2]),
      .ev_data(steer_ev_data[stream]),
      .drop(feed_drop[stream])
    );
  end

  // WEST EDGE: OWN ORDERS
  logic [7:0]  steer_own_valid;
  logic        steer_own_bounce;
  logic [63:0] steer_own_data;
  logic [7:0]  own_credit_return;
  logic [3:0]  reject_count;

  obr_own_steer u_own_steer (
    .clk(clk_core),
    .rst_n(rst_west_q),
    .own_valid(own_valid),
    .own_data(own_data),
    .own_ready(own_ready),
    .venue_live(live_west),
    .credit_return(own_credit_return),
    .reject_count(reject_count),
    .order_valid(steer_own_valid),
    .order_bounce(steer_own_bounce),
    .order_data(steer_own_data)
  );

  // SPINE STAGE 1, NEAR X = 200
  logic [7:0]        stage1_ev_valid;
  logic [3:0][127:0] stage1_ev_data;
  logic [7:0]        stage1_own_valid;
  logic              stage1_own_bounce;
  logic [63:0]       stage1_own_data;
  logic [3:0]        stage1_upd_credit;
  logic [3:0]        merge0_credit;

  obr_spine_stage #(.WIDTH(8 + 512 + 8 + 1 + 64 + 4)) u_stage_1 (
    .clk(clk_core),
    .rst_n(rst_west_q),
    .stage_in({steer_ev_valid, steer_ev_data, steer_own_valid, steer_own_bounce, steer_own_data,
               merge0_credit}),
    .stage_out({stage1_ev_valid, stage1_ev_data, stage1_own_valid, stage1_own_bounce, stage1_own_data,
                stage1_upd_credit})
  );

  // CONFIGURATION BUS
  logic [7:0]  cfg_req;
  logic        cfg_we;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;

  // SPINE STAGES 2 AND 3, EITHER SIDE OF THE KEEP-OUT
  // Venues 4 to 7 only. The own-order stream still carries every venue's
  // orders, so a reject decided in the west half rides along to stage 3 and
  // returns from there with those of the east half.
  logic [3:0]        west_own_reject;
  logic [3:0]        stage2_ev_valid;
  logic [1:0][127:0] stage2_ev_data;
  logic [3:0]        stage2_own_valid;
  logic              stage2_own_reject;
  logic [63:0]       stage2_own_data;
  logic [3:0]        stage2_cfg_req;
  logic              stage2_cfg_we;
  logic [7:0]        stage2_cfg_addr;
  logic [31:0]       stage2_cfg_wdata;
  logic [3:0]        stage3_ev_valid;
  logic [1:0][127:0] stage3_ev_data;
  logic [3:0]        stage3_own_valid;
  logic              stage3_own_reject;
  logic [63:0]       stage3_own_data;
  logic [3:0]        stage3_cfg_req;
  logic              stage3_cfg_we;
  logic [7:0]        stage3_cfg_addr;
  logic [31:0]       stage3_cfg_wdata;

  localparam int EAST_WIDTH = 4 + 256 + 4 + 1 + 64 + 4 + 1 + 8 + 32;

  obr_spine_stage #(.WIDTH(EAST_WIDTH)) u_stage_2 (
    .clk(clk_core),
    .rst_n(rst_mid_q),
    .stage_in({stage1_ev_valid[7:4], stage1_ev_data[3:2], stage1_own_valid[7:4],
               stage1_own_bounce || (|west_own_reject), stage1_own_data,
               cfg_req[7:4], cfg_we, cfg_addr, cfg_wdata}),
    .stage_out({stage2_ev_valid, stage2_ev_data, stage2_own_valid, stage2_own_reject, stage2_own_data,
                stage2_cfg_req, stage2_cfg_we, stage2_cfg_addr, stage2_cfg_wdata})
  );

  obr_spine_stage #(.WIDTH(EAST_WIDTH)) u_stage_3 (
    .clk(clk_core),
    .rst_n(rst_east_q),
    .stage_in({stage2_ev_valid, stage2_ev_data, stage2_own_valid, stage2_own_reject, stage2_own_data,
               stage2_cfg_req, stage2_cfg_we, stage2_cfg_addr, stage2_cfg_wdata}),
    .stage_out({stage3_ev_valid, stage3_ev_data, stage3_own_valid, stage3_own_reject, stage3_own_data,
                stage3_cfg_req, stage3_cfg_we, stage3_cfg_addr, stage3_cfg_wdata})
  );

  // VENUES
  logic [7:0]        part_clk;
  logic [7:0]        part_rst_n;
  logic [7:0]        part_ev_valid;
  logic [7:0][127:0] part_ev_data;
  logic [7:0]        part_own_valid;
  logic [7:0][63:0]  part_own_data;
  logic [7:0]        part_upd_credit;
  logic [7:0]        part_cfg_req;
  logic [7:0]        part_cfg_we;
  logic [7:0][7:0]   part_cfg_addr;
  logic [7:0][31:0]  part_cfg_wdata;

  // Partition outputs as driven, and after the clamps of venues 4 to 7
  logic [7:0]        raw_ev_credit;
  logic [7:0]        raw_own_credit;
  logic [7:0]        raw_upd_valid;
  logic [7:0][63:0]  raw_upd_data;
  logic [7:0]        raw_cfg_ack;
  logic [7:0][31:0]  raw_cfg_rdata;
  logic [7:0][3:0]   raw_scan_out;
  logic [7:0]        venue_ev_credit;
  logic [7:0]        venue_own_credit;
  logic [7:0]        venue_upd_valid;
  logic [7:0][63:0]  venue_upd_data;
  logic [7:0]        venue_cfg_ack;
  logic [7:0][31:0]  venue_cfg_rdata;
  logic [7:0][3:0]   venue_scan_out;

  // Tap outputs toward the spine
  logic [7:0]        tap_ev_credit;
  logic [7:0]        tap_own_credit;
  logic [7:0]        tap_upd_valid;
  logic [7:0]        tap_own_reject;
  logic [7:0]        tap_cfg_ack;
  logic [7:0]        tap_cfg_error;
  logic [7:0][31:0]  tap_cfg_rdata;
  logic [7:0]        tap_ready;
  logic [3:0]        merge1_credit;

  // Answers of venues 4 to 7, one cycle after their taps
  logic [3:0]        east_ev_credit;
  logic [3:0]        east_own_credit;
  logic [3:0]        east_cfg_ack;
  logic [3:0]        east_cfg_error;
  logic [3:0][31:0]  east_cfg_rdata;

  for (genvar venue = 0; venue < 8; venue++) begin : g_venue
    logic ev_valid_in;
    logic own_valid_in;
    logic cfg_req_in;
    logic upd_credit_in;
    logic clock_enable;
    logic test_enable;
    logic tap_rst_n;

    if (venue < 4) begin : g_west
      assign ev_valid_in = stage1_ev_valid[venue];
      assign own_valid_in = stage1_own_valid[venue];
      assign cfg_req_in = cfg_req[venue];
      assign upd_credit_in = stage1_upd_credit[venue];
      assign part_ev_data[venue] = stage1_ev_data[venue / 2];
      assign part_own_data[venue] = stage1_own_data;
      assign part_cfg_we[venue] = cfg_we;
      assign part_cfg_addr[venue] = cfg_addr;
      assign part_cfg_wdata[venue] = cfg_wdata;
      assign clock_enable = venue_clk_en[venue];
      assign test_enable = scan_en;

      assign venue_ev_credit[venue] = raw_ev_credit[venue];
      assign venue_own_credit[venue] = raw_own_credit[venue];
      assign venue_upd_valid[venue] = raw_upd_valid[venue];
      assign venue_upd_data[venue] = raw_upd_data[venue];
      assign venue_cfg_ack[venue] = raw_cfg_ack[venue];
      assign venue_cfg_rdata[venue] = raw_cfg_rdata[venue];
      assign venue_scan_out[venue] = raw_scan_out[venue];
    end else begin : g_east
      assign ev_valid_in = stage3_ev_valid[venue - 4];
      assign own_valid_in = stage3_own_valid[venue - 4];
      assign cfg_req_in = stage3_cfg_req[venue - 4];
      assign upd_credit_in = merge1_credit[venue - 4];
      assign part_ev_data[venue] = stage3_ev_data[venue / 2 - 2];
      assign part_own_data[venue] = stage3_own_data;
      assign part_cfg_we[venue] = stage3_cfg_we;
      assign part_cfg_addr[venue] = stage3_cfg_addr;
      assign part_cfg_wdata[venue] = stage3_cfg_wdata;

      // No clock, in shift either, reaches a partition of a group that is off.
      assign clock_enable = venue_clk_en_east_q[venue] && group_clk_en_east_q;
      assign test_enable = scan_en && group_clk_en_east_q;

      // CLAMPS
      logic [103:0] raw_outputs;
      logic [103:0] clamped_outputs;

      assign raw_outputs = {raw_ev_credit[venue], raw_own_credit[venue], raw_upd_valid[venue],
                            raw_upd_data[venue], raw_cfg_ack[venue], raw_cfg_rdata[venue],
                            raw_scan_out[venue]};
      assign {venue_ev_credit[venue], venue_own_credit[venue], venue_upd_valid[venue],
              venue_upd_data[venue], venue_cfg_ack[venue], venue_cfg_rdata[venue],
              venue_scan_out[venue]} = clamped_outputs;

      for (genvar bit_index = 0; bit_index < 104; bit_index++) begin : g_clamp
        obr_clamp u_clamp (
          .data_in(raw_outputs[bit_index]),
          .isolate_n(isolate_n),
          .data_out(clamped_outputs[bit_index])
        );
      end
    end

    assign tap_rst_n = venue < 4 ? rst_taps_west_q : rst_east_q;

    obr_clock_gate u_clock_gate (
      .clk(clk_core),
      .enable(clock_enable),
      .test_enable(test_enable),
      .gated_clk(part_clk[venue])
    );

    obr_tap u_tap (
      .clk(clk_core),
      .rst_n(tap_rst_n),
      .hold(hold[venue]),
      .ev_valid_in(ev_valid_in),
      .own_valid_in(own_valid_in),
      .cfg_req_in(cfg_req_in),
      .upd_credit_in(upd_credit_in),
      .ev_credit_out(tap_ev_credit[venue]),
      .own_credit_out(tap_own_credit[venue]),
      .upd_valid_out(tap_upd_valid[venue]),
      .own_reject(tap_own_reject[venue]),
      .cfg_ack_out(tap_cfg_ack[venue]),
      .cfg_error(tap_cfg_error[venue]),
      .cfg_rdata_out(tap_cfg_rdata[venue]),
      .ready(tap_ready[venue]),
      .part_rst_n(part_rst_n[venue]),
      .ev_valid(part_ev_valid[venue]),
      .own_valid(part_own_valid[venue]),
      .cfg_req(part_cfg_req[venue]),
      .upd_credit(part_upd_credit[venue]),
      .ev_credit(venue_ev_credit[venue]),
      .own_credit(venue_own_credit[venue]),
      .upd_valid(venue_upd_valid[venue]),
      .cfg_ack(venue_cfg_ack[venue]),
      .cfg_rdata(venue_cfg_rdata[venue])
    );

    // EAST RETURN REGISTER
    // The answers of venues 4 to 7 are registered beside their taps, so that
    // no path runs from a partition's output through the clamps and across
    // the east half in one cycle. Acknowledge and error move together.
    if (venue >= 4) begin : g_east_return
      obr_spine_stage #(.WIDTH(1 + 1 + 1 + 1 + 32)) u_return_q (
        .clk(clk_core),
        .rst_n(rst_east_q),
        .stage_in({tap_ev_credit[venue], tap_own_credit[venue], tap_cfg_ack[venue], tap_cfg_error[venue],
                   tap_cfg_rdata[venue]}),
        .stage_out({east_ev_credit[venue - 4], east_own_credit[venue - 4], east_cfg_ack[venue - 4],
                    east_cfg_error[venue - 4], east_cfg_rdata[venue - 4]})
      );
    end

    assign scan_out[4*venue +: 4] = venue_scan_out[venue];
  end

  assign west_own_reject = tap_own_reject[3:0];
  assign scan_out[35:32] = '0;

  // PARTITIONS
  obr_part u_part_0 (
    .clk_core(part_clk[0]), .rst_n(part_rst_n[0]),
    .ev_valid(part_ev_valid[0]), .ev_data(part_ev_data[0]), .ev_credit(raw_ev_credit[0]),
    .own_valid(part_own_valid[0]), .own_data(part_own_data[0]), .own_credit(raw_own_credit[0]),
    .upd_valid(raw_upd_valid[0]), .upd_data(raw_upd_data[0]), .upd_credit(part_upd_credit[0]),
    .cfg_req(part_cfg_req[0]), .cfg_we(part_cfg_we[0]), .cfg_addr(part_cfg_addr[0]),
    .cfg_wdata(part_cfg_wdata[0]), .cfg_ack(raw_cfg_ack[0]), .cfg_rdata(raw_cfg_rdata[0]),
    .scan_en(scan_en), .scan_in(scan_in[3:0]), .scan_out(raw_scan_out[0])
  );

  obr_part u_part_1 (
    .clk_core(part_clk[1]), .rst_n(part_rst_n[1]),
    .ev_valid(part_ev_valid[1]), .ev_data(part_ev_data[1]), .ev_credit(raw_ev_credit[1]),
    .own_valid(part_own_valid[1]), .own_data(part_own_data[1]), .own_credit(raw_own_credit[1]),
    .upd_valid(raw_upd_valid[1]), .upd_data(raw_upd_data[1]), .upd_credit(part_upd_credit[1]),
    .cfg_req(part_cfg_req[1]), .cfg_we(part_cfg_we[1]), .cfg_addr(part_cfg_addr[1]),
    .cfg_wdata(part_cfg_wdata[1]), .cfg_ack(raw_cfg_ack[1]), .cfg_rdata(raw_cfg_rdata[1]),
    .scan_en(scan_en), .scan_in(scan_in[7:4]), .scan_out(raw_scan_out[1])
  );

  obr_part u_part_2 (
    .clk_core(part_clk[2]), .rst_n(part_rst_n[2]),
    .ev_valid(part_ev_valid[2]), .ev_data(part_ev_data[2]), .ev_credit(raw_ev_credit[2]),
    .own_valid(part_own_valid[2]), .own_data(part_own_data[2]), .own_credit(raw_own_credit[2]),
    .upd_valid(raw_upd_valid[2]), .upd_data(raw_upd_data[2]), .upd_credit(part_upd_credit[2]),
    .cfg_req(part_cfg_req[2]), .cfg_we(part_cfg_we[2]), .cfg_addr(part_cfg_addr[2]),
    .cfg_wdata(part_cfg_wdata[2]), .cfg_ack(raw_cfg_ack[2]), .cfg_rdata(raw_cfg_rdata[2]),
    .scan_en(scan_en), .scan_in(scan_in[11:8]), .scan_out(raw_scan_out[2])
  );

  obr_part u_part_3 (
    .clk_core(part_clk[3]), .rst_n(part_rst_n[3]),
    .ev_valid(part_ev_valid[3]), .ev_data(part_ev_data[3]), .ev_credit(raw_ev_credit[3]),
    .own_valid(part_own_valid[3]), .own_data(part_own_data[3]), .own_credit(raw_own_credit[3]),
    .upd_valid(raw_upd_valid[3]), .upd_data(raw_upd_data[3]), .upd_credit(part_upd_credit[3]),
    .cfg_req(part_cfg_req[3]), .cfg_we(part_cfg_we[3]), .cfg_addr(part_cfg_addr[3]),
    .cfg_wdata(part_cfg_wdata[3]), .cfg_ack(raw_cfg_ack[3]), .cfg_rdata(raw_cfg_rdata[3]),
    .scan_en(scan_en), .scan_in(scan_in[15:12]), .scan_out(raw_scan_out[3])
  );

  obr_part u_part_4 (
    .clk_core(part_clk[4]), .rst_n(part_rst_n[4]),
    .ev_valid(part_ev_valid[4]), .ev_data(part_ev_data[4]), .ev_credit(raw_ev_credit[4]),
    .own_valid(part_own_valid[4]), .own_data(part_own_data[4]), .own_credit(raw_own_credit[4]),
    .upd_valid(raw_upd_valid[4]), .upd_data(raw_upd_data[4]), .upd_credit(part_upd_credit[4]),
    .cfg_req(part_cfg_req[4]), .cfg_we(part_cfg_we[4]), .cfg_addr(part_cfg_addr[4]),
    .cfg_wdata(part_cfg_wdata[4]), .cfg_ack(raw_cfg_ack[4]), .cfg_rdata(raw_cfg_rdata[4]),
    .scan_en(scan_en), .scan_in(scan_in[19:16]), .scan_out(raw_scan_out[4])
  );

  obr_part u_part_5 (
    .clk_core(part_clk[5]), .rst_n(part_rst_n[5]),
    .ev_valid(part_ev_valid[5]), .ev_data(part_ev_data[5]), .ev_credit(raw_ev_credit[5]),
    .own_valid(part_own_valid[5]), .own_data(part_own_data[5]), .own_credit(raw_own_credit[5]),
    .upd_valid(raw_upd_valid[5]), .upd_data(raw_upd_data[5]), .upd_credit(part_upd_credit[5]),
    .cfg_req(part_cfg_req[5]), .cfg_we(part_cfg_we[5]), .cfg_addr(part_cfg_addr[5]),
    .cfg_wdata(part_cfg_wdata[5]), .cfg_ack(raw_cfg_ack[5]), .cfg_rdata(raw_cfg_rdata[5]),
    .scan_en(scan_en), .scan_in(scan_in[23:20]), .scan_out(raw_scan_out[5])
  );

  obr_part u_part_6 (
    .clk_core(part_clk[6]), .rst_n(part_rst_n[6]),
    .ev_valid(part_ev_valid[6]), .ev_data(part_ev_data[6]), .ev_credit(raw_ev_credit[6]),
    .own_valid(part_own_valid[6]), .own_data(part_own_data[6]), .own_credit(raw_own_credit[6]),
    .upd_valid(raw_upd_valid[6]), .upd_data(raw_upd_data[6]), .upd_credit(part_upd_credit[6]),
    .cfg_req(part_cfg_req[6]), .cfg_we(part_cfg_we[6]), .cfg_addr(part_cfg_addr[6]),
    .cfg_wdata(part_cfg_wdata[6]), .cfg_ack(raw_cfg_ack[6]), .cfg_rdata(raw_cfg_rdata[6]),
    .scan_en(scan_en), .scan_in(scan_in[27:24]), .scan_out(raw_scan_out[6])
  );

  obr_part u_part_7 (
    .clk_core(part_clk[7]), .rst_n(part_rst_n[7]),
    .ev_valid(part_ev_valid[7]), .ev_data(part_ev_data[7]), .ev_credit(raw_ev_credit[7]),
    .own_valid(part_own_valid[7]), .own_data(part_own_data[7]), .own_credit(raw_own_credit[7]),
    .upd_valid(raw_upd_valid[7]), .upd_data(raw_upd_data[7]), .upd_credit(part_upd_credit[7]),
    .cfg_req(part_cfg_req[7]), .cfg_we(part_cfg_we[7]), .cfg_addr(part_cfg_addr[7]),
    .cfg_wdata(part_cfg_wdata[7]), .cfg_ack(raw_cfg_ack[7]), .cfg_rdata(raw_cfg_rdata[7]),
    .scan_en(scan_en), .scan_in(scan_in[31:28]), .scan_out(raw_scan_out[7])
  );

  // RETURN STAGE 1, NEAR X = 200
  logic [3:0]       return1_upd_valid;
  logic [3:0][63:3] return1_upd_data;
  logic [3:0]       return1_ev_credit;
  logic [3:0]       return1_own_credit;
  logic [3:0][63:3] west_upd_data;

  for (genvar venue = 0; venue < 4; venue++) begin : g_west_update
    assign west_upd_data[venue] = venue_upd_data[venue][63:3];
  end

  obr_spine_stage #(.WIDTH(4 + 244 + 4 + 4)) u_return_1 (
    .clk(clk_core),
    .rst_n(rst_west_q),
    .stage_in({tap_upd_valid[3:0], west_upd_data, tap_ev_credit[3:0], tap_own_credit[3:0]}),
    .stage_out({return1_upd_valid, return1_upd_data, return1_ev_credit, return1_own_credit})
  );

  // EAST SPINE: MERGE 1
  logic [3:0][63:3] east_upd_data;
  logic             merge1_valid;
  logic [63:0]      merge1_data;

  for (genvar venue = 0; venue < 4; venue++) begin : g_east_update
    assign east_upd_data[venue] = venue_upd_data[venue + 4][63:3];
  end

  obr_merge #(.VENUE_BASE(3'd4), .REJECTS(1'b0)) u_merge_1 (
    .clk(clk_core),
    .rst_n(rst_east_q),
    .upd_valid(tap_upd_valid[7:4]),
    .upd_data(east_upd_data),
    .venue_ready(tap_ready[7:4]),
    .upd_credit(merge1_credit),
    .reject_valid(1'b0),
    .reject_data('0),
    /* verilator lint_off PINCONNECTEMPTY */
    .reject_count(),
    /* verilator lint_on PINCONNECTEMPTY */
    .out_valid(merge1_valid),
    .out_data(merge1_data)
  );

  // RETURN STAGES 3 AND 2, EITHER SIDE OF THE KEEP-OUT
  // Every own-order reject leaves stage 3 here, with the order's venue, slot
  // and level, one a cycle at most. Credits and configuration answers skip
  // return stage 3: they leave the east return registers for return stage 2
  // directly, so that the register adds no cycle to their round trip.
  logic        east_reject_valid;
  logic [15:0] east_reject_data;
  logic [31:0] east_cfg_rdata_any;
  logic        return3_reject_valid;
  logic [15:0] return3_reject_data;
  logic [3:0]  return2_ev_credit;
  logic [3:0]  return2_own_credit;
  logic        return2_reject_valid;
  logic [15:0] return2_reject_data;
  logic        return2_cfg_ack;
  logic        return2_cfg_error;
  logic [31:0] return2_cfg_rdata;
  logic        return2_upd1_valid;
  logic [63:0] return2_upd1_data;

  assign east_reject_valid = stage3_own_reject || (|tap_own_reject[7:4]);
  assign east_reject_data = {stage3_own_data[12:10], stage3_own_data[18:14], stage3_own_data[9:5],
                             stage3_own_data[4:2]};
  assign east_cfg_rdata_any = east_cfg_rdata[0] | east_cfg_rdata[1] | east_cfg_rdata[2] | east_cfg_rdata[3];

  obr_spine_stage #(.WIDTH(1 + 16)) u_return_3 (
    .clk(clk_core),
    .rst_n(rst_east_q),
    .stage_in({east_reject_valid, east_reject_data}),
    .stage_out({return3_reject_valid, return3_reject_data})
  );

  obr_spine_stage #(.WIDTH(4 + 4 + 1 + 16 + 1 + 1 + 32 + 1 + 64)) u_return_2 (
    .clk(clk_core),
    .rst_n(rst_mid_q),
    .stage_in({east_ev_credit, east_own_credit, return3_reject_valid, return3_reject_data,
               |east_cfg_ack, |east_cfg_error, east_cfg_rdata_any, merge1_valid, merge1_data}),
    .stage_out({return2_ev_credit, return2_own_credit, return2_reject_valid, return2_reject_data,
                return2_cfg_ack, return2_cfg_error, return2_cfg_rdata, return2_upd1_valid,
                return2_upd1_data})
  );

  assign ev_credit_return = {return2_ev_credit, return1_ev_credit};
  assign own_credit_return = {return2_own_credit, return1_own_credit};

  // WEST EDGE: MERGE 0 AND UPDATE OUTPUTS
  // Return stage 2 drives the upd1 port register across the west half with no
  // stage at x = 200, which keeps the own-order latency of venues 4 to 7 at 15
  // cycles.
  obr_merge #(.VENUE_BASE(3'd0), .REJECTS(1'b1)) u_merge_0 (
    .clk(clk_core),
    .rst_n(rst_west_q),
    .upd_valid(return1_upd_valid),
    .upd_data(return1_upd_data),
    .venue_ready(tap_ready[3:0]),
    .upd_credit(merge0_credit),
    .reject_valid(return2_reject_valid),
    .reject_data(return2_reject_data),
    .reject_count(reject_count),
    .out_valid(upd0_valid),
    .out_data(upd0_data)
  );

  obr_spine_stage #(.WIDTH(65)) u_upd1_port (
    .clk(clk_core),
    .rst_n(rst_west_q),
    .stage_in({return2_upd1_valid, return2_upd1_data}),
    .stage_out({upd1_valid, upd1_data})
  );

  // APB
  logic        apb_request;
  logic        apb_request_write;
  logic [11:2] apb_request_addr;
  logic [31:0] apb_request_wdata;
  logic        apb_acknowledge;
  logic [31:0] apb_response_rdata;
  logic        apb_response_error;

  obr_apb_slave u_apb_slave (
    .clk(clk_apb),
    .rst_n(apb_rst_n),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr[11:2]),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .request(apb_request),
    .request_write(apb_request_write),
    .request_addr(apb_request_addr),
    .request_wdata(apb_request_wdata),
    .acknowledge(apb_acknowledge),
    .response_rdata(apb_response_rdata),
    .response_error(apb_response_error)
  );

  obr_apb_core u_apb_core (
    .clk(clk_core),
    .rst_n(rst_ctrl_q),
    .test_mode(test_mode),
    .request(apb_request),
    .request_write(apb_request_write),
    .request_addr(apb_request_addr),
    .request_wdata(apb_request_wdata),
    .acknowledge(apb_acknowledge),
    .response_rdata(apb_response_rdata),
    .response_error(apb_response_error),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .west_cfg_ack(|tap_cfg_ack[3:0]),
    .west_cfg_error(|tap_cfg_error[3:0]),
    .west_cfg_rdata(tap_cfg_rdata[0] | tap_cfg_rdata[1] | tap_cfg_rdata[2] | tap_cfg_rdata[3]),
    .east_cfg_ack(return2_cfg_ack),
    .east_cfg_error(return2_cfg_error),
    .east_cfg_rdata(return2_cfg_rdata),
    .venue_enable(venue_enable),
    .power_write(power_write),
    .power_request_in(power_request_in),
    .lost_clear(lost_clear),
    .power_request(power_request),
    .power_state(power_state),
    .power_good(power_good),
    .isolation(iso),
    .group_clk_en(group_clk_en),
    .group_hold(group_hold),
    .power_lost(power_lost),
    .venue_live(~hold),
    .feed_drop(feed_drop),
    .own_reject(return2_reject_valid)
  );

endmodule
