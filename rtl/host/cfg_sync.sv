// Copy of configuration words into the triplicated clk_proc shadow at event boundaries, one word per handshake.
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
  input  logic        event_boundary,
  output cfg_proc_t   cfg_out,
  output logic        cfg_valid,           // a whole copy has arrived since the proc reset
  output logic        mismatch_proc
);
  localparam int CFG_WORDS = 72;
  localparam logic [6:0] LAST_WORD = 7'(CFG_WORDS - 1);

  // TRANSFER WORD
  typedef struct packed {
    logic        last;                     // closes a whole copy
    logic [6:0]  index;
    logic [31:0] data;
  } transfer_t;

  // CTRL SIDE
  typedef struct packed {
    logic       request;
    logic       sweep;                     // whole copy under way
    logic       again;                     // a word was written during the sweep
    logic       fetching;
    logic [6:0] index;
  } ctrl_state_t;

  localparam ctrl_state_t CTRL_RESET = '{sweep: 1'b1, default: '0};

  ctrl_state_t ctrl, ctrl_next;
  transfer_t   transfer, transfer_next;
  logic        acknowledge, acknowledge_seen, proc_up, proc_down, in_flight, take, transfer_mismatch;
  logic        state_mismatch;

  sync_bit acknowledge_sync (.clk(clk_ctrl), .rst(rst_ctrl), .d(acknowledge), .q(acknowledge_seen));
  sync_bit proc_ready_sync (.clk(clk_ctrl), .rst(rst_ctrl), .d(proc_ready), .q(proc_up));
  sync_bit #(.RESET(1'b1)) proc_reset_sync (.clk(clk_ctrl), .rst(rst_ctrl), .d(proc_in_reset), .q(proc_down));

  assign in_flight = ctrl.request != acknowledge_seen;
  assign busy      = in_flight || ctrl.sweep || ctrl.fetching;

  function automatic logic [6:0] next_present(input logic [6:0] index);
    return index == 7'd10 ? 7'd16 : index + 7'd1;
  endfunction

  always_comb begin
    ctrl_next = ctrl;
    transfer_next = transfer;
    take = 1'b0;

    if (!proc_up) begin
      // Park the request at zero once clk_proc is in reset, and copy everything again once it is out
      if (proc_down) ctrl_next.request = 1'b0;
      ctrl_next.sweep = 1'b1;
      ctrl_next.again = 1'b0;
      ctrl_next.index = '0;
      ctrl_next.fetching = ctrl.fetching && !fetch_done;
    end else begin
      if (ctrl.sweep && !ctrl.fetching && !in_flight) ctrl_next.fetching = 1'b1;

      // The transfer word is loaded only between copies, which is the interlock. A word that meets
      // a copy in flight is fetched again, or for a host write, copied again by a whole sweep.
      if (word_valid && !in_flight) begin
        take = 1'b1;
        transfer_next = '{last: fetch_done && ctrl.index == LAST_WORD, index: word_index, data: word_data};
        ctrl_next.request = !ctrl.request;
        if (fetch_done) begin
          ctrl_next.index = next_present(ctrl.index);
          if (ctrl.index == LAST_WORD) begin
            ctrl_next.index = '0;
            ctrl_next.sweep = ctrl.again;
            ctrl_next.again = 1'b0;
          end
        end
      end else if (word_valid && !fetch_done) begin
        if (ctrl.sweep) ctrl_next.again = 1'b1;
        else ctrl_next.sweep = 1'b1;
      end
      if (fetch_done) ctrl_next.fetching = 1'b0;
    end
  end

  tmr_reg #(.W($bits(ctrl_state_t)), .RESET(CTRL_RESET)) ctrl_state_reg (
    .clk(clk_ctrl), .rst(rst_ctrl), .en(ctrl_next != ctrl), .d(ctrl_next), .q(ctrl), .mismatch(state_mismatch)
  );

  // The transfer word has no reset. A ctrl reset parks the request at zero, which the proc side
  // can take for one more request, and it then loads the last word sent again instead of zeros.
  tmr_reg_nr #(.W($bits(transfer_t))) transfer_reg (
    .clk(clk_ctrl), .en(take), .d(transfer_next), .q(transfer), .mismatch(transfer_mismatch)
  );

  assign fetch_request = ctrl.fetching;
  assign fetch_index   = ctrl.index;
  assign mismatch_ctrl = state_mismatch || transfer_mismatch;

  // PROC SIDE
  typedef struct packed {
    logic acknowledge;
    logic valid;
  } proc_state_t;

  proc_state_t proc, proc_next;
  logic        request_seen, load, proc_state_mismatch;
  logic [CFG_WORDS-1:0]       field_mismatch;
  logic [CFG_WORDS-1:0][31:0] field;

  sync_bit request_sync (.clk(clk_proc), .rst(rst_proc), .d(ctrl.request), .q(request_seen));

  // Before the first whole copy there is no event to protect, so words are taken at once
  assign load = request_seen != proc.acknowledge && (event_boundary || !proc.valid);

  always_comb begin
    proc_next = proc;
    if (load) begin
      proc_next.acknowledge = !proc.acknowledge;
      if (transfer.last) proc_next.valid = 1'b1;
    end
  end

  tmr_reg #(.W($bits(proc_state_t))) proc_state_reg (
    .clk(clk_proc), .rst(rst_proc), .en(load), .d(proc_next), .q(proc), .mismatch(proc_state_mismatch)
  );

  // SHADOW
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


  for (genvar k = 0; k < CFG_WORDS; k++) begin : gen_shadow
    localparam int FW = field_width(k);
    if (FW == 0) begin : gen_gap
      assign field[k] = '0;
      assign field_mismatch[k] = 1'b0;
    end else begin : gen_field
      logic [FW-1:0] value;


      tmr_reg #(.W(FW), .RESET(FW'(cfg_field_reset(k)))) word (
        .clk(clk_proc), .rst(rst_proc), .en(load && transfer.index == 7'(k)), .d(transfer.data[FW-1:0]), .q(value),
        .mismatch(field_mismatch[k])
      );

      assign field[k] = 32'(value);
    end
  end

  always_comb begin
    cfg_out.lane_enable    = field[0];
    cfg_out.seed_threshold = field[1][11:0];
    cfg_out.core_d2        = field[2][3:0];
    cfg_out.iso_d2         = field[3][3:0];
    for (int layer = 0; layer < N_LAYERS; layer++) cfg_out.weight[layer] = field[4 + layer][7:0];
    cfg_out.ceiling_em     = field[9][9:0];
    cfg_out.ceiling_had    = field[10][9:0];
    for (int region = 0; region < N_REGIONS; region++) begin
      cfg_out.pileup_factor[region][0] = field[16 + 2*region][15:0];
      cfg_out.pileup_factor[region][1] = field[17 + 2*region][15:0];
      cfg_out.calib[region]   = field[32 + region][11:0];
      cfg_out.et_min[region]  = field[40 + region][11:0];
      cfg_out.iso_max[region] = field[48 + region][7:0];
      cfg_out.emf_min[region] = field[56 + region][7:0];
      cfg_out.emf_max[region] = field[64 + region][7:0];
    end
  end

  assign acknowledge   = proc.acknowledge;
  assign cfg_valid     = proc.valid;
  assign mismatch_proc = proc_state_mismatch || |field_mismatch;
endmodule
