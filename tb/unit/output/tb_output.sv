// Formatter, output buffers and both transmitters with bit-level I/O cell models.
`timescale 1ps / 1ps
module tb_output;
  import tau_pkg::*;

  // I/O CELL TIMING
  // Times are counted in bit periods (UI) on the edge clock, from the edge that
  // samples the last input bit to the edge that launches the first output bit.
  // The IDDRX2F word taken at a lane clock edge u holds the samples of edges
  // u - 4 to u - 1, Q0 first. The receiver forms {previous, current}[7 - slip -: 4]
  // and pulses frame end FRAME_END_LAG cycles after the cycle of word 149. The
  // ODDRX2F launches D0 at the edge after the one where tx_word changed.
  localparam int FRAME_END_LAG = 2;
  localparam int RX_LAG = 4 * FRAME_END_LAG + 5;
  localparam int TX_LAG = 4;

  localparam int EVENTS = 50;                      // events with input frames
  localparam int CHECKED = 44;                     // events whose output frames fit
  localparam int SPAN = 600 * (CHECKED + 4);
  localparam int UI = 1000;                        // ps, time is scaled
  localparam int LANE_RESET_EVENT = 35;
  localparam int PROC_RESET_EVENT = 38;

  int offset [2], first_bit [2];
  int unsigned ui = 0;
  logic eclk = 1'b0;
  logic clk_proc = 1'b0;
  logic rst_proc = 1'b1;
  logic [1:0] rst_lane = 2'b11;
  logic rst_eclk = 1'b1;
  logic [1:0] clk_lane;

  always #(UI) begin
    eclk = ~eclk;
    ui++;
  end
  always #(3333) clk_proc = ~clk_proc;

  // The CLKDIVF phase comes from +clkdivf_phase.
  for (genvar x = 0; x < 2; x++) begin : clocks
    CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(rst_eclk), .ALIGNWD(1'b0), .CDIVX(clk_lane[x]));
  end

  // INPUT LINES
  function automatic bit in_bit(input int side, input int t);
    int n, b;
    if (t < first_bit[side]) return 1'b0;
    n = (t - first_bit[side]) / 600;
    b = (t - first_bit[side]) % 600;
    if (b < 8) return SYNC[7 - b];
    if (b < 12) return 1'(((n % 16) >> (11 - b)) & 1);
    return 1'b0;
  endfunction

  function automatic int last_in(input int side, input int n);
    return first_bit[side] + 600 * n + 599;
  endfunction

  // Bit b of a line is centred on edge b.
  logic [1:0]      in_line = '0;
  logic [1:0][3:0] raw_word;

  for (genvar x = 0; x < 2; x++) begin : inputs
    always @(eclk) begin
      int next;
      next = int'(ui) + 1;
      #(UI / 2);
      in_line[x] = in_bit(x, next);
    end

    IDDRX2F gearbox (
      .D(in_line[x]), .SCLK(clk_lane[x]), .ECLK(eclk), .RST(rst_eclk), .ALIGNWD(1'b0),
      .Q0(raw_word[x][3]), .Q1(raw_word[x][2]), .Q2(raw_word[x][1]), .Q3(raw_word[x][0])
    );
  end

  // REFERENCE LANE MODEL
  logic [1:0]      ref_frame_end, ref_valid, side_aligned;
  logic [1:0][1:0] ref_slip;
  logic [1:0][3:0] ref_frame_count;
  int              slip_seen [2];

  for (genvar x = 0; x < 2; x++) begin : receiver
    logic [3:0]      raw_previous = '0;
    logic [3:0]      raw;
    assign raw = raw_word[x];
    logic [3:0][3:0] previous_word = '0;
    logic            locked = 1'b0;
    logic [1:0]      slip = '0;
    int              word = 0, frames = 0;
    logic [1:0]      end_pipe = '0;
    logic [3:0]      tag = '0;

    always @(posedge clk_lane[x]) begin
      logic [7:0]      both;
      logic [3:0][3:0] current;
      if (rst_lane[x]) begin
        locked = 1'b0;
        frames <= 0;
      end
      both = {raw_previous, raw};
      for (int s = 0; s < 4; s++) current[s] = both[7 - s -: 4];
      if (locked) begin
        if (word == 2) tag <= current[slip];
        end_pipe <= {end_pipe[0], word == 149};
        if (word == 149) frames <= frames + 1;
        word <= (word == 149) ? 0 : word + 1;
      end else begin
        end_pipe <= '0;
        for (int s = 0; s < 4; s++)
          if (!locked && {previous_word[s], current[s]} == SYNC) begin
            locked = 1'b1;
            slip <= 2'(s);
            slip_seen[x] = s;
            word <= 2;
          end
      end
      previous_word <= current;
      raw_previous  <= raw;
    end

    assign ref_frame_end[x]   = end_pipe[1];
    assign ref_slip[x]        = slip;
    assign ref_frame_count[x] = tag;
    assign ref_valid[x]       = locked;
    assign side_aligned[x]    = locked && frames >= 2;
  end

  // DESIGN
  cfg_proc_t cfg;
  logic       sd_valid = 0, st_valid = 0, st_ecc_err = 0, st_aligned = 0;
  logic       win_start = 0, win_valid = 0, win_ecc_err = 0, res_valid = 0;
  logic [6:0] sd_lost = '0;
  logic [31:0] st_lane_bad = '0;
  logic [3:0] st_tag = '0, res_seed = '0, win_seed = '0;
  logic [1:0] win_part = '0;
  cand_t      res = '0;
  logic       out_aligned, formatter_mismatch;
  logic [3:0] buf_we;
  logic [3:0][9:0]  buf_addr;
  logic [3:0][17:0] buf_wdata, buf_rdata;

  out_formatter formatter (
    .clk(clk_proc), .rst(rst_proc), .cfg,
    .sd_valid, .sd_lost, .st_valid, .st_lane_bad, .st_tag, .st_ecc_err, .st_aligned,
    .win_start, .win_valid, .win_seed, .win_part, .win_ecc_err, .res_valid, .res_seed, .res,
    .out_aligned, .mismatch(formatter_mismatch),
    .clk_lane_l(clk_lane[0]), .clk_lane_r(clk_lane[1]),
    .buf_we, .buf_addr, .buf_wdata, .buf_rdata
  );

  logic [1:0][3:0][3:0] tx_word;
  logic [1:0]           tx_aligned, count_toggle, tx_mismatch;
  logic [1:0][2:0]      count_late;
  logic [1:0][5:0]      count_corrected, count_uncorrectable;

  for (genvar x = 0; x < 2; x++) begin : side
    out_tx #(.RX_LAG_BITS(RX_LAG), .TX_LAG_BITS(TX_LAG)) tx (
      .clk(clk_lane[x]), .rst(rst_lane[x]),
      .aligned(side_aligned[x]), .proc_aligned(out_aligned),
      .ref_frame_end(ref_frame_end[x]), .ref_slip(ref_slip[x]),
      .ref_frame_count(ref_frame_count[x]), .ref_valid(ref_valid[x]),
      .buf_we(buf_we[2*x +: 2]), .buf_addr(buf_addr[2*x +: 2]),
      .buf_wdata(buf_wdata[2*x +: 2]), .buf_rdata(buf_rdata[2*x +: 2]),
      .tx_word(tx_word[x]), .tx_aligned(tx_aligned[x]),
      .count_toggle(count_toggle[x]), .count_late(count_late[x]),
      .count_corrected(count_corrected[x]), .count_uncorrectable(count_uncorrectable[x]),
      .mismatch(tx_mismatch[x])
    );
  end

  // SERIALIZERS AND OUTPUT LINES
  bit   out_line [2][4][SPAN];
  logic [1:0][3:0] out_pad;

  for (genvar x = 0; x < 2; x++) begin : serializer
    for (genvar l = 0; l < 4; l++) begin : lane
      ODDRX2F serial (
        .SCLK(clk_lane[x]), .ECLK(eclk), .RST(rst_eclk),
        .D0(tx_word[x][l][3]), .D1(tx_word[x][l][2]), .D2(tx_word[x][l][1]), .D3(tx_word[x][l][0]),
        .Q(out_pad[x][l])
      );

      // The bit launched at edge u is read in the middle of its period.
      always @(eclk) begin
        int launched;
        launched = int'(ui);
        #(UI / 2);
        if (launched < SPAN) out_line[x][l][launched] = out_pad[x][l];
      end
    end
  end

  // Times at which a side sent without alignment, either its own or the formatter's.
  bit unaligned [2][SPAN];

  for (genvar x = 0; x < 2; x++) begin : alignment
    always @(posedge clk_lane[x])
      if (int'(ui) < SPAN) unaligned[x][ui] = !tx_aligned[x] || !side[x].tx.proc_ready;
  end

  // A frame that starts a new phase must follow a line held low for a whole frame.
  function automatic bit quiet_before(input int x, input int l, input int start);
    for (int t = start - 600; t < start; t++)
      if (t >= 0 && out_line[x][l][t]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit unaligned_near(input int x, input int start);
    for (int t = start - 1300; t < start + 600; t++)
      if (t >= 0 && t < SPAN && unaligned[x][t]) return 1'b1;
    return 1'b0;
  endfunction

  // COUNTERS SEEN ON THE TOGGLES
  int late_total [2], corrected_total [2], uncorrectable_total [2];

  for (genvar x = 0; x < 2; x++) begin : counters
    logic toggle_seen = 1'b0;
    always @(posedge clk_lane[x])
      if (count_toggle[x] != toggle_seen) begin
        toggle_seen <= count_toggle[x];
        late_total[x]          += int'(count_late[x]);
        corrected_total[x]     += int'(count_corrected[x]);
        uncorrectable_total[x] += int'(count_uncorrectable[x]);
      end
  end

  // EVENTS
  typedef enum {NORMAL, MISSING, SHORT, STALE, SKIPPED} plan_t;
  cand_t cands [EVENTS][16];
  logic [11:0] status_word [EVENTS];
  bit          event_aligned [EVENTS], event_bad [EVENTS];
  plan_t       plan [EVENTS];
  int          flip_lane [EVENTS], flip_word [EVENTS], flip_bits [EVENTS];
  int          window_ecc_at [EVENTS];             // read cycle of a window ECC error, or -1
  int          handover_events = 0;                // events whose last results came after the next win_start

  // EVENT TIMING
  // As in the processing domain, the seeds come 12 cycles ahead of the status,
  // win_start 5 cycles after it, and the result of seed s 36 + 4s cycles after
  // win_start. The last three results of an event therefore arrive after the
  // next event's status and the last two after its win_start, both of which
  // must leave the event's own words alone.
  localparam int SEED_LEAD = 12, WINDOW_LAG = 5, RESULT_LAG = 36, READS = 64;
  int win_start_cycle [EVENTS];
  int proc_cycle = 0;

  always @(posedge clk_proc) proc_cycle <= proc_cycle + 1;

  task automatic send_results(input int n);
    for (int s = 0; s < 16; s++) begin
      while (proc_cycle < win_start_cycle[n] + RESULT_LAG + 4 * s) @(posedge clk_proc);
      if (rst_proc) return;
      if (plan[n] == MISSING || plan[n] == STALE || (plan[n] == SHORT && s == 9)) continue;
      if (s == 15 && n + 1 < EVENTS && win_start_cycle[n + 1] > 0 && proc_cycle > win_start_cycle[n + 1])
        handover_events++;
      res_valid <= 1'b1;
      res_seed  <= 4'(s);
      res       <= cands[n][s];
      @(posedge clk_proc);
      res_valid <= 1'b0;
    end
  endtask

  task automatic proc_event(input int n);
    logic [6:0] lost;
    logic       ecc, window_ecc, bad_enabled;
    logic [31:0] bad;
    lost = 7'($urandom);
    ecc  = ($urandom_range(0, 5) == 0);
    // Window errors at the first and last read of an event, at read 4, between the
    // last two results of the event before, and at random.
    case (n % 6)
      0: window_ecc_at[n] = 0;
      1: window_ecc_at[n] = READS - 1;
      2: window_ecc_at[n] = $urandom_range(0, READS - 1);
      3: window_ecc_at[n] = 4;
      default: window_ecc_at[n] = -1;
    endcase
    window_ecc = window_ecc_at[n] >= 0;
    bad = ($urandom_range(0, 4) == 0) ? 32'(1) << $urandom_range(0, 31) : 32'd0;
    bad_enabled = |(bad & cfg.lane_enable);
    event_aligned[n] = n >= 3 && n != PROC_RESET_EVENT + 1;
    event_bad[n] = bad_enabled;
    status_word[n] = {2'b11, 1'b0, bad_enabled, ecc || window_ecc, lost};
    for (int s = 0; s < 16; s++) begin
      cands[n][s] = cand_t'({$urandom, $urandom});
      if ($urandom_range(0, 3) != 0) cands[n][s].valid = 1'b1;
      if ($urandom_range(0, 3) != 0) cands[n][s].pass = 1'b1;
    end

    @(posedge clk_proc);
    sd_valid <= 1'b1;
    sd_lost  <= lost;
    @(posedge clk_proc);
    sd_valid <= 1'b0;
    repeat (SEED_LEAD - 1) @(posedge clk_proc);
    st_valid    <= 1'b1;
    st_tag      <= 4'(n);
    st_lane_bad <= bad;
    st_ecc_err  <= ecc;
    st_aligned  <= event_aligned[n];
    @(posedge clk_proc);
    st_valid <= 1'b0;
    repeat (WINDOW_LAG - 1) @(posedge clk_proc);
    win_start_cycle[n] = proc_cycle;
    fork
      send_results(n);
    join_none
    for (int k = 0; k < READS; k++) begin
      win_start   <= k == 0;
      win_valid   <= 1'b1;
      win_seed    <= 4'(k / 4);
      win_part    <= 2'(k % 4);
      win_ecc_err <= k == window_ecc_at[n];
      @(posedge clk_proc);
    end
    win_start   <= 1'b0;
    win_valid   <= 1'b0;
    win_ecc_err <= 1'b0;
  endtask

  task automatic poke(input int ebr, input int addr, input logic [17:0] word);
    case (ebr)
      0: formatter.buffer[0].ram.mem[addr] = word;
      1: formatter.buffer[1].ram.mem[addr] = word;
      2: formatter.buffer[2].ram.mem[addr] = word;
      default: formatter.buffer[3].ram.mem[addr] = word;
    endcase
  endtask

  function automatic logic [17:0] peek(input int ebr, input int addr);
    case (ebr)
      0: return formatter.buffer[0].ram.mem[addr];
      1: return formatter.buffer[1].ram.mem[addr];
      2: return formatter.buffer[2].ram.mem[addr];
      default: return formatter.buffer[3].ram.mem[addr];
    endcase
  endfunction

  // Upsets in the buffer between the formatter write and the transmitter read.
  task automatic buffer_upsets(input int n);
    int lane, ebr, addr;
    logic [17:0] word;
    if (plan[n] == STALE) begin
      for (int l = 0; l < 8; l++) begin
        addr = (l % 2) * 256 + (n % 16) * 16 + 9;
        word = {6'd0, 12'h010 | 12'((n + 5) % 16)};
        word[17:12] = encode_check(word[11:0]);
        poke(l / 2, addr, word);
      end
    end
    if (flip_bits[n] == 0) return;
    lane = flip_lane[n];
    ebr = lane / 2;
    addr = (lane % 2) * 256 + (n % 16) * 16 + flip_word[n];
    word = peek(ebr, addr);
    word[3] = ~word[3];
    if (flip_bits[n] == 2) word[7] = ~word[7];
    poke(ebr, addr, word);
  endtask

  function automatic logic [5:0] encode_check(input logic [11:0] data);
    logic [4:0] check;
    check = '0;
    for (int j = 0; j < 12; j++)
      for (int i = 0; i < 5; i++)
        if (((secded_pkg::data_pos(j) >> i) & 1) != 0) check[i] ^= data[j];
    return {^{check, data}, check};
  endfunction

  // EXPECTED FRAME
  function automatic logic [11:0] expected_word(input int n, input int lane, input int w);
    cand_t c;
    bit send;
    if (w > 8 || !event_aligned[n] || plan[n] == SKIPPED) return NO_DATA;
    if (plan[n] != NORMAL) return (w == 8) ? 12'hE00 : NO_DATA;
    if (flip_bits[n] == 2 && flip_lane[n] == lane)
      return (w < 8) ? NO_DATA : (flip_word[n] == 9 || flip_word[n] == 8) ? 12'hC80 : status_word[n] | 12'h080;
    if (w == 8) return status_word[n];
    c = cands[n][(w < 4) ? lane : lane + 8];
    send = c.valid && c.pass && !event_bad[n];
    if (!send) return NO_DATA;
    case (w % 4)
      0: return {2'b01, c.eta, c.phi, c.sat};
      1: return {2'b10, c.et[11:2]};
      2: return {2'b10, c.et[1:0], c.iso};
      default: return {2'b10, c.emf, 2'b00};
    endcase
  endfunction

  function automatic logic [11:0] crc_of(input logic [3:0] tag, input logic [47:0][11:0] words);
    logic [11:0] crc;
    logic [579:0] bits;
    crc = CRC_INIT;
    bits[579:576] = tag;
    for (int w = 0; w < 48; w++) bits[575 - 12 * w -: 12] = words[w];
    for (int i = 579; i >= 0; i--) begin
      logic feedback;
      feedback = crc[11] ^ bits[i];
      crc = {crc[10:0], 1'b0};
      if (feedback) crc = crc ^ CRC_POLY;
    end
    return crc;
  endfunction

  // FRAME CHECK
  int errors = 0, frames_checked = 0, idle_frames = 0, late_frames = 0, ecc_frames = 0;
  int latency_min = 1 << 30, latency_max = -1;
  int last_event [2] = '{-1, -1};

  task automatic check_lines();
    for (int x = 0; x < 2; x++)
      for (int l = 0; l < 4; l++) begin
        int lane, start, previous_start;
        lane = 4 * x + l;
        previous_start = -1;
        start = 0;
        while (start + 600 <= SPAN) begin
          logic [599:0] frame;
          logic [3:0] tag;
          logic [47:0][11:0] words;
          logic [11:0] crc;
          bit all_idle;
          for (int b = 0; b < 600; b++) frame[599 - b] = out_line[x][l][start + b];
          tag = frame[591:588];
          for (int w = 0; w < 48; w++) words[w] = frame[587 - 12 * w -: 12];
          crc = frame[11:0];
          if (frame[599:592] != SYNC || crc != crc_of(tag, words)) begin
            start++;
            continue;
          end
          // The phase moves only at alignment, while the frames are idle.
          if (previous_start >= 0 && start - previous_start != 600 && !unaligned_near(x, start)) begin
            errors++;
            $display("lane %0d: frame at UI %0d follows the last one by %0d", lane, start, start - previous_start);
          end
          if (start - previous_start != 600 && !quiet_before(x, l, start)) begin
            errors++;
            $display("lane %0d: frame at UI %0d starts a new phase less than a frame after other bits", lane, start);
          end
          previous_start = start;
          all_idle = 1'b1;
          for (int w = 0; w < 48; w++) if (words[w] != NO_DATA) all_idle = 1'b0;
          begin
            // The event whose input frame ended LATENCY_BITS UI before, if any.
            int n;
            n = (start - LATENCY_BITS - first_bit[x] - 599) / 600;
            if (all_idle && unaligned_near(x, start)) begin
              idle_frames++;
            end else if (start - LATENCY_BITS == last_in(x, n) && n < CHECKED && tag == 4'(n)) begin
              frames_checked++;
              if (n > last_event[x]) last_event[x] = n;
              latency_min = (start - last_in(x, n) < latency_min) ? start - last_in(x, n) : latency_min;
              latency_max = (start - last_in(x, n) > latency_max) ? start - last_in(x, n) : latency_max;
              if (plan[n] inside {MISSING, SHORT, STALE} && event_aligned[n]) late_frames++;
              if (flip_bits[n] == 2 && flip_lane[n] == lane) ecc_frames++;
              for (int w = 0; w < 48; w++)
                if (words[w] != expected_word(n, lane, w)) begin
                  errors++;
                  if (errors < 20)
                    $display("event %0d lane %0d word %0d: %h, expected %h", n, lane, w, words[w], expected_word(n, lane, w));
                end
            end else begin
              errors++;
              $display("lane %0d: frame with tag %0d at UI %0d is not %0d UI after its input frame", lane, tag, start, LATENCY_BITS);
            end
          end
          start += 600;
        end
      end
  endtask

  // The seeds come 100 UI after the input frame ends, the last result about 860 UI
  // after it, and the buffer upsets land between the write and the transmitter's
  // read 120 UI before the output frame.
  initial begin
    #(30 * UI);
    for (int n = 0; n < EVENTS; n++) begin
      if (n == PROC_RESET_EVENT) begin
        // Processing reset in mid-traffic, after the last result of the event before.
        // This event is lost, and the next one starts in the first cycle after the
        // reset ends, still unaligned.
        while (int'(ui) < last_in(0, n) + 300) @(posedge clk_proc);
        rst_proc = 1'b1;
        plan[n] = SKIPPED;
        event_aligned[n] = 1'b0;
        while (int'(ui) < last_in(0, n) + 550) @(posedge clk_proc);
        rst_proc = 1'b0;
        continue;
      end
      if (n != PROC_RESET_EVENT + 1)
        while (int'(ui) < last_in(0, n) + 100) @(posedge clk_proc);
      proc_event(n);
    end
  end

  // Lane reset of the right side in mid-traffic.
  initial begin
    #(30 * UI);
    while (int'(ui) < last_in(1, LANE_RESET_EVENT) + 300) #(UI);
    rst_lane[1] = 1'b1;
    #(50 * UI);
    rst_lane[1] = 1'b0;
  end

  initial begin
    #(30 * UI);
    for (int n = 0; n < EVENTS; n++) begin
      while (int'(ui) < last_in(0, n) + 1015) #(UI);
      buffer_upsets(n);
    end
  end

  // SEQUENCE
  initial begin
    int a, b;
    if (!$value$plusargs("clkdivf_phase=%d", a)) $fatal(1, "+clkdivf_phase missing");
    if (!$value$plusargs("offset=%d", b)) $fatal(1, "+offset missing");
    offset[0] = b;
    offset[1] = 3 - b;
    first_bit[0] = 97 + offset[0];
    first_bit[1] = 101 + offset[1];
    cfg = '0;
    cfg.lane_enable = 32'hFFFF_7FFF;
    for (int n = 0; n < EVENTS; n++) begin
      plan[n] = NORMAL;
      flip_bits[n] = 0;
    end
    plan[20] = MISSING;
    plan[27] = SHORT;
    plan[31] = STALE;
    flip_bits[22] = 1; flip_lane[22] = 1; flip_word[22] = 0;
    flip_bits[23] = 2; flip_lane[23] = 2; flip_word[23] = 1;
    flip_bits[24] = 2; flip_lane[24] = 5; flip_word[24] = 9;
    flip_bits[25] = 2; flip_lane[25] = 6; flip_word[25] = 8;
    flip_bits[26] = 1; flip_lane[26] = 7; flip_word[26] = 9;

    #(8 * UI);
    rst_eclk = 1'b0;
    #(12 * UI);
    rst_proc = 1'b0;
    rst_lane = 2'b00;

    while (int'(ui) < SPAN - 10) #(UI);
    check_lines();

    $display("output clkdivf_phase=%0d offset=%0d: slips %0d %0d, %0d frames checked, %0d idle, %0d late, %0d with ECC, latency %0d to %0d UI",
             a, b, slip_seen[0], slip_seen[1], frames_checked, idle_frames, late_frames, ecc_frames, latency_min, latency_max);
    $display("output counters: late %0d %0d, corrected %0d %0d, uncorrectable %0d %0d",
             late_total[0], late_total[1], corrected_total[0], corrected_total[1],
             uncorrectable_total[0], uncorrectable_total[1]);
    // Late: events 20, 27, 31 on four lanes per side. Corrected: events 22 and 26.
    // Uncorrectable: events 23 to 25.
    if (frames_checked < 8 * (CHECKED - 12) || idle_frames == 0) errors++;
    if (latency_min != LATENCY_BITS || latency_max != LATENCY_BITS) errors++;
    if (late_frames != 3 * 8 || ecc_frames != 3) errors++;
    $display("output events with results after the next win_start: %0d", handover_events);
    if (handover_events < CHECKED - 12) errors++;
    if (late_total[0] != 12 || late_total[1] != 12) errors++;
    if (corrected_total[0] != 1 || corrected_total[1] != 1) errors++;
    if (uncorrectable_total[0] != 1 || uncorrectable_total[1] != 2) errors++;
    if (formatter_mismatch || tx_mismatch != '0) errors++;
    // Both sides must be back after the resets.
    if (last_event[0] != CHECKED - 1 || last_event[1] != CHECKED - 1) errors++;
    if (errors != 0) $fatal(1, "RESULT FAIL");
    $display("RESULT PASS");
    $finish;
  end
endmodule
