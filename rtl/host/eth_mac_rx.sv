// RGMII receive MAC that checks the FCS and commits good frames into the receive ring.
module eth_mac_rx
  import eth_pkg::*;
(
  input  logic        clk,                 // clk_eth_rx
  input  logic        rst,
  input  logic [7:0]  rgmii_rxd,           // {falling, rising} nibbles
  input  logic [1:0]  rgmii_rx_ctl,        // {falling, rising}

  // RING WRITE PORT, registered
  output logic                    ring_we,
  output logic [RX_BUFFER_AW-1:0] ring_addr,
  output logic [7:0]              ring_wdata,
  output logic [11:0]             commit_gray,   // to clk_eth
  input  logic [11:0]             read_gray,     // from clk_eth, asynchronous

  output logic        bad_frame_toggle,    // FCS, length or receive error
  output logic        overflow_toggle,     // ring full
  output logic        mismatch
);
  // The mode is one-hot. Hunt covers the idle line and the preamble, which are handled alike.
  typedef struct packed {
    logic        hunt;
    logic        data;
    logic        check;
    logic        length_high;
    logic        length_low;
    logic        skip;
    logic [11:0] write_ptr;
    logic [11:0] frame_start;
    logic [11:0] commit_ptr;
    logic [11:0] commit_left;              // bytes of good frames not yet published
    logic        publish;                  // commit_left is not zero
    logic [10:0] count;                    // bytes after the SFD, FCS included
    logic        storing;                  // count is 4 or more, past the FCS delay
    logic        bad;
    logic        overflow;
  } state_t;

  function automatic state_t state_reset();
    state_reset      = '0;
    state_reset.hunt = 1'b1;
  endfunction

  localparam state_t STATE_RESET = state_reset();

  state_t state, next;

  // INPUT REGISTERS
  // The preamble and SFD compares are made ahead of the register, so the next-state logic sees flags.
  logic [7:0] data;
  logic       valid, error, sfd, preamble;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      data     <= '0;
      valid    <= 1'b0;
      error    <= 1'b0;
      sfd      <= 1'b0;
      preamble <= 1'b0;
    end else begin
      data     <= rgmii_rxd;
      valid    <= rgmii_rx_ctl[0];
      error    <= rgmii_rx_ctl[1] ^ rgmii_rx_ctl[0];
      sfd      <= rgmii_rxd == 8'hD5 && rgmii_rx_ctl[1] == rgmii_rx_ctl[0];
      preamble <= rgmii_rxd == 8'h55 && rgmii_rx_ctl[1] == rgmii_rx_ctl[0];
    end

  // READ POINTER FROM clk_eth
  logic [11:0] read_sync_gray, read_ptr;
  logic [5:0]  read_high, read_low_gray;

  for (genvar i = 0; i < 12; i++) begin : gen_read_sync
    sync_bit read_sync (.clk, .rst, .d(read_gray[i]), .q(read_sync_gray[i]));
  end

  // The Gray code is turned to binary in two registered halves, so no XOR chain runs across all
  // twelve bits in one clock. The read pointer and the room test run two clocks late, which
  // only makes the room test stricter.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_high <= '0;
      read_low_gray <= '0;
      read_ptr <= '0;
    end else begin
      for (int i = 6; i < 12; i++) read_high[i - 6] <= ^(read_sync_gray >> i);
      read_low_gray <= read_sync_gray[5:0];
      read_ptr[11:6] <= read_high;
      for (int i = 0; i < 6; i++) read_ptr[i] <= read_high[0] ^ (^(read_low_gray >> i));
    end

  // DATAPATH
  logic [31:0] crc;
  logic [3:0][7:0] delay;                  // holds back the FCS
  logic        frame_good;

  // The frame is judged a clock after its last byte. The cycle that leaves DATA changes no
  // count or flag, so the verdict registered there holds for CHECK.
  always_ff @(posedge clk) begin
    if (!state.data)        crc <= '1;
    else if (valid)         crc <= crc32_byte(crc, data);
    if (valid) delay <= {delay[2:0], data};
    frame_good <= !state.bad && !state.overflow && crc == CRC32_RESIDUE && |state.count[10:6];
  end

  // CONTROL
  // The ring fill is registered ahead of its compare, so the room test lags the write
  // pointer by two clocks. The pointer moves by at most two in that time, because an SFD
  // is followed by four clocks without a write, so the last write that room lets through
  // still leaves a byte of the ring free. Both registers reload every clock, so an upset
  // in either lasts a clock and can let one byte through or flag one overflow.
  logic [11:0] used;
  logic        room;
  logic [10:0] frame_length;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      used <= '0;
      room <= 1'b0;
    end else begin
      used <= state.write_ptr - read_ptr;
      room <= used < 12'd2044;
    end

  // The bytes to publish after a frame are formed both with and without the step that the
  // commit pointer takes in the same clock, and the flag picks one after the subtraction,
  // so it stays off the carry chains.
  logic [11:0] backlog, backlog_less;

  assign backlog      = state.write_ptr - state.commit_ptr;
  assign backlog_less = state.write_ptr + ~state.commit_ptr;

  assign frame_length = state.count - 11'd4;

  logic                    write;
  logic [RX_BUFFER_AW-1:0] write_addr;
  logic [7:0]              write_data;

  always_comb begin
    next = state;
    write = 1'b0;
    write_addr = state.write_ptr[RX_BUFFER_AW-1:0];
    write_data = delay[3];

    // Publish the commit one step a clock so the Gray pointer never skips a code. The bytes left
    // are counted down, so the flag compares a register with a constant rather than two pointers.
    if (state.publish) begin
      next.commit_ptr = state.commit_ptr + 12'd1;
      next.commit_left = state.commit_left - 12'd1;
      next.publish = state.commit_left != 12'd1;
    end

    // MODE
    next.hunt        = (state.hunt && (!valid || (!sfd && preamble))) || ((state.skip || state.length_low) && !valid)
                    || (state.check && !frame_good);
    next.data        = (state.hunt && valid && sfd) || (state.data && valid);
    next.check       = state.data && !valid;
    next.length_high = state.check && frame_good;
    next.length_low  = state.length_high;
    next.skip        = (state.hunt && valid && !sfd && !preamble) || ((state.skip || state.length_low) && valid);

    if (state.hunt && valid && sfd) begin
      next.frame_start = state.write_ptr;
      next.write_ptr = state.write_ptr + 12'd2;
      next.count = '0;
      next.storing = 1'b0;
      next.bad = 1'b0;
      next.overflow = 1'b0;
    end

    // Bad stays set from the byte that arrives at a count of MAX_FRAME + 4 to the next SFD, so an
    // equality does for the length limit, and the count limits are bit tests to keep carry chains
    // out of this logic. The count need not stop at its top: a frame that wraps it is bad, stores
    // nothing more and is dropped at its check, and a stop would put an 11-bit test in front of
    // every count bit.
    if (state.data && valid) begin
      next.count = state.count + 11'd1;
      if (state.count == 11'd3) next.storing = 1'b1;
      if (error || state.count == 11'(MAX_FRAME + 4)) next.bad = 1'b1;
      if (state.storing && !state.bad) begin
        if (room) begin
          write = 1'b1;
          next.write_ptr = state.write_ptr + 12'd1;
        end else
          next.overflow = 1'b1;
      end
    end

    // The FCS compare is registered, so the frame is judged one clock after its end
    if (state.check && !frame_good) next.write_ptr = state.frame_start;

    if (state.length_high) begin
      write = 1'b1;
      write_addr = state.frame_start[RX_BUFFER_AW-1:0];
      write_data = {5'b0, frame_length[10:8]};
    end

    // The frame is at least 62 bytes past the published pointer, so publishing always goes on
    if (state.length_low) begin
      write = 1'b1;
      write_addr = RX_BUFFER_AW'(state.frame_start + 12'd1);
      write_data = frame_length[7:0];
      next.commit_left = state.publish ? backlog_less : backlog;
      next.publish = 1'b1;
    end
  end

  // The next state holds while idle with nothing to publish, so the register reloads every
  // clock and no enable sits in front of its copies.
  tmr_reg #(.W($bits(state_t)), .RESET(STATE_RESET)) state_reg (
    .clk, .rst, .en(1'b1),
    .d(next), .q(state), .mismatch
  );

  // RING WRITE PORT
  // The port is registered, so the block RAM sees flip-flops only. Every write lands a clock later,
  // still ahead of the commit that publishes it.
  always_ff @(posedge clk or posedge rst)
    if (rst) ring_we <= 1'b0;
    else     ring_we <= write;

  always_ff @(posedge clk) begin
    ring_addr  <= write_addr;
    ring_wdata <= write_data;
  end

  // OUTPUTS
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      commit_gray <= '0;
      bad_frame_toggle <= 1'b0;
      overflow_toggle <= 1'b0;
    end else begin
      commit_gray <= gray(state.commit_ptr);
      if (state.check) begin
        if (state.overflow)   overflow_toggle <= !overflow_toggle;
        else if (!frame_good) bad_frame_toggle <= !bad_frame_toggle;
      end
    end
endmodule
