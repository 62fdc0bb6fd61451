// Copy of the voted configuration into clk_proc at an event boundary, by request and acknowledge.
module cfg_sync
  import tau_pkg::*;
  import host_pkg::*;
(
  // CTRL SIDE
  input  logic      clk_ctrl,
  input  logic      rst_ctrl,
  input  cfg_proc_t cfg_in,
  input  logic      changed,               // a configuration word was written
  input  logic      proc_ready,            // no notice of a proc reset, asynchronous
  input  logic      proc_in_reset,         // the proc reset itself, asynchronous
  output logic      busy,                  // copy in flight, cfg_in must hold
  output logic      mismatch_ctrl,

  // PROC SIDE
  input  logic      clk_proc,
  input  logic      rst_proc,
  input  logic      event_boundary,
  output cfg_proc_t cfg_out,
  output logic      cfg_valid,             // a copy has arrived since the proc reset
  output logic      mismatch_proc
);
  // CTRL SIDE
  typedef struct packed {
    logic request;
    logic dirty;
  } ctrl_state_t;

  localparam ctrl_state_t CTRL_RESET = '{request: 1'b0, dirty: 1'b1};

  ctrl_state_t ctrl, ctrl_next;
  logic        acknowledge, acknowledge_seen, proc_up, proc_down;

  sync_bit acknowledge_sync (.clk(clk_ctrl), .rst(rst_ctrl), .d(acknowledge), .q(acknowledge_seen));
  sync_bit proc_ready_sync (.clk(clk_ctrl), .rst(rst_ctrl), .d(proc_ready), .q(proc_up));
  sync_bit #(.RESET(1'b1)) proc_reset_sync (.clk(clk_ctrl), .rst(rst_ctrl), .d(proc_in_reset), .q(proc_down));

  assign busy = ctrl.request != acknowledge_seen;

  always_comb begin
    ctrl_next = ctrl;
    if (!proc_up) begin
      // Park the request at zero once clk_proc is in reset, and copy again once it is out
      if (proc_down) ctrl_next.request = 1'b0;
      ctrl_next.dirty = 1'b1;
    end else if (!busy && (ctrl.dirty || changed)) begin
      ctrl_next.request = !ctrl.request;
      ctrl_next.dirty = 1'b0;
    end else if (changed)
      ctrl_next.dirty = 1'b1;
  end

  tmr_reg #(.W($bits(ctrl_state_t)), .RESET(CTRL_RESET)) ctrl_state_reg (
    .clk(clk_ctrl), .rst(rst_ctrl), .en(ctrl_next != ctrl), .d(ctrl_next), .q(ctrl), .mismatch(mismatch_ctrl)
  );

  // PROC SIDE
  typedef struct packed {
    logic acknowledge;
    logic valid;
  } proc_state_t;

  proc_state_t proc, proc_next;
  logic        request_seen, load, state_mismatch, cfg_mismatch;

  sync_bit request_sync (.clk(clk_proc), .rst(rst_proc), .d(ctrl.request), .q(request_seen));

  // Before the first copy there is no event to protect, so the copy is taken at once
  assign load = request_seen != proc.acknowledge && (event_boundary || !proc.valid);

  always_comb begin
    proc_next = proc;
    if (load) begin
      proc_next.acknowledge = !proc.acknowledge;
      proc_next.valid = 1'b1;
    end
  end

  tmr_reg #(.W($bits(proc_state_t))) proc_state_reg (
    .clk(clk_proc), .rst(rst_proc), .en(load), .d(proc_next), .q(proc), .mismatch(state_mismatch)
  );

  tmr_reg #(.W(CFG_PROC_BITS), .RESET(CFG_DEFAULT)) cfg_reg (
    .clk(clk_proc), .rst(rst_proc), .en(load), .d(cfg_in), .q(cfg_out), .mismatch(cfg_mismatch)
  );

  assign acknowledge   = proc.acknowledge;
  assign cfg_valid     = proc.valid;
  assign mismatch_proc = state_mismatch || cfg_mismatch;
endmodule
