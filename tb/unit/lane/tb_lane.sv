// Unit testbench of the lane array: serial lanes through the I/O models to the cell stream.
`timescale 1ps/1ps
module tb_lane;
  import tau_pkg::*;

  // TIMING
  localparam longint EVENT_PS = 1_000_000;
  localparam longint T0       = 2_000_000;      // event 0 leaves the reference lane
  localparam real    UI_PS    = 5000.0 / 3.0;
  localparam int     N_EVENTS = 302;
  localparam int     LAST_CHECKED = 295;

  // SCENARIOS
  localparam int LANE_CRC    = 3,  EVENT_CRC   = 175;
  localparam int LANE_DEAD   = 5,  DEAD_FIRST  = 180, DEAD_LAST = 199;
  localparam int LANE_TAG    = 7,  EVENT_TAG   = 210;
  localparam int LANE_RETAG  = 13, EVENT_RETAG = 240;  // four shifted tags, two tag reloads
  localparam int LANE_EARLY  = 8;
  localparam int LANE_UPSET  = 9,  EVENT_UPSET = 220;
  localparam int LANE_UP     = 11, LANE_DOWN   = 12;
  localparam int DRIFT_FIRST = 165, DRIFT_LAST = 265;
  localparam int LANE_LATE   = 17;
  localparam int LANE_BEYOND = 29, LANE_STALE  = 30;
  localparam int LANE_SINGLE = 2,  EVENT_SINGLE = 230;
  // Four bad frames in a row, each followed by a reload and a relock
  localparam int LANE_CRC4   = 6,  EVENT_CRC4  = 185;
  localparam int LANE_GONE   = 10, EVENT_GONE  = 190;
  localparam int EVENT_CRC4_UP = 200, EVENT_GONE_DOWN = 205;   // on the drifting lanes
  localparam int LANE_FAR_CRC = 28, LANE_FAR_GONE = 31;        // taps a bit period further after the reset
  localparam int EVENT_FAR_CRC = 281, EVENT_FAR_GONE = 283;
  localparam int FAR_TAPS    = 67;                             // 1,675 ps, one bit and 8 ps
  // A far tap 8 taps (200 ps) short of the centre, within the eye check below. With the
  // map trusted after two frame wraps, the reload's partial tap at the sync of the second
  // frame after the loss then lies more than half a bit from the centre.
  localparam int LANE_EDGE   = 18, EVENT_EDGE = 285;
  localparam int EDGE_TAPS   = FAR_TAPS - 8;
  localparam int LANE_DOUBLE = 4,  EVENT_DOUBLE = 231;
  localparam int ECC_CELL    = 20;
  localparam int EVENT_PROC_RESET = 250;         // processing reset, realignment
  localparam int REALIGN_BY  = EVENT_PROC_RESET + 6;
  localparam int EVENT_RESET = 270;              // right side lane reset, stored taps
  localparam int RESET_TO_LOAD = 8;              // lane clocks from the first after the clk_mon sample of the release to LOADN
  localparam int ALIGN_BY    = 160;
  localparam int SPOIL_LIMIT = 9;

  localparam int GOOD = 0, BAD = 1, EITHER = 2;

  // CHECK COUNTS
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      if (failed <= 40) $display("FAIL %0t ps: %s", $time, what);
    end
  endtask

  // STIMULUS FUNCTIONS
  function automatic logic [11:0] cell_value(input int n, input int lane, input int c);
    int unsigned h;
    h = 32'(n) * 32'd2654435761 ^ 32'(lane) * 32'd40503 ^ 32'(c) * 32'd2246822519;
    h = h ^ (h >> 15);
    h = h * 32'd2246822507;
    h = h ^ (h >> 13);
    return h[11:0];
  endfunction

  function automatic logic [11:0] crc_bit(input logic [11:0] crc, input logic b);
    logic feedback = crc[11] ^ b;
    crc = {crc[10:0], 1'b0};
    if (feedback) crc ^= CRC_POLY;
    return crc;
  endfunction

  // Frame bit 0 is the first bit on the wire.
  function automatic logic [0:599] make_frame(input int n, input int lane);
    logic [0:599] frame;
    logic [11:0]  crc = CRC_INIT;
    logic [3:0]   tag = 4'(n);
    if (lane == LANE_TAG && n == EVENT_TAG) tag = tag + 4'd5;
    if (lane == LANE_RETAG && n >= EVENT_RETAG && n < EVENT_RETAG + 4) tag = tag + 4'd5;
    frame[0:7]  = SYNC;
    frame[8:11] = tag;
    for (int c = 0; c < N_CELLS; c++) frame[12 + 12*c +: 12] = cell_value(n, lane, c);
    for (int b = 8; b < 588; b++) crc = crc_bit(crc, frame[b]);
    frame[588:599] = crc;
    if (lane == LANE_CRC && n == EVENT_CRC) frame[12 + 12*10 + 11] = ~frame[12 + 12*10 + 11];
    if (crc_run(lane, n)) frame[12 + 12*20 + 3] = ~frame[12 + 12*20 + 3];
    return frame;
  endfunction

  function automatic longint skew_ps(input int lane);
    case (lane)
      0:           return 0;
      16:          return 20_000 + 300;
      LANE_EARLY:  return -50_000;
      LANE_LATE:   return 100_000;
      LANE_BEYOND: return 150_000;
      LANE_STALE:  return 245_000;
      default:     return longint'((lane * 37_000) % 100_000 + (lane * 211) % 1667);
    endcase
  endfunction

  function automatic longint drift_ps(input int lane, input int n);
    int step;
    if (lane != LANE_UP && lane != LANE_DOWN) return 0;
    step = n < DRIFT_FIRST ? 0 : n > DRIFT_LAST ? DRIFT_LAST - DRIFT_FIRST : n - DRIFT_FIRST;
    return (lane == LANE_UP ? 1 : -1) * longint'(step) * 500 / (DRIFT_LAST - DRIFT_FIRST);
  endfunction

  // First event of a run of four bad frames on this lane, or -1
  function automatic int crc_first(input int lane);
    case (lane)
      LANE_CRC4:    return EVENT_CRC4;
      LANE_UP:      return EVENT_CRC4_UP;
      LANE_FAR_CRC: return EVENT_FAR_CRC;
      LANE_EDGE:    return EVENT_EDGE;
      default:      return -1;
    endcase
  endfunction

  function automatic int gone_first(input int lane);
    case (lane)
      LANE_GONE:     return EVENT_GONE;
      LANE_DOWN:     return EVENT_GONE_DOWN;
      LANE_FAR_GONE: return EVENT_FAR_GONE;
      default:       return -1;
    endcase
  endfunction

  function automatic bit crc_run(input int lane, input int n);
    return crc_first(lane) >= 0 && n >= crc_first(lane) && n < crc_first(lane) + 4;
  endfunction

  function automatic bit gone_run(input int lane, input int n);
    return gone_first(lane) >= 0 && n >= gone_first(lane) && n < gone_first(lane) + 4;
  endfunction

  // After four CRC failures the lane is out for 9 events, after four missing frames for 8,
  // at every tap (specification, lane status per frame).
  function automatic bit relock_out(input int lane, input int n);
    return (crc_first(lane) >= 0 && n >= crc_first(lane) && n < crc_first(lane) + 9) ||
           (gone_first(lane) >= 0 && n >= gone_first(lane) && n < gone_first(lane) + 8);
  endfunction

  function automatic int expected(input int lane, input int n);
    if (relock_out(lane, n)) return BAD;
    if (lane == LANE_BEYOND || lane == LANE_STALE) return BAD;
    if (lane >= 16 && n >= EVENT_RESET - 1 && n <= EVENT_RESET + 9) return EITHER;
    if (lane == LANE_CRC && n == EVENT_CRC) return BAD;
    if (lane == LANE_DEAD && n >= DEAD_FIRST && n <= DEAD_LAST + 2) return BAD;
    if (lane == LANE_TAG && n == EVENT_TAG) return BAD;
    if (lane == LANE_RETAG && n >= EVENT_RETAG && n < EVENT_RETAG + 4) return BAD;
    if (lane == LANE_RETAG && n >= EVENT_RETAG + 4 && n <= EVENT_RETAG + 8) return EITHER;
    if (lane == LANE_UPSET && n >= EVENT_UPSET - 1 && n <= EVENT_UPSET + 12) return EITHER;
    return GOOD;
  endfunction

  // FRAME DUMP
  // With +dump_frames the testbench prints a few of its frames, with their tags and
  // cells, for the comparison with the frame encoder of the model, and stops.
  initial if ($test$plusargs("dump_frames")) begin
    int pairs [4][2] = '{'{0, 0}, '{17, 31}, '{EVENT_CRC, LANE_CRC}, '{EVENT_TAG, LANE_TAG}};
    foreach (pairs[i]) begin
      automatic int n = pairs[i][0];
      automatic int lane = pairs[i][1];
      automatic string cells = "";
      for (int c = 0; c < N_CELLS; c++) cells = {cells, $sformatf(" %03h", cell_value(n, lane, c))};
      $display("FRAME %0d %0d %0d %h%s", n, lane, (lane == LANE_TAG && n == EVENT_TAG) ? (n + 5) % 16 : n % 16,
               make_frame(n, lane), cells);
    end
    $finish;
  end

  // CLOCKS
  // Edges are placed on an exact rational grid so that the lane, processing and bit
  // clocks keep their 150 : 90 : 600 ratio without drifting.
  logic eclk_in_l = 1'b0, eclk_in_r = 1'b0, clk_proc = 1'b0;

  initial begin
    longint n = 0;
    forever begin
      n++;
      #(n * 5000 / 3 - $time) eclk_in_l = ~eclk_in_l;
    end
  end

  initial begin
    longint n = 0;
    #777;
    forever begin
      n++;
      #(777 + n * 5000 / 3 - $time) eclk_in_r = ~eclk_in_r;
    end
  end

  initial begin
    longint n = 0;
    #333;
    forever begin
      n++;
      #(333 + n * 50000 / 9 - $time) clk_proc = ~clk_proc;
    end
  end

  logic eclk_l, eclk_r, clk_lane_l, clk_lane_r;
  logic div_rst = 1'b1;

  ECLKSYNCB sync_l (.ECLKI(eclk_in_l), .STOP(1'b0), .ECLKO(eclk_l));
  ECLKSYNCB sync_r (.ECLKI(eclk_in_r), .STOP(1'b0), .ECLKO(eclk_r));
  CLKDIVF #(.DIV("2.0")) div_l (.CLKI(eclk_l), .RST(div_rst), .ALIGNWD(1'b0), .CDIVX(clk_lane_l));
  CLKDIVF #(.DIV("2.0")) div_r (.CLKI(eclk_r), .RST(div_rst), .ALIGNWD(1'b0), .CDIVX(clk_lane_r));

  // RESETS
  // Each side's level reaches the receivers, which sample it with clk_mon, and the rest of
  // the side through a stage of its own, as in tau_core.
  logic       clk_mon = 1'b0;
  logic       level_l = 1'b1, level_r = 1'b1, rst_proc = 1'b1;
  logic       rst_lane_l, rst_lane_r;
  logic [1:0] lane_level;

  reset_sync side_l_reset (.clk(clk_lane_l), .request(level_l), .rst(rst_lane_l));
  reset_sync side_r_reset (.clk(clk_lane_r), .request(level_r), .rst(rst_lane_r));
  assign lane_level = {level_r, level_l};

  initial begin
    #1_111;
    forever #8_064 clk_mon = ~clk_mon;
  end

  initial begin
    #50_000 div_rst = 1'b0;
    #150_000;
    @(posedge clk_lane_l) level_l <= 1'b0;
    @(posedge clk_lane_r) level_r <= 1'b0;
    @(posedge clk_proc) rst_proc <= 1'b0;
  end

  // LANES
  logic [N_LANES-1:0]      line;
  logic [N_LANES-1:0][3:0] rx_word;
  logic [N_LANES-1:0]      dly_loadn, dly_move, dly_direction;
  int                      model_tap [N_LANES];
  logic [N_LANES-1:0][6:0] tap_stored = '0;
  logic [N_LANES-1:0]      tap_stored_valid = '0;

  for (genvar l = 0; l < N_LANES; l++) begin : g_rx
    logic delayed, unused_cflag;
    logic sclk, eclk;

    assign sclk = l < 16 ? clk_lane_l : clk_lane_r;
    assign eclk = l < 16 ? eclk_l : eclk_r;

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
      .A(line[l]), .LOADN(dly_loadn[l]), .MOVE(dly_move[l]), .DIRECTION(dly_direction[l]),
      .Z(delayed), .CFLAG(unused_cflag)
    );

    IDDRX2F gearbox (
      .D(delayed), .SCLK(sclk), .ECLK(eclk), .RST(1'b0), .ALIGNWD(1'b0),
      .Q0(rx_word[l][3]), .Q1(rx_word[l][2]), .Q2(rx_word[l][1]), .Q3(rx_word[l][0])
    );

    always_comb model_tap[l] = delay.tap;

    // Eye search and relock trace with +trace_lane=<lane> or +trace_lanes=<hex mask>
    int   trace_lane = -1;
    bit [N_LANES-1:0] trace_mask = '0;
    logic searching = 1'b0;
    initial begin
      void'($value$plusargs("trace_lane=%d", trace_lane));
      void'($value$plusargs("trace_lanes=%h", trace_mask));
      if (trace_lane == l) trace_mask[l] = 1'b1;
    end
    logic was_due = 1'b0, was_busy = 1'b0;
    logic [1:0] mode;               // 0 INIT, 1 SEARCH, 2 LOCKING, 3 LOCKED

    assign mode = dut.g_lane[l].receiver.cur.locked    ? 2'd3 :
                  dut.g_lane[l].receiver.cur.locking   ? 2'd2 :
                  dut.g_lane[l].receiver.cur.searching ? 2'd1 : 2'd0;
    logic [1:0] last_age = '0;
    int reload_clocks = 0;
    string note;

    always @(posedge sclk) if (trace_mask[l]) begin
      // RELOCK
      was_due  <= dut.g_lane[l].receiver.cur.due;
      was_busy <= dut.g_lane[l].receiver.cur.phase != 0;
      last_age <= dut.g_lane[l].receiver.cur.map_age;
      reload_clocks <= dut.g_lane[l].receiver.cur.due && !was_due ? 0 : reload_clocks + 1;
      if (dut.g_lane[l].receiver.cur.due && !was_due)
        $display("%0t ps: lane %0d reload from mode %0d at word %0d, voted tap %0d, DELAYF tap %0d", $time, l,
                 mode, dut.g_lane[l].receiver.cur.wpos, dut.g_lane[l].receiver.cur.tap, delay.tap);
      if (was_busy && dut.g_lane[l].receiver.cur.phase == 0 && mode != 2'd1)
        $display("%0t ps: lane %0d DELAYF settled at tap %0d, %0d lane clocks after the reload, word %0d", $time, l,
                 delay.tap, reload_clocks, dut.g_lane[l].receiver.cur.wpos);
      if (mode == 2'd2 && dut.g_lane[l].receiver.cur.map_age != last_age)
        $display("%0t ps: lane %0d map age %0d", $time, l, dut.g_lane[l].receiver.cur.map_age);
      if (dut.g_lane[l].receiver.anchor && mode != 2'd1)
        $display("%0t ps: lane %0d anchor at slip %0d", $time, l, dut.g_lane[l].receiver.first_slip);
      note = dut.g_lane[l].receiver.lock_lost ? "lock lost" : dut.g_lane[l].receiver.lock_done ? "locked" : "-";
      if (dut.g_lane[l].receiver.cur.at_sync && mode != 2'd1 && (mode != 2'd3 ||
          dut.g_lane[l].receiver.cur.bad != 0 || !dut.g_lane[l].receiver.crc_ok || !dut.g_lane[l].receiver.sync_pick))
        $display("%0t ps: lane %0d word 1 mode %0d sync %0d previous CRC %0d bad %0d tag %0d %s", $time, l,
                 mode, dut.g_lane[l].receiver.sync_pick, dut.g_lane[l].receiver.crc_ok,
                 dut.g_lane[l].receiver.cur.bad, dut.g_lane[l].receiver.tag, note);

      // EYE SEARCH
      searching <= dut.g_lane[l].receiver.cur.eval;
      if (searching && !dut.g_lane[l].receiver.cur.eval)
        $display("%0t ps: lane %0d step %0d run %0d best %0d ending at %0d, tap %0d", $time, l,
                 dut.g_lane[l].receiver.cur.position[6:2], dut.g_lane[l].receiver.cur.run_length,
                 dut.g_lane[l].receiver.cur.best_length, dut.g_lane[l].receiver.cur.best_end, delay.tap);
      if (dut.g_lane[l].receiver.cur.eval && (dut.g_lane[l].receiver.any_repeat ||
          (dut.g_lane[l].receiver.cur.anchored && dut.g_lane[l].receiver.cur.wpos == 8'd1)))
        $display("%0t ps: lane %0d repeat %b anchored %0d sync %0d crc %0d hit %0d frames %0d", $time, l,
                 dut.g_lane[l].receiver.repeated, dut.g_lane[l].receiver.cur.anchored,
                 dut.g_lane[l].receiver.sync_pick, dut.g_lane[l].receiver.crc_ok,
                 dut.g_lane[l].receiver.cur.hit, dut.g_lane[l].receiver.cur.frames);
    end

    // Dead frames hold the line low.
    initial begin
      line[l] = 1'b0;
      for (int n = 0; n < N_EVENTS; n++) begin
        automatic logic [0:599] frame = make_frame(n, l);
        automatic bit dead = (l == LANE_DEAD && n >= DEAD_FIRST && n <= DEAD_LAST) || gone_run(l, n);
        for (int b = 0; b < 600; b++) begin
          automatic longint t = T0 + longint'(n) * EVENT_PS + skew_ps(l) + longint'(b) * 5000 / 3 + drift_ps(l, n);
          if (t > $time) #(t - $time);
          line[l] = dead ? 1'b0 : frame[b];
        end
      end
    end

    // Upset of the tap held in the I/O cell, in the middle of a frame.
    if (l == LANE_UPSET) begin : g_upset
      initial begin
        #(T0 + EVENT_UPSET * EVENT_PS + skew_ps(l) + 400_000 - $time);
        $display("%0t ps: lane %0d DELAYF tap %0d upset to %0d", $time, l, delay.tap, delay.tap ^ 64);
        delay.tap = delay.tap ^ 64;
      end
    end
  end

  // DUT
  logic [N_LANES-1:0][6:0]  tap_voted;
  logic [N_LANES-1:0]       lane_locked;
  logic [N_LANES-1:0]       toggle_crc_error, toggle_lock_loss, toggle_reload;
  logic [N_LANES-1:0]       toggle_tag_reload, toggle_search_start;
  logic [1:0]               tx_ref_valid, tx_ref_frame_end;
  logic [1:0][3:0]          tx_ref_lane, tx_ref_frame;
  logic [1:0][1:0]          tx_ref_bit_slip;
  logic                     rd_issue, rd_issue_next, cs_valid, cs_first, st_valid, st_ecc_err, st_aligned;
  logic [5:0]               rd_idx, rd_idx_next, cs_idx, ecc_corrected, ecc_uncorrectable;
  logic [N_LANES-1:0][11:0] cs_cell;
  logic [N_LANES-1:0]       cs_uncorr, st_lane_bad;
  logic [3:0]               st_tag;
  logic                     mismatch_lane_l, mismatch_lane_r, mismatch_proc;
  logic [2:0]                    q_valid;
  logic [2:0][5:0]               q_idx;
  logic [2:0][N_LANES-1:0][10:0] q_energy;
  logic                          q_st_valid;
  logic [N_LANES-1:0]            q_lane_bad;

  lane_array dut (
    .clk_lane_l, .rst_lane_l, .clk_lane_r, .rst_lane_r, .clk_mon, .lane_level, .clk_proc, .rst_proc,
    .rx_word, .dly_loadn, .dly_move, .dly_direction,
    .tap_stored, .tap_stored_valid, .tap_voted, .lane_locked,
    .toggle_crc_error, .toggle_lock_loss, .toggle_reload, .toggle_tag_reload, .toggle_search_start,
    .tx_ref_valid, .tx_ref_lane, .tx_ref_frame_end, .tx_ref_bit_slip, .tx_ref_frame,
    .lane_enable('1), .ceiling_em(10'd64), .ceiling_had(10'd64),
    .rd_issue, .rd_idx, .rd_issue_next, .rd_idx_next, .cs_valid, .cs_first, .cs_idx, .cs_cell, .cs_uncorr,
    .st_valid, .st_lane_bad, .st_tag, .st_ecc_err, .st_aligned,
    .ecc_corrected, .ecc_uncorrectable,
    .q_valid, .q_idx, .q_energy, .q_st_valid, .q_lane_bad,
    .mismatch_lane_l, .mismatch_lane_r, .mismatch_proc
  );

  // EVENT COUNTERS
  int count_crc [N_LANES], count_loss [N_LANES], count_reload [N_LANES];
  int count_tag [N_LANES], count_search [N_LANES];

  for (genvar l = 0; l < N_LANES; l++) begin : g_count
    logic       clk;
    logic [4:0] last;
    logic [4:0] now;

    assign clk = l < 16 ? clk_lane_l : clk_lane_r;
    assign now = {toggle_crc_error[l], toggle_lock_loss[l], toggle_reload[l], toggle_tag_reload[l],
                  toggle_search_start[l]};

    initial begin
      count_crc[l] = 0; count_loss[l] = 0; count_reload[l] = 0; count_tag[l] = 0; count_search[l] = 0;
      last = '0;
    end

    always @(posedge clk) begin
      count_crc[l]    += int'(now[4] != last[4]);
      count_loss[l]   += int'(now[3] != last[3]);
      count_reload[l] += int'(now[2] != last[2]);
      count_tag[l]    += int'(now[1] != last[1]);
      count_search[l] += int'(now[0] != last[0]);
      last <= now;
    end
  end

  // RIGHT SIDE RESET
  // The taps are stored as a control domain would, and the side is reset mid-frame.
  initial begin
    #(T0 + (EVENT_RESET - 10) * EVENT_PS - $time);
    for (int l = 16; l < N_LANES; l++) begin
      check(lane_locked[l], $sformatf("lane %0d locked before the right side reset", l));
      tap_stored[l] = tap_voted[l];
      if ((l == LANE_FAR_CRC || l == LANE_FAR_GONE) && int'(tap_voted[l]) + FAR_TAPS <= 127)
        tap_stored[l] = tap_voted[l] + 7'(FAR_TAPS);
      if (l == LANE_EDGE && int'(tap_voted[l]) + EDGE_TAPS <= 127)
        tap_stored[l] = tap_voted[l] + 7'(EDGE_TAPS);
      tap_stored_valid[l] = 1'b1;
    end
    #(T0 + EVENT_RESET * EVENT_PS + 333_000 - $time);
    $display("%0t ps: right side lane reset", $time);
    level_r = 1'b1;
    #500_000;
    @(posedge clk_lane_r) level_r <= 1'b0;
    @(posedge clk_mon);
    @(posedge clk_lane_r);

    // First DELAYF load after the receivers' release: the first lane clock after the
    // clk_mon sample and three more to each lane's own release, then the INIT cycles,
    // DUE and LOADN.
    for (int cycles = 1; cycles <= RESET_TO_LOAD; cycles++) begin
      @(negedge clk_lane_r);
      check(dly_loadn[N_LANES-1:16] == (cycles < RESET_TO_LOAD ? 16'hFFFF : 16'h0000),
            $sformatf("right side DELAYF load %0d lane clocks after the reset (loadn %h)", cycles, dly_loadn[N_LANES-1:16]));
    end
  end

  // PROCESSING RESET
  initial begin
    #(T0 + EVENT_PROC_RESET * EVENT_PS + 555_000 - $time);
    $display("%0t ps: processing reset", $time);
    rst_proc = 1'b1;
    #200_000;
    @(posedge clk_proc) rst_proc <= 1'b0;
  end

  // READ SCHEDULE
  longint cycle = 0;
  longint issue_base = 0;
  logic [1:0] issue_pipe = '0;
  logic [1:0][5:0] idx_pipe;
  logic issue_ahead = 1'b0;
  logic [5:0] idx_ahead = '0;
  int last_issue_idx = -1;

  always @(posedge clk_proc) begin
    cycle <= cycle + 1;
    if (rst_proc) last_issue_idx <= -1;
    issue_pipe <= {issue_pipe[0], rd_issue};
    idx_pipe <= {idx_pipe[0], rd_idx};
    if (rd_issue) begin
      if (rd_idx == 0) begin
        if (last_issue_idx >= 0)
          check(cycle - issue_base == EVENT_PROC && last_issue_idx == N_CELLS - 1,
                $sformatf("event period of %0d cycles after cell %0d", cycle - issue_base, last_issue_idx));
        issue_base <= cycle;
      end else begin
        check(cycle - issue_base == longint'(15 * int'(rd_idx) / 8) && int'(rd_idx) == last_issue_idx + 1,
              $sformatf("cell %0d issued at phase %0d", rd_idx, cycle - issue_base));
      end
      last_issue_idx <= int'(rd_idx);
    end
    if (cs_valid)
      check(issue_pipe[1] && cs_idx == idx_pipe[1] && cs_first == (cs_idx == 0),
            $sformatf("cell stream index %0d two cycles after its issue", cs_idx));
    // A processing reset clears the announcement and the issue together.
    issue_ahead <= rd_issue_next && !rst_proc;
    idx_ahead   <= rd_idx_next;
    if (!rst_proc && (rd_issue || issue_ahead))
      check(rd_issue == issue_ahead && rd_idx == idx_ahead,
            $sformatf("issue of cell %0d announced a cycle ahead", rd_idx));
  end

  // ECC INJECTION
  int next_read = -1;              // event whose cells are read next

  always @(posedge clk_proc)
    if (rd_issue && rd_idx == 6'd15) begin
      if (next_read == EVENT_SINGLE) begin
        dut.g_lane[LANE_SINGLE].deskew_ram.mem[{4'(EVENT_SINGLE), 6'(ECC_CELL)}][4] ^= 1'b1;
        $display("%0t ps: single-bit upset in lane %0d cell %0d", $time, LANE_SINGLE, ECC_CELL);
      end
      if (next_read == EVENT_DOUBLE) begin
        dut.g_lane[LANE_DOUBLE].deskew_ram.mem[{4'(EVENT_DOUBLE), 6'(ECC_CELL)}][5:4] ^= 2'b11;
        $display("%0t ps: double-bit upset in lane %0d cell %0d", $time, LANE_DOUBLE, ECC_CELL);
      end
    end

  // STREAM CHECKS
  logic [11:0] cells [N_LANES][N_CELLS];
  logic        uncorr [N_LANES][N_CELLS];
  int          first_event = -1;
  int          last_event = -1;
  int          spoiled = 0;
  int          corrected_total = 0;
  int          uncorrectable_total = 0;
  int          ecc_events = 0;
  bit          eye_checked = 1'b0;

  always @(posedge clk_proc) begin
    corrected_total <= corrected_total + int'(ecc_corrected);
    uncorrectable_total <= uncorrectable_total + int'(ecc_uncorrectable);
    // The status of an event can come in the cycle of the next event's first cell.
    if (st_valid) evaluate_event();
    if (cs_valid)
      for (int l = 0; l < N_LANES; l++) begin
        cells[l][cs_idx] = cs_cell[l];
        uncorr[l][cs_idx] = cs_uncorr[l];
      end
  end

  function automatic real eye_margin(input int lane);
    // Distance of the sampling edges from the centre of the delayed eye, in ps.
    real edge_offset = (lane < 16 ? 0.0 : 777.0);
    real data = real'(skew_ps(lane)) + real'(model_tap[lane]) * 25.0;
    real phase = edge_offset - data;
    phase = phase - UI_PS * $floor(phase / UI_PS);
    return phase - UI_PS / 2.0;
  endfunction

  task automatic evaluate_event();
    int n, estimate, delta;
    estimate = int'((real'($time) - real'(T0) - 1.29e6) / real'(EVENT_PS) + 0.5);
    delta = (int'(st_tag) - estimate) & 15;
    n = delta >= 8 ? estimate + delta - 16 : estimate + delta;
    next_read = n + 1;
    check(st_aligned, "st_aligned with st_valid");
    if (first_event < 0) begin
      first_event = n;
      $display("%0t ps: first event read is %0d", $time, n);
      check(n <= ALIGN_BY, $sformatf("aligned by event %0d (first read %0d)", ALIGN_BY, n));
    end else if (last_event < EVENT_PROC_RESET) begin
      check(n == last_event + 1 || (n > EVENT_PROC_RESET && n <= REALIGN_BY),
            $sformatf("event %0d follows %0d", n, last_event));
      if (n != last_event + 1) $display("%0t ps: first event read after the reset is %0d", $time, n);
    end else begin
      check(n == last_event + 1, $sformatf("event %0d follows %0d", n, last_event));
    end
    last_event = n;

    if (!eye_checked) begin
      eye_checked = 1'b1;
      for (int l = 0; l < N_LANES; l++) begin
        automatic real margin = eye_margin(l);
        check(margin > -250.0 && margin < 250.0,
              $sformatf("lane %0d tap %0d samples %0.0f ps from the eye centre", l, model_tap[l], margin));
      end
    end

    if (n > LAST_CHECKED) return;

    check(st_ecc_err == (n == EVENT_DOUBLE), $sformatf("event %0d ECC flag %0d", n, st_ecc_err));
    if (n == EVENT_DOUBLE) ecc_events++;

    for (int l = 0; l < N_LANES; l++) begin
      automatic int want = expected(l, n);
      automatic bit cells_ok = 1'b1;
      for (int c = 0; c < N_CELLS; c++) begin
        automatic bit flagged = uncorr[l][c];
        if (l == LANE_DOUBLE && n == EVENT_DOUBLE && c == ECC_CELL)
          check(flagged, "double-bit upset flagged uncorrectable");
        else if (flagged) cells_ok = 1'b0;
        else if (cells[l][c] != cell_value(n, l, c)) cells_ok = 1'b0;
      end
      if (l == LANE_UPSET && st_lane_bad[l] && n >= EVENT_UPSET - 1 && n <= EVENT_UPSET + 12) spoiled++;
      if (want == GOOD)
        check(!st_lane_bad[l], $sformatf("event %0d lane %0d good (arrival %0d)", n, l, dut.reader.cur.arrived[l]));
      else if (want == BAD)
        check(st_lane_bad[l], $sformatf("event %0d lane %0d flagged bad", n, l));
      // A lane passed as good must carry exactly this event's cells.
      if (!st_lane_bad[l])
        check(cells_ok, $sformatf("event %0d lane %0d passed with the cells sent", n, l));
    end
  endtask

  // REFERENCE OUTPUTS
  longint lane_cycle_l = 0, last_end_l = -1;
  always @(posedge clk_lane_l) begin
    lane_cycle_l <= lane_cycle_l + 1;
    if (!tx_ref_valid[0]) last_end_l <= -1;
    else if (tx_ref_frame_end[0]) begin
      if (last_end_l >= 0)
        check(lane_cycle_l - last_end_l == EVENT_LANE, "left reference frame end every 150 cycles");
      last_end_l <= lane_cycle_l;
    end
  end

  // The transmitter takes the reference lane's slip and frame count with the frame end,
  // as they stood in the clock of the receiver's frame end.
  logic [1:0]      side_clock;
  logic [1:0][1:0] last_slip;
  logic [1:0][3:0] last_frame;
  int              reference_ends = 0;

  assign side_clock = {clk_lane_r, clk_lane_l};

  for (genvar side = 0; side < 2; side++) begin : g_reference
    always @(posedge side_clock[side]) begin
      last_slip[side]  <= dut.bit_slip[16 * side + int'(tx_ref_lane[side])];
      last_frame[side] <= dut.frame_counter[16 * side + int'(tx_ref_lane[side])];
      if (tx_ref_valid[side] && tx_ref_frame_end[side]) begin
        reference_ends++;
        check(tx_ref_bit_slip[side] == last_slip[side] && tx_ref_frame[side] == last_frame[side],
              $sformatf("side %0d reference slip %0d and frame %0d at the frame end, receiver %0d and %0d",
                        side, tx_ref_bit_slip[side], tx_ref_frame[side], last_slip[side], last_frame[side]));
      end
    end
  end

  // END OF RUN
  initial begin
    #(T0 + longint'(LAST_CHECKED + 3) * EVENT_PS - $time);
    check(last_event >= LAST_CHECKED, $sformatf("events read up to %0d", last_event));
    for (int l = 0; l < N_LANES; l++)
      if (crc_first(l) >= 0)
        $display("lane %0d tap %0d: four CRC failures from event %0d", l, model_tap[l], crc_first(l));
      else if (gone_first(l) >= 0)
        $display("lane %0d tap %0d: four missing frames from event %0d", l, model_tap[l], gone_first(l));
    // The long reloads must reach past the second frame after the loss.
    check(model_tap[LANE_FAR_CRC] >= 120 && model_tap[LANE_FAR_GONE] >= 120 && model_tap[LANE_EDGE] >= 120,
          $sformatf("far taps %0d, %0d and %0d", model_tap[LANE_FAR_CRC], model_tap[LANE_FAR_GONE], model_tap[LANE_EDGE]));
    check(spoiled >= 1 && spoiled <= SPOIL_LIMIT, $sformatf("tap upset spoiled %0d events", spoiled));
    check(corrected_total == 1, $sformatf("%0d corrected deskew words", corrected_total));
    check(uncorrectable_total == 1, $sformatf("%0d uncorrectable deskew words", uncorrectable_total));
    check(ecc_events == 1, "double-bit event seen");
    check(tx_ref_valid == 2'b11, "both sides have a reference lane");
    check(tx_ref_lane[0] == 4'd0 && tx_ref_lane[1] == 4'd0, "reference lanes 0 and 16");
    check(reference_ends >= 300, $sformatf("%0d reference frame ends checked", reference_ends));
    for (int l = 0; l < N_LANES; l++) begin
      automatic int want_loss = (l == LANE_DEAD || l == LANE_UPSET || crc_first(l) >= 0 || gone_first(l) >= 0) ? 1 : 0;
      check(count_search[l] == 1, $sformatf("lane %0d searched %0d times", l, count_search[l]));
      check(count_loss[l] == want_loss && count_reload[l] == want_loss,
            $sformatf("lane %0d lock losses %0d, reloads %0d", l, count_loss[l], count_reload[l]));
      check(count_tag[l] == (l == LANE_RETAG ? 2 : 0), $sformatf("lane %0d tag reloads %0d", l, count_tag[l]));
      if (l == LANE_CRC)
        check(count_crc[l] == 1, $sformatf("lane %0d CRC errors %0d", l, count_crc[l]));
      else if (crc_first(l) >= 0)
        check(count_crc[l] == 4, $sformatf("lane %0d CRC errors %0d", l, count_crc[l]));
      else if (l == LANE_UPSET)
        check(count_crc[l] <= 2, $sformatf("lane %0d CRC errors %0d", l, count_crc[l]));
      else
        check(count_crc[l] == 0, $sformatf("lane %0d CRC errors %0d", l, count_crc[l]));
      check(lane_locked[l], $sformatf("lane %0d locked at the end", l));
      check(model_tap[l] == int'(tap_voted[l]), $sformatf("lane %0d DELAYF tap %0d, voted %0d", l, model_tap[l], tap_voted[l]));
    end
    $display("tap upset spoiled %0d events, %0d corrected and %0d uncorrectable words",
             spoiled, corrected_total, uncorrectable_total);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end
endmodule
