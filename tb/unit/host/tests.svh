// Directed tests of tb_host, included inside the module.

task automatic expect_word(input logic [31:0] address, input logic [31:0] expected, input string what);
  logic [31:0] value;
  int status;
  host.read_word(address, value, status);
  check(status == OK && value === expected,
        $sformatf("%s: read 0x%0h gave status %0d value 0x%0h, expected 0x%0h", what, address, status, value, expected));
endtask

task automatic expect_status(input bit write, input logic [31:0] address, input int expected, input string what);
  logic [31:0] value;
  int status;
  if (write) host.write_word(address, 32'h1234_5678, status);
  else       host.read_word(address, value, status);
  check(status == expected, $sformatf("%s: 0x%0h gave status %0d, expected %0d", what, address, status, expected));
endtask

// INTERLOCK
// Rapid configuration writes, which must never change the bus while a copy is in flight.
task automatic configuration_burst();
  logic [31:0] words[$];
  int status;
  for (int round = 0; round < 6; round++) begin
    words = {};
    for (int k = 0; k < 16; k++) words.push_back(32'(round * 256 + k));
    host.write_block(32'h110, words, status);
    check(status == OK, $sformatf("configuration block write %0d", round));
  end
endtask

// BASIC ACCESS
task automatic test_basic();
  logic [31:0] value, words[$], back[$];
  int status;
  bit ok;

  check(cfg_valid && cfg_proc == CFG_DEFAULT, "proc copy holds the defaults after power-up");

  host.arp_request(ok);
  check(ok, "ARP reply for the board address");

  expect_word(32'h000, IDENT, "identity");
  host.write_word(SCRATCH, 32'hA5A5_0001, status);
  check(status == OK, "scratch write");
  expect_word(SCRATCH, 32'hA5A5_0001, "scratch read back");

  expect_word(32'h100, 32'hFFFF_FFFF, "lane_enable default");
  expect_word(32'h101, 32'd15, "seed_threshold default");
  expect_word(32'h103, 32'd8, "iso_d2 default");
  expect_word(32'h120, 32'd1024, "calib default");
  expect_word(32'h147, 32'd255, "emf_max[7] default");

  host.write_word(32'h101, 32'd77, status);
  check(status == OK, "seed_threshold write");
  #3us;
  check(cfg_proc.seed_threshold == 12'd77, "seed_threshold copied into clk_proc");

  for (int k = 0; k < 16; k++) words.push_back(32'h1000 + 32'(k));
  host.write_block(32'h110, words, status);
  check(status == OK, "pileup factor block write");
  host.read_block(32'h110, 16, back, status);
  check(status == OK && back == words, "pileup factor block read");
  #3us;
  check(cfg_proc.pileup_factor[7][1] == 16'h100F && cfg_proc.pileup_factor[0][0] == 16'h1000,
        "pileup factors copied into clk_proc");

  configuration_burst();
  wait_copied();
  check(cfg_proc == ctrl_configuration(), "proc copy equals the control registers after a burst");
endtask

// ADDRESSES AND STATUS CODES
task automatic test_addresses();
  expect_status(0, 32'h10B, BAD_ADDRESS, "gap in the configuration block");
  expect_status(0, 32'h206, BAD_ADDRESS, "reserved lane word");
  expect_status(0, 32'h007, BAD_ADDRESS, "unused identity word");
  expect_status(1, 32'h000, BAD_ADDRESS, "write to the identity");
  expect_status(1, 32'h201, BAD_ADDRESS, "write to a counter");
  expect_status(0, 32'h403, BAD_ADDRESS, "unused monitor word");
  expect_status(1, MON_STATUS, BAD_ADDRESS, "write to the monitor");
  expect_status(0, 32'h500, BAD_ADDRESS, "hole above the monitor");
  expect_status(0, 32'h1_0600, BAD_ADDRESS, "past the gain table");
  expect_status(0, 32'h2_0100, BAD_ADDRESS, "past the history");
  expect_status(0, 32'h4_0000, BAD_ADDRESS, "past the spy buffers");
  expect_status(0, 32'h8000_0000, BAD_ADDRESS, "high address");
  expect_word(32'h002, 32'h5, "status word: proc ready, scrub enabled");
endtask

// TABLES
task automatic test_tables();
  logic [31:0] words[$], back[$];
  int status;
  bit same;

  for (int k = 0; k < 64; k++) words.push_back(32'hC000_0000 + 32'(k * 7));
  host.write_block(32'h1_0064, words, status);
  check(status == OK, "gain block write of 64 words");
  same = 1;
  for (int k = 0; k < 64; k++) same &= tables.gain[100 + k] == words[k];
  check(same, "gain block arrived in the table");
  host.read_block(32'h1_0064, 64, back, status);
  check(status == OK && back == words, "gain block read of 64 words");

  host.read_block(32'h2_00FE, 2, back, status);
  check(status == OK && back.size() == 2 && back[0] == 32'h1FE && back[1] == 32'h1FF, "history read");
  expect_word(32'h3_0010, 32'h5000_0010, "spy read");
  expect_status(1, 32'h3_0010, BAD_ADDRESS, "spy write refused by the processing side");

  tables.fault[200] = 2'd2;
  tables.fault[201] = 2'd1;
  expect_status(0, 32'h1_00C8, ECC, "uncorrectable gain word");
  expect_word(32'h1_00C9, 32'(201 * 3), "corrected gain word");
  expect_word(32'h303, 32'd1, "host corrected-read counter");
  host.read_block(32'h1_00C6, 4, back, status);
  check(status == ECC && back.size() == 2, "block read stops at the uncorrectable word");
  tables.fault[200] = 2'd0;
  tables.fault[201] = 2'd0;
endtask

// PROTOCOL RULES
task automatic test_protocol();
  logic [31:0] back[$], value;
  byte unsigned frame[$];
  int status, bad_before;

  host.transact(8'h07, SCRATCH, 1, '{}, status, back);
  check(status == MALFORMED, "unknown op");
  host.transact(8'h01, SCRATCH, 0, '{}, status, back);
  check(status == MALFORMED, "count 0");
  host.transact(8'h01, SCRATCH, 65, '{}, status, back);
  check(status == MALFORMED, "count 65");
  host.transact(8'h02, SCRATCH, 2, '{32'h1}, status, back);
  check(status == MALFORMED, "write with one word missing");
  host.transact(8'h01, SCRATCH, 1, '{32'h1}, status, back);
  check(status == MALFORMED, "read carrying data");
  expect_word(SCRATCH, 32'hA5A5_0001, "scratch untouched by malformed requests");

  host.send_frame(host.udp_frame(host.request_payload(16'h0F00, 8'h01, 8'd1, SCRATCH, '{}, 16'hBEEF)));
  host.next_frame(frame, 20us);
  check(frame.size() == 0, "bad magic gets no reply");

  // Repeated sequence number: the stored reply comes back and the write is not done again
  host.transact(8'h02, SCRATCH, 1, '{32'h0000_7001}, status, back, 16'h7000);
  check(status == OK, "write with sequence 0x7000");
  host.transact(8'h02, SCRATCH, 1, '{32'h0000_7002}, status, back, 16'h7000);
  check(status == OK, "repeat of sequence 0x7000 answered");
  expect_word(SCRATCH, 32'h0000_7001, "repeat of sequence 0x7000 not executed");

  // A lost reply: the host sends the same request again and gets the stored reply
  host.transact(8'h01, 32'h1_0064, 3, '{}, status, back, 16'h7100);
  host.transact(8'h01, 32'h1_0064, 3, '{}, status, back, 16'h7100);
  check(status == OK && back.size() == 3 && back[0] == 32'hC000_0000, "resent read reply");

  // Bad FCS
  host.read_word(RX_BAD, value, status);
  bad_before = int'(value);
  host.transact(8'h02, SCRATCH, 1, '{32'hDEAD_0000}, status, back, -1, 1, 20us);
  check(status == NONE, "frame with a bad FCS gets no reply");
  expect_word(SCRATCH, 32'h0000_7001, "frame with a bad FCS not executed");
  expect_word(RX_BAD, 32'(bad_before + 1), "bad frame counted");
endtask

// BACK TO BACK
task automatic test_back_to_back();
  logic [15:0] first;
  int replies, good;
  byte unsigned frame[$], payload[$];

  first = host.sequence_next;
  for (int k = 0; k < 12; k++)
    host.send_frame(host.udp_frame(host.request_payload(first + 16'(k), 8'h01, 8'd1,
                                   k % 2 == 0 ? SCRATCH : 32'h000, '{})));
  host.sequence_next = first + 16'd12;
  replies = 0;
  good = 0;
  for (int k = 0; k < 12; k++) begin
    host.next_frame(frame, 100us);
    if (frame.size() == 0) break;
    replies++;
    if (host.reply_payload(frame, payload) && {payload[2], payload[3]} == first + 16'(k) && payload[6] == 0
        && {payload[12], payload[13], payload[14], payload[15]} == (k % 2 == 0 ? 32'h0000_7001 : IDENT))
      good++;
  end
  check(replies == 12 && good == 12, $sformatf("back-to-back requests: %0d replies, %0d good", replies, good));
endtask

// LONG FRAME THEN SHORT
// A 64-word write leaves straight before a read, so the read's frame is committed while the
// MAC is still publishing the write's 310 bytes.
task automatic test_long_then_short();
  logic [31:0] words[$], back[$];
  logic [15:0] write_number, read_number;
  int write_status, read_status, overlaps_before;

  for (int k = 0; k < 64; k++) words.push_back(32'hD000_0000 + 32'(k));
  overlaps_before = commit_overlaps;
  host.send_request(8'h02, 32'h1_0200, 64, words, write_number);
  host.send_request(8'h01, SCRATCH, 1, '{}, read_number);
  host.wait_reply(write_number, write_status, back);
  host.wait_reply(read_number, read_status, back);
  check(write_status == OK && read_status == OK && back.size() == 1 && back[0] == 32'h0000_7001,
        $sformatf("short request behind a long one: write status %0d, read status %0d", write_status, read_status));
  check(commit_overlaps > overlaps_before, "short frame committed while the long one was still being published");
  host.read_block(32'h1_0200, 64, back, read_status);
  check(read_status == OK && back == words, "long write arrived whole");
endtask

// FRAMES PAST THE LENGTH LIMIT
// Each frame carries a scratch write padded with zeros after its datagram, and a scratch read leaves
// straight behind it. A frame longer than 1,536 bytes without its FCS must be dropped and counted
// once in 0x404, so the write never runs and the read is the only frame out of the ring.
task automatic frame_limit_round(input int length);
  localparam int LONGEST = 1536;
  localparam int READ_FRAME = 60;          // 54 bytes padded to the minimum
  bit          kept;
  logic [31:0] scratch_before, bad_before, full_before, value, back[$];
  logic [15:0] write_number, read_number;
  int          status, read_status, write_status, sizes_before, starts_before, commits_before;
  int          sizes[$], expected_sizes[$];

  kept = length <= LONGEST;
  host.read_word(SCRATCH, scratch_before, status);
  check(status == OK, $sformatf("scratch read before the %0d-byte frame", length));
  host.read_word(RX_BAD, bad_before, status);
  check(status == OK, $sformatf("0x404 read before the %0d-byte frame", length));
  host.read_word(RX_FULL, full_before, status);
  check(status == OK, $sformatf("0x405 read before the %0d-byte frame", length));
  sizes_before = ring_frame_sizes.size();
  starts_before = protocol_starts;
  commits_before = commits;

  write_number = host.sequence_next;
  host.sequence_next = write_number + 16'd1;
  value = 32'h1E46_0000 + 32'(length);
  host.send_frame(host.udp_frame(host.request_payload(write_number, 8'h02, 8'd1, SCRATCH, '{value})), 0, length);
  host.send_request(8'h01, SCRATCH, 1, '{}, read_number);
  host.wait_reply(read_number, read_status, back);
  check(read_status == OK && back.size() == 1 && back[0] == (kept ? value : scratch_before),
        $sformatf("read behind a %0d-byte frame: status %0d, %0d words, scratch 0x%0h", length, read_status,
                  back.size(), back.size() != 0 ? back[0] : 32'hx));
  host.wait_reply(write_number, write_status, back, kept ? 200us : 5us);
  if (kept) check(write_status == OK, $sformatf("write in a %0d-byte frame answered, status %0d", length, write_status));
  else      check(write_status == NONE, $sformatf("no reply to the write in a %0d-byte frame, status %0d", length,
                                                   write_status));

  sizes = ring_frame_sizes[sizes_before:$];
  if (kept) expected_sizes.push_back(length);
  expected_sizes.push_back(READ_FRAME);
  check(sizes == expected_sizes, $sformatf("frames out of the ring for a %0d-byte frame and a read: %p", length, sizes));
  check(protocol_starts - starts_before == expected_sizes.size(),
        $sformatf("requests reaching the protocol for a %0d-byte frame and a read: %0d", length,
                  protocol_starts - starts_before));
  check(commits - commits_before == expected_sizes.size(),
        $sformatf("frames committed to the ring for a %0d-byte frame and a read: %0d", length, commits - commits_before));

  expect_word(RX_BAD, bad_before + (kept ? 32'd0 : 32'd1), $sformatf("0x404 after a %0d-byte frame", length));
  expect_word(RX_FULL, full_before, $sformatf("0x405 after a %0d-byte frame", length));
  if (kept) begin
    host.write_word(SCRATCH, scratch_before, status);
    check(status == OK, "scratch restored");
  end
endtask

// The count after the SFD passes 2,048 once in the 2,200-byte frame and twice in the 4,200-byte
// frame. Both end at least 64 bytes past the last wrap, so a count that had lost the bytes before
// it would see a frame of legal length.
task automatic test_frame_limit();
  frame_limit_round(1536);
  frame_limit_round(1537);
  frame_limit_round(2200);
  frame_limit_round(4200);
endtask

// LANES AND COUNTERS
task automatic lane_toggle(input int lane, input int kind);
  lane_event[lane][kind] = !lane_event[lane][kind];
  #1.2us;
endtask

task automatic global_toggle(input int source);
  global_event[source] = !global_event[source];
  #1.2us;
endtask

task automatic test_counters();
  int status;
  lane_tap[3] = 7'd42;
  #200ns;
  lane_locked[3] = 1'b1;
  #1us;
  expect_word(32'h218, {7'd0, 1'b1, 1'b0, 7'd42, 7'd0, 1'b1, 1'b0, 7'd42}, "lane 3 status and stored tap");
  expect_word(32'h005, 32'h0000_0008, "locked lanes with lane 3 locked");
  check(tap_stored[3] == 7'd42 && tap_stored_valid[3], "stored tap offered to lane 3");
  lane_locked[3] = 1'b0;
  lane_tap[3] = 7'd0;
  #1us;
  check(tap_stored[3] == 7'd42 && tap_stored_valid[3], "stored tap kept while lane 3 searches");

  repeat (3) lane_toggle(5, 0);
  lane_toggle(5, 4);
  lane_toggle(31, 2);
  repeat (2) global_toggle(2);
  expect_word(32'h229, 32'd3, "lane 5 CRC errors");
  expect_word(32'h22D, 32'd1, "lane 5 searches");
  expect_word(32'h2FB, 32'd1, "lane 31 reloads");
  expect_word(32'h30A, 32'd2, "global event 2");

  host.write_word(COMMAND, 32'h1, status);
  check(status == OK, "clear lane counters");
  expect_word(32'h229, 32'd0, "lane counters cleared");
  expect_word(32'h30A, 32'd2, "global counters kept by a lane clear");
endtask

// SCRUB
task automatic test_scrub();
  logic [31:0] value, passes;
  int status, waited;
  host.read_word(32'h302, passes, status);
  tables.fault[5] = 2'd1;
  tables.fault[1536 + 9] = 2'd2;
  waited = 0;
  do begin
    #50us;
    waited += 50;
    host.read_word(32'h302, value, status);
  end while (value < passes + 2 && waited < 2000);
  check(value >= passes + 2, $sformatf("two scrub passes completed after %0d us", waited));
  check(tables.fault[5] == 2'd0, "scrub wrote the corrected gain word back");
  expect_word(32'h300, 32'd1, "scrub corrected count");
  host.read_word(32'h301, value, status);
  check(status == OK && (value == 32'd1 || value == 32'd2), "scrub uncorrectable count, once per pass over the word");
  tables.fault[1536 + 9] = 2'd0;
endtask

// CLOCK LOSS
task automatic test_clock_loss();
  logic [31:0] value;
  int status;
  realtime start;

  clocks_present(0);
  #3us;
  check(!clk_ctrl_en && rst_proc && rst_lane_l && rst_lane_r && !rst_ctrl, "loss gates clk_ctrl and holds proc and lanes");
  start = $realtime;
  expect_status(0, SCRATCH, UNAVAILABLE, "register read during the loss");
  check($realtime - start < 10us, $sformatf("unavailable answered in %0t", $realtime - start));
  expect_status(1, 32'h101, UNAVAILABLE, "configuration write during the loss");
  expect_status(0, 32'h1_0000, UNAVAILABLE, "table read during the loss");
  host.read_word(MON_STATUS, value, status);
  check(status == OK && value[0] && !value[1] && value[5] && value[8] && value[9] && !value[11],
        $sformatf("monitor status during the loss 0x%0h", value));
  expect_word(MON_LOSSES, 32'd1, "loss counted");

  clocks_present(1);
  wait (clk_ctrl_en);
  check(rst_proc && rst_lane_l, "clk_ctrl enabled before proc and lanes are released");
  wait (!rst_proc);
  check(rst_lane_l && rst_lane_r, "proc released before the lanes");
  wait (!rst_lane_l && !rst_lane_r);
  #2us;
  expect_word(SCRATCH, 32'h0000_7001, "scratch kept through the loss");
  expect_word(32'h101, 32'd77, "configuration kept through the loss");
  expect_word(32'h30A, 32'd2, "counter kept through the loss");
  wait_copied();
  check(cfg_valid && cfg_proc == ctrl_configuration(), "configuration copied again after the proc reset");
  check(tap_stored[3] == 7'd42 && tap_stored_valid[3], "stored tap kept through the loss");
endtask

// DOMAIN RESETS
task automatic test_resets();
  logic [31:0] back[$], value;
  int status, ok_count, unavailable_count, wrong;
  realtime released;

  // Proc reset by command, with scrub traffic running and host table reads around it
  host.write_word(COMMAND, 32'h10, status);
  check(status == OK, "proc reset command");
  ok_count = 0;
  unavailable_count = 0;
  wrong = 0;
  for (int k = 0; k < 12; k++) begin
    host.read_word(32'h1_0064, value, status);
    if (status == OK && value == 32'hC000_0000) ok_count++;
    else if (status == UNAVAILABLE) unavailable_count++;
    else wrong++;
  end
  check(wrong == 0 && ok_count > 0, $sformatf("table reads across a proc reset: %0d ok, %0d unavailable, %0d wrong",
                                             ok_count, unavailable_count, wrong));
  check(tables.stale == 0, "no table request executed that the control side had given up");
  wait_copied();
  check(cfg_valid && cfg_proc == ctrl_configuration(), "configuration copied after the proc reset");

  // Lane reset by command touches one side only
  fork
    host.write_word(COMMAND, 32'h20, status);
    begin
      wait (rst_lane_l);
      check(!rst_lane_r && !rst_proc, "left lane reset alone");
    end
  join

  // Ctrl reset in the middle of a block write
  fork
    host.write_block(32'h1_0100, '{32'h1, 32'h2, 32'h3, 32'h4, 32'h5, 32'h6, 32'h7, 32'h8,
                                    32'h9, 32'hA, 32'hB, 32'hC, 32'hD, 32'hE, 32'hF, 32'h10}, status);
    begin
      #3us;
      reset_request[3] = 1'b1;
      #500ns;
      reset_request[3] = 1'b0;
    end
  join
  check(status == UNAVAILABLE || status == OK, $sformatf("block write across a ctrl reset, status %0d", status));
  wait (!rst_ctrl);
  host.read_word(SCRATCH, value, status);
  check(status == OK && value == 32'h0, "scratch back to zero after a ctrl reset");
  expect_word(32'h101, 32'd15, "configuration back to defaults after a ctrl reset");
  wait_copied();
  check(cfg_proc.seed_threshold == 12'd15 && cfg_proc == ctrl_configuration(), "default configuration copied after a ctrl reset");
  check(tap_stored[3] == 7'd42 && tap_stored_valid[3], "stored tap kept through a ctrl reset");
  expect_word(32'h30A, 32'd0, "counters cleared by a ctrl reset");

  // Ctrl reset, then an access sent as it ends
  reset_request[3] = 1'b1;
  #500ns;
  reset_request[3] = 1'b0;
  wait (!rst_ctrl);
  released = $realtime;
  host.write_word(SCRATCH, 32'h0000_1234, status);
  check(status == OK, "write sent as the ctrl reset ends");
  expect_word(SCRATCH, 32'h0000_1234, "write after the ctrl reset done once");

  // Eth reset in the middle of a block read: the reply is lost, and state behind it is kept
  fork
    host.read_block(32'h1_0064, 64, back, status);
    begin
      #2us;
      reset_request[4] = 1'b1;
      #500ns;
      reset_request[4] = 1'b0;
    end
  join
  check(status == NONE, "request in flight at an eth reset gets no reply");
  wait (!rst_eth);
  host.write_word(SCRATCH, 32'h0000_5678, status);
  check(status == OK, "write sent as the eth reset ends");
  expect_word(SCRATCH, 32'h0000_5678, "state behind the bridge after an eth reset");
  expect_word(32'h101, 32'd15, "configuration kept through an eth reset");
  check($realtime > released, "order of the reset tests");
endtask

// COUNTERS AT FULL RATE
// Every lane and global toggle changes once a microsecond, which is the most that a source may send.
task automatic test_counter_rate();
  localparam int ROUNDS = 20;
  int status, wrong;
  logic [31:0] value;

  host.write_word(COMMAND, 32'h3, status);
  check(status == OK, "clear all counters before the full-rate run");
  for (int round = 0; round < ROUNDS; round++) begin
    lane_event = ~lane_event;
    global_event = ~global_event;
    #1us;
  end
  #1us;

  wrong = 0;
  foreach (sample_lanes[i])
    for (int offset = 1; offset < 6; offset++) begin
      host.read_word(32'h200 + 32'(8 * sample_lanes[i] + offset), value, status);
      if (status != OK || value != ROUNDS) begin
        wrong++;
        $display("lane %0d offset %0d: status %0d count %0d", sample_lanes[i], offset, status, value);
      end
    end
  for (int i = 0; i < GLOBAL_EVENTS; i++) begin
    host.read_word(32'h308 + 32'(i), value, status);
    if (status != OK || value != ROUNDS) begin
      wrong++;
      $display("global %0d: status %0d count %0d", i, status, value);
    end
  end
  check(wrong == 0, $sformatf("every toggle counted at full rate on all sources, %0d counters wrong", wrong));
endtask

// COUNTER VISIT AFTER A HOST ACCESS
// A host access of a counter word writes the word back in the clock after its free slot, and
// the first visit of the next frame reads its own word in that clock. The reads below repeat
// until several of them have waited at a free slot whose next visit is of the word read. The
// events keep coming at the full rate meanwhile, and every one must be counted.
task automatic test_visit_after_host();
  localparam int LANE        = 9;
  localparam int WANTED      = 4;
  localparam int READ_LIMIT  = 400;
  localparam logic [31:0] LANE_CRC = 32'h200 + 32'(8 * LANE + 1);
  localparam logic [31:0] GLOBAL_0 = 32'h308;
  logic [31:0] lane_start, global_start, start, value;
  int status, reads, toggles, earlier, met, wrong;
  bit running;

  host.read_word(LANE_CRC, lane_start, status);
  check(status == OK, "lane counter read before the visit run");
  host.read_word(GLOBAL_0, global_start, status);
  check(status == OK, "global counter read before the visit run");

  met = 0;
  running = 1'b1;
  fork
    while (running) begin
      lane_event[LANE][0] = !lane_event[LANE][0];
      global_event[0] = !global_event[0];
      toggles++;
      #1.1us;
    end
    while (running) begin
      @(posedge clk_ctrl);
      if (dut.regs.free_slot && !dut.regs.state.initializing && dut.regs.state.mode == 3'd4  // SLOT_WAIT
          && ((dut.regs.host_word == 8'(LANE) && dut.regs.state.visit == 6'(LANE))
              || (dut.regs.host_word == 8'h20 && dut.regs.state.visit == 6'(N_LANES))))
        met++;
    end
    begin
      wrong = 0;
      for (reads = 0; reads < READ_LIMIT && met < WANTED; reads++) begin
        // The pause moves each request against the slot frame. A read may miss the one
        // toggle that was not yet visited when its request left.
        #(13ns * (reads % 37));
        start = reads % 2 == 0 ? lane_start : global_start;
        earlier = toggles;
        host.read_word(reads % 2 == 0 ? LANE_CRC : GLOBAL_0, value, status);
        if (status != OK || value + 32'd1 < start + 32'(earlier) || value > start + 32'(toggles)) wrong++;
      end
      running = 1'b0;
    end
  join
  #2us;
  $display("visit run: %0d reads, %0d at the free slot before their word's visit, %0d toggles", reads, met, toggles);

  check(met >= WANTED, "host access of a counter word waiting at the free slot before that word's visit");
  check(wrong == 0, $sformatf("counts read during the visit run, %0d out of range", wrong));
  host.read_word(LANE_CRC, value, status);
  check(status == OK && value == lane_start + 32'(toggles),
        $sformatf("lane %0d CRC errors after the visit run: %0d, expected %0d", LANE, value, lane_start + 32'(toggles)));
  host.read_word(GLOBAL_0, value, status);
  check(status == OK && value == global_start + 32'(toggles),
        $sformatf("global event 0 after the visit run: %0d, expected %0d", value, global_start + 32'(toggles)));
endtask

// COUNTER CLEAR IN THE COMMAND'S OWN CYCLE
// The slot schedule of the interface (frames of 19 cycles, the last slot free, 35 counter words
// in turn) is stepped here to send a command so that it reaches the register file in the cycle
// whose slot visits a chosen word. The delay from the send to that cycle is measured first with
// a write of the scratch word, which has the same length.
localparam int VISIT_WORDS = 35;
localparam int SLOT_FRAME  = 19;
int command_delay = -1;

// Sends a one-word write and returns the visit pointer and free-slot flag of the register file
// in the cycle that takes it, and that cycle's distance in clk_ctrl cycles from the send.
task automatic timed_write(input logic [31:0] address, input logic [31:0] value, output int delay,
                          output int visit, output bit free, output int status);
  bit arrived = 1'b0;
  delay = -1;
  visit = -1;
  free = 1'b0;
  fork
    for (int cycles = 1; cycles < 4000 && !arrived; cycles++) begin
      @(negedge clk_ctrl);
      if (dut.regs.request && dut.regs.write && dut.regs.address == 18'(address) && dut.regs.state.mode == 3'd0) begin
        arrived = 1'b1;
        delay = cycles;
        visit = int'(dut.regs.state.visit);
        free = dut.regs.free_slot;
      end
    end
    host.write_word(address, value, status);
  join
endtask

function automatic bit visits_after(input int visit, input int frame, input int cycles, input int target);
  for (int c = 0; c < cycles; c++) begin
    if (frame != SLOT_FRAME - 1) visit = visit == VISIT_WORDS - 1 ? 0 : visit + 1;
    frame = frame == SLOT_FRAME - 1 ? 0 : frame + 1;
  end
  return visit == target && frame != SLOT_FRAME - 1;
endfunction

task automatic aimed_command(input logic [31:0] value, input int target, output bit hit, output int visit,
                             output int status);
  int delay, pause, visit_now, frame_now;
  bit free;
  if (command_delay < 0) begin
    @(negedge clk_ctrl);
    timed_write(SCRATCH, 32'h0000_C1EA, command_delay, visit, free, status);
    check(status == OK && command_delay > 0, $sformatf("scratch write for the command delay, %0d cycles", command_delay));
  end
  @(negedge clk_ctrl);
  visit_now = int'(dut.regs.state.visit);
  frame_now = int'(dut.regs.state.frame);
  pause = 0;
  while (!visits_after(visit_now, frame_now, pause + command_delay, target)) pause++;
  repeat (pause) @(negedge clk_ctrl);
  timed_write(COMMAND, value, delay, visit, free, status);
  hit = visit == target && !free;
  if (delay > 0) command_delay = delay;
endtask

// Every lane and global counter has counted one event since the last clear. Each clear is sent
// until it is taken in the cycle that visits its word, and every word of its range must read 0
// at the reply, the visited word included.
task automatic test_clear_at_visit();
  localparam logic [31:0] CLEAR[3] = '{32'h1, 32'h2, 32'h3};
  localparam int          WORD[3]  = '{8, 32, 20};
  logic [31:0] value;
  int status, visit, tries, left;
  bit hit;

  for (int i = 0; i < 3; i++) begin
    tries = 0;
    do begin
      foreach (lane_event[k]) lane_event[k][0] = !lane_event[k][0];
      global_event = ~global_event;
      #1.2us;
      host.read_word(WORD[i] < N_LANES ? 32'h201 + 32'(8 * WORD[i]) : 32'h308 + 32'(3 * (WORD[i] - N_LANES)), value,
                     status);
      check(status == OK && value != 0, $sformatf("counter of word %0d counted before the clear (%0d)", WORD[i], value));
      aimed_command(CLEAR[i], WORD[i], hit, visit, status);
      check(status == OK, $sformatf("clear 0x%0h answered status %0d", CLEAR[i], status));
      left = 0;
      if (CLEAR[i][0])
        for (int k = 0; k < N_LANES; k++) begin
          host.read_word(32'h201 + 32'(8 * k), value, status);
          if (status != OK || value != 0) begin
            left++;
            $display("clear 0x%0h taken at the visit of word %0d: lane %0d CRC count %0d, status %0d", CLEAR[i], visit,
                     k, value, status);
          end
        end
      if (CLEAR[i][1])
        for (int g = 0; g < GLOBAL_EVENTS; g++) begin
          host.read_word(32'h308 + 32'(g), value, status);
          if (status != OK || value != 0) begin
            left++;
            $display("clear 0x%0h taken at the visit of word %0d: 0x%0h reads %0d, status %0d", CLEAR[i], visit,
                     32'h308 + g, value, status);
          end
        end
      check(left == 0, $sformatf("clear 0x%0h taken at the visit of word %0d: %0d counters not zero at the reply",
                                 CLEAR[i], visit, left));
      tries++;
    end while (!hit && tries < 4);
    check(hit, $sformatf("clear 0x%0h taken in the cycle that visits word %0d, %0d tries", CLEAR[i], WORD[i], tries));
  end
endtask

// STORED TAP AT A LANE RESET
// The receiver's tap bits and locked level fall together at its reset, and each reaches clk_ctrl
// through a synchronizer of its own. The tap bits arrive 2 ns before a clk_ctrl edge and the
// locked level 2 ns after it, so one edge sees the new tap beside the old locked level.
task automatic test_tap_at_lane_reset();
  localparam int LANE = 0;
  int status, wrong, first_tap;
  bit watching;

  lane_tap[LANE] = 7'd84;
  #200ns;
  lane_locked[LANE] = 1'b1;
  #1us;
  check(tap_stored[LANE] == 7'd84 && tap_stored_valid[LANE], "tap 84 stored for lane 0");

  wrong = 0;
  first_tap = -1;
  watching = 1'b1;
  fork
    host.write_word(COMMAND, 32'h20, status);
    begin
      @(posedge rst_lane_l);
      @(posedge clk_ctrl);
      #23ns lane_tap[LANE] = 7'd0;
      #4ns  lane_locked[LANE] = 1'b0;
    end
    while (watching) begin
      @(posedge clk_ctrl);
      if (tap_stored_valid[LANE] && tap_stored[LANE] != 7'd84) begin
        if (first_tap < 0) first_tap = int'(tap_stored[LANE]);
        wrong++;
      end
    end
    begin
      wait (rst_lane_l);
      wait (!rst_lane_l);
      #2us;
      watching = 1'b0;
    end
  join
  check(status == OK, $sformatf("lane reset command answered status %0d", status));
  check(wrong == 0, $sformatf("stored tap of lane 0 kept at 84 through its reset, %0d cycles offered tap %0d", wrong,
                              first_tap));
  check(tap_stored[LANE] == 7'd84 && tap_stored_valid[LANE],
        $sformatf("stored tap of lane 0 after the reset: %0d, valid %b", tap_stored[LANE], tap_stored_valid[LANE]));
  expect_word(32'h200, {7'd0, 1'b1, 1'b0, 7'd84, 7'd0, 1'b0, 1'b0, 7'd0}, "lane 0 status after its reset");

  lane_tap[LANE] = 7'd84;
  #200ns;
  lane_locked[LANE] = 1'b1;
  #1us;
  expect_word(32'h200, {7'd0, 1'b1, 1'b0, 7'd84, 7'd0, 1'b1, 1'b0, 7'd84}, "lane 0 locked again at its stored tap");
  lane_locked[LANE] = 1'b0;
  #200ns;
  lane_tap[LANE] = 7'd0;
endtask

// RESETS OF THE EVENT SOURCES
// The toggles of tau_core keep their level through the resets of their domains, so the bench
// holds them while each reset runs, and the register file must count nothing for the reset.
task automatic test_reset_counts();
  localparam int          SOURCE[3]  = '{4, 5, 6};
  localparam logic [31:0] COMMAND_BIT[3] = '{32'h10, 32'h20, 32'h40};
  localparam string       NAME[3]    = '{"proc", "lane_l", "lane_r"};
  logic [31:0] start, value;
  int status;

  for (int i = 0; i < 3; i++) begin
    global_event[SOURCE[i]] = 1'b0;
    #1.2us;
    host.read_word(32'h308 + 32'(SOURCE[i]), start, status);
    check(status == OK, $sformatf("0x%0h read before the %s reset", 32'h308 + SOURCE[i], NAME[i]));
    global_toggle(SOURCE[i]);
    expect_word(32'h308 + 32'(SOURCE[i]), start + 1, $sformatf("one masked upset counted in 0x%0h", 32'h308 + SOURCE[i]));
    fork
      host.write_word(COMMAND, COMMAND_BIT[i], status);
      begin
        case (i)
          0:       begin @(posedge rst_proc);   @(negedge rst_proc);   end
          1:       begin @(posedge rst_lane_l); @(negedge rst_lane_l); end
          default: begin @(posedge rst_lane_r); @(negedge rst_lane_r); end
        endcase
      end
    join
    check(global_event[SOURCE[i]] == 1'b1, $sformatf("toggle %0d kept at 1 through the %s reset", SOURCE[i], NAME[i]));
    #2us;
    expect_word(32'h308 + 32'(SOURCE[i]), start + 1, $sformatf("0x%0h unchanged by a %s reset", 32'h308 + SOURCE[i],
                                                                 NAME[i]));
  end
  wait_copied();
endtask

// UPSETS IN THE RAM COPIES
// One copy of a counter word and of a configuration word is flipped. Reads must vote it out,
// and the counter visit and the configuration scan must write the voted word back.
task automatic test_upsets();
  logic [31:0] value, upsets_before;
  logic [53:0] good;
  int status;

  host.read_word(32'h304, upsets_before, status);

  @(negedge clk_ctrl);
  good = ram_word(0, 17);
  dut.regs.gen_copy[1].gen_slice[0].ram.mem[17] = 18'(good) ^ 18'h4;
  check(ram_word(1, 17) != good, "upset planted in copy 1 of the lane 17 counter word");
  #2us;
  check(ram_word(1, 17) == good && ram_word(2, 17) == good, "counter visit wrote the voted word back");
  expect_word(32'h289, 32'd20, "lane 17 CRC count through the upset");

  // A host read writes the voted word back as well, so the scan is shown on a word that is not read
  @(negedge clk_ctrl);
  good = ram_word(0, 'h41);
  dut.regs.gen_copy[2].gen_slice[0].ram.mem['h41] = 18'(good) ^ 18'h40;
  expect_word(32'h101, 32'd15, "seed_threshold read through the vote");
  check(ram_word(2, 'h41) == good, "host read wrote the voted word back");

  // The scan reads word 0x47 as it steps to 8 and writes it back one clock later, so the
  // upset is planted after that write-back and not into the word in flight.
  wait (dut.regs.state.scan == 7'd8);
  repeat (3) @(negedge clk_ctrl);
  good = ram_word(0, 'h47);
  dut.regs.gen_copy[0].gen_slice[1].ram.mem['h47] = 18'(good >> 18) ^ 18'h1;
  #20us;
  check(ram_word(0, 'h47) != good, "planted word waits for the scan");
  #25us;
  check(ram_word(0, 'h47) == good, "configuration scan wrote the voted word back");
  check(cfg_proc.seed_threshold == 12'd15 && cfg_proc.weight[3] == 8'd128, "proc copy untouched by the upsets");
  host.read_word(32'h304, value, status);
  check(status == OK && value >= upsets_before + 3, $sformatf("upsets counted in clk_ctrl, %0d to %0d", upsets_before, value));
endtask

// RESET EDGES
// Requests are launched at 8 ns steps around the end of one domain's reset. Every reply must be right,
// and the earliest access that the domain takes after its release is reported in its own clock cycles.
task automatic sweep_reset_edge(input int domain);
  localparam int REQUEST_BIT[3] = '{0, 3, 4};
  localparam realtime PERIOD[3] = '{11.111ns, 25ns, 8ns};
  localparam string NAME[3] = '{"proc", "ctrl", "eth"};
  localparam int BOUND[3] = '{8, 3, 3};     // synchronizer latency seen from the destination
  realtime pulse_start, release_delay, latency, sent, offset;
  int status, good, refused, lost, wrong, earliest;
  logic [31:0] value, back[$];

  host.timeout = 30us;

  // Calibrate the release after a request pulse, and the latency of an access
  pulse_start = $realtime;
  reset_request[REQUEST_BIT[domain]] = 1'b1;
  #100ns;
  reset_request[REQUEST_BIT[domain]] = 1'b0;
  #3us;
  release_delay = released_at[domain] - pulse_start;
  sent = $realtime;
  if (domain == 0) host.read_word(32'h1_0064, value, status);
  else             host.write_word(SCRATCH, 32'hFFFF, status);
  latency = access_at[domain] - sent;
  #2us;

  good = 0;
  refused = 0;
  lost = 0;
  wrong = 0;
  earliest = 1000;
  for (int step = -40; step <= 40; step++) begin
    // The request leaves offset after the reset pulse starts, or the pulse -offset after the request
    offset = release_delay - latency + step * 8ns;
    fork
      begin
        if (offset < 0) #(-offset);
        reset_request[REQUEST_BIT[domain]] = 1'b1;
        #100ns;
        reset_request[REQUEST_BIT[domain]] = 1'b0;
      end
      begin
        if (offset > 0) #(offset);
        sent = $realtime;
        if (domain == 0) host.read_word(32'h1_0064, value, status);
        else             host.write_word(SCRATCH, 32'(step + 100), status);
      end
    join
    if (access_at[domain] > released_at[domain] && access_at[domain] > sent) begin
      automatic int cycles = int'((access_at[domain] - released_at[domain]) / PERIOD[domain]);
      if (cycles < earliest) earliest = cycles;
    end
    if (domain == 0) begin
      if (status == OK && value == 32'hC000_0000) good++;
      else if (status == UNAVAILABLE) refused++;
      else begin
        wrong++;
        $display("%s step %0d: status %0d value 0x%0h", NAME[domain], step, status, value);
      end
    end else begin
      #2us;
      host.read_word(SCRATCH, value, status);
      if (status != OK) wrong++;
      else if (value == 32'(step + 100)) good++;
      else if (value == (domain == 1 ? 32'h0 : 32'hFFFF)) begin
        if (domain == 2) lost++;
        else refused++;
      end else begin
        wrong++;
        $display("%s step %0d: status %0d scratch 0x%0h", NAME[domain], step, status, value);
      end
      if (domain == 2) host.write_word(SCRATCH, 32'hFFFF, status);
    end
    #2us;
  end
  $display("%s reset edge: %0d done, %0d refused, %0d lost, %0d wrong, earliest access %0d cycles after release",
           NAME[domain], good, refused, lost, wrong, earliest);
  check(wrong == 0 && good > 0 && refused + lost > 0, $sformatf("%s reset edge sweep", NAME[domain]));
  check(earliest <= BOUND[domain], $sformatf("%s takes an access within %0d cycles of its release (%0d)",
                                            NAME[domain], BOUND[domain], earliest));
  check(tables.stale == 0, $sformatf("no stale table request after the %s sweep", NAME[domain]));
  host.timeout = 200us;
endtask

// MANAGEMENT AND FLASH
// The MDIO and flash windows answer through the bridge. No PHY or flash is attached, so the
// MDIO line reads as the pull-up and the flash returns ones.
task automatic test_management();
  logic [31:0] value;
  int status, polls;
  expect_word(32'h073, 32'h1, "MDIO PHY address after reset");
  expect_word(32'h085, 32'h1, "flash protect after reset");
  expect_status(1, 32'h083, BAD_ADDRESS, "write to the flash status");
  expect_status(0, 32'h086, BAD_ADDRESS, "unused flash word");
  expect_status(0, 32'h074, BAD_ADDRESS, "word above the MDIO window");
  host.write_word(32'h0C5, 32'hDEAD_BEEF, status);
  check(status == OK, "flash buffer write");
  expect_word(32'h0C5, 32'hDEAD_BEEF, "flash buffer read back");
  polls = 0;
  do begin
    host.read_word(32'h072, value, status);
    polls++;
  end while (status == OK && value[0] && polls < 100);
  host.write_word(32'h070, 32'h0002_0000, status);
  check(status == OK, "MDIO read of register 2 started");
  polls = 0;
  do begin
    host.read_word(32'h072, value, status);
    polls++;
  end while (status == OK && value[0] && polls < 100);
  check(status == OK && value == 32'h2, $sformatf("MDIO read without a PHY ends with a turnaround error (0x%0h)", value));
  expect_word(32'h071, 32'hFFFF, "MDIO read data without a PHY");
  host.write_word(32'h080, 32'h1, status);
  check(status == OK, "flash JEDEC ID read started");
  polls = 0;
  do begin
    host.read_word(32'h083, value, status);
    polls++;
  end while (status == OK && value[0] && polls < 100);
  expect_word(32'h084, 32'hFF_FFFF, "flash JEDEC ID with nothing attached");
endtask

// RECEIVE RING AT ANY PHASE
// Run with +rgmii_rx_delay_ps, which brings the receive clock's rising edges close to clk_eth's
// (at 4 + 8k ns). A read request must be answered, and the ring's collision check must stay quiet.
task automatic test_ring_phase();
  realtime rxc_edge, eth_edge, apart;
  @(posedge rxc) rxc_edge = $realtime;
  @(posedge clk_eth) eth_edge = $realtime;
  apart = eth_edge - rxc_edge > 4ns ? eth_edge - rxc_edge - 8ns : eth_edge - rxc_edge;
  if (apart < 0) $display("receive clock rises %.3f ns after clk_eth", -apart);
  else $display("receive clock rises %.3f ns before clk_eth", apart);
  expect_word(32'h000, 32'h4C31_5441, "identity with the receive clock near clk_eth");
  expect_word(32'h001, 32'h0001_0000, "version with the receive clock near clk_eth");
endtask

task automatic run_tests();
  int only, status;
  wait_ready();
  if ($test$plusargs("only_ring_phase")) begin
    test_ring_phase();
    return;
  end
  if ($value$plusargs("only_sweep=%d", only)) begin
    host.write_word(32'h1_0064, 32'hC000_0000, status);
    sweep_reset_edge(only);
    return;
  end
  if ($test$plusargs("only_frame_limit")) begin
    test_frame_limit();
    return;
  end
  if ($test$plusargs("only_visit")) begin
    test_visit_after_host();
    return;
  end
  if ($test$plusargs("only_regs")) begin
    test_clear_at_visit();
    test_tap_at_lane_reset();
    test_reset_counts();
    return;
  end
  if ($test$plusargs("no_interlock")) begin
    // The simulator evaluates a forced expression only once, so the comparison itself is forced
    force dut.copy.in_flight = 1'b0;
    configuration_burst();

    // Host words arrive slower than events, so the change shows only in the whole copy after
    // a ctrl reset, which fetches a word every free slot while clk_proc takes one per event.
    reset_request[3] = 1'b1;
    #500ns;
    reset_request[3] = 1'b0;
    wait (!rst_ctrl);
    #100us;
    return;
  end
  test_basic();
  test_addresses();
  test_management();
  test_tables();
  test_protocol();
  test_back_to_back();
  test_long_then_short();
  test_frame_limit();
  test_counters();
  test_scrub();
  test_clock_loss();
  test_resets();
  test_counter_rate();
  test_upsets();
  test_visit_after_host();
  test_clear_at_visit();
  test_tap_at_lane_reset();
  test_reset_counts();
  sweep_reset_edge(0);
  sweep_reset_edge(1);
  sweep_reset_edge(2);
  check(interlock_violations == 0, "configuration bus stable during every copy");
  check(read_pointer_wraps > 0 && read_pointer_errors == 0,
        $sformatf("receive read pointer follows its Gray code, %0d wraps, %0d errors", read_pointer_wraps,
                  read_pointer_errors));
  $display("word bus %0d requests, receive read pointer %0d wraps", bus_requests, read_pointer_wraps);
  check(drain_step_errors == 0, $sformatf("protocol step zero throughout DRAIN, %0d errors", drain_step_errors));
  check(bus_requests > 100 && bus_violations == 0,
        $sformatf("word bus held from each of %0d requests to its done, %0d violations", bus_requests, bus_violations));
  check(host.fcs_errors == 0, "every frame from the DUT had a good FCS");
  check(reply_starts > 100 && reply_handshake_errors == 0,
        $sformatf("one reply frame per send, %0d sends, %0d frames started, %0d handshake errors",
                  send_entries, reply_starts, reply_handshake_errors));
  check(ready_errors == 0, $sformatf("frame_ready equals the receive mode decode, %0d errors", ready_errors));
  check(flag_errors == 0, $sformatf("protocol word and byte count flags agree with their counts, %0d errors",
                                    flag_errors));
  check(mode_errors == 0, $sformatf("one-hot modes and end flags of the protocol and the transmit MAC, %0d errors",
                                    mode_errors));
  check(commits > 100 && commit_errors == 0,
        $sformatf("commit pointer steps to the end of each of %0d frames, %0d errors", commits, commit_errors));
  check(frames_sized > 100 && frame_size_errors == 0,
        $sformatf("transmit frames padded to 60 bytes, %0d frames, %0d errors", frames_sized, frame_size_errors));
  $display("replies %0d, frames committed %0d, frames sent %0d", reply_starts, commits, frames_sized);
endtask
