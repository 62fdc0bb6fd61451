// Lane receiver: delay control, eye search, frame lock, CRC check and deskew writes.
module lane_rx
  import tau_pkg::*;
(
  input  logic        clk,
  input  logic        clk_mon,
  input  logic        rst,                 // side's clk_mon level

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
  input  logic [3:0]  map_rdata,           // port A read data, bits 3:0, from the output register

  // FRAME TIMING
  output logic        frame_start,
  output logic        frame_end_ahead,     // frame end, one clock early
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
  localparam int LAST_STEP    = 31;        // 32 steps of 4 taps
  localparam int STEP_FRAMES  = 6;         // frame wraps per eye-search step
  localparam int BAD_FRAMES   = 4;
  localparam int TAG_FRAMES   = 4;
  localparam int ACTIVE_LIMIT = 8;
  localparam int INIT_CYCLES  = 4;

  // The mode is one-hot (INIT, SEARCH, LOCKING, LOCKED), so every decode reads one bit.
  typedef struct packed {
    logic        init;
    logic        searching;
    logic        locking;
    logic        locked;
    logic        loadn;          // DELAYF pins
    logic        move;
    logic [1:0]  phase;          // 3 at a pulse, then two idle cycles
    logic        more;           // another pulse follows the idle cycles
    logic [6:0]  position;       // DELAYF tap counted from its last load
    logic [6:0]  tap;            // voted tap
    logic        eval;           // SEARCH: step settled and under test
    logic        tally;          // SEARCH: step result waiting to be counted
    logic        record;         // SEARCH: a good step will make the longest run
    logic        due;            // reload the DELAYF and leave the mode
    logic [4:0]  run_length;
    logic [4:0]  best_length;
    logic [4:0]  best_end;       // last step of the longest run
    logic [2:0]  frames;         // INIT cycles, search frame wraps or active frames
    logic        active;         // LOCKING: transitions seen in this frame period
    logic [1:0]  slip;
    logic [7:0]  wpos;           // word position of the current aligned word
    logic        at_first;       // wpos is 0
    logic        at_sync;        // wpos is 1, the last sync word
    logic        at_tag;         // wpos is 2
    logic        at_last;        // wpos is 149
    logic        at_close;       // LOCKED word 1, where the previous frame closes
    logic [1:0]  map_age;        // frame wraps since the sync map was last idle
    logic        anchored;
    logic        hit;            // SEARCH: the anchored frame had a good CRC
    logic        frame_write;    // LOCKED: this frame had its sync
    logic        prev_write;     // LOCKED: the previous frame was written, its CRC is due
    logic        load_tag;
    logic        retag;          // LOCKED: the slot follows the received tag from here
    logic [3:0]  frame;
    logic [1:0]  bad;
    logic [1:0]  tag_miss;
    // word tests decoded a clock ahead
    logic        lock_armed;     // a sync at this word 1 locks
    logic        good_armed;     // this is word 1, and a good CRC here ends the step as good
    logic        miss_armed;     // this word 149 ends the step as missed
    logic        search_last;    // the step counted now is the last one
    logic        init_due;       // INIT: reload now
    logic        locking_settled; // LOCKING: settled at this word 149
    logic        locking_last;   // and the active frame count is full
    logic [1:0]  loss_rule;      // LOCKED word 1: failures that lose the lock
  } state_t;

  // Every lock loss reloads the DELAYF, so the two share one toggle.
  typedef struct packed {
    logic crc_error;
    logic lock_loss;
    logic tag_reload;
    logic search_start;
  } events_t;

  function automatic state_t reset_state();
    state_t state = '0;
    state.init     = 1'b1;
    state.loadn    = 1'b1;
    state.at_first = 1'b1;
    return state;
  endfunction

  localparam state_t STATE_RESET = reset_state();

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

  // LOCAL RESET
  // Every lane synchronizes the side's clk_mon level on its own, four clocks deep, so
  // that it leaves reset two clocks after the side's stage, and no timed release
  // net reaches the flip-flops of all lanes of a side.
  // The level first passes a clk_mon flip-flop per synchronizer copy, which the floorplan
  // keeps beside the receiver. The long wire from the reset controller is then a clk_mon
  // path, and the crossing into the lane clock starts inside the receiver. The flip-flops
  // power up asserted, as the controller's level does.
  logic [2:0] request;
  logic       reset;

  for (genvar i = 0; i < 3; i++) begin : g_request
    /* verilator lint_off PROCASSINIT */
    logic level = 1'b1;
    /* verilator lint_on PROCASSINIT */

    (* keep *)
    always_ff @(posedge clk_mon) level <= rst;

    assign request[i] = level;
  end

  reset_sync #(.STAGES(4), .REQUESTS(3)) local_reset (.clk, .request, .rst(reset));

  // STORED TAP
  // The stored tap is static while this domain is in reset, so a per-bit synchronizer is enough.
  // The synchronizers take no reset, so the release net does not reach them. They are read
  // only at the reload that ends INIT, after the release, and the local reset takes four
  // clocks to release, which is time enough for two stages to settle.
  logic [6:0] stored_tap;
  logic       stored_valid;

  for (genvar i = 0; i < 7; i++) begin : g_tap_sync
    sync_bit tap_sync (.clk, .rst(1'b0), .d(tap_stored[i]), .q(stored_tap[i]));
  end
  sync_bit valid_sync (.clk, .rst(1'b0), .d(tap_stored_valid), .q(stored_valid));

  // INPUT WORDS
  logic [11:0]     history;
  logic [3:0][3:0] slip_word;            // aligned word for each bit slip
  logic [3:0]      slip_sync;            // sync pattern ends at this word, per slip
  logic            activity;
  logic [3:0][3:0] slip_word_1, slip_word_2;
  logic [3:0]      slip_sync_1, slip_sync_2;
  logic            activity_1, activity_2, activity_3;
  logic            map_check_1, map_check_2;
  logic [3:0]      repeat_enable;        // slips whose map entry is checked now
  logic [3:0]      map_word;             // map entry of this word's position, one frame old
  logic [3:0]      word_pick;
  logic            sync_pick;
  logic            hunting;
  logic            map_write;
  logic            map_check;
  logic            anchor;

  always_ff @(posedge clk) begin
    history <= {history[7:0], rx_word};
    for (int s = 0; s < 4; s++) begin
      slip_word[s] <= history[7-s -: 4];
      slip_sync[s] <= history[11-s -: 8] == SYNC;
    end
    activity <= |(history[4:1] ^ history[3:0]);
  end

  // SYNC MAP
  // Outside LOCKED the sync flags of every word position go into spare words of the
  // deskew EBR (indexes 54 to 63 of all 16 slots, addressed by the word position) and
  // are read back one frame later. A sync seen at the same position in two frames is
  // the frame sync, which data words that happen to hold the pattern almost never are.
  // The map is trusted after three frame wraps without LOCKED. Every word has been
  // rewritten after two, but the reload after a lock loss moves the DELAYF for up to
  // 2.6 frames, and the third wrap keeps the frames of a partial tap out of the map, so
  // a relock takes the same number of frames at every tap.
  // The flags of a word go into the EBR in the cycle in which they reach slip_sync, so
  // the map read leaves the EBR's output register two cycles later and passes a
  // fabric register (map_word) before it meets the word three cycles after its flags.
  // The EBRs lie in rows away from most of the receiver, so the long wire from the
  // block ends at that register. The check and the slip flags of that cycle are
  // combined a clock ahead.
  assign hunting   = cur.eval || (cur.locking && cur.phase == 0);
  assign map_write = !cur.locked;
  assign map_check = hunting && cur.map_age == 2'd3;

  always_ff @(posedge clk) begin
    slip_word_1 <= slip_word;
    slip_word_2 <= slip_word_1;
    slip_sync_1 <= slip_sync;
    slip_sync_2 <= slip_sync_1;
    activity_1  <= activity;
    activity_2  <= activity_1;
    activity_3  <= activity_2;
    // The slip only changes at an anchor, and these two are not used in the cycle
    // after one, so they may be selected a cycle early.
    word_pick   <= slip_word_2[cur.slip];
    sync_pick   <= slip_sync_2[cur.slip];
  end

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      map_check_1   <= 1'b0;
      map_check_2   <= 1'b0;
      repeat_enable <= '0;
    end else begin
      map_check_1   <= map_check;
      map_check_2   <= map_check_1;
      repeat_enable <= map_check_2 ? slip_sync_2 : 4'b0;
    end

  always_ff @(posedge clk) map_word <= map_rdata;

  // DATA PIPELINE
  // Word positions come from the control flags, and the cells from the cell counter.
  // A word that follows a slip change may be wrong, but no frame is written then.
  logic [3:0]  data_word;
  logic [11:0] data_share;     // the word's share of the next CRC
  logic        data_sync;
  logic        data_tag;
  logic        data_last;
  logic        data_write;
  logic [3:0]  data_slot;
  logic        in_cells;
  logic [11:0] crc;
  logic [7:0]  cell_bits;
  logic [1:0]  cell_sub;
  logic [5:0]  cell_index;
  logic [3:0]  tag;
  logic [3:0]  retag_slot;     // slot after a tag reload
  logic        crc_first_match; // the last data word equals the CRC's top 4 bits
  logic        crc_high_match;  // and this one the next 4
  logic        crc_low_match;   // and word_pick the low 4
  logic        crc_match;
  logic        crc_ok;
  logic        tag_wrong;      // good CRC, but the frame's tag differs from its slot
  logic        cell_en;
  logic [5:0]  cell_addr;
  logic [3:0]  cell_slot;
  logic [11:0] cell_word;
  logic [17:0] cell_code;

  always_ff @(posedge clk) begin
    data_word  <= word_pick;
    data_share <= crc_step(12'd0, word_pick);
    data_sync  <= cur.at_sync || anchor;
    data_tag   <= cur.at_tag;
    data_last  <= cur.at_last;
    data_slot  <= cur.frame;
  end

  always_ff @(posedge clk or posedge reset)
    if (reset) data_write <= 1'b0;
    else     data_write <= cur.locked && cur.frame_write;

  // The CRC step is linear, so the word's share is formed a clock early from word_pick
  // and the CRC register sees at most six inputs per bit.
  // Each received CRC word is compared with its part of the CRC as it passes, because
  // the full compare and the status word select behind it did not fit a lane clock.
  // The CRC holds still over the three CRC words, and crc_match is complete at
  // data_last, when the last of them is in data_word.
  assign crc_match = crc_high_match && crc_low_match;

  always_ff @(posedge clk) begin
    // The CRC is preset on the last sync word, so the tag word needs no step of its own.
    if (data_sync)                 crc <= CRC_INIT;
    else if (data_tag || in_cells) crc <= crc_step(crc, 4'd0) ^ data_share;

    crc_first_match <= data_word == crc[11:8];
    crc_high_match  <= crc_first_match && data_word == crc[7:4];
    crc_low_match   <= word_pick == crc[3:0];
    retag_slot      <= tag + 4'd1;

    if (data_tag) begin
      tag        <= data_word;
      cell_sub   <= '0;
      cell_index <= '0;
      in_cells   <= 1'b1;
    end else if (in_cells) begin
      cell_bits <= {cell_bits[3:0], data_word};
      cell_sub  <= cell_sub == 2'd2 ? 2'd0 : cell_sub + 2'd1;
      if (cell_sub == 2'd2) cell_index <= cell_index + 6'd1;
      if (cell_sub == 2'd2 && cell_index == 6'(N_CELLS - 1)) in_cells <= 1'b0;
    end

    if (data_last) begin
      crc_ok    <= crc_match;
      tag_wrong <= crc_match && tag != data_slot;
    end

    cell_slot <= data_slot;
    if (data_last) begin
      cell_addr <= 6'(STATUS_IDX);
      cell_word <= {1'b1, 1'b1, crc_match, 5'b0, tag};
    end else begin
      cell_addr <= cell_index;
      cell_word <= {cell_bits, data_word};
    end
  end

  always_ff @(posedge clk or posedge reset)
    if (reset) cell_en <= 1'b0;
    else     cell_en <= data_write && (data_last || (in_cells && cell_sub == 2'd2));

  secded_enc #(.DW(12)) encoder (.data(cell_word), .code(cell_code));

  // PORT A
  // Cell writes pass one more register and take the port from the map write of their
  // cycle, which comes straight from the state and slip_sync. Cells are written only
  // in LOCKED and for a few cycles after it, when the map is not yet trusted.
  logic        cell_write;
  logic [9:0]  cell_write_addr;
  logic [17:0] cell_write_code;

  always_ff @(posedge clk or posedge reset)
    if (reset) cell_write <= 1'b0;
    else     cell_write <= cell_en;

  always_ff @(posedge clk) begin
    cell_write_addr <= {cell_slot, cell_addr};
    cell_write_code <= cell_code;
  end

  // The inverted high position bits put the map at indexes 54 to 63, above the status word.
  // The upper bits of a map word are not read, so they need no select.
  assign wr_en         = cell_write || (map_write && !reset);
  assign wr_addr       = cell_write ? cell_write_addr : {cur.wpos[3:0], 2'b11, ~cur.wpos[7:4]};
  assign wr_data[17:4] = cell_write_code[17:4];
  assign wr_data[3:0]  = cell_write ? cell_write_code[3:0] : slip_sync;

  // CONTROL
  logic [3:0] repeated;        // sync in both frames, per slip, while the map is checked
  logic       any_repeat;
  (* keep *) logic [1:0] first_slip;
  logic       is_init, is_search, is_locking, is_locked;
  logic       delay_busy;
  logic       step_good;
  logic       step_miss;
  logic       lock_done;
  logic       line_active;
  logic       frame_close;
  logic       crc_fail;
  logic       crc_pass;
  logic       closing;
  logic       tag_count;
  logic [5:0] centre;
  logic       due_init, due_search, due_locking;

  // The tap compare is split in two kept halves, which maps to two levels instead of a
  // chain of seven.
  (* keep *) logic tap_low_differs, tap_high_differs;

  assign tap_low_differs  = cur.position[3:0] != cur.tap[3:0];
  assign tap_high_differs = cur.position[6:4] != cur.tap[6:4];

  // DECODE
  // EVAL and TALLY are set only in SEARCH, and LOAD_TAG only in LOCKED, so they need
  // no mode term.
  assign is_init    = cur.init;
  assign is_search  = cur.searching;
  assign is_locking = cur.locking;
  assign is_locked  = cur.locked;
  assign delay_busy = cur.phase != 0;

  // A map check is raised only while hunting, and a lane that locks holds its anchor
  // for a whole frame, longer than the check takes to drain, so the anchor needs no
  // mode term. A late anchor in a cycle that no longer hunts is cleared below.
  // The anchor is built from two kept halves of the slip test, which keeps it two LUTs
  // behind map_word.
  (* keep *) logic repeat_low, repeat_high;

  assign repeated    = repeat_enable & map_word;
  assign repeat_low  = |repeated[1:0];
  assign repeat_high = |repeated[3:2];
  assign any_repeat  = repeat_low || repeat_high;
  assign anchor      = !cur.anchored && any_repeat;

  // Lowest slip that repeats. It is taken only at an anchor, where at least one slip
  // repeats, so it needs no case for none.
  assign first_slip  = {!repeat_low, !repeated[0] && (repeated[1] || !repeated[2])};

  // The word tests below read flags set in the cycle before word 1 or word 149. No
  // mode, phase, count or anchor they depend on can change in that cycle, so each
  // flag equals its full decode at the word and only the received sync and CRC
  // remain in the cone. A step is good at word 1 and missed at word 149, so the two
  // never meet. An anchor in LOCKING already stands for two frames with the sync at
  // one position.
  assign step_good    = cur.good_armed && crc_ok;
  assign step_miss    = cur.miss_armed && cur.at_last;
  assign lock_done    = cur.lock_armed && sync_pick;
  assign line_active  = cur.active || activity_3;

  // Word 1 closes the previous frame (its CRC is now known) and opens this one. The
  // close is flagged a clock ahead, at word 0. A LOCKED lane checks no map entry after
  // its first three clocks, so no anchor can move the word position in between, and
  // the loss rule, set only at that word 0, needs no position test either.
  assign closing     = cur.at_first && is_locked && !cur.due;
  assign frame_close = cur.at_close;
  assign crc_fail    = cur.prev_write && !crc_ok;
  assign crc_pass    = cur.prev_write && crc_ok;
  assign tag_count   = cur.prev_write && tag_wrong;

  assign due_init    = cur.init_due;
  assign due_search  = cur.tally && cur.search_last;
  assign due_locking = cur.locking_last && cur.at_last && line_active;

  // A reload leaves LOCKING, and INIT without a stored tap, for SEARCH, and every
  // other mode for LOCKING.
  (* keep *) logic reload_search;

  assign reload_search = is_locking || (is_init && !stored_valid);

  // KEPT TERMS
  // Most terms below have at most four inputs and map to one LUT each. With them every
  // next state but locking_last lies at most three LUTs behind the voter. Left to
  // itself, synthesis shared terms between the cones and built chains of four or five,
  // which did not fit a lane clock once the 32 receivers spread over the die.
  (* keep *) logic       step_end;
  (* keep *) logic       lock_lost;
  (* keep *) logic       count_cycle, count_frame, count_clear, count_step;
  (* keep *) logic [2:1] count_next;
  (* keep *) logic       active_update, active_next;
  (* keep *) logic       settle_mode, settle_delay, count_full;
  (* keep *) logic       search_idle, delay_idle;
  (* keep *) logic       drop_mode, drop_delay, hold_sync;
  (* keep *) logic       anchor_drop, anchor_hold;
  (* keep *) logic       tag_step, tag_clear, tag_reload;
  (* keep *) logic [1:0] bad_count;    // below the limit whenever the lock is kept
  (* keep *) logic       slot_load, slot_count;
  (* keep *) logic [3:0] slot_value, slot_next;

  assign step_end      = step_good || step_miss;
  assign lock_lost     = cur.loss_rule != 2'd0 && (!cur.loss_rule[1] || !crc_ok) && (!cur.loss_rule[0] || !sync_pick);

  assign count_cycle   = is_init || (cur.eval && cur.at_last);
  assign count_frame   = cur.locking_settled && cur.at_last && line_active;
  assign count_clear   = cur.due || (is_search && !cur.eval);
  assign count_step    = count_cycle || count_frame;
  assign count_next    = {cur.frames[2] ^ (cur.frames[1] && cur.frames[0]), cur.frames[1] ^ cur.frames[0]};

  assign active_update = is_locking && !delay_busy;
  assign active_next   = line_active && !cur.at_last;

  assign settle_mode   = is_locking && !cur.due;
  assign settle_delay  = cur.phase == 2'd0 || (cur.phase == 2'd1 && !cur.more);
  assign count_full    = cur.frames == 3'(ACTIVE_LIMIT - 1);

  assign search_idle   = is_search && !cur.tally;
  assign delay_idle    = !cur.due && !delay_busy;

  assign drop_mode     = (is_search && !cur.eval) || (is_locked && cur.due);
  assign drop_delay    = is_locking && delay_busy;
  assign hold_sync     = sync_pick && (crc_ok || !is_search);
  assign anchor_drop   = drop_mode || drop_delay;
  assign anchor_hold   = cur.anchored && (!cur.at_sync || hold_sync);

  assign tag_step      = frame_close && sync_pick && tag_count;
  assign tag_clear     = frame_close && !(sync_pick && (!cur.prev_write || tag_wrong));
  assign tag_reload    = frame_close && tag_count && cur.tag_miss == 2'(TAG_FRAMES - 1);

  assign bad_count     = (crc_pass ? 2'd0 : cur.bad + 2'(crc_fail)) + 2'(!sync_pick);

  assign slot_load     = cur.retag || (cur.at_tag && cur.load_tag);
  assign slot_count    = is_locked && cur.at_last;
  assign slot_value    = cur.retag ? retag_slot : word_pick;
  assign slot_next     = cur.frame + 4'd1;

  // Centre of the longest run, 4 * end - 2 * length + 2 taps.
  assign centre = {cur.best_end, 1'b1} - {1'b0, cur.best_length};

  always_comb begin
    nxt = cur;
    events = '0;

    // WORD POSITION
    // at_first stands for position 0.
    if (anchor) begin
      nxt.wpos    = 8'(TAG_WORD);
      nxt.at_sync = 1'b0;
      nxt.at_tag  = 1'b1;
      nxt.at_last = 1'b0;
      nxt.slip    = first_slip;
    end else begin
      nxt.wpos    = cur.at_last ? 8'd0 : cur.wpos + 8'd1;
      nxt.at_sync = cur.at_first;
      nxt.at_tag  = cur.at_sync;
      nxt.at_last = cur.wpos == 8'(LAST_WORD - 1);
    end

    nxt.at_first = !anchor && cur.at_last;
    nxt.at_close = closing;

    if (!map_write)                         nxt.map_age = '0;
    else if (cur.at_tag && cur.map_age != 2'd3) nxt.map_age = cur.map_age + 2'd1;

    // DELAY SEQUENCER
    // The sequencer moves the DELAYF up from its last load until its position reaches
    // the tap, or while searching to the next multiple of 4, which is the step's tap.
    // Every pulse is followed by two idle cycles, and a step or a load starts the
    // phase, so the phase alone tells whether the delay is settled.
    nxt.loadn = 1'b1;
    nxt.move  = 1'b0;
    // The next pulse is decided one cycle ahead, to keep the compare off the pulse path.
    if (delay_busy) nxt.phase = cur.phase - 2'd1;
    if (cur.move) nxt.position = cur.position + 7'd1;
    nxt.more = is_search ? cur.position[1:0] != 0 : tap_low_differs || tap_high_differs;
    if (cur.phase == 2'd1 && cur.more) begin
      nxt.move  = 1'b1;
      nxt.phase = 2'd3;
    end
    if (cur.tally && !cur.search_last) begin
      nxt.move  = 1'b1;
      nxt.phase = 2'd3;
    end

    // RELOAD
    // DUE is a one-cycle flag in every mode, so that the reload and the mode change hang
    // on one voted bit. It is raised after the INIT cycles, after the last search step,
    // when LOCKING has waited its active frames, and on a lock loss.
    nxt.due = due_init || due_search || due_locking || lock_lost;

    if (cur.due) begin
      nxt.loadn     = 1'b0;
      nxt.move      = 1'b0;
      nxt.phase     = 2'd3;
      nxt.position  = '0;
      nxt.init      = 1'b0;
      nxt.searching = reload_search;
      nxt.locking   = !reload_search;
      events.search_start = reload_search;
      events.lock_loss    = is_locked;
    end
    if (lock_done) nxt.locking = 1'b0;
    nxt.locked = lock_done || (is_locked && !cur.due);

    // FRAME COUNT
    // INIT counts cycles, a search step its frame wraps and LOCKING its active frames.
    // A dead line never counts, so it waits in LOCKING instead of searching.
    if (count_step)  nxt.frames = {count_next, !cur.frames[0]};
    if (count_clear) nxt.frames = '0;

    if (active_update) nxt.active = active_next;
    if (cur.due)       nxt.active = 1'b0;

    // TAP
    // Without any good step the old tap is kept, and LOCKING waits for the line to
    // come alive.
    if (cur.due && is_init) nxt.tap = stored_tap;
    if (cur.due && is_search && cur.best_length != 0) nxt.tap = {centre, 1'b0};

    // EYE SEARCH
    // Two frames at one position with good CRCs make a good step. The window leaves
    // one spare frame for an anchor on a data word that repeated by chance. The result
    // of a step is counted, and the tap derived, in cycles of their own. The record is
    // zero outside SEARCH, so clearing it at every reload starts the next search from zero.
    if (search_idle && !cur.eval && delay_idle) nxt.eval = 1'b1;
    // Both lengths hold still while a step is under test, so the compare is registered
    // every cycle and used at the tally, after a good step has made the run nonzero.
    // A run of all 32 steps wraps to zero on the last one, and the best run then keeps
    // the first 31, which is still a centred tap.
    if (step_end) begin
      nxt.eval  = 1'b0;
      nxt.tally = 1'b1;
    end
    if (step_good) nxt.run_length = cur.run_length + 5'd1;
    if (step_miss) nxt.run_length = '0;
    nxt.record = cur.run_length >= cur.best_length && cur.run_length != 5'd31;
    if (cur.tally) begin
      nxt.tally = 1'b0;
      if (cur.record && cur.run_length != 0) begin
        nxt.best_length = cur.run_length;
        nxt.best_end    = cur.position[6:2];
      end
    end
    if (cur.due) begin
      nxt.run_length  = '0;
      nxt.best_length = '0;
    end

    // ANCHOR
    // HIT is read only while anchored, so it is cleared whenever the lane is not.
    nxt.hit      = cur.anchored && (cur.at_sync ? crc_ok : cur.hit);
    nxt.anchored = !anchor_drop && (anchor_hold || anchor);

    // FRAME SLOT
    if (lock_done) begin
      nxt.frame_write = 1'b1;
      nxt.prev_write  = 1'b0;
      nxt.load_tag    = 1'b1;
    end

    if (cur.at_tag) nxt.load_tag = 1'b0;
    if (slot_count) begin
      nxt.frame      = slot_next;
      nxt.prev_write = cur.frame_write;
    end
    // The reload waits one cycle, which is still before any cell of this frame is
    // written and before its tag word reaches TAG.
    if (slot_load) nxt.frame = slot_value;

    // A good frame whose tag disagrees with the slot counts towards a tag reload, and
    // any other frame clears the count. The count wraps to zero at the reload. It is
    // read only in LOCKED, so it is held at zero in the other modes.
    if (frame_close) begin
      nxt.frame_write = sync_pick && !lock_lost;
      if (crc_fail) events.crc_error = 1'b1;
    end
    if (tag_step) nxt.tag_miss = cur.tag_miss + 2'd1;
    if (!is_locked || tag_clear) nxt.tag_miss = '0;

    // The count is zero outside LOCKED, because every lock loss clears it.
    if (frame_close) nxt.bad = lock_lost ? 2'd0 : bad_count;

    nxt.retag = tag_reload;
    if (cur.retag) events.tag_reload = 1'b1;

    // WORD TESTS AHEAD
    // Bad frames lose the lock at BAD_FRAMES. One short, a sync miss or a CRC failure
    // is enough, and two short it takes both. A good CRC clears the count first.
    nxt.lock_armed  = settle_mode && !delay_busy && cur.anchored && cur.at_first;
    nxt.good_armed  = cur.eval && cur.anchored && cur.hit && cur.at_first;
    nxt.miss_armed  = cur.eval && cur.frames == 3'(STEP_FRAMES - 1);
    nxt.search_last = cur.eval && cur.position[6:2] == 5'(LAST_STEP);
    nxt.init_due    = is_init && !cur.due && cur.frames == 3'(INIT_CYCLES - 3);
    nxt.locking_settled = settle_mode && settle_delay;
    nxt.locking_last    = settle_mode && settle_delay && count_full;
    if (!closing)                                             nxt.loss_rule = 2'b00;
    else if (cur.bad == 2'(BAD_FRAMES - 1) && cur.prev_write) nxt.loss_rule = 2'b10;   // CRC failure
    else if (cur.bad == 2'(BAD_FRAMES - 1))                   nxt.loss_rule = 2'b01;   // sync miss
    else if (cur.bad == 2'(BAD_FRAMES - 2) && cur.prev_write) nxt.loss_rule = 2'b11;   // both
    else                                                      nxt.loss_rule = 2'b00;
  end

  // The state is kept in registers of at most 16 bits, so that each parity tree of
  // the upset flags is two levels deep. With two halves of 44 bits it took four or
  // five, as long as the next states.
  localparam int PARTS     = ($bits(state_t) + 15) / 16;
  localparam int PART_BITS = ($bits(state_t) + PARTS - 1) / PARTS;

  logic [PARTS-1:0] part_mismatch;

  for (genvar p = 0; p < PARTS; p++) begin : g_state
    localparam int LOW  = p * PART_BITS;
    localparam int HIGH = (p + 1) * PART_BITS > $bits(state_t) ? $bits(state_t) - 1 : (p + 1) * PART_BITS - 1;

    tmr_reg #(.W(HIGH - LOW + 1), .RESET(STATE_RESET[HIGH:LOW])) state_reg (
      .clk, .rst(reset), .en(1'b1), .d(nxt[HIGH:LOW]), .q(cur[HIGH:LOW]), .mismatch(part_mismatch[p])
    );
  end

  // The toggles survive a domain reset, so that the counters in the control domain
  // see no false event when this domain is reset.
  tmr_reg_nr #(.W($bits(events_t))) toggle_reg (
    .clk, .en(1'b1), .d(toggles ^ events), .q(toggles), .mismatch(toggle_mismatch)
  );

  // The flags are gathered into one register, so the array ORs one flag per lane as
  // before. An upset is counted a clock later.
  always_ff @(posedge clk or posedge reset)
    if (reset) mismatch <= 1'b0;
    else       mismatch <= |part_mismatch || toggle_mismatch;

  // OUTPUTS
  // The frame end leaves a clock early, for the reference select of the array, at
  // position 148 of a LOCKED frame that is not reloading. A lock completes only at
  // word 1 and a LOCKED lane has no anchor, so the test needs neither. Its position
  // test is kept apart from the word position's next state, which shares the
  // increment and would put the carry chain into this cone.
  (* keep *) logic near_low, near_high;

  assign near_low  = cur.wpos[3:0] == 4'(LAST_WORD - 1);
  assign near_high = cur.wpos[7:4] == 4'((LAST_WORD - 1) >> 4);

  // A lock completes at word 1, where a LOCKED frame closes.
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      frame_start     <= 1'b0;
      frame_end_ahead <= 1'b0;
    end else begin
      frame_start     <= sync_pick && (cur.lock_armed || (frame_close && !lock_lost));
      frame_end_ahead <= is_locked && !cur.due && near_low && near_high;
    end

  // MOVE and LOADN come straight from the voted state. All three copies switch the
  // same way at one edge, so the vote cannot glitch.
  assign dly_loadn     = cur.loadn;
  assign dly_move      = cur.move;
  assign dly_direction = 1'b0;

  assign tap_voted     = cur.tap;
  assign bit_slip      = cur.slip;
  assign frame_counter = cur.frame;
  assign locked        = cur.locked;

  assign toggle_crc_error    = toggles.crc_error;
  assign toggle_lock_loss    = toggles.lock_loss;
  assign toggle_reload       = toggles.lock_loss;
  assign toggle_tag_reload   = toggles.tag_reload;
  assign toggle_search_start = toggles.search_start;
endmodule
