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
  typedef enum logic [2:0] {IDLE, PREAMBLE, DATA, LENGTH_HIGH, LENGTH_LOW, SKIP, CHECK} mode_t;

  typedef struct packed {
    mode_t       mode;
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
    if (state.mode != DATA) crc <= '1;
    else if (valid)         crc <= crc32_byte(crc, data);
    if (valid) delay <= {delay[2:0], data};
    frame_good <= !state.bad && !state.overflow && crc == CRC32_RESIDUE && |state.count[10:6];
  end

  // CONTROL
  logic [11:0] used;
  logic        room;
  logic [10:0] frame_length;

  assign used = state.write_ptr - read_ptr;

  always_ff @(posedge clk or posedge rst)
    if (rst) room <= 1'b0;
    else     room <= used < 12'd2044;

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

    case (state.mode)
      IDLE, PREAMBLE:
        if (!valid)
          next.mode = IDLE;
        else if (sfd) begin
          next.mode = DATA;
          next.frame_start = state.write_ptr;
          next.write_ptr = state.write_ptr + 12'd2;
          next.count = '0;
          next.storing = 1'b0;
          next.bad = 1'b0;
          next.overflow = 1'b0;
        end else if (preamble)
          next.mode = PREAMBLE;
        else
          next.mode = SKIP;

      // Bad stays set once a byte arrives at a count of MAX_FRAME + 4, so an equality does for the
      // length limit, and the count limits are bit tests to keep carry chains out of this logic.
      DATA:
        if (valid) begin
          if (state.count != 11'h7FF) next.count = state.count + 11'd1;
          if (state.count == 11'd3) next.storing = 1'b1;
          if (error || state.count == 11'(MAX_FRAME + 4)) next.bad = 1'b1;
          if (state.storing && !state.bad) begin
            if (room) begin
              write = 1'b1;
              next.write_ptr = state.write_ptr + 12'd1;
            end else
              next.overflow = 1'b1;
          end
        end else
          next.mode = CHECK;

      // The FCS compare is registered, so the frame is judged one clock after its end
      CHECK:
        if (frame_good)
          next.mode = LENGTH_HIGH;
        else begin
          next.mode = IDLE;
          next.write_ptr = state.frame_start;
        end

      LENGTH_HIGH: begin
        write = 1'b1;
        write_addr = state.frame_start[RX_BUFFER_AW-1:0];
        write_data = {5'b0, frame_length[10:8]};
        next.mode = LENGTH_LOW;
      end

      // The frame is at least 62 bytes past the published pointer, so publishing always goes on
      LENGTH_LOW: begin
        write = 1'b1;
        write_addr = RX_BUFFER_AW'(state.frame_start + 12'd1);
        write_data = frame_length[7:0];
        next.commit_left = state.write_ptr - state.commit_ptr - 12'(state.publish);
        next.publish = 1'b1;
        next.mode = mode_t'(valid ? SKIP : IDLE);
      end

      default:
        if (!valid) next.mode = IDLE;
    endcase
  end

  // The next state holds while idle with nothing to publish, so the register reloads every
  // clock and no enable sits in front of its copies.
  tmr_reg #(.W($bits(state_t)), .RESET('0)) state_reg (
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
      if (state.mode == CHECK) begin
        if (state.overflow)   overflow_toggle <= !overflow_toggle;
        else if (!frame_good) bad_frame_toggle <= !bad_frame_toggle;
      end
    end
endmodule
