// Logic of the tau finder between the I/O cells and clock primitives.
module tau_core
  import tau_pkg::*;
  import host_pkg::*;
(
  // CLOCKS AND LOCKS
  input  logic                  clk_lane_l,      // 150 MHz, lanes 0-15, outputs 0-3
  input  logic                  clk_lane_r,      // 150 MHz, lanes 16-31, outputs 4-7
  input  logic                  clk_proc,        // 90 MHz
  input  logic                  clk_ctrl,        // 40 MHz after the DCCA gate
  input  logic                  clk_eth,         // 125 MHz transmit and protocol
  input  logic                  clk_eth_rx,      // 125 MHz from the PHY
  input  logic                  clk_mon,         // OSCG
  input  logic                  lock_lane_l,
  input  logic                  lock_lane_r,
  input  logic                  lock_proc,
  input  logic                  lock_eth,
  output logic                  clk_ctrl_en,     // DCCA CE
  output logic                  rst_eclk_l,      // ECLKSYNCB stop and CLKDIVF reset
  output logic                  rst_eclk_r,

  // LANE INPUTS
  input  logic [N_LANES-1:0][3:0] rx_word,       // IDDRX2F {Q0, Q1, Q2, Q3}
  output logic [N_LANES-1:0]    dly_loadn,
  output logic [N_LANES-1:0]    dly_move,
  output logic [N_LANES-1:0]    dly_direction,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [N_LANES-1:0]    dly_cflag,       // the receivers track the tap themselves
  /* verilator lint_on UNUSEDSIGNAL */

  // LANE OUTPUTS
  output logic [N_OUT-1:0][3:0] tx_word,         // ODDRX2F {D0, D1, D2, D3}

  // RGMII, fabric side of the DDR cells
  input  logic [7:0]            rgmii_rxd,       // {falling, rising} nibbles
  input  logic [1:0]            rgmii_rx_ctl,    // {falling, rising}
  output logic [7:0]            rgmii_txd,
  output logic [1:0]            rgmii_tx_ctl,
  output logic                  mdc,
  output logic                  mdio_o,
  output logic                  mdio_oe,
  input  logic                  mdio_i,
  output logic                  phy_rst_n,

  // SPI FLASH
  output logic                  spi_clk,         // to USRMCLK
  output logic                  spi_cs_n,
  output logic                  spi_mosi,
  input  logic                  spi_miso
);

  // RESETS
  logic rst_proc;
  /* verilator lint_off UNUSEDSIGNAL */
  logic rst_lane_l, rst_lane_r;                  // the lane units release from stages of their own
  logic rst_ctrl, rst_eth;                       // used inside the host block
  logic [4:0] reset_asserted;                    // clk_mon levels, lane_l and lane_r used here
  /* verilator lint_on UNUSEDSIGNAL */

  // The lane array and the transmitters span too much of the die for one release
  // net, so each takes the controller's clk_mon level into a stage of its own. The
  // wire from clk_mon carries only the asynchronous assertion, a clock crossing, and
  // each unit's release is timed from its own stage. Each stage resolves on its own,
  // so these units can leave reset one cycle before or after the rest of their
  // domain. The deskew reader and the engine array take rst_proc, which reaches the
  // whole die on a global network.
  logic [1:0] rst_lanes, rst_transmit;

  reset_sync lanes_l_reset    (.clk(clk_lane_l), .request(reset_asserted[1]), .rst(rst_lanes[0]));
  reset_sync lanes_r_reset    (.clk(clk_lane_r), .request(reset_asserted[2]), .rst(rst_lanes[1]));
  reset_sync transmit_l_reset (.clk(clk_lane_l), .request(reset_asserted[1]), .rst(rst_transmit[0]));
  reset_sync transmit_r_reset (.clk(clk_lane_r), .request(reset_asserted[2]), .rst(rst_transmit[1]));

  // The edge-clock resets are never asserted, so each side's edge clock keeps running
  // through a lane reset and a clock loss leaves CLKDIVF in either phase, which the
  // transmitters absorb.
  assign rst_eclk_l = 1'b0;
  assign rst_eclk_r = 1'b0;

  // CONFIGURATION
  cfg_proc_t cfg;
  logic      cfg_valid;

  // LANE ARRAY SIGNALS
  logic [N_LANES-1:0][6:0]  tap_stored, tap_voted;
  logic [N_LANES-1:0]       tap_stored_valid, lane_locked;
  logic [N_LANES-1:0]       toggle_crc_error, toggle_lock_loss, toggle_reload, toggle_tag_reload, toggle_search_start;
  logic [1:0]               tx_ref_valid, tx_ref_frame_end;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][3:0]          tx_ref_lane;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0][1:0]          tx_ref_bit_slip;
  logic [1:0][3:0]          tx_ref_frame;
  logic                     rd_issue, rd_issue_next;
  logic [5:0]               rd_idx, rd_idx_next;
  logic                     cs_valid, cs_first;
  logic [5:0]               cs_idx;
  logic [N_LANES-1:0][11:0] cs_cell;
  logic [N_LANES-1:0]       cs_uncorr;
  logic                     st_valid, st_ecc_err, st_aligned;
  logic [N_LANES-1:0]       st_lane_bad;
  logic [3:0]               st_tag;
  logic [5:0]               deskew_corrected, deskew_uncorr;
  logic [2:0]                    q_valid;
  logic [2:0][5:0]               q_idx;
  logic [2:0][N_LANES-1:0][10:0] q_energy;
  logic                          q_st_valid;
  logic [N_LANES-1:0]            q_lane_bad;
  logic                     mismatch_lane_l, mismatch_lane_r, mismatch_lane_proc;

  // PROCESSING SIGNALS
  logic [N_LANES-1:0][11:0] gain;
  logic [N_LANES-1:0]       gain_uncorr;
  logic                     dv_valid, dv_first;
  logic [5:0]               dv_idx;
  logic [N_LANES-1:0][11:0] dv_energy;
  logic                     sd_valid;
  seed_t [N_SEEDS-1:0]      sd_seed, win_seeds;
  logic [6:0]               sd_lost;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0]               win_lost;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                     win_start, win_valid, win_ecc_err;
  logic [3:0]               win_seed;
  logic [1:0]               win_part;
  logic [N_BANKS-1:0][11:0] win_cells;
  logic [6:0]               grid_corrected, grid_uncorr;
  logic [N_REGIONS-1:0][1:0][15:0] density;
  logic                     res_valid;
  logic [3:0]               res_seed;
  cand_t                    res;
  logic                     out_aligned;
  logic                     mismatch_seed, mismatch_grid, mismatch_pileup, mismatch_gain, mismatch_format;
  logic                     mismatch_port, mismatch_counters, mismatch_spy, upset_proc;

  // OUTPUT BUFFERS
  logic [3:0]               buf_we;
  logic [3:0][9:0]          buf_addr;
  logic [3:0][17:0]         buf_wdata, buf_rdata;

  // TABLE PATH
  logic        treq_toggle, treq_write, treq_scrub, tack_toggle, tack_corrected;
  logic [19:0] treq_addr;
  logic [31:0] treq_wdata, tack_rdata;
  logic [1:0]  tack_status;
  logic        mt_write, mt_scrub;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] mt_addr;                          // widest target takes 12 bits
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] mt_wdata;
  logic        gain_req, gain_ack, gain_corrected, gain_word_uncorr;
  logic [11:0] gain_rdata;
  logic        history_req, history_ack, history_corrected, history_uncorr;
  logic [19:0] history_rdata;
  logic        spy_req, spy_ack, spy_bad;
  logic [31:0] spy_rdata;
  logic        counter_req, counter_ack, counter_bad;
  logic [31:0] counter_rdata;
  logic        scrub_corrected, scrub_uncorr;

  // EVENT BOUNDARY
  // Configuration copies land on an event start once the reader is aligned,
  // and on a free-running 90-cycle tick before that so a copy never waits.
  // The boundary is taken two cycles before cell 0 of the event leaves the
  // reader, because cfg_sync registers it and the copies below add a cycle.
  // That is the read of cell 47 of the event before, or the first aligned
  // cycle for the first event.
  logic [6:0] tick_count;
  logic       tick_mismatch, aligned_last, aligned_mismatch, event_boundary;

  tmr_reg #(.W(7)) tick_reg (
    .clk(clk_proc), .rst(rst_proc), .en(1'b1),
    .d(tick_count == 7'(EVENT_PROC - 1) ? 7'd0 : tick_count + 7'd1),
    .q(tick_count), .mismatch(tick_mismatch)
  );

  tmr_reg #(.W(1)) aligned_reg (
    .clk(clk_proc), .rst(rst_proc), .en(1'b1), .d(st_aligned), .q(aligned_last), .mismatch(aligned_mismatch)
  );

  assign event_boundary = st_aligned ? (rd_issue && rd_idx == 6'(N_CELLS - 1)) || !aligned_last
                                     : tick_count == 7'd0;

`ifndef SYNTHESIS
  logic [1:0] boundary_pipe;

  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) boundary_pipe <= '0;
    else          boundary_pipe <= {boundary_pipe[0], event_boundary && st_aligned};

  always @(posedge clk_proc)
    if (!rst_proc && st_aligned && boundary_pipe[1] != (rd_issue && rd_idx == 6'd0))
      $error("tau_core: aligned event boundary not two cycles ahead of the read of cell 0");
`endif

  // CONFIGURATION COPIES
  // Every unit takes the voted shadow through a register of its own, so the
  // long nets end at a register near each unit. The copies reload every
  // cycle, and an upset in a plain copy spoils at most the event in flight.
  // The lane and pileup copies are triplicated, because their fields reach
  // the pileup history, which outlives the event.
  cfg_proc_t cfg_decode, cfg_seed, cfg_pileup, cfg_engine, cfg_format;
  cfg_proc_t cfg_decode_plain, cfg_pileup_plain;
  logic [N_LANES-1:0]          lane_disable_decode, lane_enable_lane, lane_enable_pileup;
  logic [9:0]                  ceiling_em_lane, ceiling_had_lane;
  logic [N_LAYERS-1:0][7:0]    weight_ahead, weight_pileup;
  logic                        mismatch_cfg_lane, mismatch_cfg_pileup, mismatch_cfg_weight;

  // The decoders' enables are stored inverted, because synthesis merges
  // them with the formatter's copy otherwise.
  always_ff @(posedge clk_proc) begin
    cfg_decode_plain    <= cfg;
    lane_disable_decode <= ~cfg.lane_enable;
    cfg_seed            <= cfg;
    cfg_pileup_plain    <= cfg;
    cfg_engine          <= cfg;
    cfg_format          <= cfg;
  end

  // The reader sees no enabled lane until the first whole copy after a proc reset
  // has arrived, so it stays in WAIT and no event is read on the defaults.
  tmr_reg #(.W(N_LANES + 20), .RESET({{N_LANES{1'b0}}, CEILING_RESET, CEILING_RESET})) cfg_lane_reg (
    .clk(clk_proc), .rst(rst_proc), .en(1'b1), .d({cfg.lane_enable & {N_LANES{cfg_valid}}, cfg.ceiling_em, cfg.ceiling_had}),
    .q({lane_enable_lane, ceiling_em_lane, ceiling_had_lane}), .mismatch(mismatch_cfg_lane)
  );

  tmr_reg #(.W(N_LANES + 8 * N_LAYERS), .RESET({{N_LANES{1'b1}}, {N_LAYERS{WEIGHT_RESET}}})) cfg_pileup_reg (
    .clk(clk_proc), .rst(rst_proc), .en(1'b1), .d({cfg.lane_enable, cfg.weight}),
    .q({lane_enable_pileup, weight_ahead}), .mismatch(mismatch_cfg_pileup)
  );

  // The quiet copies weight a cell two cycles after the reader has passed
  // it, so cell 47 meets the first cycle of the next event's set. Their
  // weights therefore take one more stage.
  tmr_reg #(.W(8 * N_LAYERS), .RESET({N_LAYERS{WEIGHT_RESET}})) cfg_weight_reg (
    .clk(clk_proc), .rst(rst_proc), .en(1'b1), .d(weight_ahead), .q(weight_pileup), .mismatch(mismatch_cfg_weight)
  );

  always_comb begin
    cfg_decode             = cfg_decode_plain;
    cfg_decode.lane_enable = ~lane_disable_decode;
    cfg_pileup             = cfg_pileup_plain;
    cfg_pileup.lane_enable = lane_enable_pileup;
    cfg_pileup.weight      = weight_pileup;
  end

  // HOST, CONTROL, CLOCK MONITOR AND RESETS
  logic [N_LANES-1:0][LANE_EVENTS-1:0] lane_event;
  logic [GLOBAL_EVENTS-1:0]            global_event;

  always_comb
    for (int lane = 0; lane < N_LANES; lane++)
      lane_event[lane] = {toggle_search_start[lane], toggle_tag_reload[lane], toggle_reload[lane],
                          toggle_lock_loss[lane], toggle_crc_error[lane]};

  host_block host (
    .clk_eth_rx, .clk_eth, .clk_ctrl, .clk_proc, .clk_mon, .clk_lane_l, .clk_lane_r,
    .lock_proc, .lock_lane_l, .lock_lane_r, .lock_eth,
    .clk_ctrl_en, .phy_rst_n,
    .reset_request(5'd0),
    .rst_lane_l, .rst_lane_r, .rst_proc, .rst_ctrl, .rst_eth, .reset_asserted,
    .rgmii_rxd, .rgmii_rx_ctl, .rgmii_txd, .rgmii_tx_ctl,
    .event_boundary, .event_status(st_valid), .event_tag(st_tag), .event_aligned(st_aligned),
    .cfg_proc(cfg), .cfg_valid,
    .treq_toggle, .treq_write, .treq_scrub, .treq_addr, .treq_wdata,
    .tack_toggle, .tack_rdata, .tack_status, .tack_corrected,
    .lane_locked, .lane_tap(tap_voted), .lane_event, .tap_stored, .tap_stored_valid,
    .global_event, .upset_proc,
    .mdc, .mdio_o, .mdio_oe, .mdio_i, .spi_clk, .spi_cs_n, .spi_mosi, .spi_miso
  );

  // LANE RECEIVERS AND DESKEW
  lane_array lanes (
    .clk_lane_l, .rst_lane_l(rst_lanes[0]), .clk_lane_r, .rst_lane_r(rst_lanes[1]), .clk_mon, .lane_level(reset_asserted[2:1]), .clk_proc, .rst_proc,
    .rx_word, .dly_loadn, .dly_move, .dly_direction,
    .tap_stored, .tap_stored_valid, .tap_voted, .lane_locked,
    .toggle_crc_error, .toggle_lock_loss, .toggle_reload, .toggle_tag_reload, .toggle_search_start,
    .tx_ref_valid, .tx_ref_lane, .tx_ref_frame_end, .tx_ref_bit_slip, .tx_ref_frame,
    .lane_enable(lane_enable_lane), .ceiling_em(ceiling_em_lane), .ceiling_had(ceiling_had_lane),
    .rd_issue, .rd_idx, .rd_issue_next, .rd_idx_next, .cs_valid, .cs_first, .cs_idx, .cs_cell, .cs_uncorr,
    .st_valid, .st_lane_bad, .st_tag, .st_ecc_err, .st_aligned,
    .ecc_corrected(deskew_corrected), .ecc_uncorrectable(deskew_uncorr),
    .q_valid, .q_idx, .q_energy, .q_st_valid, .q_lane_bad,
    .mismatch_lane_l, .mismatch_lane_r, .mismatch_proc(mismatch_lane_proc)
  );

  // GAIN TABLES AND DECODE
  gain_tables gains (
    .clk(clk_proc), .rst(rst_proc), .rd_issue, .rd_idx, .rd_issue_next, .rd_idx_next, .gain, .gain_uncorr,
    .mt_req(gain_req), .mt_write, .mt_scrub, .mt_addr(mt_addr[10:0]), .mt_wdata(mt_wdata[11:0]),
    .mt_ack(gain_ack), .mt_rdata(gain_rdata), .mt_corrected(gain_corrected), .mt_uncorr(gain_word_uncorr),
    .mismatch(mismatch_gain)
  );

  decode_array decoders (
    .clk(clk_proc), .rst(rst_proc), .cfg(cfg_decode),
    .cs_valid, .cs_first, .cs_idx, .cs_cell, .cs_uncorr, .gain, .gain_uncorr,
    .dv_valid, .dv_first, .dv_idx, .dv_energy
  );

  // SEEDS AND GRID
  seed_finder seeds (
    .clk(clk_proc), .rst(rst_proc), .cfg(cfg_seed),
    .dv_valid, .dv_first, .dv_idx, .dv_energy,
    .sd_valid, .sd_seed, .sd_lost, .tmr_mismatch(mismatch_seed)
  );

  grid_store grid (
    .clk(clk_proc), .rst(rst_proc),
    .dv_valid, .dv_first, .dv_idx, .dv_energy,
    .sd_valid, .sd_seed, .sd_lost,
    .win_start, .win_valid, .win_seed, .win_part, .win_cells, .win_ecc_err,
    .win_seeds, .win_lost,
    .ecc_corrected(grid_corrected), .ecc_uncorrectable(grid_uncorr), .tmr_mismatch(mismatch_grid)
  );

  // PILEUP
  pileup pileup_unit (
    .clk(clk_proc), .rst(rst_proc), .cfg(cfg_pileup),
    .q_valid, .q_idx, .q_energy, .st_valid(q_st_valid), .st_lane_bad(q_lane_bad), .density,
    .mt_req(history_req), .mt_write, .mt_scrub, .mt_addr(mt_addr[7:0]), .mt_wdata(mt_wdata[19:0]),
    .mt_ack(history_ack), .mt_rdata(history_rdata), .mt_corrected(history_corrected),
    .mt_uncorr(history_uncorr), .mismatch(mismatch_pileup)
  );

  // ENGINES
  engine_array engines (
    .clk(clk_proc), .rst(rst_proc), .cfg(cfg_engine),
    .win_start, .win_seeds, .win_valid, .win_seed, .win_part, .win_cells,
    .density, .res_valid, .res_seed, .res
  );

  // OUTPUT BUFFERS AND TRANSMITTERS
  out_formatter formatter (
    .clk(clk_proc), .rst(rst_proc), .cfg(cfg_format),
    .sd_valid, .sd_lost, .st_valid, .st_lane_bad, .st_tag, .st_ecc_err, .st_aligned,
    .win_start, .win_valid, .win_seed, .win_part, .win_ecc_err,
    .res_valid, .res_seed, .res,
    .out_aligned, .mismatch(mismatch_format),
    .clk_lane_l, .clk_lane_r, .buf_we, .buf_addr, .buf_wdata, .buf_rdata
  );

  logic [1:0]      tx_count_toggle, tx_mismatch;
  logic [1:0][2:0] tx_count_late;
  logic [1:0][5:0] tx_count_corrected, tx_count_uncorr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]      tx_aligned;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [1:0] tx_clk, tx_rst;

  assign tx_clk = {clk_lane_r, clk_lane_l};
  assign tx_rst = rst_transmit;

  for (genvar side = 0; side < 2; side++) begin : transmit
    logic [3:0][3:0] side_word;

    // The lane's frame counter has already stepped to the next frame when its
    // frame-end pulse arrives, so the tag of the ended frame is one less.
    // The receive lag counts the IDDRX2F, gearbox, slip and frame-end pipeline
    // from the pad to the reference frame-end pulse. 34 bits is what the
    // top-level testbench measures through the I/O cell models.
    out_tx #(.RX_LAG_BITS(34), .TX_LAG_BITS(4)) tx (
      .clk(tx_clk[side]), .rst(tx_rst[side]),
      .aligned(tx_ref_valid[side]), .proc_aligned(out_aligned),
      .ref_frame_end(tx_ref_frame_end[side]), .ref_slip(tx_ref_bit_slip[side]),
      .ref_frame_count(tx_ref_frame[side] - 4'd1), .ref_valid(tx_ref_valid[side]),
      .buf_we(buf_we[2*side +: 2]), .buf_addr(buf_addr[2*side +: 2]), .buf_wdata(buf_wdata[2*side +: 2]),
      .buf_rdata(buf_rdata[2*side +: 2]),
      .tx_word(side_word), .tx_aligned(tx_aligned[side]),
      .count_toggle(tx_count_toggle[side]), .count_late(tx_count_late[side]),
      .count_corrected(tx_count_corrected[side]), .count_uncorrectable(tx_count_uncorr[side]),
      .mismatch(tx_mismatch[side])
    );

    assign tx_word[4*side +: 4] = side_word;
  end

  // TRANSMITTER COUNTS INTO PROC
  // The counts are held for a whole frame after each toggle, so they are
  // sampled once the synchronized toggle is seen.
  logic [1:0] late_result, tx_toggle_seen, tx_toggle_last;
  logic [6:0] out_corrected, out_uncorr;

  // The toggle synchronizers and the edge detector take no reset, because a proc reset
  // leaves the transmitters running. A detector reset to 0 would count a toggle left at 1
  // a second time after the release.
  for (genvar side = 0; side < 2; side++) begin : tx_count_sync
    sync_bit toggle_sync (.clk(clk_proc), .rst(1'b0), .d(tx_count_toggle[side]), .q(tx_toggle_seen[side]));
  end

  always_ff @(posedge clk_proc) tx_toggle_last <= tx_toggle_seen;

  always_comb begin
    out_corrected = '0;
    out_uncorr = '0;
    for (int side = 0; side < 2; side++) begin
      late_result[side] = tx_toggle_seen[side] != tx_toggle_last[side] && tx_count_late[side] != '0;
      if (tx_toggle_seen[side] != tx_toggle_last[side]) begin
        out_corrected = out_corrected + 7'(tx_count_corrected[side]);
        out_uncorr    = out_uncorr + 7'(tx_count_uncorr[side]);
      end
    end
  end

  // TABLE PORT, COUNTERS AND SPY
  table_port port (
    .clk(clk_proc), .rst(rst_proc),
    .treq_toggle, .treq_write, .treq_scrub, .treq_addr, .treq_wdata,
    .tack_toggle, .tack_rdata, .tack_status, .tack_corrected,
    .mt_write, .mt_scrub, .mt_addr, .mt_wdata,
    .gain_req, .gain_ack, .gain_rdata, .gain_corrected, .gain_uncorr(gain_word_uncorr),
    .history_req, .history_ack, .history_rdata, .history_corrected, .history_uncorr,
    .spy_req, .spy_ack, .spy_rdata, .spy_bad,
    .counter_req, .counter_ack, .counter_rdata, .counter_bad,
    .scrub_corrected, .scrub_uncorr, .mismatch(mismatch_port)
  );

  logic bad_event, seed_overflow, proc_mismatch, mismatch_toggle_proc;

  assign bad_event     = st_valid && st_aligned && (st_lane_bad & lane_enable_lane) != '0;
  assign seed_overflow = sd_valid && sd_lost != '0;
  assign proc_mismatch = tick_mismatch | aligned_mismatch | mismatch_cfg_lane | mismatch_cfg_pileup | mismatch_cfg_weight
                       | mismatch_lane_proc | mismatch_seed | mismatch_grid | mismatch_pileup
                       | mismatch_gain | mismatch_format | mismatch_port | mismatch_counters | mismatch_spy | upset_proc
                       | mismatch_toggle_proc;

  proc_counters counters (
    .clk(clk_proc), .rst(rst_proc),
    .deskew_corrected, .deskew_uncorr,
    .grid_corrected(grid_corrected + out_corrected), .grid_uncorr(grid_uncorr + out_uncorr),
    .table_corrected(scrub_corrected), .table_uncorr(scrub_uncorr),
    .seed_overflow, .bad_event, .late_result, .tmr_mismatch(proc_mismatch),
    .mt_req(counter_req), .mt_write, .mt_addr(mt_addr[7:0]),
    .mt_ack(counter_ack), .mt_rdata(counter_rdata), .mt_bad(counter_bad), .mismatch(mismatch_counters)
  );

  spy spy_unit (
    .clk(clk_proc), .rst(rst_proc),
    .cs_valid, .cs_first, .cs_idx, .cs_cell, .cs_uncorr,
    .sd_valid, .sd_seed, .sd_lost, .st_valid, .st_lane_bad, .st_tag, .st_ecc_err,
    .density, .res_valid, .res_seed, .res,
    .mt_req(spy_req), .mt_write, .mt_addr(mt_addr[11:0]), .mt_wdata,
    .mt_ack(spy_ack), .mt_rdata(spy_rdata), .mt_bad(spy_bad), .mismatch(mismatch_spy)
  );

  // MASKED UPSETS AND EVENTS FOR THE CONTROL COUNTERS
  // Each toggle flips at most once per event, so the 40 MHz side sees every one. The
  // toggles take no reset, because the control side counts every change of level and a
  // reset must not show as an event. Their sources are quiet while their domain is in reset.
  logic [4:0]               global_toggle_proc;
  logic                     lane_l_upset_toggle, lane_r_upset_toggle;
  logic                     mismatch_toggle_l, mismatch_toggle_r;

  tmr_reg_nr #(.W(5)) proc_toggle_reg (
    .clk(clk_proc), .en(1'b1),
    .d(global_toggle_proc ^ {proc_mismatch, late_result[1], late_result[0], seed_overflow, bad_event}),
    .q(global_toggle_proc), .mismatch(mismatch_toggle_proc)
  );

  tmr_reg_nr #(.W(1)) lane_l_toggle_reg (
    .clk(clk_lane_l), .en(1'b1),
    .d(lane_l_upset_toggle ^ (mismatch_lane_l || tx_mismatch[0] || mismatch_toggle_l)),
    .q(lane_l_upset_toggle), .mismatch(mismatch_toggle_l)
  );

  tmr_reg_nr #(.W(1)) lane_r_toggle_reg (
    .clk(clk_lane_r), .en(1'b1),
    .d(lane_r_upset_toggle ^ (mismatch_lane_r || tx_mismatch[1] || mismatch_toggle_r)),
    .q(lane_r_upset_toggle), .mismatch(mismatch_toggle_r)
  );

  assign global_event = {1'b0, lane_r_upset_toggle, lane_l_upset_toggle, global_toggle_proc};

endmodule
