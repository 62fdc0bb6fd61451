// Staged copy of the processing configuration into clk_proc, applied whole at one event.
module cfg_sync
  import tau_pkg::*;
  import host_pkg::*;
(
  // CTRL SIDE
  input  logic        clk_ctrl,
  input  logic        rst_ctrl,
  input  logic        word_valid,          // a configuration word was written or fetched
  input  logic [6:0]  word_index,
  input  logic [31:0] word_data,
  input  logic        fetch_done,          // word_valid answers fetch_request
  output logic        fetch_request,
  output logic [6:0]  fetch_index,
  input  logic        proc_ready,          // no notice of a proc reset, asynchronous
  input  logic        proc_in_reset,       // the proc reset itself, asynchronous
  output logic        busy,                // host configuration writes must wait
  output logic        mismatch_ctrl,

  // PROC SIDE
  input  logic        clk_proc,
  input  logic        rst_proc,
  input  logic        event_boundary,      // registered here, so the swap follows a clock later
  input  logic        status_valid,        // event status of the reader
  input  logic [3:0]  status_tag,
  input  logic        aligned,
  output cfg_proc_t   cfg_out,
  output logic        cfg_valid,           // a whole copy has arrived since the proc reset
  output logic        mismatch_proc
);
  localparam int CFG_WORDS = 72;
  localparam logic [6:0] LAST_WORD  = 7'(CFG_WORDS - 1);
  localparam logic [6:0] APPLY_WORD = 7'd15;

  // TRANSFER WORD
  // A sweep always ends on the last word, so a fetched last word closes a whole copy
  typedef struct packed {
    logic        fetched;                  // part of a sweep, not a host write
    logic [6:0]  index;
    logic [31:0] data;
  } transfer_t;

  // CTRL SIDE
  typedef struct packed {
    logic       park;                      // first clock after a ctrl reset
    logic       request;
    logic       sweep;                     // whole copy under way
    logic       again;                     // a word was written during the sweep
    logic       fetching;
    logic       closing;                   // last word of the sweep in flight
    logic       retry;                     // last retry level taken from clk_proc
    logic [6:0] index;
  } ctrl_state_t;

  function automatic ctrl_state_t ctrl_reset();
    ctrl_reset       = '0;
    ctrl_reset.park  = 1'b1;
    ctrl_reset.sweep = 1'b1;
  endfunction

  localparam ctrl_state_t CTRL_RESET = ctrl_reset();

  ctrl_state_t ctrl, ctrl_next;
  transfer_t   transfer, transfer_next;
  logic        acknowledge, acknowledge_seen, proc_up, proc_down, in_flight, take, transfer_mismatch;
  logic        retry_level, retry_seen, state_mismatch;

  // These synchronizers keep sampling through a ctrl reset, because their sources are not reset
  // with clk_ctrl. In the first clock after the release they show the processing side as it is,
  // and the request and retry levels are parked at its levels then.
  sync_bit acknowledge_sync (.clk(clk_ctrl), .rst(1'b0), .d(acknowledge), .q(acknowledge_seen));
  sync_bit retry_sync (.clk(clk_ctrl), .rst(1'b0), .d(retry_level), .q(retry_seen));
  sync_bit proc_ready_sync (.clk(clk_ctrl), .rst(1'b0), .d(proc_ready), .q(proc_up));
  sync_bit proc_reset_sync (.clk(clk_ctrl), .rst(1'b0), .d(proc_in_reset), .q(proc_down));

  // A word that arms a swap is acknowledged only once the swap is done, so busy also covers
  // a staged set that waits for its event. After an abort the retry level changes an event
  // ahead of the acknowledge, so no host word can slip in before the sweep starts.
  assign in_flight = ctrl.request != acknowledge_seen;
  assign busy      = in_flight || ctrl.sweep || ctrl.fetching || retry_seen != ctrl.retry;

  function automatic logic [6:0] next_present(input logic [6:0] index);
    return index == 7'd10 ? 7'd16 : index + 7'd1;
  endfunction

  always_comb begin
    ctrl_next = ctrl;
    transfer_next = transfer;
    take = 1'b0;
    ctrl_next.retry = retry_seen;

    // A word held for a swap is cancelled once the request equals the acknowledge, whichever
    // level the arming word left them at. The retry level is taken without a sweep.
    if (ctrl.park) begin
      ctrl_next.park = 1'b0;
      ctrl_next.request = acknowledge_seen;
    end else if (!proc_up) begin
      // Park the request at zero once clk_proc is in reset, and copy everything again once it is out
      if (proc_down) ctrl_next.request = 1'b0;
      ctrl_next.sweep = 1'b1;
      ctrl_next.again = 1'b0;
      ctrl_next.closing = 1'b0;
      ctrl_next.index = '0;
      ctrl_next.fetching = ctrl.fetching && !fetch_done;
    end else begin
      if (ctrl.sweep && !ctrl.closing && !ctrl.fetching && !in_flight) ctrl_next.fetching = 1'b1;

      // The sweep stays set until its last word is acknowledged, so busy never drops between them
      if (ctrl.closing && !in_flight) begin
        ctrl_next.closing = 1'b0;
        ctrl_next.sweep = ctrl.again;
        ctrl_next.again = 1'b0;
      end

      // The transfer word is loaded only between copies, which is the interlock. A word that meets
      // a copy in flight is fetched again, or for a host write, copied again by a whole sweep.
      if (word_valid && !in_flight) begin
        take = 1'b1;
        transfer_next = {fetch_done, word_index, word_data};
        ctrl_next.request = !ctrl.request;
        if (fetch_done) begin
          ctrl_next.index = next_present(ctrl.index);
          if (ctrl.index == LAST_WORD) begin
            ctrl_next.index = '0;
            ctrl_next.closing = 1'b1;
          end
        end
      end else if (word_valid && !fetch_done) begin
        if (ctrl.sweep) ctrl_next.again = 1'b1;
        else ctrl_next.sweep = 1'b1;
      end
      if (fetch_done) ctrl_next.fetching = 1'b0;

      // An aborted swap is staged again from the RAM
      if (retry_seen != ctrl.retry) begin
        if (ctrl.sweep) ctrl_next.again = 1'b1;
        else ctrl_next.sweep = 1'b1;
      end
    end
  end

  tmr_reg #(.W($bits(ctrl_state_t)), .RESET(CTRL_RESET)) ctrl_state_reg (
    .clk(clk_ctrl), .rst(rst_ctrl), .en(ctrl_next != ctrl), .d(ctrl_next), .q(ctrl), .mismatch(state_mismatch)
  );

  // The transfer word has no reset. A ctrl reset holds the request at zero until it is parked,
  // which the proc side can take for one more request, and it then loads the last word sent
  // again instead of zeros.
  tmr_reg_nr #(.W($bits(transfer_t))) transfer_reg (
    .clk(clk_ctrl), .en(take), .d(transfer_next), .q(transfer), .mismatch(transfer_mismatch)
  );

  assign fetch_request = ctrl.fetching;
  assign fetch_index   = ctrl.index;
  assign mismatch_ctrl = state_mismatch || transfer_mismatch;

  // WORD GROUPS
  // Result words are used by the engines in the period after their event's cells, so they
  // are swapped one event boundary after the cell words.
  function automatic int field_width(input int k);
    if (k == 0) return 32;
    if (k == 1) return 12;
    if (k == 2 || k == 3) return 4;
    if (k < 9) return 8;
    if (k < 11) return 10;
    if (k < 16) return 0;
    if (k < 32) return 16;
    if (k < 48) return 12;
    return 8;
  endfunction

  function automatic bit result_word(input int k);
    return k == 2 || k == 3 || k >= 32;
  endfunction

  // PROC SIDE
  typedef enum logic [2:0] {IDLE, ARMED, LATE, ABORTED, RETRY} swap_t;

  typedef struct packed {
    logic       acknowledge;
    logic       valid;
    logic       hold;                      // host words are staged until an apply
    swap_t      swap;
    logic       whole;                     // the armed swap closes a whole copy
    logic       named;                     // the armed swap waits for an event tag
    logic [3:0] tag;
    logic       tag_known;
    logic [3:0] next_tag;                  // tag of the event at the next boundary
    logic       retry;
  } proc_state_t;

  // The swap conditions are registered from the next state, so the word enables start at
  // voted registers and the registered boundary.
  typedef struct packed {
    logic ready;                           // armed, not cancelled, and the next boundary is the one
    logic armed;                           // armed and not cancelled, for a boundary while not aligned
    logic dirty;                           // a staged word has both copies bad
    logic now;                             // no whole copy yet, so no boundary is awaited
    logic late;                            // the result words wait for the next boundary
  } plan_t;

  localparam int GROUPS = (CFG_WORDS + 7) / 8;

  // READER INPUTS
  // The boundary and the reader's status arrive from across the die, so they are registered
  // before any decision. The boundary therefore comes one clock ahead of the swap.
  typedef struct packed {
    logic       boundary;
    logic       status_valid;
    logic [3:0] status_tag;
    logic       aligned;
  } reader_t;

  reader_t     reader;
  logic        reader_mismatch;

  tmr_reg #(.W($bits(reader_t))) reader_reg (
    .clk(clk_proc), .rst(rst_proc), .en(1'b1), .d({event_boundary, status_valid, status_tag, aligned}),
    .q(reader), .mismatch(reader_mismatch)
  );

  proc_state_t proc, proc_next;
  plan_t       plan, plan_next;
  logic        request_seen, load, control, arming, apply_now, swap_cells, swap_results, abort, cancel;
  logic        proc_state_mismatch, plan_mismatch, staging_upset;
  logic [CFG_WORDS-1:0]       stage_write, stage_bad, stage_single;
  logic [CFG_WORDS-1:0][31:0] field;
  logic [GROUPS-1:0]          group_bad, group_single, group_single_seen;

  sync_bit request_sync (.clk(clk_proc), .rst(rst_proc), .d(ctrl.request), .q(request_seen));

  // A word is taken while no swap is armed, and the arming word waits for its swap
  assign load    = request_seen != proc.acknowledge && (proc.swap == IDLE || proc.swap == RETRY);
  assign control = transfer.index == APPLY_WORD && !transfer.fetched;

  // A word that arms a swap is the apply word, the last word of a sweep or a write without a hold
  assign arming = control ? transfer.data[4] || !transfer.data[8]
                          : (transfer.fetched && transfer.index == LAST_WORD) || !(transfer.fetched || proc.hold);

  // Before the first whole copy a swap is made at once while the reader is not aligned. Once it
  // is aligned the swap waits for a boundary, because the engines take the result words with
  // each seed and a swap inside an event's windows would split the event.
  // The plan is formed before the registered aligned flag of the boundary is known, and the
  // first boundary after alignment follows the rise of that flag by one clock. A swap that
  // only waits for a tag is therefore released by the flag of the boundary clock itself.
  assign apply_now    = (plan.ready || (plan.armed && !reader.aligned)) && ((plan.now && !reader.aligned) || reader.boundary);
  assign abort        = apply_now && plan.dirty;
  assign swap_cells   = apply_now && !plan.dirty;
  assign swap_results = (swap_cells && plan.now) || (plan.late && reader.boundary);
  assign cancel       = request_seen == proc.acknowledge && (proc.swap == ARMED || proc.swap == ABORTED);

  always_comb begin
    proc_next = proc;
    stage_write = '0;

    // EVENT TAG
    if (!reader.aligned) proc_next.tag_known = 1'b0;
    else if (reader.status_valid) begin
      proc_next.tag_known = 1'b1;
      proc_next.next_tag = reader.status_tag + 4'd2;
    end

    // WORDS
    if (load && control) begin
      if (transfer.data[4]) begin
        proc_next.swap = ARMED;
        proc_next.named = 1'b1;
        proc_next.tag = transfer.data[3:0];
        proc_next.hold = 1'b0;
        proc_next.whole = 1'b0;
      end else if (transfer.data[8]) begin
        proc_next.hold = 1'b1;
        proc_next.acknowledge = !proc.acknowledge;
      end else begin
        proc_next.swap = ARMED;
        proc_next.named = 1'b0;
        proc_next.hold = 1'b0;
        proc_next.whole = 1'b0;
      end
    end else if (load) begin
      stage_write[transfer.index] = 1'b1;
      if (transfer.fetched && transfer.index == LAST_WORD) begin
        // A retried swap keeps the event that it was armed for
        proc_next.swap = ARMED;
        proc_next.whole = 1'b1;
        proc_next.hold = 1'b0;
        if (proc.swap != RETRY) proc_next.named = 1'b0;
      end else if (transfer.fetched || proc.hold) begin
        proc_next.acknowledge = !proc.acknowledge;
      end else begin
        proc_next.swap = ARMED;
        proc_next.named = 1'b0;
        proc_next.whole = 1'b0;
      end
    end

    // SWAP
    // A ctrl reset parks the request at the acknowledge level, which cancels a held word. The
    // staged words stay and go with the sweep that follows the reset. The plan has seen the
    // request a clock earlier, so a swap taken in the clock of a cancel goes ahead whole.
    if (abort) begin
      proc_next.swap = ABORTED;
      proc_next.retry = !proc.retry;
    end else if (swap_cells) begin
      proc_next.swap = swap_t'(proc.valid ? LATE : IDLE);
      if (!proc.valid) begin
        proc_next.acknowledge = !proc.acknowledge;
        proc_next.valid = proc.whole;
      end
    end else if (cancel) begin
      proc_next.swap = IDLE;
    end else if (proc.swap == ABORTED && reader.boundary) begin
      proc_next.swap = RETRY;
      proc_next.acknowledge = !proc.acknowledge;
    end else if (proc.swap == LATE && reader.boundary) begin
      proc_next.swap = IDLE;
      if (request_seen != proc.acknowledge) proc_next.acknowledge = !proc.acknowledge;
    end
  end

  // The next state equals the voted state when nothing changes, so the copies load it every clock
  tmr_reg #(.W($bits(proc_state_t))) proc_state_reg (
    .clk(clk_proc), .rst(rst_proc), .en(1'b1), .d(proc_next), .q(proc), .mismatch(proc_state_mismatch)
  );

  // SWAP PLAN
  // The staging verdicts reach the plan through one register per group of eight words, two
  // clocks late. A word rewritten within those clocks can still abort a swap on its old copies,
  // which only happens after two upsets in one word and is safe.
  always_ff @(posedge clk_proc or posedge rst_proc)
    if (rst_proc) begin
      group_bad <= '0;
      group_single <= '0;
      group_single_seen <= '0;
    end else begin
      group_bad <= '0;
      group_single <= '0;
      for (int k = 0; k < CFG_WORDS; k++) begin
        if (stage_bad[k]) group_bad[k / 8] <= 1'b1;
        if (stage_single[k]) group_single[k / 8] <= 1'b1;
      end
      group_single_seen <= group_single;
    end

  // Every plan term is written out from the registered state rather than taken from proc_next,
  // whose priority chain is deeper. A held swap keeps its event tag, and an arming word brings
  // its own, so both tags are compared side by side and the load only selects between them.
  // The valid flag does not change while a swap is armed.
  always_comb begin
    logic       keep, known, named_load, match_held, match_word;
    logic [3:0] next_tag;

    keep       = proc.swap == ARMED && !apply_now && !cancel;
    known      = reader.aligned && (reader.status_valid || proc.tag_known);
    next_tag   = reader.status_valid ? reader.status_tag + 4'd2 : proc.next_tag;
    match_held = known && next_tag == proc.tag;
    match_word = known && next_tag == transfer.data[3:0];
    named_load = control ? transfer.data[4] : transfer.fetched && transfer.index == LAST_WORD && proc.swap == RETRY && proc.named;

    plan_next.armed = keep || (load && arming);
    plan_next.ready = plan_next.armed && (keep ? !proc.valid || !proc.named || match_held
                                               : !proc.valid || !named_load || (control ? match_word : match_held));
    plan_next.dirty = |group_bad;
    plan_next.now   = !proc.valid && !(swap_cells && proc.whole);
    plan_next.late  = swap_cells ? proc.valid : !abort && proc.swap == LATE && !reader.boundary;
  end

  tmr_reg #(.W($bits(plan_t))) plan_reg (
    .clk(clk_proc), .rst(rst_proc), .en(1'b1), .d(plan_next), .q(plan), .mismatch(plan_mismatch)
  );

  // SWAP FLAGS PER GROUP
  // The swap reaches about 750 word multiplexers in each shadow copy, which span the shadow.
  // Every group of eight words therefore takes the plan and the reader's boundary and aligned
  // flags into a triplicated register of its own, loaded from the same inputs as the plan and
  // reader registers, and forms the swap from it. The group flags equal the central swap in
  // every clock, so the words still change in the clock of the boundary.
  logic [GROUPS-1:0] group_swap_cells, group_swap_results, group_mismatch;

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    plan_t plan_copy;
    logic  boundary, aligned_copy, apply;

    tmr_reg #(.W($bits(plan_t) + 2)) group_reg (
      .clk(clk_proc), .rst(rst_proc), .en(1'b1), .d({plan_next, event_boundary, aligned}),
      .q({plan_copy, boundary, aligned_copy}), .mismatch(group_mismatch[g])
    );

    assign apply                 = (plan_copy.ready || (plan_copy.armed && !aligned_copy)) && ((plan_copy.now && !aligned_copy) || boundary);
    assign group_swap_cells[g]   = apply && !plan_copy.dirty;
    assign group_swap_results[g] = (group_swap_cells[g] && plan_copy.now) || (plan_copy.late && boundary);
  end

`ifndef SYNTHESIS
  always @(posedge clk_proc)
    if (!rst_proc && (group_swap_cells != {GROUPS{swap_cells}} || group_swap_results != {GROUPS{swap_results}}))
      $error("cfg_sync: group swap flags differ from the plan");
`endif

  // SHADOW LAYOUT
  // Each step's words are packed into one triplicated register, word 0 at the bottom
  function automatic int step_offset(input int k);
    int offset = 0;
    for (int j = 0; j < k; j++) if (result_word(j) == result_word(k)) offset += field_width(j);
    return offset;
  endfunction

  function automatic int step_bits(input bit results);
    int bits = 0;
    for (int k = 0; k < CFG_WORDS; k++) if (result_word(k) == results) bits += field_width(k);
    return bits;
  endfunction

  localparam int CELL_BITS   = step_bits(1'b0);
  localparam int RESULT_BITS = step_bits(1'b1);

  function automatic logic [CELL_BITS-1:0] cell_default();
    logic [31:0] value;
    cell_default = '0;
    for (int k = 0; k < CFG_WORDS; k++)
      if (!result_word(k) && field_width(k) > 0) begin
        value = cfg_field_reset(k);
        for (int i = 0; i < field_width(k); i++) cell_default[step_offset(k) + i] = value[i];
      end
  endfunction

  function automatic logic [RESULT_BITS-1:0] result_default();
    logic [31:0] value;
    result_default = '0;
    for (int k = 0; k < CFG_WORDS; k++)
      if (result_word(k) && field_width(k) > 0) begin
        value = cfg_field_reset(k);
        for (int i = 0; i < field_width(k); i++) result_default[step_offset(k) + i] = value[i];
      end
  endfunction

  logic [CELL_BITS-1:0]   cell_next, cell_value;
  logic [RESULT_BITS-1:0] result_next, result_value;
  logic                   cell_mismatch, result_mismatch;

  // STAGING AND SHADOW
  // A staged word is held twice, each copy with its own parity bit, so a single upset is masked
  // by taking the other copy. A word with both copies bad aborts the swap, which is then staged
  // again from the RAM. The second copy is stored inverted, because synthesis merges two
  // flip-flops with one input into one.
  // The staging set resets with the shadow, and a word that is not being changed holds the
  // shadow's value, so each swap step loads all of its words and no word needs a pending flag.
  for (genvar k = 0; k < CFG_WORDS; k++) begin : gen_word
    localparam int FW = field_width(k);
    if (FW == 0) begin : gen_gap
      assign field[k] = '0;
      assign stage_bad[k] = 1'b0;
      assign stage_single[k] = 1'b0;
    end else begin : gen_field
      localparam logic [FW-1:0] DEFAULT = FW'(cfg_field_reset(k));
      localparam int OFFSET = step_offset(k);

      logic [FW:0]   copy_a, copy_b;       // parity in the top bit, copy_b inverted
      logic [FW-1:0] staged;
      logic          good_a, good_b, swap_word;

      always_ff @(posedge clk_proc or posedge rst_proc)
        if (rst_proc) begin
          copy_a <= {^DEFAULT, DEFAULT};
          copy_b <= ~{^DEFAULT, DEFAULT};
        end else if (stage_write[k]) begin
          copy_a <= {^transfer.data[FW-1:0], transfer.data[FW-1:0]};
          copy_b <= ~{^transfer.data[FW-1:0], transfer.data[FW-1:0]};
        end

      assign good_a          = !(^copy_a);
      assign good_b          = !(^(~copy_b));
      assign staged          = good_a ? copy_a[FW-1:0] : ~copy_b[FW-1:0];
      assign stage_bad[k]    = !good_a && !good_b;
      assign stage_single[k] = good_a != good_b;
      assign swap_word       = !stage_bad[k] && (result_word(k) ? group_swap_results[k / 8] : group_swap_cells[k / 8]);

      // Each word has its own enable, which keeps the swap's fanout to one LUT per word
      if (result_word(k)) begin : gen_result
        assign result_next[OFFSET +: FW] = swap_word ? staged : result_value[OFFSET +: FW];
        assign field[k] = 32'(result_value[OFFSET +: FW]);
      end else begin : gen_cell
        assign cell_next[OFFSET +: FW] = swap_word ? staged : cell_value[OFFSET +: FW];
        assign field[k] = 32'(cell_value[OFFSET +: FW]);
      end
    end
  end

  tmr_reg #(.W(CELL_BITS), .RESET(cell_default())) cell_shadow (
    .clk(clk_proc), .rst(rst_proc), .en(1'b1), .d(cell_next), .q(cell_value), .mismatch(cell_mismatch)
  );

  tmr_reg #(.W(RESULT_BITS), .RESET(result_default())) result_shadow (
    .clk(clk_proc), .rst(rst_proc), .en(1'b1), .d(result_next), .q(result_value), .mismatch(result_mismatch)
  );

  // A masked staging upset is flagged once, when its group first shows it. A word with both
  // copies bad that reaches a result step keeps its old value, which is flagged as well.
  assign staging_upset = |(group_single & ~group_single_seen) || (swap_results && plan.dirty);

  always_comb begin
    logic [N_LAYERS-1:0][7:0]     weight;
    logic [2*N_REGIONS-1:0][15:0] pileup_factor;      // {region, group}
    logic [N_REGIONS-1:0][11:0]   calib, et_min;
    logic [N_REGIONS-1:0][7:0]    iso_max, emf_min, emf_max;
    logic [15:0]                  word;                // no field is wider

    cfg_out.lane_enable    = field[0];
    cfg_out.seed_threshold = field[1][11:0];
    cfg_out.core_d2        = field[2][3:0];
    cfg_out.iso_d2         = field[3][3:0];
    for (int layer = 0; layer < N_LAYERS; layer++) begin
      word          = 16'(field[4 + layer]);
      weight[layer] = word[7:0];
    end
    cfg_out.weight         = weight;
    cfg_out.ceiling_em     = field[9][9:0];
    cfg_out.ceiling_had    = field[10][9:0];
    for (int k = 0; k < 2 * N_REGIONS; k++) begin
      word             = 16'(field[16 + k]);
      pileup_factor[k] = word[15:0];
    end
    for (int region = 0; region < N_REGIONS; region++) begin
      word            = 16'(field[32 + region]);
      calib[region]   = word[11:0];
      word            = 16'(field[40 + region]);
      et_min[region]  = word[11:0];
      word            = 16'(field[48 + region]);
      iso_max[region] = word[7:0];
      word            = 16'(field[56 + region]);
      emf_min[region] = word[7:0];
      word            = 16'(field[64 + region]);
      emf_max[region] = word[7:0];
    end
    cfg_out.pileup_factor  = pileup_factor;
    cfg_out.calib          = calib;
    cfg_out.et_min         = et_min;
    cfg_out.iso_max        = iso_max;
    cfg_out.emf_min        = emf_min;
    cfg_out.emf_max        = emf_max;
  end

  assign acknowledge   = proc.acknowledge;
  assign retry_level   = proc.retry;
  assign cfg_valid     = proc.valid;

  // Words 11 to 15 have no staging
  logic unused;
  assign unused = ^stage_write[15:11];

  assign mismatch_proc = reader_mismatch || proc_state_mismatch || plan_mismatch || staging_upset || abort
                      || cell_mismatch || result_mismatch || |group_mismatch;
endmodule
