// Host word bus from clk_eth into clk_ctrl by a toggle handshake, with the monitor words served locally.
module bus_bridge #(
  parameter int TIMEOUT = 65535           // clk_eth cycles before a stuck access answers 'unavailable'
) (
  // ETH SIDE
  input  logic        clk_eth,
  input  logic        rst_eth,
  input  logic        bus_request,
  input  logic        bus_write,
  input  logic [31:0] bus_address,
  input  logic [31:0] bus_wdata,
  output logic        bus_done,
  output logic [31:0] bus_rdata,
  output logic [1:0]  bus_status,
  input  logic        ctrl_enabled,        // clk_ctrl_en, asynchronous
  input  logic        ctrl_in_reset,       // notice of a ctrl reset, asynchronous
  input  logic        ctrl_reset_asserted, // the ctrl reset itself, asynchronous
  input  logic [15:0][31:0] local_words,   // 0x400 to 0x40F, clk_eth
  input  logic [15:0] local_used,
  output logic        mismatch_eth,

  // CTRL SIDE
  input  logic        clk_ctrl,
  input  logic        rst_ctrl,
  output logic        ctrl_request,
  output logic        ctrl_write,
  output logic [17:0] ctrl_address,
  output logic [31:0] ctrl_wdata,
  input  logic        ctrl_done,
  input  logic [31:0] ctrl_rdata,
  input  logic [1:0]  ctrl_status,
  output logic        mismatch_ctrl
);
  import tau_pkg::*;

  // ETH SIDE STATE
  typedef struct packed {
    logic        waiting;
    logic        request;                  // toggle to clk_ctrl
    logic        write;
    logic [17:0] address;
    logic [15:0] timer;
  } eth_state_t;

  eth_state_t eth, eth_next;
  logic       enabled, held_in_reset, reset_seen, acknowledge_seen, acknowledge;
  logic       available, pending;
  logic [31:0] held_wdata;
  logic [31:0] ctrl_held_rdata;
  logic [1:0]  ctrl_held_status;

  sync_bit enable_sync (.clk(clk_eth), .rst(rst_eth), .d(ctrl_enabled), .q(enabled));
  sync_bit #(.RESET(1'b1)) reset_sync (.clk(clk_eth), .rst(rst_eth), .d(ctrl_in_reset), .q(held_in_reset));
  sync_bit #(.RESET(1'b1)) asserted_sync (.clk(clk_eth), .rst(rst_eth), .d(ctrl_reset_asserted), .q(reset_seen));
  sync_bit acknowledge_sync (.clk(clk_eth), .rst(rst_eth), .d(acknowledge), .q(acknowledge_seen));

  assign available = enabled && !held_in_reset;
  assign pending   = eth.request != acknowledge_seen;

  // REQUEST STAGE
  // The request, its fields and its address decode are registered in the clock of the request
  // and acted on a clock later, so no path runs from the protocol state through the decode
  // into the bridge state and back.
  typedef struct packed {
    logic        request;
    logic        write;
    logic [17:0] address;
    logic        is_local;
    logic        is_ctrl;
    logic        local_bad;                // write, unused word or outside 0x400 to 0x40F
  } stage_t;

  stage_t      stage, stage_next;
  logic [31:0] local_data;
  logic        stage_mismatch, state_mismatch;

  always_comb begin
    stage_next.request   = bus_request;
    stage_next.write     = bus_write;
    stage_next.address   = bus_address[17:0];
    stage_next.is_local  = bus_address[31:8] == 24'h000004;
    stage_next.is_ctrl   = bus_address[31:10] == 22'd0
                        || (bus_address[31:18] == 14'd0 && bus_address[17:16] != 2'd0);
    stage_next.local_bad = bus_write || !local_used[bus_address[3:0]] || bus_address[7:4] != 4'd0;
  end

  tmr_reg #(.W($bits(stage_t))) stage_reg (
    .clk(clk_eth), .rst(rst_eth), .en(1'b1), .d(stage_next), .q(stage), .mismatch(stage_mismatch)
  );

  always_ff @(posedge clk_eth or posedge rst_eth)
    if (rst_eth) local_data <= '0;
    else         local_data <= local_words[bus_address[3:0]];

  // ETH SIDE CONTROL
  logic        done_next;
  logic [31:0] rdata_next;
  logic [1:0]  status_next;

  always_comb begin
    eth_next = eth;
    done_next = 1'b0;
    rdata_next = '0;
    status_next = BUS_OK;

    if (eth.waiting) begin
      eth_next.timer = eth.timer + 16'd1;
      if (!pending) begin
        done_next = 1'b1;
        rdata_next = ctrl_held_rdata;
        status_next = ctrl_held_status;
        eth_next.waiting = 1'b0;
      end else if (!available || eth.timer == 16'(TIMEOUT)) begin
        done_next = 1'b1;
        status_next = BUS_UNAVAILABLE;
        eth_next.waiting = 1'b0;
      end
    end else if (stage.request) begin
      done_next = 1'b1;
      if (stage.is_local) begin
        if (stage.local_bad) status_next = BUS_BAD_ADDR;
        else                 rdata_next = local_data;
      end else if (!stage.is_ctrl)
        status_next = BUS_BAD_ADDR;
      else if (!available || pending)
        status_next = BUS_UNAVAILABLE;
      else begin
        done_next = 1'b0;
        eth_next.waiting = 1'b1;
        eth_next.timer = '0;
        eth_next.request = !eth.request;
        eth_next.write = stage.write;
        eth_next.address = stage.address;
      end
    end

    // The notice comes first and only stops the access. The toggle is parked at zero once clk_ctrl
    // is in reset, where its acknowledge is zero too, so a reset can never pass for an acknowledge.
    if (held_in_reset) begin
      eth_next.waiting = 1'b0;
      if (eth.waiting) begin
        done_next = 1'b1;
        status_next = BUS_UNAVAILABLE;
      end
    end
    if (reset_seen) eth_next.request = 1'b0;
  end

  tmr_reg #(.W($bits(eth_state_t))) eth_state_reg (
    .clk(clk_eth), .rst(rst_eth), .en(eth.waiting || stage.request || reset_seen), .d(eth_next), .q(eth),
    .mismatch(state_mismatch)
  );

  assign mismatch_eth = stage_mismatch || state_mismatch;

  always_ff @(posedge clk_eth or posedge rst_eth)
    if (rst_eth) begin
      bus_done <= 1'b0;
      bus_rdata <= '0;
      bus_status <= BUS_OK;
      held_wdata <= '0;
    end else begin
      bus_done <= done_next;
      bus_rdata <= rdata_next;
      bus_status <= status_next;
      if (!eth.waiting && bus_request) held_wdata <= bus_wdata;
    end

  // CTRL SIDE
  // The eth side holds its request fields until the acknowledge comes back, so they are sampled directly.
  typedef struct packed {
    logic busy;
    logic acknowledge;
  } ctrl_state_t;

  ctrl_state_t ctrl, ctrl_next;
  logic        request_seen;

  sync_bit request_sync (.clk(clk_ctrl), .rst(rst_ctrl), .d(eth.request), .q(request_seen));

  always_comb begin
    ctrl_next = ctrl;
    ctrl_request = 1'b0;
    if (!ctrl.busy && request_seen != ctrl.acknowledge) begin
      ctrl_request = 1'b1;
      ctrl_next.busy = 1'b1;
    end
    if (ctrl.busy && ctrl_done) begin
      ctrl_next.busy = 1'b0;
      ctrl_next.acknowledge = !ctrl.acknowledge;
    end
  end

  tmr_reg #(.W($bits(ctrl_state_t))) ctrl_state_reg (
    .clk(clk_ctrl), .rst(rst_ctrl), .en(ctrl.busy || request_seen != ctrl.acknowledge), .d(ctrl_next), .q(ctrl), .mismatch(mismatch_ctrl)
  );

  always_ff @(posedge clk_ctrl or posedge rst_ctrl)
    if (rst_ctrl) begin
      ctrl_held_rdata <= '0;
      ctrl_held_status <= BUS_OK;
    end else if (ctrl.busy && ctrl_done) begin
      ctrl_held_rdata <= ctrl_rdata;
      ctrl_held_status <= ctrl_status;
    end

  assign acknowledge  = ctrl.acknowledge;
  assign ctrl_write   = eth.write;
  assign ctrl_address = eth.address;
  assign ctrl_wdata   = held_wdata;
endmodule
