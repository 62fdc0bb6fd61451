// Spy capture of one chosen event, read through the table port.
module spy
  import tau_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,

  // CELL STREAM
  input  logic                              cs_valid,
  input  logic                              cs_first,
  input  logic [5:0]                        cs_idx,
  input  logic [N_LANES-1:0][11:0]          cs_cell,
  input  logic [N_LANES-1:0]                cs_uncorr,

  // SEEDS, STATUS, DENSITIES, RESULTS
  input  logic                              sd_valid,
  input  seed_t [N_SEEDS-1:0]               sd_seed,
  input  logic [6:0]                        sd_lost,
  input  logic                              st_valid,
  input  logic [N_LANES-1:0]                st_lane_bad,
  input  logic [3:0]                        st_tag,
  input  logic                              st_ecc_err,
  input  logic [N_REGIONS-1:0][1:0][15:0]   density,
  input  logic                              res_valid,
  input  logic [3:0]                        res_seed,
  input  cand_t                             res,

  // TABLE PORT
  input  logic                              mt_req,
  input  logic                              mt_write,
  input  logic [11:0]                       mt_addr,
  input  logic [31:0]                       mt_wdata,
  output logic                              mt_ack,
  output logic [31:0]                       mt_rdata,
  output logic                              mt_bad,

  output logic                              mismatch
);
  // WORD ADDRESSES
  localparam logic [11:0] SEED_BASE     = 12'h600;
  localparam logic [11:0] RESULT_BASE   = 12'h610;
  localparam logic [11:0] DENSITY_BASE = 12'h630;
  localparam logic [11:0] CONTROL   = 12'h640;
  localparam logic [11:0] EVENT_WORD     = 12'h641;
  localparam logic [11:0] LANE_BAD_WORD  = 12'h642;

  // CAPTURE CONTROL
  typedef enum logic [2:0] {IDLE, ARMED, CELLS, STATUS, RESULTS_WAIT, DONE} mode_t;

  typedef struct packed {
    mode_t      mode;
    logic       seeds_taken;
    logic       density_next;       // density is taken the cycle after st_valid
    logic [4:0] results;
    logic       reading;            // buffer word out of the block
    logic       choosing;           // four-lane group held, word chosen
    logic       merging;            // word of each kind held, kind chosen
    logic       replying;
  } ctrl_t;

  // REQUEST COPY
  // The table port holds the fields from the cycle before mt_req rises, so this copy is current
  // when the request arrives. Only bit 0 of the write data is used. The lane split of the cell
  // word is made before the copy, so that only a voter and the wire lie between the copy and the
  // buffer address.
  typedef struct packed {
    logic        write;
    logic [11:0] addr;
    logic        arm;
    logic [4:0]  lane;
    logic [1:0]  high;
  } request_t;

  request_t request;
  logic     request_mismatch;

  tmr_reg #(.W($bits(request_t))) request_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d({mt_write, mt_addr, mt_wdata[0], split(mt_addr[10:4])}),
    .q(request), .mismatch(request_mismatch)
  );

  ctrl_t ctrl, ctrl_next;
  logic  ctrl_mismatch;
  logic  [5:0] cell_index;
  logic  [4:0] lane_index;
  logic  cell_write, seed_take, status_take, result_take, arm_write, is_cell, idle;

  assign is_cell = request.addr < 12'd1536;
  assign idle    = !ctrl.reading && !ctrl.choosing && !ctrl.merging && !ctrl.replying;

  assign arm_write   = mt_req && idle && request.write && request.addr == CONTROL;
  assign cell_write  = cs_valid && ((ctrl.mode == ARMED && cs_first) || ctrl.mode == CELLS);
  assign seed_take   = sd_valid && !ctrl.seeds_taken && (ctrl.mode == CELLS || ctrl.mode == STATUS);
  assign status_take = st_valid && ctrl.mode == STATUS;
  assign result_take = res_valid && ctrl.mode == RESULTS_WAIT && (ctrl.results != '0 || res_seed == 4'd0);

  always_comb begin
    ctrl_next = ctrl;
    ctrl_next.density_next = status_take;
    if (seed_take) ctrl_next.seeds_taken = 1'b1;

    case (ctrl.mode)
      ARMED:
        if (cell_write) begin
          ctrl_next.mode        = CELLS;
          ctrl_next.seeds_taken = 1'b0;
        end
      CELLS:
        if (cell_write && cs_idx == 6'(N_CELLS - 1)) ctrl_next.mode = STATUS;
      STATUS:
        if (status_take) begin
          ctrl_next.mode    = RESULTS_WAIT;
          ctrl_next.results = '0;
        end
      // Results of the event before can still arrive after the status, so the
      // capture starts at the next result of seed 0.
      RESULTS_WAIT:
        if (result_take) begin
          ctrl_next.results = ctrl.results + 5'd1;
          if (ctrl.results == 5'(N_SEEDS - 1)) ctrl_next.mode = DONE;
        end
      default: ;
    endcase

    // An arm write restarts the capture from any mode, a write of zero stops it.
    if (arm_write) ctrl_next.mode = mode_t'(request.arm ? ARMED : IDLE);

    // A host read of a cell word waits while the capture writes the same cell index. The read
    // word then takes three register stages before the acknowledge.
    ctrl_next.reading  = mt_req && idle && !(is_cell && cell_write && cs_idx == cell_index);
    ctrl_next.choosing = ctrl.reading;
    ctrl_next.merging  = ctrl.choosing;
    ctrl_next.replying = ctrl.merging;
  end

  tmr_reg #(.W($bits(ctrl_t)), .RESET('0)) ctrl_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d(ctrl_next), .q(ctrl), .mismatch(ctrl_mismatch)
  );

  // CELL BUFFER
  // One 416-bit row per cell index holds {uncorr, cell} of all 32 lanes.
  logic [N_LANES-1:0][12:0] cell_row, read_row, unused_row;

  for (genvar l = 0; l < N_LANES; l++) begin : g_row
    assign cell_row[l] = {cs_uncorr[l], cs_cell[l]};
  end

  // Port B follows the host's cell index in every clock, also in the clock of a capture write
  // to that row. Its reads are waived from the RAM's collision check, because the read held
  // off in that clock is invisible there and has its own check at the end of this module.
  tdp_ram #(.AW(6), .DW(13 * N_LANES), .COLLISION_FREE(1'b1), .CHECK_READ_B(1'b0)) cells (
    .clk_a(clk), .we_a(cell_write), .addr_a(cs_idx), .wdata_a(cell_row), .rdata_a(unused_row),
    .clk_b(clk), .we_b(1'b0), .addr_b(cell_index), .wdata_b('0), .rdata_b(read_row)
  );

  // Word 48 * lane + cell, so word[10:4] = 3 * lane + cell[5:4]. The split is a table of the
  // 96 values of word[10:4] rather than a divider and a subtractor.
  function automatic logic [6:0] split(input logic [6:0] high);
    split = '0;
    for (int i = 0; i < 3 * N_LANES; i++)
      if (high == 7'(i)) split = {5'(i / 3), 2'(i % 3)};
  endfunction

  logic [1:0] cell_high;

  assign {lane_index, cell_high} = {request.lane, request.high};
  assign cell_index              = {cell_high, request.addr[3:0]};

  // SMALL CAPTURES
  seed_t [N_SEEDS-1:0]             seeds;
  logic  [N_REGIONS-1:0][1:0][15:0] densities;
  logic  [N_LANES-1:0]             lane_bad;
  logic  [3:0]                     tag;
  logic                            ecc_err;
  logic  [6:0]                     lost;

  always_ff @(posedge clk) begin
    if (seed_take) begin
      seeds <= sd_seed;
      lost  <= sd_lost;
    end
    if (status_take) begin
      lane_bad <= st_lane_bad;
      tag      <= st_tag;
      ecc_err  <= st_ecc_err;
    end
    if (ctrl.density_next) densities <= density;
  end

  // RESULTS
  // Results arrive one at a time, so they are kept in a small RAM read a clock after the request,
  // in the cycle of the acknowledge, instead of behind a 16-way multiplexer.
  cand_t       results [0:N_SEEDS-1];
  logic [39:0] result_word;
  logic [3:0]  pick;

  assign pick = 4'((request.addr - RESULT_BASE) >> 1);

  always_ff @(posedge clk) begin
    if (result_take) results[res_seed] <= res;
    result_word <= results[pick];
  end

  // READ SELECT
  // The address decode and the lane split are registered from the copy in the cycle of the
  // buffer read, so they stay off the paths after the block output.
  typedef enum logic [2:0] {
    READ_CELL, READ_SEED, READ_RESULT, READ_DENSITY, READ_CONTROL, READ_EVENT, READ_LANE_BAD, READ_NONE
  } kind_t;

  typedef struct packed {
    kind_t      kind;
    logic [4:0] lane;
    logic [3:0] low;                // seed, density pair and group, result half
    logic       bad;
  } select_t;

  select_t select_next;

  always_comb begin
    if (is_cell)                                                         select_next.kind = READ_CELL;
    else if (request.addr >= SEED_BASE && request.addr < RESULT_BASE)    select_next.kind = READ_SEED;
    else if (request.addr >= RESULT_BASE && request.addr < DENSITY_BASE) select_next.kind = READ_RESULT;
    else if (request.addr >= DENSITY_BASE && request.addr < CONTROL)     select_next.kind = READ_DENSITY;
    else if (request.addr == CONTROL)                                    select_next.kind = READ_CONTROL;
    else if (request.addr == EVENT_WORD)                                 select_next.kind = READ_EVENT;
    else if (request.addr == LANE_BAD_WORD)                              select_next.kind = READ_LANE_BAD;
    else                                                                 select_next.kind = READ_NONE;
    select_next.lane = lane_index;
    select_next.low  = request.addr[3:0];
    select_next.bad  = select_next.kind == READ_NONE || (request.write && request.addr != CONTROL);
  end

  logic [1:0] read_lane;

  (* keep *)
  always_ff @(posedge clk) read_lane <= select_next.lane[1:0];

  // LANE GROUP
  // The block output is late in the cycle, so only a 4-to-1 select by lane[1:0] follows it
  // before a register, and the group is chosen by lane[4:2] in the next cycle.
  logic [N_LANES/4-1:0][12:0] group_word;

  always_ff @(posedge clk)
    for (int g = 0; g < N_LANES / 4; g++) group_word[g] <= read_row[4 * g + int'(read_lane)];

  // READ
  // Each kind's word is chosen beside its capture and registered in the choosing cycle, the
  // cycle that sampled the captures before, and the kind is chosen a cycle later. The select
  // has a copy of its own for each of the two stages, because one register for both was placed
  // far from the seed captures and its wires crossed the die twice before the reply.
  logic [2:0] word_group;
  logic [3:0] word_low;
  kind_t      reply_kind;
  logic       reply_bad;
  logic [2:0]       status_bits;
  logic [1:0][15:0] density_pair;
  logic [12:0]      cell_word;
  logic [31:0]      seed_word, result_half, density_word, event_word, lane_bad_word, status_word;
  logic [31:0]      word;

  (* keep *)
  always_ff @(posedge clk) {word_group, word_low} <= {select_next.lane[4:2], select_next.low};

  (* keep *)
  always_ff @(posedge clk) {reply_kind, reply_bad} <= {select_next.kind, select_next.bad};

  assign density_pair = densities[word_low[3:1]];

  assign status_bits = {ctrl.mode == DONE, ctrl.mode == CELLS || ctrl.mode == STATUS || ctrl.mode == RESULTS_WAIT, ctrl.mode == ARMED};

  always_ff @(posedge clk)
    if (ctrl.choosing) begin
      cell_word     <= group_word[word_group];
      seed_word     <= 32'(seeds[word_low]);
      result_half   <= word_low[0] ? 32'(result_word[39:32]) : result_word[31:0];
      density_word  <= 32'(density_pair[word_low[0]]);
      event_word    <= {17'd0, lost, 3'd0, ecc_err, tag};
      lane_bad_word <= lane_bad;
      status_word   <= 32'(status_bits);
    end

  always_comb begin
    word = '0;
    case (reply_kind)
      READ_CELL:     word = 32'(cell_word);
      READ_SEED:     word = seed_word;
      READ_RESULT:   word = result_half;
      READ_DENSITY:  word = density_word;
      READ_CONTROL:  word = status_word;
      READ_EVENT:    word = event_word;
      READ_LANE_BAD: word = lane_bad_word;
      default:       ;
    endcase
  end

  // REPLY
  always_ff @(posedge clk)
    if (ctrl.merging) {mt_rdata, mt_bad} <= {word, reply_bad};

  assign mt_ack = ctrl.replying;

`ifndef SYNTHESIS
  // The cell buffer has no bypass logic, so a row read in the clock of its capture write is
  // undefined on the device. The hold-off above keeps such a read from reaching the reply.
  logic read_collided;

  always @(posedge clk) begin
    read_collided <= cell_write && cs_idx == cell_index;
    if (ctrl.reading && reply_kind == READ_CELL && read_collided)
      $error("spy: cell row read in the clock of its capture write");
  end
`endif

  logic [30:0] unused_wdata;
  assign unused_wdata = mt_wdata[31:1];
  assign mismatch = ctrl_mismatch || request_mismatch;
endmodule
