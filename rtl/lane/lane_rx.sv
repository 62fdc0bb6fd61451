// Lane receiver: delay control, eye search, frame lock, CRC check and deskew writes.
module lane_rx
  import tau_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // IDDRX2F AND DELAYF
  input  logic [3:0]  rx_word,             // {Q0, Q1, Q2, Q3}
  output logic        dly_loadn,
  output logic        dly_move,
  output logic        dly_direction,

  // TAP STORE, CONTROL DOMAIN
  input  logic [6:0]  tap_stored,
  input  logic        tap_stored_valid,
  output logic [6:0]  tap_voted,

  // DESKEW EBR PORT A
  output logic        wr_en,
  output logic [9:0]  wr_addr,
  output logic [17:0] wr_data,
  input  logic [3:0]  map_rdata,           // port A read data, bits 3:0

  // FRAME TIMING
  output logic        frame_start,
  output logic        frame_end,
  output logic [1:0]  bit_slip,
  output logic [3:0]  frame_counter,
  output logic        locked,

  // EVENT TOGGLES
  output logic        toggle_crc_error,
  output logic        toggle_lock_loss,
  output logic        toggle_reload,
  output logic        toggle_tag_reload,
  output logic        toggle_search_start,

  output logic        mismatch
);
  localparam int LAST_WORD    = EVENT_LANE - 1;
  localparam int TAG_WORD     = 2;
  localparam int FIRST_CELL   = 3;
  localparam int LAST_CELL    = 146;
  localparam int STEP_CYCLES  = 770;       // a map pass, four frames and the latency
  localparam int LAST_STEP    = 31;        // 32 steps of 4 taps
  localparam int MOVE_SETTLE  = 2;         // idle cycles after every MOVE pulse
  localparam int LOCK_SYNCS   = 3;
  localparam int BAD_FRAMES   = 4;
  localparam int TAG_FRAMES   = 4;
  localparam int ACTIVE_LIMIT = 8;
  localparam int INIT_CYCLES  = 4;
  localparam int MAP_GROUPS   = 10;        // 10 x 15 map words cover the 150 word positions
  localparam int MAP_INDEXES  = 15;
  localparam int MAP_FIRST    = STATUS_IDX + 1;

  typedef enum logic [1:0] {INIT, SEARCH, LOCKING, LOCKED} mode_t;
  typedef enum logic [1:0] {DLY_IDLE, DLY_LOAD, DLY_MOVE, DLY_SETTLE} delay_t;

  typedef struct packed {
    mode_t       mode;
    delay_t      delay;
    logic [6:0]  moves;          // MOVE pulses still to send
    logic [1:0]  settle;
    logic        loadn;          // DELAYF pins
    logic        move;
    logic [6:0]  tap;            // voted tap
    logic        eval;           // SEARCH: step settled and under test
    logic        tally;          // SEARCH: step result waiting to be counted
    logic        result;
    logic        finish;         // SEARCH: all steps counted, tap to be set
    logic [4:0]  step;
    logic [9:0]  timer;
    logic [5:0]  run_length;
    logic [6:0]  run_centre;     // centre tap of the current run
    logic [5:0]  best_length;
    logic [6:0]  best_centre;
    logic [1:0]  slip;
    logic [7:0]  wpos;           // word position of the current aligned word
    logic        at_sync;        // wpos is 1, the last sync word
    logic        at_tag;         // wpos is 2
    logic        at_last;        // wpos is 149
    logic        timer_end;      // the timer holds its last value in this mode
    logic        anchored;
    logic [1:0]  hits;
    logic        active;         // LOCKING: transitions seen in this frame period
    logic [3:0]  active_frames;
    logic        frame_write;    // LOCKED: this frame had its sync
    logic        prev_write;     // LOCKED: the previous frame was written, its CRC is due
    logic        load_tag;
    logic [3:0]  frame;
    logic [2:0]  bad;
    logic [2:0]  tag_miss;
    logic [3:0]  map_group;      // sync map position
    logic [3:0]  map_index;
    logic        map_fresh;      // every map word was written in this hunt
  } state_t;

  typedef struct packed {
    logic crc_error;
    logic lock_loss;
    logic reload;
    logic tag_reload;
    logic search_start;
  } events_t;

  localparam state_t STATE_RESET = '{mode: INIT, delay: DLY_IDLE, loadn: 1'b1, default: '0};

  function automatic logic [11:0] crc_step(input logic [11:0] crc, input logic [3:0] word);
    logic [11:0] next = crc;
    for (int i = 3; i >= 0; i--) begin
      logic feedback = next[11] ^ word[i];
      next = {next[10:0], 1'b0};
      if (feedback) next ^= CRC_POLY;
    end
    return next;
  endfunction

  state_t  cur, nxt;
  events_t events, toggles;
  logic    toggle_mismatch;
  logic    state_mismatch;

  // STORED TAP
  // The stored tap is static while this domain is in reset, so a per-bit synchronizer is enough.
  logic [6:0] stored_tap;
  logic       stored_valid;

  for (genvar i = 0; i < 7; i++) begin : g_tap_sync
    sync_bit tap_sync (.clk, .rst, .d(tap_stored[i]), .q(stored_tap[i]));
  end
  sync_bit valid_sync (.clk, .rst, .d(tap_stored_valid), .q(stored_valid));

  // INPUT WORDS
  logic [11:0]     history;
  logic [3:0][3:0] slip_word;            // aligned word for each bit slip
  logic [3:0]      slip_sync;            // sync pattern ends at this word, per slip
  logic            activity;
  logic [3:0][3:0] slip_word_1, slip_word_2, slip_word_3;
  logic [3:0]      slip_sync_1, slip_sync_2, slip_sync_3;
  logic            activity_1, activity_2, activity_3;
  logic            map_check_1, map_check_2, map_check_3;
  logic [3:0]      map_flags;
  logic [3:0]      word_pick;
  logic            sync_pick;
  logic            hunting;
  logic            map_check;

  always_ff @(posedge clk) begin
    history <= {history[7:0], rx_word};
    for (int s = 0; s < 4; s++) begin
      slip_word[s] <= history[7-s -: 4];
      slip_sync[s] <= history[11-s -: 8] == SYNC;
    end
    activity <= |(history[4:1] ^ history[3:0]);
  end

  // SYNC MAP
  // While hunting, the sync flags of every word position are written into spare words
  // of the deskew EBR (indexes 49 to 63 of 10 slots) and read back one frame later. A
  // sync seen at the same position in two frames is the frame sync, which data words
  // that happen to hold the pattern almost never are. The words reach the control three
  // cycles after their flags are written, which is when the registered map read arrives.
  assign hunting   = (cur.mode == SEARCH && cur.eval) || (cur.mode == LOCKING && cur.delay == DLY_IDLE);
  assign map_check = hunting && cur.map_fresh;

  always_ff @(posedge clk) begin
    slip_word_1 <= slip_word;
    slip_word_2 <= slip_word_1;
    slip_word_3 <= slip_word_2;
    slip_sync_1 <= slip_sync;
    slip_sync_2 <= slip_sync_1;
    slip_sync_3 <= slip_sync_2;
    activity_1  <= activity;
    activity_2  <= activity_1;
    activity_3  <= activity_2;
    map_flags   <= map_rdata;
    // The slip only changes at an anchor, and these two are not used in the cycle
    // after one, so they may be selected a cycle early.
    word_pick   <= slip_word_2[cur.slip];
    sync_pick   <= slip_sync_2[cur.slip];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      map_check_1 <= 1'b0;
      map_check_2 <= 1'b0;
      map_check_3 <= 1'b0;
    end else begin
      map_check_1 <= map_check;
      map_check_2 <= map_check_1;
      map_check_3 <= map_check_2;
    end

  // DATA PIPELINE
  logic [3:0]  data_word;
  logic [7:0]  data_pos;
  logic        data_write;
  logic [3:0]  data_slot;
  logic [11:0] crc;
  logic [7:0]  rx_crc;
  logic [7:0]  cell_bits;
  logic [1:0]  cell_sub;
  logic [5:0]  cell_index;
  logic [3:0]  tag;
  logic        crc_ok;
  logic        cell_en;
  logic [5:0]  cell_addr;
  logic [3:0]  cell_slot;
  logic [11:0] cell_word;
  logic [17:0] cell_code;

  always_ff @(posedge clk) begin
    data_word <= slip_word_3[cur.slip];
    data_pos  <= cur.wpos;
    data_slot <= cur.frame;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) data_write <= 1'b0;
    else     data_write <= cur.mode == LOCKED && cur.frame_write;

  always_ff @(posedge clk) begin
    if (data_pos == 8'(TAG_WORD)) begin
      crc        <= crc_step(CRC_INIT, data_word);
      tag        <= data_word;
      cell_sub   <= '0;
      cell_index <= '0;
    end else if (data_pos >= 8'(FIRST_CELL) && data_pos <= 8'(LAST_CELL)) begin
      crc       <= crc_step(crc, data_word);
      cell_bits <= {cell_bits[3:0], data_word};
      cell_sub  <= cell_sub == 2'd2 ? 2'd0 : cell_sub + 2'd1;
      if (cell_sub == 2'd2) cell_index <= cell_index + 6'd1;
    end else begin
      rx_crc <= {rx_crc[3:0], data_word};
    end

    if (data_pos == 8'(LAST_WORD)) crc_ok <= {rx_crc, data_word} == crc;

    cell_slot <= data_slot;
    if (data_pos == 8'(LAST_WORD)) begin
      cell_addr <= 6'(STATUS_IDX);
      cell_word <= {1'b1, 1'b1, {rx_crc, data_word} == crc, 5'b0, tag};
    end else begin
      cell_addr <= cell_index;
      cell_word <= {cell_bits, data_word};
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) cell_en <= 1'b0;
    else     cell_en <= data_write && (data_pos == 8'(LAST_WORD) ||
                        (data_pos >= 8'(FIRST_CELL) && data_pos <= 8'(LAST_CELL) && cell_sub == 2'd2));

  secded_enc #(.DW(12)) encoder (.data(cell_word), .code(cell_code));

  always_ff @(posedge clk or posedge rst)
    if (rst) wr_en <= 1'b0;
    else     wr_en <= cell_en || hunting;

  always_ff @(posedge clk)
    if (cell_en) begin
      wr_addr <= {cell_slot, cell_addr};
      wr_data <= cell_code;
    end else begin
      wr_addr <= {cur.map_group, 6'(MAP_FIRST) + {2'b00, cur.map_index}};
      wr_data <= {14'd0, slip_sync};
    end

  // CONTROL
  logic [3:0] word;
  logic       word_sync;
  logic [3:0] repeated;
  logic       any_repeat;
  logic [1:0] first_slip;
  logic       delay_busy;
  logic       step_good;
  logic [5:0] new_run_length;
  logic [6:0] new_run_centre;

  assign word       = word_pick;
  assign word_sync  = sync_pick;
  assign repeated   = slip_sync_3 & map_flags & {4{map_check_3}};
  assign any_repeat = |repeated;
  assign delay_busy = cur.delay != DLY_IDLE;

  always_comb begin
    first_slip = 2'd0;
    for (int s = 3; s >= 0; s--)
      if (repeated[s]) first_slip = 2'(s);
  end

  always_comb begin
    logic [2:0] bad;
    logic [2:0] tag_miss;

    nxt = cur;
    events = '0;
    step_good = 1'b0;
    new_run_length = '0;
    new_run_centre = cur.run_centre;
    bad = cur.bad;
    tag_miss = cur.tag_miss;

    nxt.wpos    = cur.at_last ? 8'd0 : cur.wpos + 8'd1;
    nxt.at_sync = cur.wpos == 8'd0;
    nxt.at_tag  = cur.at_sync;
    nxt.at_last = cur.wpos == 8'(LAST_WORD - 1);

    // The timer ends at a value that depends on the mode, and every branch that clears
    // the timer also clears the flag below.
    case (cur.mode)
      INIT:    nxt.timer_end = cur.timer == 10'(INIT_CYCLES - 1);
      SEARCH:  nxt.timer_end = cur.timer == 10'(STEP_CYCLES - 2);
      default: nxt.timer_end = cur.timer == 10'(LAST_WORD - 1);
    endcase

    // SYNC MAP POSITION
    if (!hunting) begin
      nxt.map_group = '0;
      nxt.map_index = '0;
      nxt.map_fresh = 1'b0;
    end else if (cur.map_index != 4'(MAP_INDEXES - 1)) begin
      nxt.map_index = cur.map_index + 4'd1;
    end else begin
      nxt.map_index = '0;
      nxt.map_group = cur.map_group == 4'(MAP_GROUPS - 1) ? 4'd0 : cur.map_group + 4'd1;
      if (cur.map_group == 4'(MAP_GROUPS - 1)) nxt.map_fresh = 1'b1;
    end

    // DELAY SEQUENCER
    nxt.loadn = 1'b1;
    nxt.move  = 1'b0;
    case (cur.delay)
      DLY_LOAD, DLY_MOVE: begin
        nxt.delay  = DLY_SETTLE;
        nxt.settle = 2'(MOVE_SETTLE - 1);
      end
      DLY_SETTLE:
        if (cur.settle != 0) begin
          nxt.settle = cur.settle - 2'd1;
        end else if (cur.moves != 0) begin
          nxt.delay = DLY_MOVE;
          nxt.move  = 1'b1;
          nxt.moves = cur.moves - 7'd1;
        end else begin
          nxt.delay = DLY_IDLE;
        end
      default: ;
    endcase

    case (cur.mode)
      // INIT
      INIT: begin
        nxt.timer = cur.timer + 10'd1;
        if (cur.timer_end) begin
          if (stored_valid) begin
            nxt.tap   = stored_tap;
            nxt.delay = DLY_LOAD;
            nxt.loadn = 1'b0;
            nxt.moves = stored_tap;
            nxt.mode  = LOCKING;
            nxt.timer = '0;
            nxt.timer_end = 1'b0;
          end else begin
            nxt.mode          = SEARCH;
            events.search_start = 1'b1;
            nxt.delay         = DLY_LOAD;
            nxt.loadn         = 1'b0;
            nxt.moves         = '0;
            nxt.step          = '0;
            nxt.eval          = 1'b0;
            nxt.run_length    = '0;
            nxt.best_length   = '0;
          end
        end
      end

      // EYE SEARCH
      SEARCH: begin
        // The result of a step is counted, and the tap derived, in cycles of their own.
        if (cur.finish) begin
          // Centre of the longest run. Without any good step the old tap is kept and
          // LOCKING waits for the line to come alive.
          nxt.finish = 1'b0;
          if (cur.best_length != 0) nxt.tap = cur.best_centre;
          nxt.delay         = DLY_LOAD;
          nxt.loadn         = 1'b0;
          nxt.moves         = cur.best_length != 0 ? cur.best_centre : cur.tap;
          nxt.mode          = LOCKING;
          nxt.timer         = '0;
          nxt.timer_end     = 1'b0;
          nxt.active        = 1'b0;
          nxt.active_frames = '0;
        end else if (cur.tally) begin
          // A run's centre moves by half a step, 2 taps, with every step added to it.
          nxt.tally = 1'b0;
          new_run_length = cur.result ? cur.run_length + 6'd1 : 6'd0;
          new_run_centre = cur.run_length == 0 ? {cur.step, 2'b00} : cur.run_centre + 7'd2;
          nxt.run_length = new_run_length;
          nxt.run_centre = new_run_centre;
          if (cur.result && cur.run_length >= cur.best_length) begin
            nxt.best_length = new_run_length;
            nxt.best_centre = new_run_centre;
          end
          if (cur.step == 5'(LAST_STEP)) begin
            nxt.finish = 1'b1;
          end else begin
            nxt.step   = cur.step + 5'd1;
            nxt.delay  = DLY_SETTLE;
            nxt.settle = '0;
            nxt.moves  = 7'd4;
          end
        end else if (!cur.eval) begin
          nxt.anchored = 1'b0;
          nxt.hits     = '0;
          nxt.timer    = '0;
          nxt.timer_end = 1'b0;
          if (!delay_busy) nxt.eval = 1'b1;
        end else begin
          nxt.timer = cur.timer + 10'd1;

          // Two frames at one position with good CRCs make a good step. The window
          // leaves one spare frame for an anchor on a data word that repeated by chance.
          if (!cur.anchored) begin
            if (any_repeat) begin
              nxt.anchored = 1'b1;
              nxt.slip     = first_slip;
              nxt.wpos     = 8'(TAG_WORD);
              nxt.at_tag   = 1'b1;
              nxt.at_sync  = 1'b0;
              nxt.at_last  = 1'b0;
              nxt.hits     = '0;
            end
          end else if (cur.at_sync) begin
            nxt.hits = crc_ok ? cur.hits + 2'd1 : 2'd0;
            if (crc_ok && cur.hits == 2'd1) step_good = 1'b1;
            if (!word_sync || !crc_ok) nxt.anchored = 1'b0;
          end

          if (step_good || cur.timer_end) begin
            nxt.eval   = 1'b0;
            nxt.tally  = 1'b1;
            nxt.result = step_good;
          end
        end
      end

      // FRAME LOCK
      LOCKING: begin
        if (delay_busy) begin
          nxt.anchored = 1'b0;
          nxt.hits     = '0;
          nxt.timer    = '0;
          nxt.timer_end = 1'b0;
        end else if (cur.anchored && cur.at_sync && word_sync && cur.hits == 2'(LOCK_SYNCS - 1)) begin
          nxt.mode        = LOCKED;
          nxt.frame_write = 1'b1;
          nxt.prev_write  = 1'b0;
          nxt.load_tag    = 1'b1;
          nxt.bad         = '0;
          nxt.tag_miss    = '0;
        end else begin
          if (!cur.anchored) begin
            if (any_repeat) begin
              nxt.anchored = 1'b1;
              nxt.slip     = first_slip;
              nxt.wpos     = 8'(TAG_WORD);
              nxt.at_tag   = 1'b1;
              nxt.at_sync  = 1'b0;
              nxt.at_last  = 1'b0;
              nxt.hits     = 2'd2;
            end
          end else if (cur.at_sync) begin
            nxt.anchored = word_sync;
            nxt.hits     = word_sync ? cur.hits + 2'd1 : 2'd0;
          end

          // A dead line never counts, so it waits here instead of searching.
          nxt.timer  = cur.timer_end ? 10'd0 : cur.timer + 10'd1;
          nxt.active = cur.active | activity_3;
          if (cur.timer_end) begin
            nxt.active = 1'b0;
            if (cur.active | activity_3) begin
              nxt.active_frames = cur.active_frames + 4'd1;
              if (cur.active_frames == 4'(ACTIVE_LIMIT - 1)) begin
                nxt.mode          = SEARCH;
                events.search_start = 1'b1;
                nxt.delay         = DLY_LOAD;
                nxt.loadn         = 1'b0;
                nxt.moves         = '0;
                nxt.step          = '0;
                nxt.eval          = 1'b0;
                nxt.run_length    = '0;
                nxt.best_length   = '0;
              end
            end
          end
        end
      end

      // LOCKED
      default: begin
        if (cur.at_tag && cur.load_tag) begin
          nxt.frame    = word;
          nxt.load_tag = 1'b0;
        end

        if (cur.at_last) begin
          nxt.frame      = cur.frame + 4'd1;
          nxt.prev_write = cur.frame_write;
        end

        // Word 1 closes the previous frame (its CRC is now known) and opens this one.
        if (cur.at_sync) begin
          if (cur.prev_write) begin
            if (!crc_ok) begin
              bad = bad + 3'd1;
              events.crc_error = 1'b1;
              tag_miss = '0;
            end else begin
              bad = '0;
              if (tag != cur.frame - 4'd1) begin
                tag_miss = tag_miss + 3'd1;
                if (tag_miss == 3'(TAG_FRAMES)) begin
                  nxt.frame = tag + 4'd1;
                  events.tag_reload = 1'b1;
                  tag_miss = '0;
                end
              end else begin
                tag_miss = '0;
              end
            end
          end

          nxt.frame_write = word_sync;
          if (!word_sync) begin
            bad = bad + 3'd1;
            tag_miss = '0;
          end
          nxt.tag_miss = tag_miss;
          nxt.bad = bad;

          if (bad >= 3'(BAD_FRAMES)) begin
            events.lock_loss  = 1'b1;
            events.reload     = 1'b1;
            nxt.delay         = DLY_LOAD;
            nxt.loadn         = 1'b0;
            nxt.moves         = cur.tap;
            nxt.mode          = LOCKING;
            nxt.frame_write   = 1'b0;
            nxt.anchored      = 1'b0;
            nxt.hits          = '0;
            nxt.timer         = '0;
            nxt.timer_end     = 1'b0;
            nxt.active        = 1'b0;
            nxt.active_frames = '0;
            nxt.bad           = '0;
          end
        end
      end
    endcase
  end

  tmr_reg #(.W($bits(state_t)), .RESET(STATE_RESET)) state_reg (
    .clk, .rst, .en(1'b1), .d(nxt), .q(cur), .mismatch(state_mismatch)
  );

  // The toggles survive a domain reset, so that the counters in the control domain
  // see no false event when this domain is reset.
  tmr_reg_nr #(.W($bits(events_t))) toggle_reg (
    .clk, .en(1'b1), .d(toggles ^ events), .q(toggles), .mismatch(toggle_mismatch)
  );

  assign mismatch = state_mismatch || toggle_mismatch;

  // OUTPUTS
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      frame_start <= 1'b0;
      frame_end   <= 1'b0;
    end else begin
      frame_start <= nxt.mode == LOCKED && nxt.frame_write && cur.at_sync;
      frame_end   <= cur.mode == LOCKED && cur.at_last;
    end

  // MOVE and LOADN come straight from the voted state. All three copies switch the
  // same way at one edge, so the vote cannot glitch.
  assign dly_loadn     = cur.loadn;
  assign dly_move      = cur.move;
  assign dly_direction = 1'b0;

  assign tap_voted     = cur.tap;
  assign bit_slip      = cur.slip;
  assign frame_counter = cur.frame;
  assign locked        = cur.mode == LOCKED;

  assign toggle_crc_error    = toggles.crc_error;
  assign toggle_lock_loss    = toggles.lock_loss;
  assign toggle_reload       = toggles.reload;
  assign toggle_tag_reload   = toggles.tag_reload;
  assign toggle_search_start = toggles.search_start;
endmodule
