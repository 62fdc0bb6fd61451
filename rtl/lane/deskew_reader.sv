// Deskew reader: event phase, lane alignment, and the cell and status streams.
module deskew_reader
  import tau_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic [N_LANES-1:0]       lane_enable,
  input  logic [9:0]               ceiling_em,
  input  logic [9:0]               ceiling_had,

  // LANE TIMING, LANE CLOCK DOMAINS
  input  logic [N_LANES-1:0]       lane_locked,
  input  logic [N_LANES-1:0]       lane_start_toggle,
  input  logic [N_LANES-1:0][3:0]  lane_frame,

  // DESKEW EBR PORT B
  output logic                     ram_we,         // writes an invalid status word
  output logic [9:0]               ram_addr,
  output logic [N_LANES-1:0]       ram_spare,      // that lane's port B takes the row after the status word
  input  logic [N_LANES-1:0][17:0] ram_rdata,

  // READ ISSUE, AND THE SAME ONE CYCLE AHEAD
  output logic                     rd_issue,
  output logic [5:0]               rd_idx,
  output logic                     rd_issue_next,
  output logic [5:0]               rd_idx_next,

  // CELL STREAM
  output logic                     cs_valid,
  output logic                     cs_first,
  output logic [5:0]               cs_idx,
  output logic [N_LANES-1:0][11:0] cs_cell,
  output logic [N_LANES-1:0]       cs_uncorr,

  // EVENT STATUS
  output logic                     st_valid,
  output logic [N_LANES-1:0]       st_lane_bad,
  output logic [3:0]               st_tag,
  output logic                     st_ecc_err,
  output logic                     st_aligned,

  // QUIET STREAM, ONE COPY EACH, AND ITS VOTED STATUS
  output logic [2:0]                      q_valid,
  output logic [2:0][5:0]                 q_idx,
  output logic [2:0][N_LANES-1:0][10:0]   q_energy,
  output logic                            q_st_valid,
  output logic [N_LANES-1:0]              q_lane_bad,

  // ECC COUNTS, WORDS OF ENABLED LANES PER CYCLE
  output logic [5:0]               ecc_corrected,
  output logic [5:0]               ecc_uncorrectable,

  // TRANSMITTER REFERENCES, INDEX 0 LEFT AND 1 RIGHT
  output logic [1:0]               ref_valid,
  output logic [1:0][3:0]          ref_lane,

  output logic                     mismatch
);
  localparam int PHASE_LAST    = EVENT_PROC - 1;
  localparam int LEAD          = 3;                       // internal phase runs ahead of rd_issue
  localparam int PHASE_AT_EDGE = EVENT_PROC - D_REL + LEAD;  // phase of the reference arrival
  localparam int SKEW_CYCLES   = 12;                      // 100 ns and the synchronizer steps
  localparam int WINDOW_FIRST  = PHASE_AT_EDGE - SKEW_CYCLES;
  localparam int WINDOW_LAST   = PHASE_AT_EDGE + SKEW_CYCLES;
  localparam int INVALIDATE    = 2;                       // a phase with no cell read
  localparam int ARRIVAL_COPY  = 4;                       // after the status check in phase 3
  localparam int WAIT_EVENTS   = 200;
  localparam int MEASURE_LIMIT = 2 * EVENT_PROC;
  localparam int SAMPLE_DELAY  = 4;

  typedef enum logic [1:0] {WAIT, MEASURE, PRIME, ALIGNED} align_t;

  typedef struct packed {
    align_t                align;
    logic [6:0]            phase;
    logic [5:0]            next_cell;
    logic [7:0]            wait_events;
    logic [7:0]            measure_timer;
    logic [2:0]            sample_delay;
    logic                  primed;
    logic [4:0]            reference_lane;
    logic [1:0]            side_valid;
    logic [1:0][3:0]       side_lane;
    logic [3:0]            expected;        // tag of the event being read
    logic [3:0]            checked;         // tag of the event whose status is checked
    logic [3:0]            sweep;
    logic [N_LANES-1:0]    toggle_last;
    logic [N_LANES-1:0]    arriving;        // frame starts inside the skew window
    logic [N_LANES-1:0]    arrived;         // the same, for the event being read
  } state_t;

  function automatic state_t state_reset();
    state_reset       = '0;
    state_reset.align = WAIT;
  endfunction

  localparam state_t STATE_RESET = state_reset();

  function automatic logic [6:0] read_phase(input logic [5:0] k);
    logic [9:0] scaled = {k, 4'b0000} - {4'b0000, k};
    return 7'(scaled >> 3);
  endfunction

  state_t cur, nxt;

  // SYNCHRONIZERS
  logic [N_LANES-1:0] locked_sync;
  logic [N_LANES-1:0] toggle_sync;
  logic [3:0]         frame_sync;

  // The lane synchronizers take no reset, because they sit beside the lanes and a
  // timed release would have to cross the die to reach them. A proc reset leaves the
  // lane levels and toggles running, WAIT ignores them, and toggle_last follows them
  // from the first cycle after the release, so no stale edge reaches MEASURE.
  for (genvar l = 0; l < N_LANES; l++) begin : g_lane_sync
    sync_bit locked_sync_bit (.clk, .rst(1'b0), .d(lane_locked[l]), .q(locked_sync[l]));
    sync_bit toggle_sync_bit (.clk, .rst(1'b0), .d(lane_start_toggle[l]), .q(toggle_sync[l]));
  end

  // The reference frame counter changes once per frame and is sampled only several
  // cycles after its frame start, so muxing it ahead of the synchronizer is safe.
  // The lanes lie along both sides of the die, so each group of eight lanes picks
  // its candidate with a select copy of its own and synchronizes it beside its
  // counters, and the group is picked after the synchronizers into a register.
  // The copies and the pick add two cycles, which the fourth sample cycle of PRIME
  // covers: it reads the sample taken in the cycle after the reference lane changed.
  localparam int FRAME_GROUPS = N_LANES / 8;

  logic [2:0]                    group_select [FRAME_GROUPS];
  logic [FRAME_GROUPS-1:0][3:0]  group_frame, group_sync;
  logic [1:0]                    pick_select;

  // The select copies and their synchronizers have no reset either. The copies reload
  // from the reference lane every cycle, which is held at lane 0 through the reset, and
  // the counter is sampled only in PRIME.
  for (genvar g = 0; g < FRAME_GROUPS; g++) begin : g_frame_group
    // Kept, because the four copies would otherwise merge into one register.
    (* keep *)
    always_ff @(posedge clk)
      group_select[g] <= cur.reference_lane[2:0];

    assign group_frame[g] = lane_frame[8 * g + int'(group_select[g])];

    for (genvar i = 0; i < 4; i++) begin : g_frame_sync
      sync_bit frame_sync_bit (.clk, .rst(1'b0), .d(group_frame[g][i]), .q(group_sync[g][i]));
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) {pick_select, frame_sync} <= '0;
    else     {pick_select, frame_sync} <= {cur.reference_lane[4:3], group_sync[pick_select]};

`ifndef SYNTHESIS
  logic [2:0][2:0] group_seen;
  logic [1:0]      pick_seen;

  always @(posedge clk) begin
    group_seen <= {group_seen[1:0], group_select[0]};
    pick_seen  <= pick_select;
    if (cur.align == PRIME && cur.sample_delay == 3'd1 && {pick_seen, group_seen[2]} != cur.reference_lane)
      $error("deskew_reader: frame counter sampled before its select followed the reference lane");
  end
`endif

  // ALIGNMENT AND SCHEDULE
  logic [N_LANES-1:0] edges;
  logic [N_LANES-1:0] ready;
  logic               all_ready;
  logic [4:0]         lowest;
  logic [1:0]         side_any;
  logic [1:0][3:0]    side_lowest;
  logic               issue;
  logic               status_read;
  logic               invalidate;

  assign edges     = toggle_sync ^ cur.toggle_last;
  // The locked levels pass one more register beside the state logic, because the
  // synchronizers sit by their lanes and the wire across the die and the lock
  // decisions did not fit one clk_proc period together.
  logic [N_LANES-1:0] locked_near;

  always_ff @(posedge clk) locked_near <= locked_sync;

  assign ready     = locked_near & lane_enable;
  assign all_ready = &(locked_near | ~lane_enable) && |ready;

  always_comb begin
    lowest = '0;
    for (int l = N_LANES - 1; l >= 0; l--)
      if (ready[l]) lowest = 5'(l);
    for (int side = 0; side < 2; side++) begin
      side_any[side] = |ready[16*side +: 16];
      side_lowest[side] = '0;
      for (int l = 15; l >= 0; l--)
        if (ready[16*side + l]) side_lowest[side] = 4'(l);
    end
  end

  assign issue       = cur.align == ALIGNED && cur.next_cell < 6'(N_CELLS) && cur.phase == read_phase(cur.next_cell);
  assign status_read = cur.align == ALIGNED && cur.phase == 7'(PHASE_LAST);
  assign invalidate  = cur.align == ALIGNED && cur.phase == 7'(INVALIDATE);

  always_comb begin
    nxt = cur;
    nxt.toggle_last = toggle_sync;
    nxt.phase = cur.phase == 7'(PHASE_LAST) ? 7'd0 : cur.phase + 7'd1;

    // ARRIVAL WINDOW
    // Frame n arrives while event n - 1 is read, and its status is checked early in
    // the period after its own read. The copy sits between the two.
    if (cur.phase >= 7'(WINDOW_FIRST) && cur.phase <= 7'(WINDOW_LAST))
      nxt.arriving = cur.arriving | edges;
    if (cur.phase == 7'(ARRIVAL_COPY)) begin
      nxt.arrived  = cur.arriving;
      nxt.arriving = '0;
    end

    case (cur.align)
      WAIT: begin
        if (cur.phase == 7'(PHASE_LAST) && cur.wait_events != 8'(WAIT_EVENTS))
          nxt.wait_events = cur.wait_events + 8'd1;
        if (|ready && (all_ready || cur.wait_events == 8'(WAIT_EVENTS))) begin
          nxt.align         = MEASURE;
          nxt.measure_timer = '0;
          nxt.reference_lane     = lowest;
          nxt.side_valid    = side_any;
          nxt.side_lane     = side_lowest;
        end
      end

      MEASURE: begin
        nxt.measure_timer = cur.measure_timer + 8'd1;
        if (edges[cur.reference_lane]) begin
          // Release: the first rd_issue comes D_REL cycles after this one.
          nxt.align        = PRIME;
          nxt.phase        = 7'(PHASE_AT_EDGE + 1);
          nxt.primed       = 1'b0;
          nxt.sample_delay = 3'(SAMPLE_DELAY);
          nxt.arriving     = '0;
        end else if (cur.measure_timer == 8'(MEASURE_LIMIT)) begin
          nxt.align      = WAIT;
          nxt.side_valid = '0;
        end
      end

      // The event right after the release is not read, because its arrival window
      // began before the phase was set. Reading starts with the next one.
      PRIME: begin
        if (cur.sample_delay != 0) nxt.sample_delay = cur.sample_delay - 3'd1;
        if (cur.sample_delay == 3'd1) nxt.expected = frame_sync + 4'd1;
        if (cur.phase == 7'(PHASE_LAST)) begin
          nxt.primed = 1'b1;
          if (cur.primed) begin
            nxt.align = ALIGNED;
            nxt.next_cell  = '0;
          end
        end
      end

      default: begin
        if (issue) nxt.next_cell = cur.next_cell + 6'd1;
        if (cur.phase == 7'(PHASE_LAST)) begin
          nxt.next_cell     = '0;
          nxt.expected = cur.expected + 4'd1;
          nxt.checked  = cur.expected;
        end
      end
    endcase

    // Until reading starts, port B keeps writing the status words of the lanes that are not
    // locked invalid, so that no slot left over from before the alignment can pass the tag check.
    if (cur.align != ALIGNED) nxt.sweep = cur.sweep + 4'd1;
  end

  logic state_mismatch;

  tmr_reg #(.W($bits(state_t)), .RESET(STATE_RESET)) state_reg (
    .clk, .rst, .en(1'b1), .d(nxt), .q(cur), .mismatch(state_mismatch)
  );

  // READ PIPELINE
  // The port B address and strobe and the read pipeline are triplicated,
  // because a wrong address or strobe would reach all three quiet copies.
  typedef struct packed {
    logic            aligned;    // st_aligned, in step with the issue of the stream
    logic            ram_we;
    logic [9:0]      ram_addr;
    logic [3:0]      issue;      // issue_1 to issue_4
    logic [5:0]      status;     // status_1 to status_6
    logic [3:0][5:0] idx;
  } pipe_t;

  pipe_t pipe, pipe_next;
  logic  pipe_mismatch;

  always_comb begin
    pipe_next.aligned = cur.align == ALIGNED;
    pipe_next.ram_we  = cur.align != ALIGNED || invalidate;
    if (cur.align != ALIGNED) pipe_next.ram_addr = {cur.sweep, 6'(STATUS_IDX)};
    else if (invalidate)      pipe_next.ram_addr = {cur.expected - 4'd1, 6'(STATUS_IDX)};
    else if (status_read)     pipe_next.ram_addr = {cur.expected, 6'(STATUS_IDX)};
    else                      pipe_next.ram_addr = {cur.expected, cur.next_cell};
    pipe_next.issue  = {pipe.issue[2:0], issue};
    pipe_next.status = {pipe.status[4:0], status_read};
    pipe_next.idx    = {pipe.idx[2:0], cur.next_cell};
  end

  tmr_reg #(.W($bits(pipe_t))) pipe_reg (
    .clk, .rst, .en(1'b1), .d(pipe_next), .q(pipe), .mismatch(pipe_mismatch)
  );

  // Stage 4 is the check of the read words, and stage 5 the registered stream.
  logic       issue_4, status_4, status_5;
  logic [5:0] idx_4;
  logic [3:0] tag_4;

  assign ram_we        = pipe.ram_we;
  assign ram_addr      = pipe.ram_addr;

  // A locked lane writes its own status words, so until reading starts its port B is moved
  // to the unused row after the status word. The sweep would otherwise read or write a status
  // row in the clock in which the lane writes it, which is undefined on the device. The lane's
  // last status write falls in the lane clock that drops its locked level, so it lies at
  // least two clocks ahead of the synchronizer's fall and of the first sweep of its row.
  assign ram_spare     = pipe.aligned ? '0 : locked_sync;
  assign rd_issue      = pipe.issue[2];
  assign rd_idx        = pipe.idx[2];
  assign rd_issue_next = pipe.issue[1];
  assign rd_idx_next   = pipe.idx[1];
  assign issue_4       = pipe.issue[3];
  assign status_4      = pipe.status[3];
  assign status_5      = pipe.status[4];
  assign idx_4         = pipe.idx[3];
  assign tag_4         = cur.checked;

  // The read data comes from each block's own output register, one clock after the
  // address, and passes one more register in the fabric before the check. The 32
  // blocks lie in EBR rows across the die and the reader in one place, so this
  // register takes the long wire from each block on a path of its own, without the
  // check behind it. Both registers hold the coded word with its SECDED bits, so the
  // check corrects an upset in either of them.
  logic [N_LANES-1:0][17:0] rdata;

  always_ff @(posedge clk) rdata <= ram_rdata;

  // CORRECTION
  logic [N_LANES-1:0][11:0] word;
  logic [N_LANES-1:0]       corrected;
  logic [N_LANES-1:0]       uncorrectable;

  for (genvar l = 0; l < N_LANES; l++) begin : g_decode
    secded_dec #(.DW(12)) decoder (
      .code(rdata[l]), .data(word[l]), .corrected(corrected[l]), .uncorrectable(uncorrectable[l])
    );
  end

  // STREAMS
  // The event status leaves one cycle after the status words are corrected, so that
  // the ECC flag of all 32 lanes is gathered from registered flags.
  logic [N_LANES-1:0] status_bad;
  logic [N_LANES-1:0] status_bad_5;
  logic               status_bad_mismatch;
  logic [N_LANES-1:0] status_uncorr_5;
  logic [3:0]         tag_5;
  logic               event_uncorr;
  logic [N_LANES-1:0] count_corrected;
  logic [N_LANES-1:0] count_uncorrectable;

  for (genvar l = 0; l < N_LANES; l++) begin : g_status
    assign status_bad[l] = !cur.arrived[l] || uncorrectable[l] || !word[l][11] || !word[l][10] ||
                           !word[l][9] || word[l][3:0] != tag_4;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cs_valid            <= 1'b0;
      st_valid            <= 1'b0;
      event_uncorr        <= 1'b0;
      count_corrected     <= '0;
      count_uncorrectable <= '0;
      ecc_corrected       <= '0;
      ecc_uncorrectable   <= '0;
    end else begin
      cs_valid <= issue_4;
      st_valid <= status_5;
      if (cs_valid)
        event_uncorr <= (event_uncorr && !cs_first) || |(cs_uncorr & lane_enable);
      count_corrected     <= (issue_4 || status_4) ? corrected & lane_enable : '0;
      count_uncorrectable <= (issue_4 || status_4) ? uncorrectable & lane_enable : '0;
      ecc_corrected       <= 6'($countones(count_corrected));
      ecc_uncorrectable   <= 6'($countones(count_uncorrectable));
    end

  always_ff @(posedge clk) begin
    if (issue_4) begin
      cs_first  <= idx_4 == 0;
      cs_idx    <= idx_4;
      cs_cell   <= word;
      cs_uncorr <= uncorrectable;
    end
    if (status_4) begin
      status_uncorr_5 <= uncorrectable;
      tag_5           <= tag_4;
    end
    if (status_5) begin
      st_lane_bad <= status_bad_5;
      st_tag      <= tag_5;
      st_ecc_err  <= event_uncorr || |(status_uncorr_5 & lane_enable);
    end
  end

  // QUIET STREAM
  // The quiet path into the pileup history takes the corrected words from
  // the decoders into copies of its own, so past the coded read register no
  // single flip-flop lies before the vote at the push. The cell and status
  // registers above feed only the decode path and the formatter.
  logic lane_bad_mismatch;

  pileup_entry quiet_entry (
    .clk, .rst, .lane_enable, .ceiling_em, .ceiling_had,
    .valid(issue_4), .idx(idx_4), .word, .uncorr(uncorrectable),
    .q_valid, .q_idx, .q_energy
  );

  // The lane-bad flags are checked from the corrected status words in stage 4 and pass
  // two triplicated registers on their way to the pileup. The first loads every clock,
  // so no enable follows the seven levels of the check, and it holds stage 4's flags in
  // stage 5, where the second and the decode path's status take them. The second takes
  // the long wire to the pileup with only a voter in front of it and holds the flags
  // from the cycle of q_st_valid on, as a load in stage 4 would.
  tmr_reg #(.W(N_LANES)) status_bad_reg (
    .clk, .rst, .en(1'b1), .d(status_bad), .q(status_bad_5), .mismatch(status_bad_mismatch)
  );

  tmr_reg #(.W(N_LANES)) lane_bad_reg (
    .clk, .rst, .en(status_5), .d(status_bad_5), .q(q_lane_bad), .mismatch(lane_bad_mismatch)
  );

  assign q_st_valid = pipe.status[5];

  assign mismatch   = state_mismatch || pipe_mismatch || status_bad_mismatch || lane_bad_mismatch;
  assign st_aligned = pipe.aligned;
  assign ref_valid  = cur.align == ALIGNED ? cur.side_valid : 2'b00;
  assign ref_lane   = cur.side_lane;
endmodule
