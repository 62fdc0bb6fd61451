// Output transmitter of one side: frame timing, buffer reads, framing and the bit delay.
module out_tx
  import tau_pkg::*;
#(
  parameter int RX_LAG_BITS = 13,   // ref_frame_end edge back to the sample of the last input bit, slip 0
  parameter int TX_LAG_BITS = 4     // tx_word edge to the launch of its D0
) (
  input  logic                clk,                 // clk_lane of the side
  input  logic                rst,

  // ALIGNMENT
  input  logic                aligned,             // side alignment from the lane array
  input  logic                proc_aligned,        // out_aligned of the formatter, asynchronous
  input  logic                ref_frame_end,
  input  logic [1:0]          ref_slip,
  input  logic [3:0]          ref_frame_count,     // tag of the frame that just ended
  input  logic                ref_valid,

  // OUTPUT BUFFERS, one EBR per pair of lanes
  output logic [1:0]          buf_we,
  output logic [1:0][9:0]     buf_addr,
  output logic [1:0][17:0]    buf_wdata,
  input  logic [1:0][17:0]    buf_rdata,

  // SERIALIZERS
  output logic [3:0][3:0]     tx_word,             // ODDRX2F {D0, D1, D2, D3}
  output logic                tx_aligned,

  // COUNTS OF THE LAST FRAME, valid on each change of count_toggle
  output logic                count_toggle,
  output logic [2:0]          count_late,
  output logic [5:0]          count_corrected,
  output logic [5:0]          count_uncorrectable,
  output logic                mismatch
);
  localparam int LANES = 4;
  localparam int STAGES = 2;                       // pos register to tx_word

  // PHASE TABLE
  // The word holding the first output bit must leave X = LATENCY_BITS - RX_LAG - TX_LAG
  // + slip bits after the ref_frame_end edge. X div 4 sets the frame counter,
  // X mod 4 the bit delay in front of the serializer.
  typedef struct packed {
    logic [7:0] pos;
    logic [3:0] tag_back;
    logic [1:0] delay;
  } phase_t;

  function automatic phase_t phase_of(input int slip);
    int bits, ahead;
    phase_t phase;
    bits  = LATENCY_BITS - RX_LAG_BITS - TX_LAG_BITS + slip;
    ahead = bits / 4 - STAGES - 1;                 // cycles from the load to pos 0
    phase.pos      = 8'((EVENT_LANE - ahead % EVENT_LANE) % EVENT_LANE);
    phase.tag_back = 4'((ahead + EVENT_LANE - 1) / EVENT_LANE);
    phase.delay    = 2'(bits % 4);
    return phase;
  endfunction

  localparam phase_t [3:0] PHASE = {phase_of(3), phase_of(2), phase_of(1), phase_of(0)};

  // WORD SLOTS
  // The slot register is loaded from pos with the meaning of pos + 1, so that
  // it belongs to the current pos without a path through the counter increment.
  localparam int READ_POS = 120;

  typedef enum logic [2:0] {SYNC_HIGH, SYNC_LOW, TAG, PAYLOAD, FILL, CHECK, QUIET} kind_t;

  typedef struct packed {
    kind_t      kind;
    logic       tag;                             // kind is TAG
    logic       tag_soon;                        // the tag slot follows
    logic       payload;                         // kind is PAYLOAD
    logic       silent;                          // frame held off the line
    logic [1:0] nibble;
    logic       issue;                           // buffer access at this pos
    logic [4:0] item;
    logic       late_check;
  } slot_t;

  // FRAME STATE
  // Whole frames are held off the line, so that the line is never cut inside a
  // frame except by the reset itself. The line stays low from the release and
  // around every phase load for at least one frame, so that no 600-bit window
  // can join the end of one frame to the start of another.
  typedef struct packed {
    logic [7:0] pos;
    logic [3:0] tag;
    logic [1:0] delay;
    logic       aligned;
    logic       quiet;                           // frames from the next start are held
    logic       waited;                          // a whole frame has passed while quiet
  } state_t;

  function automatic state_t state_reset();
    state_reset       = '0;
    state_reset.quiet = 1'b1;
  endfunction

  localparam state_t STATE_RESET = state_reset();

  state_t state, state_next;
  phase_t phase;
  logic   state_mismatch, count_mismatch;
  logic   pending, decide, load;

  assign pending = aligned && !state.aligned;
  assign decide  = state.pos == 8'(EVENT_LANE - 2);
  assign load    = pending && state.quiet && ref_frame_end && ref_valid;
  assign phase   = PHASE[ref_slip];

  always_comb begin
    state_next = state;
    state_next.pos = (state.pos == 8'(EVENT_LANE - 1)) ? '0 : state.pos + 8'd1;
    if (state.pos == 8'(EVENT_LANE - 1)) state_next.tag = state.tag + 4'd1;
    if (!aligned) state_next.aligned = 1'b0;

    // Quiet changes only on the last position but one, a cycle ahead of the
    // slot that starts the next frame.
    if (decide) begin
      if (!state.quiet && pending) begin
        state_next.quiet  = 1'b1;
        state_next.waited = 1'b0;
      end else if (state.quiet && state.waited && !pending) begin
        state_next.quiet  = 1'b0;
      end else if (state.quiet) begin
        state_next.waited = 1'b1;
      end
    end

    // The phase moves only while the line is quiet, and the quiet frame count
    // starts again from the load.
    if (load) begin
      state_next.pos     = phase.pos;
      state_next.tag     = ref_frame_count - phase.tag_back;
      state_next.delay   = phase.delay;
      state_next.aligned = 1'b1;
      state_next.waited  = 1'b0;
    end
  end

  tmr_reg #(.W($bits(state_t)), .RESET(STATE_RESET)) frame_state (
    .clk, .rst, .en(1'b1), .d(state_next), .q(state), .mismatch(state_mismatch)
  );

  assign tx_aligned = state.aligned;

  logic proc_ready;

  sync_bit proc_sync (.clk, .rst, .d(proc_aligned), .q(proc_ready));

  // The slot is one cycle off after a phase load, while the line is quiet.
  slot_t slot, slot_ahead;

  function automatic slot_t slot_reset();
    slot_reset        = '0;
    slot_reset.kind   = SYNC_HIGH;
    slot_reset.silent = 1'b1;
  endfunction

  localparam slot_t SLOT_RESET = slot_reset();

  // POSITION MARKS
  // Every position that the slot tests is flagged a clock ahead, from the next position of
  // the frame state, so the slot reads one flag per test and no compare on the voted count.
  // The flags are plain and reload every clock, so an upset lasts a clock, with the effect
  // of an upset in the slot register itself.
  logic at_sync_high, at_sync_low, at_tag, at_payload, at_fill, at_check, at_issue, at_stop, at_late;

  function automatic logic mark_ahead(input int mark);
    return load ? phase.pos == 8'(mark) : state.pos == 8'((mark + EVENT_LANE - 1) % EVENT_LANE);
  endfunction

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      {at_sync_high, at_sync_low, at_tag, at_payload, at_fill} <= 5'b01000;
      {at_check, at_issue, at_stop, at_late}                   <= 4'b0000;
    end else begin
      at_sync_high <= mark_ahead(EVENT_LANE - 1);
      at_sync_low  <= mark_ahead(0);
      at_tag       <= mark_ahead(1);
      at_payload   <= mark_ahead(2);
      at_fill      <= mark_ahead(29);
      at_check     <= mark_ahead(146);
      at_issue     <= mark_ahead(READ_POS - 1);
      at_stop      <= mark_ahead(READ_POS + 21);
      at_late      <= mark_ahead(READ_POS + 24);
    end

  always_comb begin
    logic kind_set;
    kind_set = at_sync_high || at_sync_low || at_tag || at_payload || at_fill || at_check;
    slot_ahead = slot;
    if (at_sync_high)     slot_ahead.kind = SYNC_HIGH;
    else if (at_sync_low) slot_ahead.kind = SYNC_LOW;
    else if (at_tag)      slot_ahead.kind = TAG;
    else if (at_payload)  slot_ahead.kind = PAYLOAD;
    else if (at_fill)     slot_ahead.kind = FILL;
    else if (at_check)    slot_ahead.kind = CHECK;
    if (at_fill || at_check || slot.nibble == 2'd2) slot_ahead.nibble = 2'd0;
    else                                             slot_ahead.nibble = slot.nibble + 2'd1;
    if (at_issue)     slot_ahead.issue = 1'b1;
    else if (at_stop) slot_ahead.issue = 1'b0;
    slot_ahead.item       = 5'(state.pos[4:0] - 5'(READ_POS - 1));
    slot_ahead.late_check = at_late;
    slot_ahead.silent     = state.quiet;
    slot_ahead.tag        = at_tag || (slot.tag && !kind_set);
    slot_ahead.tag_soon   = at_sync_low;
    slot_ahead.payload    = at_payload || (slot.payload && !kind_set);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) slot <= SLOT_RESET;
    else     slot <= slot_ahead;

  // BUFFER READS
  // Header and words 0 to 8 of both lanes of each EBR for the next frame from
  // pos 120, then both headers are written back as invalid (all-zero word).
  logic [3:0] tag_next;

  assign tag_next = state.tag + 4'd1;

  // Headers are written back only once the phase is loaded. Before that the tag
  // counts from the reset, and its write-back can empty the slot of the first
  // frame sent after the load, which is written a frame ahead of the load.
  always_ff @(posedge clk or posedge rst)
    if (rst) buf_we <= '0;
    else     buf_we <= {2{state.aligned && slot.issue && slot.item >= 5'd20}};

  always_ff @(posedge clk)
    for (int j = 0; j < 2; j++) begin
      logic [3:0] word;
      word = (slot.item >= 5'd20 || slot.item[4:1] == 4'd0) ? 4'd9 : slot.item[4:1] - 4'd1;
      buf_addr[j]  <= {1'b0, slot.item[0], tag_next, word};
      buf_wdata[j] <= '0;
    end

  // Data comes back four cycles after its pos: address, EBR, input and decoder registers.
  logic [1:0][17:0] read_code;
  logic [1:0][11:0] read_data;
  logic [1:0]       read_corrected, read_uncorrectable;
  logic             capturing;

  always_ff @(posedge clk) read_code <= buf_rdata;

  for (genvar j = 0; j < 2; j++) begin : decode
    logic [11:0] data;
    logic        corrected, uncorrectable;

    secded_dec #(.DW(12)) decoder (.code(read_code[j]), .data, .corrected, .uncorrectable);

    always_ff @(posedge clk) begin
      read_data[j]          <= data;
      read_corrected[j]     <= corrected;
      read_uncorrectable[j] <= uncorrectable;
    end
  end


  // FRAME WORDS
  // Words 0 to 8 of a lane sit in a shift register that is filled by the reads,
  // corrected at pos 2 for late, ECC and alignment, and shifted out from pos 3.
  logic [LANES-1:0]      header_good, header_bad;
  logic [2:0]            issued;
  logic [LANES-1:0]      take_header, take_any;
  logic [LANES-1:0][3:0] lane_nibble;
  logic [2:0]            late_frame;
  logic [5:0]            corrected_frame, uncorrectable_frame;
  logic                  sending, send_next;
  logic                  tag_hold, tag_send;

  // SENDING AND THE TAG-SLOT ACTION
  // Both are registered a clock ahead from the next frame state, so the 108 word
  // enables of each lane start at flip-flops and not at the frame state's voter.
  // The formatter's ready is therefore taken a clock later than the alignment,
  // which moves an asynchronous level by one lane clock. Neither is protected,
  // and both reload every clock, so an upset lasts one clock. At a tag slot it
  // can send one frame's words as no-data or the other way round. The tag slot
  // is foreseen from pos 0, which is a clock off only after a phase load, in a
  // frame that is held off the line.
  assign send_next = state_next.aligned && proc_ready;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sending  <= 1'b0;
      tag_hold <= 1'b0;
      tag_send <= 1'b0;
    end else begin
      sending  <= send_next;
      tag_hold <= slot.tag_soon && !issued[2] && !send_next;
      tag_send <= slot.tag_soon && !issued[2] && send_next;
    end

  // Capture strobes per lane and per word, decoded from the issue three cycles on.
  logic [2:0][4:0] issued_item;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      issued      <= '0;
      issued_item <= '0;
      capturing   <= 1'b0;
    end else begin
      issued      <= {issued[1:0], slot.issue && slot.item < 5'd20};
      issued_item <= {issued_item[1:0], slot.item};
      capturing   <= issued[2];
    end

  // Each lane is its own generate block, so that every lane index is a constant.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int PAIR = l / 2;

    logic         take_head;
    logic [8:0]   take_word;
    logic         take_data;                       // any of take_word
    logic         good, bad;
    logic [8:0]   word_bad;
    logic [107:0] words;

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        take_head <= 1'b0;
        take_word <= '0;
        take_data <= 1'b0;
      end else begin
        take_head <= issued[2] && issued_item[2][0] == 1'(l) && issued_item[2][4:1] == 4'd0;
        for (int w = 0; w < 9; w++)
          take_word[w] <= issued[2] && issued_item[2][0] == 1'(l) && issued_item[2][4:1] == 4'(w + 1);
        take_data <= issued[2] && issued_item[2][0] == 1'(l) && issued_item[2][4:1] >= 4'd1 &&
                     issued_item[2][4:1] <= 4'd9;
      end

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        good     <= 1'b0;
        bad      <= 1'b0;
        word_bad <= '0;
      end else begin
        if (take_head) begin
          good     <= read_data[PAIR][4] && read_data[PAIR][3:0] == tag_next && !read_uncorrectable[PAIR];
          bad      <= read_uncorrectable[PAIR];
          word_bad <= '0;
        end
        for (int w = 0; w < 9; w++)
          if (take_word[w]) word_bad[w] <= read_uncorrectable[PAIR];
      end

    // The tag-slot rewrite is decided from flags registered a clock after the header
    // and word checks, so the 108 word enables of a lane see no compare or OR tree.
    // In a running frame the checks end several clocks before the tag slot. Only right
    // after a phase load can a check fall in the clock before a tag slot, and that
    // frame is held off the line while every word is read and checked again.
    logic mark_words, lost_words, empty_words;

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        mark_words  <= 1'b0;
        lost_words  <= 1'b0;
        empty_words <= 1'b1;
      end else begin
        mark_words  <= bad || (good && word_bad != '0);
        lost_words  <= bad || word_bad[8];
        empty_words <= !bad && !good;
      end

    always_ff @(posedge clk) begin
      if (capturing) begin
        for (int w = 0; w < 9; w++)
          if (take_word[w]) words[107 - 12 * w -: 12] <= read_data[PAIR];
      end else if (tag_hold) begin
        words <= {9{NO_DATA}};
      end else if (tag_send) begin
        if (mark_words)
          words <= {{8{NO_DATA}}, lost_words ? 12'hC80 : words[11:0] | 12'h080};
        else if (empty_words)
          words <= {{8{NO_DATA}}, 12'hE00};
      end else if (slot.payload) begin
        words <= {words[103:0], 4'd0};
      end
    end

    assign take_header[l] = take_head;
    assign take_any[l]    = take_data;
    assign header_good[l] = good;
    assign header_bad[l]  = bad;
    assign lane_nibble[l] = words[107:104];
  end

  // COUNTS
  // Words of a stale slot are not counted again, only those of this frame.
  logic [1:0] corrected_now, uncorrectable_now;
  logic       counting;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      corrected_now     <= '0;
      uncorrectable_now <= '0;
      counting          <= 1'b0;
    end else begin
      logic [1:0] corrected, uncorrectable;
      corrected     = '0;
      uncorrectable = '0;
      for (int l = 0; l < LANES; l++)
        if (take_header[l] || (take_any[l] && header_good[l])) begin
          corrected     = corrected + 2'(read_corrected[l / 2]);
          uncorrectable = uncorrectable + 2'(read_uncorrectable[l / 2]);
        end
      corrected_now     <= corrected;
      uncorrectable_now <= uncorrectable;
      counting          <= capturing;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      late_frame          <= '0;
      corrected_frame     <= '0;
      uncorrectable_frame <= '0;
    end else if (slot.tag) begin
      late_frame          <= '0;
      corrected_frame     <= '0;
      uncorrectable_frame <= '0;
    end else if (counting) begin
      corrected_frame     <= corrected_frame + 6'(corrected_now);
      uncorrectable_frame <= uncorrectable_frame + 6'(uncorrectable_now);
    end else if (slot.late_check && sending) begin
      logic [2:0] late;
      late = '0;
      for (int l = 0; l < LANES; l++)
        if (!header_bad[l] && !header_good[l]) late = late + 3'd1;
      late_frame <= late;
    end

  typedef struct packed {
    logic       toggle;
    logic [2:0] late;
    logic [5:0] corrected;
    logic [5:0] uncorrectable;
  } counts_t;

  counts_t counts, counts_next;
  logic    publish;

  // Counts of a frame that is held off the line are dropped with it.
  assign publish = slot.tag && !slot.silent && (late_frame != '0 || corrected_frame != '0 || uncorrectable_frame != '0);
  assign counts_next = {!counts.toggle, late_frame, corrected_frame, uncorrectable_frame};

  tmr_reg #(.W($bits(counts_t))) count_state (
    .clk, .rst, .en(publish), .d(counts_next), .q(counts), .mismatch(count_mismatch)
  );

  assign count_toggle        = counts.toggle;
  assign count_late          = counts.late;
  assign count_corrected     = counts.corrected;
  assign count_uncorrectable = counts.uncorrectable;
  assign mismatch            = state_mismatch || count_mismatch;

  // NIBBLES AND CRC
  function automatic logic [11:0] crc_step(input logic [11:0] crc, input logic [3:0] nibble);
    logic [11:0] next;
    next = crc;
    for (int i = 3; i >= 0; i--) begin
      logic feedback;
      feedback = next[11] ^ nibble[i];
      next = {next[10:0], 1'b0};
      if (feedback) next = next ^ CRC_POLY;
    end
    return next;
  endfunction

  kind_t      slot_kind, nibble_kind;
  logic [1:0] nibble_index;

  always_comb
    if (slot.silent) slot_kind = QUIET;
    else             slot_kind = slot.kind;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      nibble_kind  <= QUIET;
      nibble_index <= '0;
    end else begin
      nibble_kind  <= slot_kind;
      nibble_index <= slot.nibble;
    end

  for (genvar l = 0; l < LANES; l++) begin : g_serial
    logic [3:0]  nibble, final_nibble, previous, word;
    logic [11:0] crc;
    logic [7:0]  stream;

    always_ff @(posedge clk or posedge rst)
      if (rst) nibble <= '0;
      else
        case (slot_kind)
          SYNC_HIGH: nibble <= SYNC[7:4];
          SYNC_LOW:  nibble <= SYNC[3:0];
          TAG:       nibble <= state.tag;
          PAYLOAD:   nibble <= lane_nibble[l];
          FILL:      nibble <= NO_DATA[11 - 4 * slot.nibble -: 4];
          default:   nibble <= '0;
        endcase

    always_ff @(posedge clk or posedge rst)
      if (rst) crc <= CRC_INIT;
      else
        case (nibble_kind)
          TAG:           crc <= crc_step(CRC_INIT, nibble);
          PAYLOAD, FILL: crc <= crc_step(crc, nibble);
          default:       ;
        endcase

    // BIT DELAY
    assign final_nibble = (nibble_kind == CHECK) ? crc[11 - 4 * nibble_index -: 4] : nibble;
    assign stream       = {previous, final_nibble};

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        previous <= '0;
        word     <= '0;
      end else begin
        previous <= final_nibble;
        word     <= stream[{1'b0, state.delay} +: 4];
      end

    assign tx_word[l] = word;
  end
endmodule
