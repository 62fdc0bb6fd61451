// One transmitter through a lane reset released at every lane clock of the frame.
`timescale 1ps / 1ps
module tb_release;
  import tau_pkg::*;

  localparam int CLOCK = 4000;                     // ps per lane clock, four bits
  localparam int END_AT = 37;                      // reference frame end, lane clock of the frame
  localparam int HELD = 23;                        // lane clocks in reset
  localparam int RX_LAG = 13;                      // bits, as the transmitter's defaults
  localparam int TX_LAG = 4;
  localparam int RELOCK = 3;                       // frames from the release to the side alignment
  localparam int RUN = 13;                         // frames from one release to the next reset
  localparam int RELEASES = EVENT_LANE;
  localparam int CYCLES = (RELEASES + 2) * (RUN + 2) * EVENT_LANE;
  localparam int BITS = 4 * CYCLES;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #(CLOCK / 2) clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  // REFERENCE LANE
  logic       frame_end = 1'b0, side_valid = 1'b0;
  logic [3:0] frame_tag = '0;
  logic [1:0] slip;

  always @(posedge clk) begin
    frame_end <= (cycle + 1) % EVENT_LANE == END_AT;
    if ((cycle + 1) % EVENT_LANE == END_AT) frame_tag <= 4'((cycle + 1) / EVENT_LANE);
  end

  // DESIGN
  logic [1:0]       buf_we;
  logic [1:0][9:0]  buf_addr;
  logic [1:0][17:0] buf_wdata, buf_rdata;
  logic [3:0][3:0]  tx_word;
  logic             tx_aligned, count_toggle, mismatch;
  logic [2:0]       count_late;
  logic [5:0]       count_corrected, count_uncorrectable;

  out_tx #(.RX_LAG_BITS(RX_LAG), .TX_LAG_BITS(TX_LAG)) tx (
    .clk, .rst,
    .aligned(side_valid), .proc_aligned(1'b1),
    .ref_frame_end(frame_end), .ref_slip(slip), .ref_frame_count(frame_tag), .ref_valid(side_valid),
    .buf_we, .buf_addr, .buf_wdata, .buf_rdata,
    .tx_word, .tx_aligned,
    .count_toggle, .count_late, .count_corrected, .count_uncorrectable, .mismatch
  );

  for (genvar k = 0; k < 2; k++) begin : buffer
    /* verilator lint_off PINCONNECTEMPTY */
    tdp_ram #(.AW(10), .DW(18)) ram (
      .clk_a(clk), .we_a(1'b0), .addr_a('0), .wdata_a('0), .rdata_a(),
      .clk_b(clk), .we_b(buf_we[k]), .addr_b(buf_addr[k]), .wdata_b(buf_wdata[k]), .rdata_b(buf_rdata[k])
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  // POSITION MARKS
  // The transmitter flags each position that its slot tests a clock ahead. Every flag must
  // equal the compare of the frame position it stands for in every clock, phase loads included.
  int mark_errors = 0;

  always @(negedge clk)
    if (!rst) begin
      logic [7:0] pos;
      logic [8:0] marks, expected;
      pos = tx.state.pos;
      marks = {tx.at_sync_high, tx.at_sync_low, tx.at_tag, tx.at_payload, tx.at_fill, tx.at_check,
               tx.at_issue, tx.at_stop, tx.at_late};
      expected = {pos == 8'(EVENT_LANE - 1), pos == 8'd0, pos == 8'd1, pos == 8'd2, pos == 8'd29, pos == 8'd146,
                  pos == 8'd119, pos == 8'd141, pos == 8'd144};
      if (marks != expected) begin
        mark_errors++;
        if (mark_errors <= 5) $display("marks %b at position %0d, expected %b", marks, pos, expected);
      end
    end

  // SLOT CONTENTS
  // Event n is written to slot n mod 16 at the frame end of its input frame.
  localparam int EVENTS = CYCLES / EVENT_LANE + 1;

  logic [11:0] content [EVENTS][4][9];
  int          written [EVENTS];

  function automatic logic [17:0] coded(input logic [11:0] data);
    logic [4:0] check;
    check = '0;
    for (int j = 0; j < 12; j++)
      for (int i = 0; i < 5; i++)
        if (((secded_pkg::data_pos(j) >> i) & 1) != 0) check[i] ^= data[j];
    return {^{check, data}, check, data};
  endfunction

  task automatic store(input int ebr, input logic [9:0] addr, input logic [11:0] data);
    if (ebr == 0) buffer[0].ram.mem[addr] = coded(data);
    else          buffer[1].ram.mem[addr] = coded(data);
  endtask

  always @(negedge clk)
    if (frame_end) begin
      int n;
      n = cycle / EVENT_LANE;
      written[n] = cycle;
      for (int lane = 0; lane < 4; lane++) begin
        for (int w = 0; w < 9; w++) begin
          content[n][lane][w] = (w == 8) ? {3'b110, 9'($urandom)} : 12'($urandom);
          store(lane / 2, {1'b0, 1'(lane), 4'(n), 4'(w)}, content[n][lane][w]);
        end
        store(lane / 2, {1'b0, 1'(lane), 4'(n), 4'd9}, {7'd0, 1'b1, 4'(n)});
      end
    end

  // OUTPUT LINES
  // D0 of a serializer word is the first bit on the line.
  bit line [4][BITS];
  int asserted_at [$];

  always @(negedge clk)
    if (cycle < CYCLES)
      for (int l = 0; l < 4; l++)
        for (int b = 0; b < 4; b++) line[l][4 * cycle + b] = tx_word[l][3 - b];

  // FRAME CHECK
  // A receiver model per lane, as downstream: it hunts bit by bit for a sync with
  // a good check word, then takes every 600 bits, and hunts again from the next
  // bit after a bad window. Every frame it takes must be a no-data frame, or the
  // frame of the event written LATENCY_BITS less both lags and plus the slip
  // before it. The lags lie outside this bench, which takes bit 4c + b as D_b of
  // the word of lane clock c.
  int errors = 0, idle_frames = 0, event_frames = 0, late_frames = 0, cut_frames = 0;

  // A reset cuts the frame in flight, and a window from the cut frame into the low line passes the
  // sync and CRC check about once in 4,096. Such windows are counted apart unless +cut_strict.
  bit cut_strict;
  int offset, phase;
  int idle_at [4][$];

  function automatic logic [11:0] crc_of(input logic [579:0] bits);
    logic [11:0] crc;
    crc = CRC_INIT;
    for (int i = 579; i >= 0; i--) begin
      logic feedback;
      feedback = crc[11] ^ bits[i];
      crc = {crc[10:0], 1'b0};
      if (feedback) crc = crc ^ CRC_POLY;
    end
    return crc;
  endfunction

  function automatic int event_of(input int start, input logic [3:0] tag);
    for (int k = 0; k < EVENTS; k++)
      if (written[k] >= 0 && 4 * written[k] + offset == start && 4'(k) == tag) return k;
    return -1;
  endfunction

  function automatic bit spans_reset(input int start);
    foreach (asserted_at[i])
      if (start < 4 * asserted_at[i] && start + 600 > 4 * asserted_at[i]) return 1'b1;
    return 1'b0;
  endfunction

  task automatic check_lines();
    for (int l = 0; l < 4; l++) begin
      int start;
      start = 0;
      while (start + 600 <= BITS) begin
        logic [599:0] frame;
        logic [11:0]  words [48];
        bit           idle, late, match;
        int           n;
        for (int b = 0; b < 600; b++) frame[599 - b] = line[l][start + b];
        if (frame[599:592] != SYNC || crc_of(frame[591:12]) != frame[11:0]) begin
          start++;
          continue;
        end

        idle = 1'b1;
        for (int w = 0; w < 48; w++) begin
          words[w] = frame[587 - 12 * w -: 12];
          if (words[w] != NO_DATA) idle = 1'b0;
        end

        // Every event is written at its own frame end, long before its read, so a
        // late frame is an error here.
        late = words[8] == 12'hE00;
        n = event_of(start, frame[591:588]);
        match = n >= 0;
        for (int w = 0; w < 48; w++)
          if (match && words[w] != ((w > 8) ? NO_DATA : content[n][l][w])) match = 1'b0;

        if (idle) begin
          idle_frames++;
          idle_at[l].push_back(start);
        end else if (match) begin
          event_frames++;
        end else if (!late && spans_reset(start) && !cut_strict) begin
          cut_frames++;
          if (cut_frames <= 10)
            $display("lane %0d: frame at bit %0d cut by a reset passes the sync and CRC check (listed, not judged)",
                     l, start);
        end else begin
          string note;
          note = "";
          errors++;
          if (late) begin
            late_frames++;
            note = ", late";
          end
          if (spans_reset(start)) begin
            cut_frames++;
            note = ", holds a reset";
          end
          if (errors <= 10)
            $display("lane %0d: frame at bit %0d (phase %0d, aligned phase %0d), tag %0d, words %h %h %h ... %h%s",
                     l, start, start % 600, phase, frame[591:588], words[0], words[1], words[2], words[8], note);
        end
        start += 600;
      end
    end
  endtask

  // A receiver that starts to hunt inside a no-data frame tries windows that
  // reach past its end. Inside a run of no-data frames none of them passes, so
  // one that passes must reach a phase join or a cut.
  task automatic check_hunts();
    for (int l = 0; l < 4; l++)
      foreach (idle_at[l][i])
        for (int start = idle_at[l][i] + 1; start < idle_at[l][i] + 600 && start + 600 <= BITS; start++) begin
          logic [599:0] frame;
          for (int b = 0; b < 600; b++) frame[599 - b] = line[l][start + b];
          if (frame[599:592] != SYNC || crc_of(frame[591:12]) != frame[11:0]) continue;
          if (spans_reset(start) && !cut_strict) begin
            cut_frames++;
            if (cut_frames <= 10)
              $display("lane %0d: window at bit %0d from inside the no-data frame at bit %0d holds a reset and passes (listed, not judged)",
                       l, start, idle_at[l][i]);
            continue;
          end
          errors++;
          if (spans_reset(start)) cut_frames++;
          if (errors <= 10)
            $display("lane %0d: window at bit %0d from inside the no-data frame at bit %0d passes%s",
                     l, start, idle_at[l][i], spans_reset(start) ? ", holds a reset" : "");
        end
  endtask

  // SEQUENCE
  // Release k lands k lane clocks after the start of a reference frame, and the
  // reset is taken HELD clocks earlier, so both sweep every position.
  initial begin
    int s;
    if (!$value$plusargs("slip=%d", s)) $fatal(1, "+slip missing");
    cut_strict = $test$plusargs("cut_strict");
    slip = 2'(s);
    offset = LATENCY_BITS - RX_LAG - TX_LAG + s;
    phase = (4 * END_AT + offset) % EVENT_BITS;
    foreach (written[n]) written[n] = -1;

    repeat (EVENT_LANE) @(posedge clk);
    for (int k = 0; k < RELEASES; k++) begin
      int release_at;
      release_at = (cycle / EVENT_LANE + 2) * EVENT_LANE + k;
      while (cycle < release_at - HELD) @(negedge clk);
      rst = 1'b1;
      side_valid = 1'b0;
      asserted_at.push_back(cycle);
      while (cycle < release_at) @(negedge clk);
      rst = 1'b0;
      repeat (RELOCK * EVENT_LANE) @(negedge clk);
      side_valid = 1'b1;
      repeat ((RUN - RELOCK) * EVENT_LANE) @(negedge clk);
    end
    while (cycle < CYCLES) @(negedge clk);

    check_lines();
    check_hunts();
    $display("release slip=%0d: %0d releases, %0d event frames, %0d idle, aligned phase %0d, %0d errors (%0d late, %0d holding a reset)",
             s, RELEASES, event_frames, idle_frames, phase, errors, late_frames, cut_frames);
    if (event_frames < 4 * RELEASES * (RUN - RELOCK - 5)) begin
      errors++;
      $display("too few event frames");
    end
    $display("position marks: %0d clocks with a mark that differs from its compare", mark_errors);
    errors += mark_errors;
    if (mismatch) errors++;
    if (errors != 0) $fatal(1, "RESULT FAIL");
    $display("RESULT PASS");
    $finish;
  end
endmodule
