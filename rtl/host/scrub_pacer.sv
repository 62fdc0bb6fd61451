// Background scrub of every gain and pileup history word at a fixed rate.
module scrub_pacer
  import host_pkg::*;
#(
  parameter int INTERVAL = 400             // clk_ctrl cycles per word, 10 us at 40 MHz
) (
  input  logic        clk,                 // clk_ctrl
  input  logic        rst,
  input  logic        enable,
  input  logic        clear,
  output logic        request,
  output logic [19:0] address,
  input  logic        done,
  input  logic [1:0]  status,
  input  logic        corrected,
  output logic [2:0][15:0] counts,         // corrected, uncorrectable, passes
  output logic        mismatch
);
  import tau_pkg::*;

  localparam int TIMER_W = INTERVAL > 1 ? $clog2(INTERVAL) : 1;

  typedef struct packed {
    logic               waiting;
    logic [TIMER_W-1:0] timer;
    logic [10:0]        index;
    logic [15:0]        corrected;
    logic [15:0]        uncorrectable;
    logic [15:0]        passes;
  } state_t;

  state_t state, next;

  function automatic logic [15:0] bump(input logic [15:0] value);
    return &value ? value : value + 16'd1;
  endfunction

  always_comb begin
    next = state;

    if (!state.waiting) begin
      next.timer = state.timer + TIMER_W'(1);
      if (state.timer >= TIMER_W'(INTERVAL - 1)) begin
        next.timer = '0;
        next.waiting = enable;
      end
    end

    // An unavailable word is tried again at the next interval
    if (state.waiting && done) begin
      next.waiting = 1'b0;
      if (status != BUS_UNAVAILABLE) begin
        next.index = state.index == 11'(SCRUB_WORDS - 1) ? 11'd0 : state.index + 11'd1;
        if (state.index == 11'(SCRUB_WORDS - 1)) next.passes = bump(state.passes);
        if (status == BUS_ECC) next.uncorrectable = bump(state.uncorrectable);
        else if (corrected)    next.corrected = bump(state.corrected);
      end
    end

    if (clear) begin
      next.corrected = '0;
      next.uncorrectable = '0;
      next.passes = '0;
    end
  end

  tmr_reg #(.W($bits(state_t))) state_reg (
    .clk, .rst, .en(next != state), .d(next), .q(state), .mismatch
  );

  assign request = state.waiting;
  assign address = state.index < 11'(GAIN_WORDS) ? {4'h1, 5'd0, state.index}
                                                 : {4'h2, 5'd0, state.index - 11'(GAIN_WORDS)};
  assign counts  = {state.passes, state.uncorrectable, state.corrected};
endmodule
