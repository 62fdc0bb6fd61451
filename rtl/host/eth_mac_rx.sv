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
    logic        storing;                  // count is 4 or more, past the FCS delay, and not bad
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

  // POINTER ARITHMETIC
  // Each pointer and count has one adder whose operands are picked ahead of it, so at most
  // two levels of select logic lie in front of a carry chain and one mux behind it. The
  // bytes to publish after a frame are the write pointer less the commit pointer and its
  // step in the same clock, and otherwise the count steps down with the commit pointer.
  // Both come from one subtraction, a + ~b + !publish, whose carry-in is an extra low bit.
  logic        start, store, rewind;
  logic [11:0] write_next, commit_ptr_next, commit_base, commit_less, commit_left_next;
  logic [10:0] count_next;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [12:0] commit_sum;                 // bit 0 only carries !publish in
  /* verilator lint_on UNUSEDSIGNAL */

  assign start  = state.hunt && valid && sfd;
  assign store  = state.data && valid && state.storing && room;
  assign rewind = state.check && !frame_good;

  assign write_next      = state.write_ptr + {10'd0, start, store};
  assign count_next      = state.count + {10'd0, state.data && valid};
  assign commit_ptr_next = state.commit_ptr + {11'd0, state.publish};

  assign commit_base      = state.length_low ? state.write_ptr : state.commit_left;
  assign commit_less      = state.length_low ? ~state.commit_ptr : '1;
  assign commit_sum       = {commit_base, 1'b1} + {commit_less, !state.publish};
  assign commit_left_next = commit_sum[12:1];

  assign frame_length = state.count - 11'd4;

  localparam logic [10:0] LIMIT = 11'(MAX_FRAME + 4);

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
    next.commit_ptr = commit_ptr_next;
    next.commit_left = commit_left_next;
    if (state.publish) next.publish = state.commit_left != 12'd1;

    // MODE
    next.hunt        = (state.hunt && (!valid || (!sfd && preamble))) || ((state.skip || state.length_low) && !valid)
                    || rewind;
    next.data        = start || (state.data && valid);
    next.check       = state.data && !valid;
    next.length_high = state.check && frame_good;
    next.length_low  = state.length_high;
    next.skip        = (state.hunt && valid && !sfd && !preamble) || ((state.skip || state.length_low) && valid);

    // The FCS compare is registered, so the frame is judged one clock after its end, and a bad
    // frame takes the write pointer back to its start
    next.write_ptr = rewind ? state.frame_start : write_next;
    next.count = start ? '0 : count_next;

    if (start) begin
      next.frame_start = state.write_ptr;
      next.storing = 1'b0;
      next.bad = 1'b0;
      next.overflow = 1'b0;
    end

    // Bad stays set from the byte that arrives at a count of MAX_FRAME + 4 to the next SFD. The
    // count rises by one from zero, so it first has every set bit of that limit at the limit itself,
    // and a test of those three bits does for the length limit. The count need not stop at its
    // top: a frame that wraps it is bad, stores nothing more and is dropped at its check.
    if (state.data && valid) begin
      if (state.count == 11'd3 && !state.bad) next.storing = 1'b1;
      if (error || (state.count & LIMIT) == LIMIT) begin
        next.bad = 1'b1;
        next.storing = 1'b0;
      end
      if (state.storing && !room) next.overflow = 1'b1;
    end
    if (store) write = 1'b1;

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
