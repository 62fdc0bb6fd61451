// FRAMES, REQUESTS AND REGISTER WORDS AT THE HOST PORT
// Frames are built here byte by byte, so a field can break one acceptance rule of the
// interface at a time. Replies are taken from the host model's receive queue and parsed here.
`ifndef TB_STANDIN
localparam logic [47:0] BOARD_MAC  = 48'h02_4C_31_54_41_01;
localparam logic [31:0] BOARD_IP   = 32'hC0_A8_01_64;
localparam logic [15:0] BOARD_PORT = 16'd50001;
localparam logic [47:0] PEER_MAC   = 48'h02_00_00_00_00_0A;
localparam logic [31:0] PEER_IP    = 32'hC0_A8_01_0A;
localparam logic [15:0] PEER_PORT  = 16'd40000;
localparam logic [15:0] MAGIC      = 16'h4C31;
localparam int ST_BAD_ADDRESS = 2, ST_ECC = 3, ST_MALFORMED = 4;

typedef byte unsigned octets_t [$];

typedef struct {
  logic [47:0] mac;
  logic [31:0] ip;
  logic [15:0] port;
} peer_t;

typedef struct {
  bit          udp;                           // a UDP reply from the board
  bit          fields_ok;                     // identification 0, DF, TTL 64, UDP checksum 0
  logic [47:0] to_mac;
  logic [31:0] to_ip;
  logic [15:0] to_port;
  logic [15:0] sequence_number;
  logic [7:0]  op;
  int          count;
  int          status;
  logic [31:0] address;
  logic [31:0] words [$];
} reply_t;

int protocol_test = -1;

function automatic void put_field(ref octets_t frame, input logic [47:0] value, input int bytes);
  for (int i = bytes - 1; i >= 0; i--) frame.push_back(value[8*i +: 8]);
endfunction

function automatic logic [15:0] header_sum(input octets_t frame);
  logic [31:0] sum = 0;
  for (int i = 14; i < 34; i += 2) if (i != 24) sum += {frame[i], frame[i+1]};
  sum = (sum & 32'hFFFF) + (sum >> 16);
  sum = (sum & 32'hFFFF) + (sum >> 16);
  return ~sum[15:0];
endfunction

function automatic void seal_header(ref octets_t frame);
  logic [15:0] sum = header_sum(frame);
  frame[24] = sum[15:8];
  frame[25] = sum[7:0];
endfunction

function automatic octets_t request_bytes(input logic [15:0] sequence_number, input logic [7:0] op,
                                          input logic [7:0] count, input logic [31:0] addr,
                                          input logic [31:0] data [$], input logic [15:0] magic = MAGIC);
  octets_t payload;
  put_field(payload, 48'(magic), 2);
  put_field(payload, 48'(sequence_number), 2);
  payload.push_back(op);
  payload.push_back(count);
  put_field(payload, 48'h0, 2);
  put_field(payload, 48'(addr), 4);
  foreach (data[i]) put_field(payload, 48'(data[i]), 4);
  return payload;
endfunction

// UDP frame from a peer to the board, with a good header checksum
function automatic octets_t udp_to_board(input peer_t from, input octets_t payload);
  octets_t frame;
  put_field(frame, BOARD_MAC, 6);
  put_field(frame, from.mac, 6);
  put_field(frame, 48'h0800, 2);
  put_field(frame, 48'h4500, 2);
  put_field(frame, 48'(28 + payload.size()), 2);
  put_field(frame, 48'h0000, 2);
  put_field(frame, 48'h4000, 2);
  put_field(frame, 48'h4011, 2);
  put_field(frame, 48'h0000, 2);
  put_field(frame, 48'(from.ip), 4);
  put_field(frame, 48'(BOARD_IP), 4);
  put_field(frame, 48'(from.port), 2);
  put_field(frame, 48'(BOARD_PORT), 2);
  put_field(frame, 48'(8 + payload.size()), 2);
  put_field(frame, 48'h0000, 2);
  foreach (payload[i]) frame.push_back(payload[i]);
  seal_header(frame);
  return frame;
endfunction

function automatic octets_t arp_to_board(input logic [47:0] to_mac, input logic [31:0] target_ip);
  octets_t frame;
  put_field(frame, to_mac, 6);
  put_field(frame, PEER_MAC, 6);
  put_field(frame, 48'h0806, 2);
  put_field(frame, 48'h0001, 2);
  put_field(frame, 48'h0800, 2);
  frame.push_back(8'd6);
  frame.push_back(8'd4);
  put_field(frame, 48'h0001, 2);
  put_field(frame, PEER_MAC, 6);
  put_field(frame, 48'(PEER_IP), 4);
  put_field(frame, 48'h0, 6);
  put_field(frame, 48'(target_ip), 4);
  return frame;
endfunction

function automatic logic [47:0] get_field(input octets_t frame, input int first, input int bytes);
  logic [47:0] value = '0;
  for (int i = 0; i < bytes; i++) value = {value[39:0], frame[first + i]};
  return value;
endfunction

// Parses a frame from the board as a UDP reply, after the interface's reply rules
function automatic reply_t parse_reply(input octets_t frame);
  reply_t r;
  int length;
  r.udp = 1'b0;
  r.words = {};
  if (frame.size() < 54 || get_field(frame, 12, 2) != 48'h0800 || frame[14] != 8'h45 || frame[23] != 8'd17 ||
      get_field(frame, 6, 6) != BOARD_MAC || get_field(frame, 26, 4) != 48'(BOARD_IP) ||
      get_field(frame, 34, 2) != 48'(BOARD_PORT) || header_sum(frame) != 16'(get_field(frame, 24, 2)))
    return r;
  length = int'(get_field(frame, 38, 2)) - 8;
  if (length < 12 || frame.size() < 42 + length || get_field(frame, 42, 2) != 48'(MAGIC)) return r;
  r.udp = 1'b1;
  r.fields_ok = get_field(frame, 18, 5) == 48'h0000_4000_40 && get_field(frame, 40, 2) == 48'h0;
  r.to_mac = get_field(frame, 0, 6);
  r.to_ip = 32'(get_field(frame, 30, 4));
  r.to_port = 16'(get_field(frame, 36, 2));
  r.sequence_number = 16'(get_field(frame, 44, 2));
  r.op = frame[46];
  r.count = int'(frame[47]);
  r.status = int'(frame[48]);
  r.address = 32'(get_field(frame, 50, 4));
  for (int i = 54; i + 3 < 42 + length; i += 4) r.words.push_back(32'(get_field(frame, i, 4)));
  return r;
endfunction

// Next frame from the board within the wait, or an empty frame
task automatic next_from_board(output octets_t frame, input realtime wait_ns);
  host.next_frame(frame, wait_ns);
endtask

task automatic send_to_board(input octets_t frame, input bit bad_fcs = 1'b0);
  host.send_frame(frame, bad_fcs);
endtask

function automatic logic [15:0] new_sequence();
  logic [15:0] n = host.sequence_next;
  host.sequence_next = host.sequence_next + 16'd1;
  return n;
endfunction

// Sends one request frame and returns the first frame that comes back, parsed
task automatic exchange(input octets_t frame, output reply_t r, output int frames);
  octets_t back;
  send_to_board(frame);
  next_from_board(back, 20_000.0);
  frames = back.size() != 0;
  r = parse_reply(back);
endtask

// A request that must be answered with the given status and count, and nothing else
task automatic expect_reply(input string what, input peer_t from, input logic [7:0] op, input logic [7:0] count,
                            input logic [31:0] addr, input logic [31:0] data [$], input int status, input int done,
                            output reply_t r);
  logic [15:0] n = new_sequence();
  int frames;
  exchange(udp_to_board(from, request_bytes(n, op, count, addr, data)), r, frames);
  if (!r.udp || r.sequence_number != n)
    fail_in(protocol_test, $sformatf("%s: no reply with sequence %04h", what, n));
  else if (!r.fields_ok)
    fail_in(protocol_test, $sformatf("%s: reply with a wrong identification, flags, TTL or UDP checksum", what));
  else if (r.status != status || r.count != done || r.op != (op | 8'h80) || r.address != addr)
    fail_in(protocol_test, $sformatf("%s: reply op %02h count %0d status %0d address %08h, expected op %02h count %0d status %0d address %08h",
                                     what, r.op, r.count, r.status, r.address, op | 8'h80, done, status, addr));
endtask

// Frames the board must drop without a reply. Each is followed by a good read, whose reply
// must be the next frame from the board.
task automatic expect_dropped(input string what, input octets_t frame);
  octets_t back;
  reply_t r;
  logic [15:0] n;
  peer_t from = '{PEER_MAC, PEER_IP, PEER_PORT};
  send_to_board(frame);
  n = new_sequence();
  send_to_board(udp_to_board(from, request_bytes(n, 8'h01, 8'd1, REG_IDENTITY, '{})));
  next_from_board(back, 20_000.0);
  r = parse_reply(back);
  if (back.size() == 0) fail_in(protocol_test, $sformatf("%s: no frame from the board after it", what));
  else if (!r.udp || r.sequence_number != n || r.status != ST_OK || r.words.size() != 1 || r.words[0] != IDENT)
    fail_in(protocol_test, $sformatf("%s: answered (first frame back is %0d bytes, %s sequence %04h)", what,
                                     back.size(), r.udp ? "a UDP reply with" : "not a UDP reply,", r.sequence_number));
endtask

task automatic check_arp(input string what, input logic [47:0] to_mac);
  octets_t back;
  send_to_board(arp_to_board(to_mac, BOARD_IP));
  next_from_board(back, 20_000.0);
  if (back.size() < 42 || get_field(back, 0, 6) != PEER_MAC || get_field(back, 6, 6) != BOARD_MAC ||
      get_field(back, 12, 2) != 48'h0806 || get_field(back, 14, 6) != 48'h0001_0800_0604 ||
      get_field(back, 20, 2) != 48'h0002 || get_field(back, 22, 6) != BOARD_MAC ||
      get_field(back, 28, 4) != 48'(BOARD_IP) || get_field(back, 32, 6) != PEER_MAC ||
      get_field(back, 38, 4) != 48'(PEER_IP))
    fail_in(protocol_test, $sformatf("%s: no correct ARP reply (%0d bytes back)", what, back.size()));
endtask

task automatic protocol_checks();
  peer_t       from = '{PEER_MAC, PEER_IP, PEER_PORT};
  peer_t       other = '{48'h02_00_00_00_00_0B, 32'hC0_A8_01_0B, 16'd40001};
  octets_t     frame;
  reply_t      r;
  logic [15:0] n;
  logic [31:0] data;
  int          status, frames;

  protocol_test = add_test("protocol");
  $display("[%0t ps] TEST protocol", $time);

  // Frames left over from earlier tests
  do next_from_board(frame, 2_000.0);
  while (frame.size() != 0);

  // ARP
  check_arp("broadcast ARP request", 48'hFFFF_FFFF_FFFF);
  check_arp("unicast ARP request", BOARD_MAC);
  expect_dropped("ARP request for another address", arp_to_board(48'hFFFF_FFFF_FFFF, 32'hC0_A8_01_65));

  // Frames dropped silently
  // +tb_fault=protocol leaves this frame intact, a bad input that must fail
  frame = udp_to_board(from, request_bytes(new_sequence(), 8'h01, 8'd1, REG_IDENTITY, '{}));
  if (!$test$plusargs("tb_fault=protocol")) frame[5] = 8'h02;
  expect_dropped("request to another MAC address", frame);
  frame = udp_to_board(from, request_bytes(new_sequence(), 8'h01, 8'd1, REG_IDENTITY, '{}));
  frame[33] = 8'h65;
  seal_header(frame);
  expect_dropped("request to another IPv4 address", frame);
  frame = udp_to_board(from, request_bytes(new_sequence(), 8'h01, 8'd1, REG_IDENTITY, '{}));
  frame[25] ^= 8'h01;
  expect_dropped("request with a bad header checksum", frame);
  frame = udp_to_board(from, request_bytes(new_sequence(), 8'h01, 8'd1, REG_IDENTITY, '{}));
  frame[20] = 8'h20;
  seal_header(frame);
  expect_dropped("fragment", frame);
  frame = udp_to_board(from, request_bytes(new_sequence(), 8'h01, 8'd1, REG_IDENTITY, '{}));
  frame[23] = 8'd1;
  seal_header(frame);
  expect_dropped("ICMP", frame);
  frame = udp_to_board(from, request_bytes(new_sequence(), 8'h01, 8'd1, REG_IDENTITY, '{}));
  frame[37] = 8'h52;
  expect_dropped("request to another UDP port", frame);
  frame = udp_to_board(from, request_bytes(new_sequence(), 8'h01, 8'd1, REG_IDENTITY, '{}));
  frame[39] += 8'd4;
  expect_dropped("UDP length longer than the IPv4 length", frame);
  frame = udp_to_board(from, request_bytes(new_sequence(), 8'h01, 8'd1, REG_IDENTITY, '{}, 16'h4C32));
  expect_dropped("request with a wrong magic", frame);
  begin
    octets_t payload = request_bytes(new_sequence(), 8'h01, 8'd1, REG_IDENTITY, '{});
    payload = payload[0:10];
    expect_dropped("payload of 11 bytes", udp_to_board(from, payload));
  end

  // Malformed requests do nothing and are answered with count 0
  expect_reply("op 3", from, 8'h03, 8'd1, REG_IDENTITY, '{}, ST_MALFORMED, 0, r);
  expect_reply("count 0", from, 8'h01, 8'd0, REG_IDENTITY, '{}, ST_MALFORMED, 0, r);
  expect_reply("count 65", from, 8'h01, 8'd65, REG_IDENTITY, '{}, ST_MALFORMED, 0, r);
  expect_reply("read with data", from, 8'h01, 8'd1, REG_IDENTITY, '{32'h1}, ST_MALFORMED, 0, r);
  expect_reply("write of two words with one", from, 8'h02, 8'd2, REG_SCRATCH, '{32'h0BAD_0BAD}, ST_MALFORMED, 0, r);

  // Bad addresses stop a request at the failing word
  expect_reply("read of 0x007", from, 8'h01, 8'd1, 32'h007, '{}, ST_BAD_ADDRESS, 0, r);
  expect_reply("write of the identity", from, 8'h02, 8'd1, REG_IDENTITY, '{32'h1}, ST_BAD_ADDRESS, 0, r);
  expect_reply("write of the lock word", from, 8'h02, 8'd1, 32'h005, '{32'h1}, ST_BAD_ADDRESS, 0, r);
  expect_reply("read of lane word 6", from, 8'h01, 8'd1, REG_LANE_BASE + 6, '{}, ST_BAD_ADDRESS, 0, r);
  expect_reply("read of global word 5", from, 8'h01, 8'd1, 32'h305, '{}, ST_BAD_ADDRESS, 0, r);
  expect_reply("read of gain word 0x600", from, 8'h01, 8'd1, GAIN_BASE + 32'h600, '{}, ST_BAD_ADDRESS, 0, r);
  expect_reply("read of spy word 0x650", from, 8'h01, 8'd1, SPY_BASE + 32'h650, '{}, ST_BAD_ADDRESS, 0, r);
  expect_reply("write of a spy cell", from, 8'h02, 8'd1, SPY_BASE, '{32'h1}, ST_BAD_ADDRESS, 0, r);

  // Identity, status and command words, with a block that runs into a gap
  expect_reply("read of 0x000 to 0x007", from, 8'h01, 8'd8, REG_IDENTITY, '{}, ST_BAD_ADDRESS, 7, r);
  if (r.words.size() != 7)
    fail_in(protocol_test, $sformatf("read of 0x000 to 0x007 returned %0d words", r.words.size()));
  else begin
    logic [31:0] want [7] = '{IDENT, 32'h0001_0000, 32'h5, 32'h0, 32'h1, 32'hFFFF_FFFF, 32'h0};
    for (int i = 0; i < 7; i++)
      if (i != 6 && r.words[i] != want[i])
        fail_in(protocol_test, $sformatf("word %03h reads %08h, expected %08h", i, r.words[i], want[i]));
  end

  // A repeated sequence number returns the stored reply and runs nothing
  n = new_sequence();
  exchange(udp_to_board(from, request_bytes(n, 8'h02, 8'd1, REG_SCRATCH, '{32'h1234_5678})), r, frames);
  if (!r.udp || r.sequence_number != n || r.status != ST_OK)
    fail_in(protocol_test, "scratch write not answered OK");
  exchange(udp_to_board(from, request_bytes(n, 8'h02, 8'd1, REG_SCRATCH, '{32'h8765_4321})), r, frames);
  if (!r.udp || r.sequence_number != n || r.status != ST_OK || r.op != 8'h82 || r.count != 1)
    fail_in(protocol_test, "repeated scratch write did not get the stored reply");
  host_read(REG_SCRATCH, data, status);
  if (status != ST_OK || data != 32'h1234_5678)
    fail_in(protocol_test, $sformatf("scratch reads %08h status %0d after a repeated write, expected 12345678", data, status));

  // A reply goes back to the peer that sent the request
  n = new_sequence();
  exchange(udp_to_board(other, request_bytes(n, 8'h01, 8'd1, REG_SCRATCH, '{})), r, frames);
  if (!r.udp || r.sequence_number != n || r.to_mac != other.mac || r.to_ip != other.ip || r.to_port != other.port ||
      r.words.size() != 1 || r.words[0] != 32'h1234_5678)
    fail_in(protocol_test, $sformatf("reply to a second peer went to %012h %08h port %0d", r.to_mac, r.to_ip, r.to_port));
endtask
`endif
