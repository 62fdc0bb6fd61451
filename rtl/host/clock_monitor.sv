// Watch of the PLL locks and of clk_proc activity, with the settling timer and the loss counter.
module clock_monitor #(
  parameter int SETTLE   = 3100,           // clk_mon cycles, 50 us at 62 MHz
  parameter int ACTIVITY = 63              // clk_mon cycles without a heartbeat edge, about 1 us
) (
  input  logic        clk,                 // clk_mon
  input  logic        lock_proc,           // asynchronous inputs
  input  logic        lock_lane_l,
  input  logic        lock_lane_r,
  input  logic        lock_eth,
  input  logic        proc_beat,
  output logic        clocks_ok,           // locks and clk_proc good for the settling time
  output logic        eth_ok,
  output logic [4:0]  seen,                // lock_proc, lock_lane_l, lock_lane_r, proc active, lock_eth
  output logic [15:0] losses,
  output logic        mismatch
);
  localparam int SETTLE_W = $clog2(SETTLE + 1);
  localparam int IDLE_W   = $clog2(ACTIVITY + 1);

  typedef struct packed {
    logic                run;
    logic [SETTLE_W-1:0] settle;
    logic                eth_run;
    logic [SETTLE_W-1:0] eth_settle;
    logic [IDLE_W-1:0]   idle;             // clk_mon cycles since the last heartbeat edge
    logic [15:0]         losses;
  } state_t;

  state_t state, next;

  // SYNCHRONIZERS
  logic [4:0] raw, synced;
  logic       beat_last;

  assign raw = {lock_proc, lock_lane_l, lock_lane_r, proc_beat, lock_eth};

  for (genvar i = 0; i < 5; i++) begin : gen_sync
    sync_bit input_sync (.clk, .rst(1'b0), .d(raw[i]), .q(synced[i]));
  end

  always_ff @(posedge clk) beat_last <= synced[1];

  // DECISION
  logic active, good;

  assign active = state.idle < IDLE_W'(ACTIVITY);
  assign good   = synced[4] && synced[3] && synced[2] && active;

  always_comb begin
    next = state;

    if (synced[1] != beat_last) next.idle = '0;
    else if (active)            next.idle = state.idle + IDLE_W'(1);

    if (state.run) begin
      if (!good) begin
        next.run = 1'b0;
        next.settle = '0;
        if (!(&state.losses)) next.losses = state.losses + 16'd1;
      end
    end else if (!good)
      next.settle = '0;
    else if (state.settle == SETTLE_W'(SETTLE))
      next.run = 1'b1;
    else
      next.settle = state.settle + SETTLE_W'(1);

    if (state.eth_run) begin
      if (!synced[0]) begin
        next.eth_run = 1'b0;
        next.eth_settle = '0;
      end
    end else if (!synced[0])
      next.eth_settle = '0;
    else if (state.eth_settle == SETTLE_W'(SETTLE))
      next.eth_run = 1'b1;
    else
      next.eth_settle = state.eth_settle + SETTLE_W'(1);
  end

  // Power-up starts from the initial values, with every clock counted as not yet settled
  tmr_reg_nr #(.W($bits(state_t))) state_reg (
    .clk, .en(next != state), .d(next), .q(state), .mismatch
  );

  assign clocks_ok = state.run;
  assign eth_ok    = state.eth_run;
  assign seen      = {synced[4], synced[3], synced[2], active, synced[0]};
  assign losses    = state.losses;
endmodule
