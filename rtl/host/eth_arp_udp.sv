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
  typedef enum logic [2:0] {HEADER, ARP_REPLY, PAYLOAD, DRAIN, WAIT_PROTOCOL} rx_mode_t;

  typedef struct packed {
    rx_mode_t    mode;
    logic [10:0] index;
    logic [10:0] payload_left;
  } rx_state_t;

  // TRANSMIT STATE
  typedef enum logic [1:0] {TX_IDLE, TX_SUM, TX_LOAD, TX_SEND} tx_mode_t;

  typedef struct packed {
    tx_mode_t   mode;
    logic       arp;
    logic [8:0] index;
    logic [8:0] last_index;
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

  logic [10:0] position;
  logic [7:0]  octet;
  logic [16:0] checksum_step;

  assign position = rx.index;
  assign octet    = frame_data;
  assign checksum_step = {1'b0, checksum[15:0]} + {16'd0, checksum[16]} + {1'b0, held, octet};

  always_ff @(posedge clk) begin
    if (take) begin
      if (position[0] == 1'b0) held <= octet;

      if (position == 11'd0) begin
        unicast <= 1'b1;
        broadcast <= 1'b1;
        arp_ok <= 1'b1;
        ip_ok <= 1'b1;
        checksum <= '0;
      end

      // Ethernet header
      if (position < 11'd6) begin
        if (octet != MAC[8*(5-position) +: 8]) unicast <= 1'b0;
        if (octet != 8'hFF) broadcast <= 1'b0;
      end
      if (position >= 11'd6 && position < 11'd12) peer_mac[8*(11-position) +: 8] <= octet;
      if (position == 11'd13) ethertype <= {held, octet};

      // ARP request for our address
      if (position >= 11'd14 && position < 11'd42) begin
        case (position)
          11'd14, 11'd20:         if (octet != 8'h00) arp_ok <= 1'b0;
          11'd15, 11'd21:         if (octet != 8'h01) arp_ok <= 1'b0;
          11'd17:                 if (octet != 8'h00) arp_ok <= 1'b0;
          11'd18:                 if (octet != 8'h06) arp_ok <= 1'b0;
          11'd19:                 if (octet != 8'h04) arp_ok <= 1'b0;
          default: ;
        endcase
        if (position == 11'd16 && octet != 8'h08) arp_ok <= 1'b0;
        if (position >= 11'd38 && octet != IP[8*(41-position) +: 8]) arp_ok <= 1'b0;
      end
      if (ethertype == ETHERTYPE_ARP) begin
        if (position >= 11'd22 && position < 11'd28) peer_mac[8*(27-position) +: 8] <= octet;
        if (position >= 11'd28 && position < 11'd32) peer_ip[8*(31-position) +: 8] <= octet;
      end

      // IPv4 header, no options, not fragmented, UDP to our address
      if (position >= 11'd14 && position < 11'd34 && position[0] == 1'b1) checksum <= checksum_step;
      case (position)
        11'd14: if (octet != 8'h45) ip_ok <= 1'b0;
        11'd17: ip_length <= {held, octet};
        11'd20: if (octet[5:0] != 6'd0) ip_ok <= 1'b0;   // MF and offset
        11'd21: if (octet != 8'h00) ip_ok <= 1'b0;
        11'd23: if (octet != 8'd17) ip_ok <= 1'b0;
        default: ;
      endcase
      if (ethertype == ETHERTYPE_IPV4 && position >= 11'd26 && position < 11'd30) peer_ip[8*(29-position) +: 8] <= octet;
      if (position >= 11'd30 && position < 11'd34 && octet != IP[8*(33-position) +: 8]) ip_ok <= 1'b0;

      // UDP header; the received UDP checksum is not checked
      if (position == 11'd35) peer_port <= {held, octet};
      if (position == 11'd37 && {held, octet} != PORT) ip_ok <= 1'b0;
      if (position == 11'd39) udp_length <= {held, octet};
    end
  end

  // RECEIVE CONTROL
  logic arp_accept, udp_accept, lengths_ok, has_payload;
  logic [15:0] checksum_folded;

  // The arithmetic checks are registered. Their last input, the UDP length, is taken at byte 39,
  // so they are settled by the decision at byte 42.
  assign checksum_folded = checksum[15:0] + {15'd0, checksum[16]};

  always_ff @(posedge clk) begin
    lengths_ok <= checksum_folded == 16'hFFFF
               && udp_length >= 16'd8 && ip_length == udp_length + 16'd20
               && {5'd0, frame_length} >= ip_length + 16'd14;
    has_payload <= udp_length > 16'd8;
  end

  assign arp_accept = (unicast || broadcast) && arp_ok && ethertype == ETHERTYPE_ARP;
  assign udp_accept = unicast && ip_ok && ethertype == ETHERTYPE_IPV4 && lengths_ok;

  logic payload_offer, payload_room, start;

  always_comb begin
    rx_next = rx;
    frame_ready = 1'b0;
    start = 1'b0;

    case (rx.mode)
      HEADER: begin
        frame_ready = 1'b1;
        if (frame_valid) begin
          rx_next.index = rx.index + 11'd1;
          if (frame_last) rx_next.mode = WAIT_PROTOCOL;
        end
        // Decide once the UDP header has been taken
        if (rx.index == 11'd42) begin
          frame_ready = 1'b0;
          rx_next.index = rx.index;
          rx_next.mode = DRAIN;
          if (arp_accept)
            rx_next.mode = ARP_REPLY;
          else if (udp_accept && has_payload) begin
            rx_next.mode = PAYLOAD;
            rx_next.payload_left = udp_length[10:0] - 11'd8;
            start = 1'b1;
          end
        end
      end

      ARP_REPLY:
        if (tx.mode != TX_IDLE) rx_next.mode = DRAIN;

      PAYLOAD: begin
        frame_ready = payload_room;
        if (take) begin
          rx_next.payload_left = rx.payload_left - 11'd1;
          if (frame_last) rx_next.mode = WAIT_PROTOCOL;
          else if (rx.payload_left == 11'd1) rx_next.mode = DRAIN;
        end
      end

      DRAIN: begin
        frame_ready = 1'b1;
        if (frame_valid && frame_last) rx_next.mode = WAIT_PROTOCOL;
      end

      default:
        if (!protocol_busy && tx.mode == TX_IDLE) begin
          rx_next.mode = HEADER;
          rx_next.index = '0;
        end
    endcase
  end

  // PAYLOAD SLICE
  // The start pulse is registered alongside, and the first byte leaves the slice a clock after it.
  assign payload_length = udp_length[10:0] - 11'd8;
  assign payload_offer  = rx.mode == PAYLOAD && frame_valid;

  tmr_reg #(.W(1)) start_reg (.clk, .rst, .en(1'b1), .d(start), .q(payload_start), .mismatch(start_mismatch));

  stream_skid #(.W(8)) payload_slice (
    .clk, .rst, .in_valid(payload_offer), .in_data(frame_data), .in_ready(payload_room),
    .out_valid(payload_valid), .out_data(payload_data), .out_ready(payload_ready), .mismatch(slice_mismatch)
  );

  tmr_reg #(.W($bits(rx_state_t)), .RESET('0)) rx_state_reg (
    .clk, .rst, .en(frame_valid || rx.mode != HEADER || rx.index == 11'd42),
    .d(rx_next), .q(rx), .mismatch(rx_mismatch)
  );

  // REPLY HEADER
  logic [15:0] ip_total;
  logic [15:0] reply_checksum;
  logic [7:0]  header [0:41];

  assign ip_total = tx.arp ? 16'd0 : 16'({7'd0, tx.last_index} - 16'd13);

  logic [19:0] header_sum, header_fold1, header_fold2;

  assign header_sum   = 20'h4500 + 20'h4000 + 20'h4011 + {4'd0, ip_total}
                      + {4'd0, IP[31:16]} + {4'd0, IP[15:0]}
                      + {4'd0, peer_ip[31:16]} + {4'd0, peer_ip[15:0]};
  assign header_fold1 = {4'd0, header_sum[15:0]} + {16'd0, header_sum[19:16]};
  assign header_fold2 = {4'd0, header_fold1[15:0]} + {16'd0, header_fold1[19:16]};

  always_ff @(posedge clk)
    if (tx.mode == TX_SUM) reply_checksum <= ~header_fold2[15:0];

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      header[i]     = peer_mac[8*(5-i) +: 8];
      header[6 + i] = MAC[8*(5-i) +: 8];
    end
    header[12] = 8'h08;
    header[13] = tx.arp ? 8'h06 : 8'h00;
    if (tx.arp) begin
      header[14] = 8'h00; header[15] = 8'h01; header[16] = 8'h08; header[17] = 8'h00;
      header[18] = 8'h06; header[19] = 8'h04; header[20] = 8'h00; header[21] = 8'h02;
      for (int i = 0; i < 6; i++) begin
        header[22 + i] = MAC[8*(5-i) +: 8];
        header[32 + i] = peer_mac[8*(5-i) +: 8];
      end
      for (int i = 0; i < 4; i++) begin
        header[28 + i] = IP[8*(3-i) +: 8];
        header[38 + i] = peer_ip[8*(3-i) +: 8];
      end
    end else begin
      header[14] = 8'h45; header[15] = 8'h00;
      header[16] = ip_total[15:8]; header[17] = ip_total[7:0];
      header[18] = 8'h00; header[19] = 8'h00;
      header[20] = 8'h40; header[21] = 8'h00;   // DF, identification 0
      header[22] = 8'h40; header[23] = 8'h11;
      header[24] = reply_checksum[15:8]; header[25] = reply_checksum[7:0];
      for (int i = 0; i < 4; i++) begin
        header[26 + i] = IP[8*(3-i) +: 8];
        header[30 + i] = peer_ip[8*(3-i) +: 8];
      end
      header[34] = PORT[15:8]; header[35] = PORT[7:0];
      header[36] = peer_port[15:8]; header[37] = peer_port[7:0];
      header[38] = 8'(({7'd0, tx.last_index} - 16'd33) >> 8);
      header[39] = 8'({7'd0, tx.last_index} - 16'd33);
      header[40] = 8'h00; header[41] = 8'h00;   // no UDP checksum
    end
  end

  // TRANSMIT CONTROL
  logic [8:0] tx_index_next, payload_offset;

  always_comb begin
    tx_next = tx;
    reply_done = 1'b0;

    case (tx.mode)
      TX_IDLE:
        if (rx.mode == ARP_REPLY) begin
          tx_next.mode = TX_SUM;
          tx_next.arp = 1'b1;
          tx_next.index = '0;
          tx_next.last_index = 9'd41;
        end else if (reply_request) begin
          tx_next.mode = TX_SUM;
          tx_next.arp = 1'b0;
          tx_next.index = '0;
          tx_next.last_index = 9'd41 + reply_length;
        end

      TX_SUM:
        tx_next.mode = TX_LOAD;

      TX_LOAD:
        tx_next.mode = TX_SEND;

      default:
        if (tx_ready) begin
          tx_next.index = tx.index + 9'd1;
          if (tx.index == tx.last_index) begin
            tx_next.mode = TX_IDLE;
            reply_done = !tx.arp;
          end
        end
    endcase
  end

  tmr_reg #(.W($bits(tx_state_t)), .RESET('0)) tx_state_reg (
    .clk, .rst, .en(tx.mode != TX_IDLE || rx.mode == ARP_REPLY || reply_request),
    .d(tx_next), .q(tx), .mismatch(tx_mismatch)
  );

  // The header leaves from a shift register, loaded once the checksum is known
  logic [41:0][7:0] header_shift;
  logic             in_header;
  logic [1:0]       lane;

  assign tx_index_next  = tx.mode == TX_SEND && tx_ready ? tx.index + 9'd1 : tx.index;
  assign payload_offset = tx_index_next - 9'd42;
  assign reply_address  = payload_offset[8:2];

  always_ff @(posedge clk) begin
    if (tx.mode == TX_LOAD)
      for (int i = 0; i < 42; i++) header_shift[41 - i] <= header[i];
    else if (tx.mode == TX_SEND && tx_ready)
      header_shift <= {header_shift[40:0], 8'h00};
    in_header <= tx_index_next < 9'd42;
    lane <= payload_offset[1:0];
  end

  assign tx_valid = tx.mode == TX_SEND;
  assign tx_last  = tx.index == tx.last_index;
  assign tx_data  = in_header ? header_shift[41] : reply_data[8*(3 - int'(lane)) +: 8];

  assign mismatch = rx_mismatch || tx_mismatch || start_mismatch || slice_mismatch;

  logic unused;
  assign unused = ^{header_fold2[19:16]};
endmodule
