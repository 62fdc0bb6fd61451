// RGMII host model: sends ARP and UDP requests to the tau finder and collects its replies.
module rgmii_host #(
  parameter logic [47:0] HOST_MAC  = 48'h02_00_00_00_00_0A,
  parameter logic [31:0] HOST_IP   = 32'hC0_A8_01_0A,
  parameter logic [15:0] HOST_PORT = 16'd40000,
  parameter logic [47:0] DUT_MAC   = 48'h02_4C_31_54_41_01,
  parameter logic [31:0] DUT_IP    = 32'hC0_A8_01_64,
  parameter logic [15:0] DUT_PORT  = 16'd50001,
  parameter logic [15:0] MAGIC     = 16'h4C31,
  parameter realtime     PERIOD    = 8.0ns
) (
  output logic       rxc,                  // to the PHY side of the DUT
  output logic [3:0] rxd,
  output logic       rx_ctl,
  input  logic       txc,
  input  logic [3:0] txd,
  input  logic       tx_ctl
);
  timeunit 1ns;
  timeprecision 1ps;

  typedef byte unsigned bytes_t[$];

  localparam byte unsigned OP_READ = 8'h01, OP_WRITE = 8'h02;

  realtime     timeout = 200us;            // wait for one reply
  int          frames_sent;
  int          frames_received;
  int          fcs_errors;
  logic [15:0] sequence_next = 16'h0100;
  bytes_t      received[$];                // frames from the DUT, without preamble and FCS
  bytes_t      outgoing[$];                // frames to send, with preamble and FCS
  realtime     last_start;                 // first rxc edge of the last frame sent

  // CRC
  function automatic logic [31:0] crc32(bytes_t data);
    logic [31:0] crc = '1;
    foreach (data[i])
      for (int b = 0; b < 8; b++)
        crc = (crc >> 1) ^ ((crc[0] ^ data[i][b]) ? 32'hEDB88320 : 32'h0);
    return ~crc;
  endfunction

  // SENDING
  // Data changes a quarter period before each clock edge, as from a PHY with its clock delayed.
  // +rgmii_rx_delay_ps=N starts the receive clock N ps later, which sets its phase to the
  // design's clocks.
  initial begin
    int delay_ps = 0;
    rxc = 1'b0;
    rxd = '0;
    rx_ctl = 1'b0;
    void'($value$plusargs("rgmii_rx_delay_ps=%d", delay_ps));
    if (delay_ps > 0) #(delay_ps * 1ps);
    forever begin
      bytes_t frame;
      byte unsigned value;
      logic         valid;
      int           position;
      if (outgoing.size() != 0) frame = outgoing.pop_front();
      else frame = {};
      position = 0;
      do begin
        valid = position < frame.size();
        value = valid ? frame[position] : 8'h00;
        rxd = value[3:0];
        rx_ctl = valid;
        if (valid && position == 0) last_start = $realtime + PERIOD / 4;
        #(PERIOD / 4) rxc = 1'b1;
        #(PERIOD / 4) rxd = value[7:4];
        #(PERIOD / 4) rxc = 1'b0;
        #(PERIOD / 4);
        position++;
      end while (position < (frame.size() == 0 ? 1 : frame.size() + 12));
    end
  end

  // A length past 60 pads the frame with zeros to that many bytes before the FCS.
  task automatic send_frame(bytes_t frame, bit bad_fcs = 0, int length = 60);
    bytes_t wire_bytes;
    logic [31:0] fcs;
    while (frame.size() < 60 || frame.size() < length) frame.push_back(8'h00);
    fcs = crc32(frame);
    if (bad_fcs) fcs ^= 32'h0000_0100;
    wire_bytes = {8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'hD5};
    foreach (frame[i]) wire_bytes.push_back(frame[i]);
    for (int i = 0; i < 4; i++) wire_bytes.push_back(fcs[8*i +: 8]);
    outgoing.push_back(wire_bytes);
    frames_sent++;
  endtask

  function automatic void put16(ref bytes_t frame, input logic [15:0] value);
    frame.push_back(value[15:8]);
    frame.push_back(value[7:0]);
  endfunction

  function automatic void put32(ref bytes_t frame, input logic [31:0] value);
    put16(frame, value[31:16]);
    put16(frame, value[15:0]);
  endfunction

  function automatic void put48(ref bytes_t frame, input logic [47:0] value);
    put16(frame, value[47:32]);
    put32(frame, value[31:0]);
  endfunction

  // UDP frame around a payload, with a correct IPv4 header checksum
  function automatic bytes_t udp_frame(bytes_t payload);
    bytes_t frame;
    logic [31:0] sum;
    logic [15:0] total;
    total = 16'(28 + payload.size());
    put48(frame, DUT_MAC);
    put48(frame, HOST_MAC);
    put16(frame, 16'h0800);
    sum = 32'h4500 + total + 32'h4000 + 32'h4011 + HOST_IP[31:16] + HOST_IP[15:0] + DUT_IP[31:16] + DUT_IP[15:0];
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    put16(frame, 16'h4500);
    put16(frame, total);
    put16(frame, 16'h0000);
    put16(frame, 16'h4000);
    put16(frame, 16'h4011);
    put16(frame, ~sum[15:0]);
    put32(frame, HOST_IP);
    put32(frame, DUT_IP);
    put16(frame, HOST_PORT);
    put16(frame, DUT_PORT);
    put16(frame, 16'(8 + payload.size()));
    put16(frame, 16'h0000);
    foreach (payload[i]) frame.push_back(payload[i]);
    return frame;
  endfunction

  function automatic bytes_t request_payload(logic [15:0] sequence_number, byte unsigned op,
                                             byte unsigned count, logic [31:0] address,
                                             logic [31:0] data[$], logic [15:0] magic = MAGIC);
    bytes_t payload;
    put16(payload, magic);
    put16(payload, sequence_number);
    payload.push_back(op);
    payload.push_back(count);
    put16(payload, 16'h0000);
    put32(payload, address);
    foreach (data[i]) put32(payload, data[i]);
    return payload;
  endfunction

  // RECEIVING
  initial begin
    bytes_t      wire_bytes;
    logic [3:0]  low;
    logic        enable;
    forever begin
      @(posedge txc);
      low = txd;
      enable = tx_ctl;
      @(negedge txc);
      if (enable) wire_bytes.push_back({txd, low});
      else if (wire_bytes.size() != 0) begin
        frame_end(wire_bytes);
        wire_bytes = {};
      end
    end
  end

  function automatic void frame_end(bytes_t wire_bytes);
    bytes_t frame;
    int start;
    logic [31:0] fcs;
    start = 0;
    while (start < wire_bytes.size() && wire_bytes[start] == 8'h55) start++;
    if (start != 7 || wire_bytes[start] != 8'hD5 || wire_bytes.size() < start + 1 + 64) begin
      fcs_errors++;
      return;
    end
    for (int i = start + 1; i < wire_bytes.size() - 4; i++) frame.push_back(wire_bytes[i]);
    fcs = {wire_bytes[wire_bytes.size()-1], wire_bytes[wire_bytes.size()-2],
           wire_bytes[wire_bytes.size()-3], wire_bytes[wire_bytes.size()-4]};
    if (fcs != crc32(frame)) begin
      fcs_errors++;
      return;
    end
    frames_received++;
    received.push_back(frame);
  endfunction

  // Next received frame, or an empty one after the timeout
  task automatic next_frame(output bytes_t frame, input realtime wait_time = timeout);
    realtime deadline = $realtime + wait_time;
    while (received.size() == 0 && $realtime < deadline) #(PERIOD);
    if (received.size() != 0) frame = received.pop_front();
    else frame = {};
  endtask

  // Checks the Ethernet, IPv4 and UDP headers of a reply and returns its payload
  function automatic bit reply_payload(bytes_t frame, output bytes_t payload);
    logic [31:0] sum;
    int length;
    payload = {};
    if (frame.size() < 42) return 0;
    if ({frame[0], frame[1], frame[2], frame[3], frame[4], frame[5]} != HOST_MAC) return 0;
    if ({frame[6], frame[7], frame[8], frame[9], frame[10], frame[11]} != DUT_MAC) return 0;
    if ({frame[12], frame[13]} != 16'h0800 || frame[14] != 8'h45 || frame[23] != 8'd17) return 0;
    sum = 0;
    for (int i = 14; i < 34; i += 2) sum += {frame[i], frame[i+1]};
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    if (sum[15:0] != 16'hFFFF) return 0;
    if ({frame[26], frame[27], frame[28], frame[29]} != DUT_IP) return 0;
    if ({frame[30], frame[31], frame[32], frame[33]} != HOST_IP) return 0;
    if ({frame[34], frame[35]} != DUT_PORT || {frame[36], frame[37]} != HOST_PORT) return 0;
    length = int'({frame[38], frame[39]}) - 8;
    if ({frame[16], frame[17]} != 16'(length + 28) || frame.size() < 42 + length) return 0;
    for (int i = 0; i < length; i++) payload.push_back(frame[42 + i]);
    return 1;
  endfunction

  // REQUESTS
  // Sends one request and waits for the reply with its sequence number.
  // status is the reply's status, or -1 when no valid reply came.
  task automatic transact(input byte unsigned op, input logic [31:0] address, input int count,
                          input logic [31:0] data[$], output int status, output logic [31:0] rdata[$],
                          input int sequence_number = -1, input bit bad_fcs = 0,
                          input realtime wait_time = timeout);
    logic [15:0] number;
    bytes_t frame, payload;
    realtime deadline;
    if (sequence_number < 0) begin
      number = sequence_next;
      sequence_next = sequence_next + 16'd1;
    end else
      number = 16'(sequence_number);
    send_frame(udp_frame(request_payload(number, op, 8'(count), address, data)), bad_fcs);
    status = -1;
    rdata = {};
    deadline = $realtime + wait_time;
    while ($realtime < deadline) begin
      next_frame(frame, deadline - $realtime);
      if (frame.size() == 0) break;
      if (!reply_payload(frame, payload) || payload.size() < 12) continue;
      if ({payload[0], payload[1]} != MAGIC || {payload[2], payload[3]} != number) continue;
      status = payload[6];
      for (int i = 12; i + 3 < payload.size(); i += 4)
        rdata.push_back({payload[i], payload[i+1], payload[i+2], payload[i+3]});
      break;
    end
  endtask

  task automatic write_word(input logic [31:0] address, input logic [31:0] data, output int status);
    logic [31:0] rdata[$];
    transact(OP_WRITE, address, 1, '{data}, status, rdata);
  endtask

  task automatic read_word(input logic [31:0] address, output logic [31:0] data, output int status);
    logic [31:0] rdata[$];
    transact(OP_READ, address, 1, '{}, status, rdata);
    data = rdata.size() != 0 ? rdata[0] : 'x;
  endtask

  task automatic write_block(input logic [31:0] address, input logic [31:0] data[$], output int status);
    logic [31:0] rdata[$];
    transact(OP_WRITE, address, data.size(), data, status, rdata);
  endtask

  task automatic read_block(input logic [31:0] address, input int count, output logic [31:0] data[$],
                            output int status);
    transact(OP_READ, address, count, '{}, status, data);
  endtask

  // PIPELINED REQUESTS
  // Requests queued in one time step leave back to back with the minimum interframe gap,
  // and their replies are collected by sequence number.
  int          reply_status [logic [15:0]];
  logic [31:0] reply_words [logic [15:0]][$];
  int          reply_order [$];

  task automatic send_request(input byte unsigned op, input logic [31:0] address, input int count,
                              input logic [31:0] data[$], output logic [15:0] number,
                              input bit bad_fcs = 0);
    number = sequence_next;
    sequence_next = sequence_next + 16'd1;
    send_frame(udp_frame(request_payload(number, op, 8'(count), address, data)), bad_fcs);
  endtask

  // Waits for the reply to one request, filing any other reply that comes first
  task automatic wait_reply(input logic [15:0] number, output int status, output logic [31:0] rdata[$],
                            input realtime wait_time = timeout);
    bytes_t frame, payload;
    realtime deadline = $realtime + wait_time;
    status = -1;
    rdata = {};
    while (!reply_status.exists(number) && $realtime < deadline) begin
      next_frame(frame, deadline - $realtime);
      if (frame.size() == 0) break;
      if (!reply_payload(frame, payload) || payload.size() < 12 || {payload[0], payload[1]} != MAGIC)
        continue;
      begin
        logic [15:0] got = {payload[2], payload[3]};
        reply_status[got] = payload[6];
        reply_words[got] = {};
        reply_order.push_back(int'(got));
        for (int i = 12; i + 3 < payload.size(); i += 4)
          reply_words[got].push_back({payload[i], payload[i+1], payload[i+2], payload[i+3]});
      end
    end
    if (reply_status.exists(number)) begin
      status = reply_status[number];
      rdata = reply_words[number];
      reply_status.delete(number);
      reply_words.delete(number);
    end
  endtask

  // ARP
  // Asks for the DUT's address and returns 1 when a correct reply came.
  task automatic arp_request(output bit ok);
    bytes_t frame, reply;
    put48(frame, 48'hFFFF_FFFF_FFFF);
    put48(frame, HOST_MAC);
    put16(frame, 16'h0806);
    put16(frame, 16'h0001);
    put16(frame, 16'h0800);
    frame.push_back(8'd6);
    frame.push_back(8'd4);
    put16(frame, 16'h0001);
    put48(frame, HOST_MAC);
    put32(frame, HOST_IP);
    put48(frame, 48'h0);
    put32(frame, DUT_IP);
    send_frame(frame);
    next_frame(reply);
    ok = reply.size() >= 42
      && {reply[0], reply[1], reply[2], reply[3], reply[4], reply[5]} == HOST_MAC
      && {reply[12], reply[13]} == 16'h0806 && {reply[20], reply[21]} == 16'h0002
      && {reply[22], reply[23], reply[24], reply[25], reply[26], reply[27]} == DUT_MAC
      && {reply[28], reply[29], reply[30], reply[31]} == DUT_IP
      && {reply[32], reply[33], reply[34], reply[35], reply[36], reply[37]} == HOST_MAC
      && {reply[38], reply[39], reply[40], reply[41]} == HOST_IP;
  endtask
endmodule
