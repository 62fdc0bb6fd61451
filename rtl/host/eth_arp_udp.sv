// ARP responder, IPv4 and UDP receive checks, and the reply frame builder.
module eth_arp_udp
  import eth_pkg::*;
#(
  parameter logic [47:0] MAC  = 48'h02_4C_31_54_41_01,
  parameter logic [31:0] IP   = 32'hC0_A8_01_64,
  parameter logic [15:0] PORT = 16'd50001
) (
  input  logic        clk,                 // clk_eth
  input  logic        rst,

  // RECEIVED FRAMES
  input  logic        frame_valid,
  input  logic [7:0]  frame_data,
  input  logic        frame_last,
  input  logic [10:0] frame_length,
  output logic        frame_ready,

  // UDP PAYLOAD TO THE PROTOCOL
  output logic        payload_start,       // one clock, before the first byte
  output logic [10:0] payload_length,
  output logic        payload_valid,
  output logic [7:0]  payload_data,
  input  logic        payload_ready,
  input  logic        protocol_busy,

  // REPLY FROM THE PROTOCOL
  input  logic        reply_request,
  input  logic [8:0]  reply_length,        // bytes of UDP payload
  output logic        reply_done,
  output logic [6:0]  reply_address,       // word, read with one clock of latency
  input  logic [31:0] reply_data,

  // TO THE MAC
  output logic        tx_valid,
  output logic [7:0]  tx_data,
  output logic        tx_last,
  input  logic        tx_ready,

  output logic        mismatch
);
  // RECEIVE STATE
  typedef enum logic [2:0] {HEADER, DECIDE, ARP_REPLY, PAYLOAD, DRAIN, WAIT_PROTOCOL} rx_mode_t;

  typedef struct packed {
    rx_mode_t    mode;
    logic [5:0]  index;                    // header byte, stops at 42
    logic [10:0] payload_left;
    logic        header_end;               // index is 42
    logic        last_payload;             // payload_left is 1
    logic        open;                     // ready in HEADER before byte 42, and in DRAIN
    logic        in_payload;
  } rx_state_t;

  // TRANSMIT STATE
  typedef enum logic [2:0] {TX_IDLE, TX_LENGTH, TX_SUM, TX_FOLD, TX_LOAD, TX_SEND} tx_mode_t;

  typedef struct packed {
    tx_mode_t   mode;
    logic       arp;
    logic [8:0] index;
    logic [8:0] last_index;                // last byte, held less one from TX_SUM on for the compare that sets last
    logic       last;                      // index is the last byte
    logic       in_header;
    logic [1:0] lane;                      // payload byte within its word
    logic       word_due;                  // this byte is header byte 41 or a word's last
    logic [6:0] fetch;                     // reply word read ahead of the one being sent
    logic       done;                      // reply sent, the clock before reply_request falls
  } tx_state_t;

  rx_state_t rx, rx_next;
  tx_state_t tx, tx_next;
  logic      rx_mismatch, tx_mismatch, start_mismatch, slice_mismatch;

  // RECEIVED FIELDS
  logic        unicast, broadcast, arp_ok, ip_ok;
  logic [15:0] ethertype;
  logic [47:0] peer_mac;
  logic [31:0] peer_ip;
  logic [15:0] peer_port;
  logic [15:0] ip_length, udp_length;
  logic [16:0] checksum;                   // ones' complement sum, carry in bit 16
  logic [7:0]  held;                       // first byte of a 16-bit word
  logic        take;

  assign take = frame_valid && frame_ready;

  // The field checks run a clock behind the stream, from registered copies of the byte and its
  // position, so the compares on the position start at a flip-flop and not at the voted state.
  // Every field is written through constant part selects to keep arithmetic off the position.
  logic        taken;
  logic [5:0]  position;
  logic [7:0]  octet;
  logic [16:0] checksum_step;
  logic        is_arp, is_ipv4;            // ethertype, from byte 15 on

  always_ff @(posedge clk or posedge rst)
    if (rst) taken <= 1'b0;
    else     taken <= take;

  always_ff @(posedge clk) begin
    is_arp  <= ethertype == ETHERTYPE_ARP;
    is_ipv4 <= ethertype == ETHERTYPE_IPV4;
  end

  always_ff @(posedge clk) begin
    position <= rx.index;
    octet    <= frame_data;
  end

  assign checksum_step = {1'b0, checksum[15:0]} + {16'd0, checksum[16]} + {1'b0, held, octet};

  // The destination and IPv4 tests are registered as misses and applied a clock later, so
  // the octet compares and the position decode do not meet in one cone with the flags.
  // Their last byte is 37, several clocks ahead of the decision. The ARP tests run to byte
  // 41 and stay direct. The misses are plain and reload every clock.
  logic first_taken, unicast_miss, broadcast_miss, ip_miss;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      first_taken    <= 1'b0;
      unicast_miss   <= 1'b0;
      broadcast_miss <= 1'b0;
      ip_miss        <= 1'b0;
    end else begin
      first_taken    <= taken && position == 6'd0;
      unicast_miss   <= 1'b0;
      broadcast_miss <= 1'b0;
      ip_miss        <= 1'b0;
      if (taken) begin
        for (int i = 0; i < 6; i++)
          if (position == 6'(i)) begin
            if (octet != MAC[8*(5-i) +: 8]) unicast_miss <= 1'b1;
            if (octet != 8'hFF) broadcast_miss <= 1'b1;
          end
        case (position)
          6'd14: if (octet != 8'h45) ip_miss <= 1'b1;
          6'd20: if (octet[5:0] != 6'd0) ip_miss <= 1'b1;   // MF and offset
          6'd21: if (octet != 8'h00) ip_miss <= 1'b1;
          6'd23: if (octet != 8'd17) ip_miss <= 1'b1;
          default: ;
        endcase
        for (int i = 0; i < 4; i++)
          if (position == 6'(30 + i) && octet != IP[8*(3-i) +: 8]) ip_miss <= 1'b1;
        if (position == 6'd37 && {held, octet} != PORT) ip_miss <= 1'b1;
      end
    end

  always_ff @(posedge clk) begin
    if (first_taken) begin
      unicast   <= 1'b1;
      broadcast <= 1'b1;
      ip_ok     <= 1'b1;
    end
    if (unicast_miss)   unicast <= 1'b0;
    if (broadcast_miss) broadcast <= 1'b0;
    if (ip_miss)        ip_ok <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      if (position[0] == 1'b0) held <= octet;

      if (position == 6'd0) begin
        arp_ok <= 1'b1;
        checksum <= '0;
      end

      // Ethernet header
      for (int i = 0; i < 6; i++)
        if (position == 6'(6 + i)) peer_mac[8*(5-i) +: 8] <= octet;
      if (position == 6'd13) ethertype <= {held, octet};

      // ARP request for our address
      case (position)
        6'd14, 6'd20:         if (octet != 8'h00) arp_ok <= 1'b0;
        6'd15, 6'd21:         if (octet != 8'h01) arp_ok <= 1'b0;
        6'd16:                if (octet != 8'h08) arp_ok <= 1'b0;
        6'd17:                if (octet != 8'h00) arp_ok <= 1'b0;
        6'd18:                if (octet != 8'h06) arp_ok <= 1'b0;
        6'd19:                if (octet != 8'h04) arp_ok <= 1'b0;
        default: ;
      endcase
      for (int i = 0; i < 4; i++)
        if (position == 6'(38 + i) && octet != IP[8*(3-i) +: 8]) arp_ok <= 1'b0;
      if (is_arp) begin
        for (int i = 0; i < 6; i++)
          if (position == 6'(22 + i)) peer_mac[8*(5-i) +: 8] <= octet;
        for (int i = 0; i < 4; i++)
          if (position == 6'(28 + i)) peer_ip[8*(3-i) +: 8] <= octet;
      end

      // IPv4 header, no options, not fragmented, UDP to our address
      if (position >= 6'd14 && position < 6'd34 && position[0] == 1'b1) checksum <= checksum_step;
      if (position == 6'd17) ip_length <= {held, octet};
      for (int i = 0; i < 4; i++)
        if (is_ipv4 && position == 6'(26 + i)) peer_ip[8*(3-i) +: 8] <= octet;

      // UDP header; the received UDP checksum is not checked
      if (position == 6'd35) peer_port <= {held, octet};
      if (position == 6'd39) udp_length <= {held, octet};
    end
  end

  // RECEIVE CONTROL
  logic arp_accept, udp_accept, lengths_ok, has_payload, single_byte;
  logic checksum_ok, udp_long_enough, frame_fits;
  logic [10:0] frame_bytes;
  logic [15:0] checksum_folded, udp_plus_header, ip_plus_frame;

  // The arithmetic checks run in two register stages. Their last input, the UDP length, is taken
  // a clock after byte 39, and the decision is taken two clocks after byte 41, so both stages
  // have settled by then, as has the last ARP field a clock after byte 41. The frame length
  // comes from the far side of the receive buffer and is registered here first. It holds from
  // the first byte of its frame, and the IPv4 length from byte 17, so their compare has a third
  // stage to spare.
  assign checksum_folded = checksum[15:0] + {15'd0, checksum[16]};

  always_ff @(posedge clk) begin
    checksum_ok     <= checksum_folded == 16'hFFFF;
    udp_long_enough <= udp_length >= 16'd8;
    udp_plus_header <= udp_length + 16'd20;
    ip_plus_frame   <= ip_length + 16'd14;
    frame_bytes     <= frame_length;
    frame_fits      <= {5'd0, frame_bytes} >= ip_plus_frame;
    lengths_ok      <= checksum_ok && udp_long_enough && ip_length == udp_plus_header && frame_fits;
    has_payload     <= udp_length > 16'd8;
    single_byte     <= udp_length[10:0] == 11'd9;
  end

  assign arp_accept = (unicast || broadcast) && arp_ok && is_arp;
  assign udp_accept = unicast && ip_ok && is_ipv4 && lengths_ok;

  logic payload_offer, payload_room, start;

  // The ready flags are registered with the state and set beside each change of mode, so
  // frame_ready and take are one LUT after the voters, and no decode of the next mode sits in
  // front of the flags.
  assign frame_ready = rx.open || (rx.in_payload && payload_room);

  always_comb begin
    rx_next = rx;
    start = 1'b0;

    case (rx.mode)
      HEADER:
        // Decide once the UDP header has been taken and checked
        if (rx.header_end)
          rx_next.mode = DECIDE;
        else if (frame_valid) begin
          rx_next.index = rx.index + 6'd1;
          rx_next.header_end = rx.index == 6'd41;
          rx_next.open = rx.index != 6'd41 && !frame_last;
          if (frame_last) rx_next.mode = WAIT_PROTOCOL;
        end

      DECIDE: begin
        rx_next.mode = DRAIN;
        rx_next.open = 1'b1;
        if (arp_accept) begin
          rx_next.mode = ARP_REPLY;
          rx_next.open = 1'b0;
        end else if (udp_accept && has_payload) begin
          rx_next.mode = PAYLOAD;
          rx_next.open = 1'b0;
          rx_next.in_payload = 1'b1;
          rx_next.payload_left = udp_length[10:0] - 11'd8;
          rx_next.last_payload = single_byte;
          start = 1'b1;
        end
      end

      ARP_REPLY:
        if (tx.mode != TX_IDLE) begin
          rx_next.mode = DRAIN;
          rx_next.open = 1'b1;
        end

      PAYLOAD:
        if (take) begin
          rx_next.payload_left = rx.payload_left - 11'd1;
          rx_next.last_payload = rx.payload_left == 11'd2;
          if (frame_last) begin
            rx_next.mode = WAIT_PROTOCOL;
            rx_next.in_payload = 1'b0;
          end else if (rx.last_payload) begin
            rx_next.mode = DRAIN;
            rx_next.in_payload = 1'b0;
            rx_next.open = 1'b1;
          end
        end

      DRAIN:
        if (frame_valid && frame_last) begin
          rx_next.mode = WAIT_PROTOCOL;
          rx_next.open = 1'b0;
        end

      default:
        if (!protocol_busy && tx.mode == TX_IDLE) begin
          rx_next.mode = HEADER;
          rx_next.index = '0;
          rx_next.header_end = 1'b0;
          rx_next.open = 1'b1;
        end
    endcase
  end

  // PAYLOAD SLICE
  // The start pulse is registered alongside, and the first byte leaves the slice a clock after it.
  assign payload_length = udp_length[10:0] - 11'd8;
  assign payload_offer  = rx.in_payload && frame_valid;

  tmr_reg #(.W(1)) start_reg (.clk, .rst, .en(1'b1), .d(start), .q(payload_start), .mismatch(start_mismatch));

  stream_skid #(.W(8)) payload_slice (
    .clk, .rst, .in_valid(payload_offer), .in_data(frame_data), .in_ready(payload_room),
    .out_valid(payload_valid), .out_data(payload_data), .out_ready(payload_ready), .mismatch(slice_mismatch)
  );

  // The reset state is HEADER at index 0, ready for the first byte. The next state holds every
  // field it does not change, so the register reloads every clock.
  function automatic rx_state_t rx_reset();
    rx_reset      = '0;
    rx_reset.mode = HEADER;
    rx_reset.open = 1'b1;
  endfunction

  localparam rx_state_t RX_RESET = rx_reset();

  tmr_reg #(.W($bits(rx_state_t)), .RESET(RX_RESET)) rx_state_reg (
    .clk, .rst, .en(1'b1), .d(rx_next), .q(rx), .mismatch(rx_mismatch)
  );

  // REPLY HEADER
  // The checksum is summed over three clocks, and the lengths are registered from the state,
  // to keep carry chains off the paths that start at the transmit state.
  logic [15:0] ip_total, udp_total;
  logic [15:0] reply_checksum;
  logic [17:0] peer_sum;
  logic [19:0] header_sum;
  logic [16:0] header_fold;

  always_ff @(posedge clk) begin
    peer_sum <= {2'd0, peer_ip[31:16]} + {2'd0, peer_ip[15:0]};
    if (tx.mode == TX_LENGTH) begin
      ip_total  <= tx.arp ? 16'd0 : 16'({7'd0, tx.last_index} - 16'd13);
      udp_total <= 16'({7'd0, tx.last_index} - 16'd33);
    end
    if (tx.mode == TX_SUM)
      header_sum <= 20'(20'h4500 + 20'h4000 + 20'h4011 + {4'd0, IP[31:16]} + {4'd0, IP[15:0]})
                  + {4'd0, ip_total} + {2'd0, peer_sum};
    if (tx.mode == TX_FOLD) header_fold <= {1'b0, header_sum[15:0]} + {13'd0, header_sum[19:16]};
  end

  // The checksum is held from TX_LOAD, so its adder stays off the header byte pick
  always_ff @(posedge clk)
    if (tx.mode == TX_LOAD) reply_checksum <= ~(header_fold[15:0] + {15'd0, header_fold[16]});

  logic [7:0] header_arp [0:41];
  logic [7:0] header_ip  [0:41];

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      header_arp[i]     = peer_mac[8*(5-i) +: 8];
      header_arp[6 + i] = MAC[8*(5-i) +: 8];
    end
    for (int i = 0; i < 12; i++) header_ip[i] = header_arp[i];
    header_arp[12] = 8'h08;
    header_arp[13] = 8'h06;
    header_arp[14] = 8'h00; header_arp[15] = 8'h01; header_arp[16] = 8'h08; header_arp[17] = 8'h00;
    header_arp[18] = 8'h06; header_arp[19] = 8'h04; header_arp[20] = 8'h00; header_arp[21] = 8'h02;
    for (int i = 0; i < 6; i++) begin
      header_arp[22 + i] = MAC[8*(5-i) +: 8];
      header_arp[32 + i] = peer_mac[8*(5-i) +: 8];
    end
    for (int i = 0; i < 4; i++) begin
      header_arp[28 + i] = IP[8*(3-i) +: 8];
      header_arp[38 + i] = peer_ip[8*(3-i) +: 8];
    end

    header_ip[12] = 8'h08;
    header_ip[13] = 8'h00;
    header_ip[14] = 8'h45; header_ip[15] = 8'h00;
    header_ip[16] = ip_total[15:8]; header_ip[17] = ip_total[7:0];
    header_ip[18] = 8'h00; header_ip[19] = 8'h00;
    header_ip[20] = 8'h40; header_ip[21] = 8'h00;   // DF, identification 0
    header_ip[22] = 8'h40; header_ip[23] = 8'h11;
    header_ip[24] = reply_checksum[15:8]; header_ip[25] = reply_checksum[7:0];
    for (int i = 0; i < 4; i++) begin
      header_ip[26 + i] = IP[8*(3-i) +: 8];
      header_ip[30 + i] = peer_ip[8*(3-i) +: 8];
    end
    header_ip[34] = PORT[15:8]; header_ip[35] = PORT[7:0];
    header_ip[36] = peer_port[15:8]; header_ip[37] = peer_port[7:0];
    header_ip[38] = udp_total[15:8];
    header_ip[39] = udp_total[7:0];
    header_ip[40] = 8'h00; header_ip[41] = 8'h00;   // no UDP checksum
  end

  // TRANSMIT CONTROL
  // The reply word after the one being sent is read ahead, so the reply RAM address comes
  // straight from the state and the payload byte from a register. The word load is decided
  // a byte ahead into word_due, so tx_ready, which arrives late from the MAC, passes a
  // single LUT before the word and fetch enables.
  logic [31:0] word;
  logic        word_load;

  // reply_done is registered with the rest of the state, so the protocol takes it a clock after
  // the last byte and reply_request falls a clock later still. A request seen with done set is
  // therefore the reply just sent, and it must not start a second one.
  always_comb begin
    tx_next = tx;
    tx_next.done = 1'b0;
    word_load = 1'b0;

    case (tx.mode)
      TX_IDLE:
        if (rx.mode == ARP_REPLY) begin
          tx_next.mode = TX_LENGTH;
          tx_next.arp = 1'b1;
          tx_next.last_index = 9'd41;
        end else if (reply_request && !tx.done) begin
          tx_next.mode = TX_LENGTH;
          tx_next.arp = 1'b0;
          tx_next.last_index = 9'd41 + reply_length;
        end

      TX_LENGTH: begin
        tx_next.mode = TX_SUM;
        tx_next.last_index = tx.last_index - 9'd1;
      end

      TX_SUM:
        tx_next.mode = TX_FOLD;

      TX_FOLD:
        tx_next.mode = TX_LOAD;

      TX_LOAD: begin
        tx_next.mode = TX_SEND;
        tx_next.index = '0;
        tx_next.last = 1'b0;
        tx_next.in_header = 1'b1;
        tx_next.lane = '0;
        tx_next.fetch = '0;
        tx_next.word_due = 1'b0;
      end

      default:
        if (tx_ready) begin
          tx_next.index = tx.index + 9'd1;
          tx_next.last = tx.index == tx.last_index;
          tx_next.word_due = tx.index == 9'd40 || (!tx.in_header && tx.lane == 2'd2);
          if (tx.word_due) begin
            word_load = 1'b1;
            tx_next.fetch = tx.fetch + 7'd1;
          end
          if (tx.index == 9'd41) tx_next.in_header = 1'b0;
          if (!tx.in_header) tx_next.lane = tx.lane + 2'd1;
          if (tx.last) begin
            tx_next.mode = TX_IDLE;
            tx_next.done = !tx.arp;
          end
        end
    endcase
  end

  // Idle without a request, the next state equals the state, so the register reloads every
  // clock and no enable sits in front of its copies.
  tmr_reg #(.W($bits(tx_state_t)), .RESET('0)) tx_state_reg (
    .clk, .rst, .en(1'b1), .d(tx_next), .q(tx), .mismatch(tx_mismatch)
  );

  // HEADER BYTE
  // The header leaves from a byte register. A one-hot position, one chain for ARP and one for
  // IPv4 frames, picks the next byte out of the header fields, which hold from TX_LENGTH until
  // the reply is sent, because the receive side takes no new header before the transmitter is
  // idle again.
  logic [41:0] next_arp, next_ip;          // one-hot, byte after the one being sent
  logic [7:0]  header_byte, header_pick;

  always_comb begin
    header_pick = '0;
    for (int i = 1; i < 42; i++) begin
      if (next_arp[i]) header_pick = header_pick | header_arp[i];
      if (next_ip[i])  header_pick = header_pick | header_ip[i];
    end
  end

  always_ff @(posedge clk) begin
    if (tx.mode == TX_LOAD) begin
      next_arp    <= tx.arp ? 42'd2 : 42'd0;
      next_ip     <= tx.arp ? 42'd0 : 42'd2;
      header_byte <= header_arp[0];
    end else if (tx.mode == TX_SEND && tx_ready) begin
      next_arp    <= next_arp << 1;
      next_ip     <= next_ip << 1;
      header_byte <= header_pick;
    end
    if (word_load) word <= reply_data;
  end

  assign reply_done    = tx.done;
  assign reply_address = tx.fetch;
  assign tx_valid      = tx.mode == TX_SEND;
  assign tx_last       = tx.last;
  assign tx_data       = tx.in_header ? header_byte : word[8*(3 - int'(tx.lane)) +: 8];

  assign mismatch = rx_mismatch || tx_mismatch || start_mismatch || slice_mismatch;

endmodule
