// Reset and clock-gate sequencer in clk_mon, with a reset synchronizer in every destination domain.
module reset_ctrl #(
  parameter int GAP       = 64,            // clk_mon cycles between release steps, about 1 us
  parameter int PULSE     = 31,            // clk_mon cycles of a requested domain reset
  parameter int PHY_RESET = 620000,        // clk_mon cycles of phy_rst_n after configuration, 10 ms
  parameter int NOTICE    = 8              // clk_mon cycles from a domain's notice to its reset
) (
  input  logic       clk_mon,
  input  logic       clocks_ok,
  input  logic       eth_ok,
  input  logic [4:0] request,              // proc, lane_l, lane_r, ctrl, eth; asynchronous levels

  output logic       clk_ctrl_en,          // DCCA CE of clk_ctrl
  output logic       phy_rst_n,
  output logic [4:0] held,                 // proc, lane_l, lane_r, ctrl, eth; notice of a reset, clk_mon levels
  output logic [4:0] asserted,             // the reset requests themselves, NOTICE cycles after held
  output logic       mismatch,

  // DESTINATION DOMAINS
  input  logic       clk_lane_l,
  input  logic       clk_lane_r,
  input  logic       clk_proc,
  input  logic       clk_ctrl,
  input  logic       clk_eth,
  input  logic       clk_eth_rx,
  output logic       rst_lane_l,
  output logic       rst_lane_r,
  output logic       rst_proc,
  output logic       rst_ctrl,
  output logic       rst_eth,
  output logic       rst_eth_rx
);
  localparam int PROC = 0, LANE_L = 1, LANE_R = 2, CTRL = 3, ETH = 4;

  typedef enum logic [1:0] {HOLD, CTRL_ON, PROC_ON, RUN} phase_t;

  typedef struct packed {
    phase_t         phase;
    logic [7:0]     timer;
    logic           ctrl_init;             // clk_ctrl has not yet run since configuration
    logic [4:0][4:0] pulse;
    logic [19:0]    phy_timer;
    logic           phy_released;
    logic           clock_enable;
    logic [4:0]     held;
    logic [4:0][NOTICE-1:0] history;       // held over the last NOTICE cycles
    logic [4:0]     asserted;
  } state_t;

  function automatic state_t state_init();
    state_init           = '0;
    state_init.phase     = HOLD;
    state_init.ctrl_init = 1'b1;
    state_init.held      = '1;
    state_init.history   = '1;
    state_init.asserted  = '1;
  endfunction

  localparam state_t STATE_INIT = state_init();

  state_t state, next;

  // REQUESTS
  logic [4:0] requested, requested_last;

  for (genvar i = 0; i < 5; i++) begin : gen_request_sync
    sync_bit request_sync (.clk(clk_mon), .rst(1'b0), .d(request[i]), .q(requested[i]));
  end

  always_ff @(posedge clk_mon) requested_last <= requested;

  // SEQUENCE
  always_comb begin
    logic [4:0][4:0]        pulse;
    logic [4:0][NOTICE-1:0] history;
    logic [NOTICE-1:0]      entry;
    logic [4:0]             held_now, held_next, asserted_next;

    next = state;

    case (state.phase)
      HOLD:
        if (clocks_ok) begin
          next.phase = CTRL_ON;
          next.timer = '0;
        end

      CTRL_ON: begin
        next.timer = state.timer + 8'd1;
        if (state.timer == 8'(GAP / 2)) next.ctrl_init = 1'b0;
        if (state.timer == 8'(GAP)) begin
          next.phase = PROC_ON;
          next.timer = '0;
        end
      end

      PROC_ON: begin
        next.timer = state.timer + 8'd1;
        if (state.timer == 8'(GAP)) next.phase = RUN;
      end

      default: ;
    endcase

    if (!clocks_ok) next.phase = HOLD;

    pulse = state.pulse;
    for (int i = 0; i < 5; i++)
      if (requested[i] && !requested_last[i]) pulse[i] = 5'(PULSE);
      else if (pulse[i] != 5'd0)              pulse[i] = pulse[i] - 5'd1;
    next.pulse = pulse;

    if (state.phy_timer != 20'(PHY_RESET)) next.phy_timer = state.phy_timer + 20'd1;
    next.phy_released = state.phy_timer == 20'(PHY_RESET);

    // Outputs are registered here so that no reset request can glitch
    next.clock_enable = next.phase != HOLD;
    next.held[PROC]   = next.phase == HOLD || next.phase == CTRL_ON || next.pulse[PROC] != 5'd0;
    next.held[LANE_L] = next.phase != RUN || next.pulse[LANE_L] != 5'd0;
    next.held[LANE_R] = next.phase != RUN || next.pulse[LANE_R] != 5'd0;
    next.held[CTRL]   = next.ctrl_init || next.pulse[CTRL] != 5'd0;
    next.held[ETH]    = !eth_ok || next.pulse[ETH] != 5'd0;

    // A reset follows its notice, so that every domain that talks to it has stopped first
    history   = state.history;
    held_now  = state.held;
    held_next = next.held;
    for (int i = 0; i < 5; i++) begin
      entry            = history[i];
      asserted_next[i] = held_next[i] && &entry;
      history[i]       = {entry[NOTICE-2:0], held_now[i]};
    end
    next.history  = history;
    next.asserted = asserted_next;
  end

  tmr_reg_nr #(.W($bits(state_t)), .INIT(STATE_INIT)) state_reg (
    .clk(clk_mon), .en(next != state), .d(next), .q(state), .mismatch
  );

  assign clk_ctrl_en = state.clock_enable;
  assign phy_rst_n   = state.phy_released;
  assign held        = state.held;
  assign asserted    = state.asserted;

  // SYNCHRONIZERS
  reset_sync lane_l_sync (.clk(clk_lane_l), .request(state.asserted[LANE_L]), .rst(rst_lane_l));
  reset_sync lane_r_sync (.clk(clk_lane_r), .request(state.asserted[LANE_R]), .rst(rst_lane_r));
  reset_sync #(.GLOBAL(1)) proc_sync (.clk(clk_proc),   .request(state.asserted[PROC]), .rst(rst_proc));
  reset_sync ctrl_sync   (.clk(clk_ctrl),   .request(state.asserted[CTRL]), .rst(rst_ctrl));
  reset_sync eth_sync    (.clk(clk_eth),    .request(state.asserted[ETH]),  .rst(rst_eth));
  reset_sync eth_rx_sync (.clk(clk_eth_rx), .request(state.asserted[ETH]),  .rst(rst_eth_rx));
endmodule
