// Control register file: identity, configuration, lane and global counters, and the table request port.
module ctrl_regs
  import tau_pkg::*;
  import host_pkg::*;
(
  input  logic        clk,                 // clk_ctrl
  input  logic        rst,

  // HOST WORDS FROM THE BRIDGE
  input  logic        request,
  input  logic        write,
  input  logic [17:0] address,
  input  logic [31:0] wdata,
  output logic        done,
  output logic [31:0] rdata,
  output logic [1:0]  status,

  // CONFIGURATION
  output cfg_proc_t   cfg,
  output logic        cfg_changed,
  input  logic        cfg_busy,
  output logic        scrub_enable,

  // TABLE PORT TO clk_proc
  input  logic        proc_ready,          // no notice of a proc reset, asynchronous
  input  logic        proc_in_reset,       // the proc reset itself, asynchronous
  output logic        treq_toggle,
  output logic        treq_write,
  output logic        treq_scrub,
  output logic [19:0] treq_addr,
  output logic [31:0] treq_wdata,
  input  logic        tack_toggle,         // asynchronous
  input  logic [31:0] tack_rdata,
  input  logic [1:0]  tack_status,
  input  logic        tack_corrected,

  // SCRUB REQUESTS
  input  logic        scrub_request,
  input  logic [19:0] scrub_address,
  output logic        scrub_done,
  output logic [1:0]  scrub_status,
  output logic        scrub_corrected,
  input  logic [2:0][15:0] scrub_counts,   // corrected, uncorrectable, passes
  output logic        clear_global,

  // LANES
  input  logic [N_LANES-1:0]            lane_locked,      // asynchronous
  input  logic [N_LANES-1:0][TAP_W-1:0] lane_tap,         // asynchronous, stable while locked
  input  logic [N_LANES-1:0][LANE_EVENTS-1:0] lane_event,
  output logic [N_LANES-1:0][TAP_W-1:0] tap_stored,
  output logic [N_LANES-1:0]            tap_stored_valid,
  input  logic [GLOBAL_EVENTS-1:0]      global_event,

  // COMMANDS
  output logic [2:0]  reset_request,       // proc, lane_l, lane_r
  input  logic        upset_seen,          // mismatch of other clk_ctrl units
  output logic        mismatch
);
  localparam int CFG_WORDS = 72;           // 0x100 to 0x147

  // SYNCHRONIZERS
  logic proc_up, proc_down, acknowledge_seen;

  sync_bit proc_ready_sync (.clk, .rst, .d(proc_ready), .q(proc_up));
  sync_bit #(.RESET(1'b1)) proc_reset_sync (.clk, .rst, .d(proc_in_reset), .q(proc_down));
  sync_bit acknowledge_sync (.clk, .rst, .d(tack_toggle), .q(acknowledge_seen));

  // CONTROL STATE
  typedef enum logic [1:0] {IDLE, CONFIG_WAIT, TABLE_WAIT, READ_WAIT} mode_t;
  typedef enum logic [1:0] {PORT_IDLE, PORT_HOST, PORT_SCRUB} port_t;

  typedef struct packed {
    mode_t       mode;
    port_t       port;
    logic        toggle;
    logic        write;
    logic        scrub;
    logic [19:0] address;
    logic        scrub_enable;
    logic [2:0]  reset_request;
    logic [3:0]  reset_timer;
  } state_t;

  localparam state_t STATE_RESET = '{mode: IDLE, port: PORT_IDLE, scrub_enable: 1'b1, default: '0};

  state_t state, next;
  logic   state_mismatch;

  // ADDRESS DECODE
  logic is_ident, is_config, is_lane, is_global, is_table;
  logic [7:0] offset;

  assign offset    = address[7:0];
  assign is_ident  = address[17:8] == 10'h000;
  assign is_config = address[17:8] == 10'h001;
  assign is_lane   = address[17:8] == 10'h002;
  assign is_global = address[17:8] == 10'h003;
  assign is_table  = (address[17:16] == 2'd1 && address[15:0] < 16'(GAIN_WORDS))
                  || (address[17:16] == 2'd2 && address[15:0] < 16'(HISTORY_WORDS))
                  || (address[17:16] == 2'd3 && address[15:0] < 16'h1000);

  // CONFIGURATION REGISTERS
  // One protected register per word, so a write only enables the copies of its own word.
  logic [CFG_WORDS-1:0] cfg_write;
  logic [CFG_WORDS-1:0] cfg_present;
  logic [CFG_WORDS-1:0][31:0] cfg_word;
  logic [CFG_WORDS-1:0] cfg_mismatch;
  logic                 host_config_write;

  always_comb begin
    cfg_present = '0;
    cfg_present[0] = 1'b1;
    cfg_present[1] = 1'b1;
    cfg_present[2] = 1'b1;
    cfg_present[3] = 1'b1;
    for (int k = 4; k < 9; k++) cfg_present[k] = 1'b1;
    cfg_present[9] = 1'b1;
    cfg_present[10] = 1'b1;
    for (int k = 16; k < 72; k++) cfg_present[k] = 1'b1;
  end

  function automatic int field_width(input int k);
    if (k == 0) return 32;
    if (k == 1) return 12;
    if (k == 2 || k == 3) return 4;
    if (k < 9) return 8;
    if (k < 11) return 10;
    if (k < 32) return 16;
    if (k < 48) return 12;
    return 8;
  endfunction

  function automatic logic [31:0] field_reset(input int k);
    cfg_proc_t d;
    d = CFG_DEFAULT;
    if (k == 0) return d.lane_enable;
    if (k == 1) return {20'd0, d.seed_threshold};
    if (k == 2) return {28'd0, d.core_d2};
    if (k == 3) return {28'd0, d.iso_d2};
    if (k < 9) return {24'd0, d.weight[k-4]};
    if (k == 9) return {22'd0, d.ceiling_em};
    if (k == 10) return {22'd0, d.ceiling_had};
    if (k >= 16 && k < 32) return {16'd0, d.pileup_factor[(k-16)/2][(k-16)%2]};
    if (k >= 32 && k < 40) return {20'd0, d.calib[k-32]};
    if (k >= 40 && k < 48) return {20'd0, d.et_min[k-40]};
    if (k >= 48 && k < 56) return {24'd0, d.iso_max[k-48]};
    if (k >= 56 && k < 64) return {24'd0, d.emf_min[k-56]};
    if (k >= 64) return {24'd0, d.emf_max[k-64]};
    return '0;
  endfunction

  for (genvar k = 0; k < CFG_WORDS; k++) begin : gen_cfg
    localparam int FW = field_width(k);
    if (k == 11 || k == 12 || k == 13 || k == 14 || k == 15) begin : gen_gap
      logic unused;
      assign unused = cfg_write[k];
      assign cfg_word[k] = '0;
      assign cfg_mismatch[k] = 1'b0;
    end else begin : gen_field
      logic [FW-1:0] value;

      tmr_reg #(.W(FW), .RESET(FW'(field_reset(k)))) field (
        .clk, .rst, .en(cfg_write[k]), .d(wdata[FW-1:0]), .q(value), .mismatch(cfg_mismatch[k])
      );

      assign cfg_word[k] = 32'(value);
    end
  end

  always_comb begin
    cfg_write = '0;
    if (host_config_write && offset < 8'(CFG_WORDS)) cfg_write[offset[6:0]] = 1'b1;
  end

  always_comb begin
    cfg.lane_enable    = cfg_word[0];
    cfg.seed_threshold = cfg_word[1][11:0];
    cfg.core_d2        = cfg_word[2][3:0];
    cfg.iso_d2         = cfg_word[3][3:0];
    for (int layer = 0; layer < N_LAYERS; layer++) cfg.weight[layer] = cfg_word[4 + layer][7:0];
    cfg.ceiling_em     = cfg_word[9][9:0];
    cfg.ceiling_had    = cfg_word[10][9:0];
    for (int region = 0; region < N_REGIONS; region++) begin
      cfg.pileup_factor[region][0] = cfg_word[16 + 2*region][15:0];
      cfg.pileup_factor[region][1] = cfg_word[17 + 2*region][15:0];
      cfg.calib[region]   = cfg_word[32 + region][11:0];
      cfg.et_min[region]  = cfg_word[40 + region][11:0];
      cfg.iso_max[region] = cfg_word[48 + region][7:0];
      cfg.emf_min[region] = cfg_word[56 + region][7:0];
      cfg.emf_max[region] = cfg_word[64 + region][7:0];
    end
  end

  // SCRATCH
  logic [31:0] scratch;
  logic        scratch_write, scratch_mismatch;

  tmr_reg #(.W(32)) scratch_reg (
    .clk, .rst, .en(scratch_write), .d(wdata), .q(scratch), .mismatch(scratch_mismatch)
  );

  // LANE STATUS AND STORED TAPS
  // Stored taps have no reset, so a ctrl reset leaves the lanes their last good taps.
  logic [N_LANES-1:0] locked, locked_before, tap_mismatch;
  logic [N_LANES-1:0][TAP_W-1:0] tap_seen;

  for (genvar lane = 0; lane < N_LANES; lane++) begin : gen_lane
    logic [TAP_W:0] stored;

    sync_bit locked_sync (.clk, .rst, .d(lane_locked[lane]), .q(locked[lane]));
    for (genvar b = 0; b < TAP_W; b++) begin : gen_tap_sync
      sync_bit tap_sync (.clk, .rst, .d(lane_tap[lane][b]), .q(tap_seen[lane][b]));
    end

    always_ff @(posedge clk or posedge rst)
      if (rst) locked_before[lane] <= 1'b0;
      else     locked_before[lane] <= locked[lane];

    tmr_reg_nr #(.W(TAP_W + 1)) stored_tap (
      .clk, .en(locked[lane] && locked_before[lane]), .d({1'b1, tap_seen[lane]}),
      .q(stored), .mismatch(tap_mismatch[lane])
    );

    assign tap_stored[lane]       = stored[TAP_W-1:0];
    assign tap_stored_valid[lane] = stored[TAP_W];
  end

  // COUNTERS
  logic clear_lane;
  logic [N_LANES-1:0][CRC_COUNT_W-1:0] crc_count;
  logic [N_LANES*(LANE_EVENTS-1)-1:0][LANE_COUNT_W-1:0] lane_count;
  logic [N_LANES*(LANE_EVENTS-1)-1:0] lane_toggle;
  logic [N_LANES-1:0] crc_toggle;
  logic [GLOBAL_EVENTS-1:0][GLOBAL_COUNT_W-1:0] global_count;
  logic crc_mismatch, lane_mismatch, global_mismatch;

  always_comb
    for (int lane = 0; lane < N_LANES; lane++) begin
      crc_toggle[lane] = lane_event[lane][0];
      for (int e = 1; e < LANE_EVENTS; e++)
        lane_toggle[(LANE_EVENTS-1)*lane + e - 1] = lane_event[lane][e];
    end

  event_counters #(.N(N_LANES), .W(CRC_COUNT_W)) crc_counters (
    .clk, .rst, .clear(clear_lane), .toggle(crc_toggle), .count(crc_count), .mismatch(crc_mismatch)
  );

  event_counters #(.N(N_LANES*(LANE_EVENTS-1)), .W(LANE_COUNT_W)) lane_counters (
    .clk, .rst, .clear(clear_lane), .toggle(lane_toggle), .count(lane_count), .mismatch(lane_mismatch)
  );

  event_counters #(.N(GLOBAL_EVENTS), .W(GLOBAL_COUNT_W)) global_counters (
    .clk, .rst, .clear(clear_global), .toggle(global_event), .count(global_count), .mismatch(global_mismatch)
  );

  // Local counts: host table reads corrected, and masked upsets in clk_ctrl
  logic [15:0] corrected_count, upset_count;
  logic        count_corrected, count_upset, local_count_mismatch, upset_count_mismatch;

  tmr_reg #(.W(16)) corrected_counter (
    .clk, .rst, .en(count_corrected || clear_global),
    .d(clear_global ? 16'd0 : (&corrected_count ? corrected_count : corrected_count + 16'd1)),
    .q(corrected_count), .mismatch(local_count_mismatch)
  );

  tmr_reg #(.W(16)) upset_counter (
    .clk, .rst, .en(count_upset || clear_global),
    .d(clear_global ? 16'd0 : (&upset_count ? upset_count : upset_count + 16'd1)),
    .q(upset_count), .mismatch(upset_count_mismatch)
  );

  // READ MUX
  logic [4:0]  lane_index;
  logic [6:0]  lane_counter;
  logic [31:0] read_value, read_held;
  logic        read_present, writable;

  always_ff @(posedge clk) read_held <= read_value;

  assign lane_index   = offset[7:3];
  assign lane_counter = 7'((LANE_EVENTS - 1) * int'(lane_index) + int'(offset[2:0]) - 2);

  always_comb begin
    read_value = '0;
    read_present = 1'b0;
    writable = 1'b0;

    if (is_ident)
      case (offset)
        8'h00: begin read_value = IDENT; read_present = 1'b1; end
        8'h01: begin read_value = VERSION; read_present = 1'b1; end
        8'h02: begin
          read_value = {29'd0, state.scrub_enable, cfg_busy, proc_up};
          read_present = 1'b1;
        end
        8'h03: begin read_present = 1'b1; writable = 1'b1; end
        8'h04: begin read_value = {31'd0, state.scrub_enable}; read_present = 1'b1; writable = 1'b1; end
        8'h05: begin read_value = locked; read_present = 1'b1; end
        8'h06: begin read_value = scratch; read_present = 1'b1; writable = 1'b1; end
        default: ;
      endcase

    if (is_config && offset < 8'(CFG_WORDS) && cfg_present[offset[6:0]]) begin
      read_value = cfg_word[offset[6:0]];
      read_present = 1'b1;
      writable = 1'b1;
    end

    if (is_lane && offset[2:0] < 3'd6) begin
      read_present = 1'b1;
      case (offset[2:0])
        3'd0: read_value = {7'd0, tap_stored_valid[lane_index], 1'b0, tap_stored[lane_index],
                            7'd0, locked[lane_index], 1'b0, tap_seen[lane_index]};
        3'd1: read_value = 32'(crc_count[lane_index]);
        default: read_value = 32'(lane_count[lane_counter]);
      endcase
    end

    if (is_global)
      case (offset)
        8'h00: begin read_value = 32'(scrub_counts[0]); read_present = 1'b1; end
        8'h01: begin read_value = 32'(scrub_counts[1]); read_present = 1'b1; end
        8'h02: begin read_value = 32'(scrub_counts[2]); read_present = 1'b1; end
        8'h03: begin read_value = 32'(corrected_count); read_present = 1'b1; end
        8'h04: begin read_value = 32'(upset_count); read_present = 1'b1; end
        default:
          if (offset >= 8'h08 && offset < 8'h08 + 8'(GLOBAL_EVENTS)) begin
            read_value = 32'(global_count[offset[2:0]]);
            read_present = 1'b1;
          end
      endcase
  end

  // CONTROL
  logic        pending;
  logic        reply;
  logic [31:0] reply_data;
  logic [1:0]  reply_status;

  assign pending = state.toggle != acknowledge_seen;

  always_comb begin
    next = state;
    reply = 1'b0;
    reply_data = '0;
    reply_status = BUS_OK;
    host_config_write = 1'b0;
    scratch_write = 1'b0;
    clear_lane = 1'b0;
    clear_global = 1'b0;
    cfg_changed = 1'b0;
    scrub_done = 1'b0;
    scrub_status = BUS_OK;
    scrub_corrected = 1'b0;
    count_corrected = 1'b0;

    // RESET REQUESTS, held long enough for clk_mon to see them
    if (state.reset_timer != 4'd0) next.reset_timer = state.reset_timer - 4'd1;
    else next.reset_request = '0;

    // REQUEST REPLY
    case (state.mode)
      IDLE:
        if (request) begin
          if (is_table) begin
            if (proc_up) next.mode = TABLE_WAIT;
            else begin
              reply = 1'b1;
              reply_status = BUS_UNAVAILABLE;
            end
          end else if (!read_present || (write && !writable)) begin
            reply = 1'b1;
            reply_status = BUS_BAD_ADDR;
          end else if (write && is_config && cfg_busy)
            next.mode = CONFIG_WAIT;
          else if (!write)
            next.mode = READ_WAIT;
          else begin
            reply = 1'b1;
            host_config_write = is_config;
            cfg_changed = is_config;
            if (is_ident && offset == 8'h03) begin
              clear_lane = wdata[0];
              clear_global = wdata[1];
              if (|wdata[6:4]) begin
                next.reset_request = wdata[6:4];
                next.reset_timer = 4'd15;
              end
            end
            if (is_ident && offset == 8'h04) next.scrub_enable = wdata[0];
            scratch_write = is_ident && offset == 8'h06;
          end
        end

      // The read mux is registered, because it spans every register of the map
      READ_WAIT: begin
        reply = 1'b1;
        reply_data = read_held;
        next.mode = IDLE;
      end

      CONFIG_WAIT:
        if (!cfg_busy) begin
          reply = 1'b1;
          host_config_write = 1'b1;
          cfg_changed = 1'b1;
          next.mode = IDLE;
        end

      default:
        if (state.mode == TABLE_WAIT && !proc_up && state.port != PORT_HOST) begin
          reply = 1'b1;
          reply_status = BUS_UNAVAILABLE;
          next.mode = IDLE;
        end
    endcase

    // TABLE PORT
    if (!proc_up) begin
      // The notice stops the port. The toggle is parked at zero once clk_proc is in reset, where
      // its acknowledge is zero too, so a reset can never pass for an acknowledge.
      if (proc_down) next.toggle = 1'b0;
      next.port = PORT_IDLE;
      if (state.port == PORT_HOST) begin
        reply = 1'b1;
        reply_status = BUS_UNAVAILABLE;
        next.mode = IDLE;
      end
      if (state.port == PORT_SCRUB) begin
        scrub_done = 1'b1;
        scrub_status = BUS_UNAVAILABLE;
      end
    end else if (proc_down) begin
      next.toggle = 1'b0;
    end else if (state.port == PORT_IDLE) begin
      if (!pending && state.mode == TABLE_WAIT) begin
        next.port = PORT_HOST;
        next.toggle = !state.toggle;
        next.write = write;
        next.scrub = 1'b0;
        next.address = {address[17:16] == 2'd1 ? 4'h1 : address[17:16] == 2'd2 ? 4'h2 : 4'h3, address[15:0]};
      end else if (!pending && scrub_request) begin
        next.port = PORT_SCRUB;
        next.toggle = !state.toggle;
        next.write = 1'b0;
        next.scrub = 1'b1;
        next.address = scrub_address;
      end
    end else if (!pending) begin
      next.port = PORT_IDLE;
      if (state.port == PORT_HOST) begin
        reply = 1'b1;
        reply_data = tack_rdata;
        reply_status = tack_status;
        count_corrected = tack_corrected && tack_status == BUS_OK;
        next.mode = IDLE;
      end else begin
        scrub_done = 1'b1;
        scrub_status = tack_status;
        scrub_corrected = tack_corrected;
      end
    end
  end

  tmr_reg #(.W($bits(state_t)), .RESET(STATE_RESET)) state_reg (
    .clk, .rst, .en(next != state), .d(next), .q(state), .mismatch(state_mismatch)
  );

  // REPLY REGISTERS
  logic [31:0] wdata_held;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      done <= 1'b0;
      rdata <= '0;
      status <= BUS_OK;
      wdata_held <= '0;
    end else begin
      done <= reply;
      rdata <= reply_data;
      status <= reply_status;
      if (state.port == PORT_IDLE && next.port == PORT_HOST) wdata_held <= wdata;
    end

  assign treq_toggle   = state.toggle;
  assign treq_write    = state.write;
  assign treq_scrub    = state.scrub;
  assign treq_addr     = state.address;
  assign treq_wdata    = wdata_held;
  assign scrub_enable  = state.scrub_enable;
  assign reset_request = state.reset_request;

  // UPSETS
  assign mismatch    = state_mismatch || scratch_mismatch || |cfg_mismatch || |tap_mismatch
                    || crc_mismatch || lane_mismatch || global_mismatch
                    || local_count_mismatch || upset_count_mismatch;
  assign count_upset = mismatch || upset_seen;
endmodule
