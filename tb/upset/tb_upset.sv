// Upset campaigns injected through VPI beside the top-level testbench while it plays a case.
`timescale 1ps / 1ps
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */

// A second top module of the tb_top build. It stays idle unless +campaign is given.
module tb_upset;
  import "DPI-C" function int upset_scan();
  import "DPI-C" function string upset_problem(input int index);
  import "DPI-C" function int upset_summary_count();
  import "DPI-C" function string upset_summary(input int index);
  import "DPI-C" function int upset_count(input int cls);
  import "DPI-C" function int upset_width(input int cls, input int index);
  import "DPI-C" function string upset_name(input int cls, input int index);
  import "DPI-C" function string upset_owner(input int cls, input int index);
  import "DPI-C" function int upset_group(input int cls, input int index);
  import "DPI-C" function int upset_address(input int cls, input int index);
  import "DPI-C" function int upset_find(input int cls, input string owner, input int group, input int address);
  import "DPI-C" function int upset_scrub_address();
  import "DPI-C" function int upset_clock(input int cls, input int index);
  import "DPI-C" function int upset_flip(input int cls, input int index, input int position);
  import "DPI-C" function int upset_bit(input int cls, input int index, input int position);
  import "DPI-C" function int upset_agree(input int cls, input int index, input int position);
  import "DPI-C" function int upset_copies_agree(input int cls, input int index, input int position);

  // TARGET CLASSES
  localparam int PROTECTED_FLOP = 0, HOST_WORD = 1, TABLE_WORD = 2, DATAPATH_WORD = 3, DATAPATH_FLOP = 4,
                 QUIET_FLOP = 5, COUNTER_WORD = 6, HELD_FLOP = 7;
  localparam int CLASSES = 8;
  string class_name [CLASSES] = '{"protected flip-flops", "host RAM words", "table words",
                                  "datapath RAM words", "datapath flip-flops", "quiet-sum copy flip-flops",
                                  "counter RAM words", "corrected-word copy flip-flops"};
  string check_name [CLASSES] = '{"every_flop", "every_host_word", "every_table_word", "", "",
                                  "every_quiet_flop", "every_counter_word", "every_held_flop"};
  string phase_name [CLASSES] = '{"registers", "host", "tables", "", "", "quiet", "counters", "held"};

  // HOST COUNTERS
  localparam logic [31:0] SCRUB_CORRECTED  = 32'h300;   // to 0x304, masked upsets in clk_ctrl
  localparam logic [31:0] PROC_TOGGLES     = 32'h30C;   // global events 4 to 6: proc, lane left, lane right
  localparam logic [31:0] MON_UPSETS       = 32'h402;
  localparam logic [31:0] ETH_RX_UPSETS    = 32'h406;
  localparam logic [31:0] PROC_COUNTERS    = 32'h3_8000;
  localparam int N_COUNTERS = 20;

  // Order of the snapshot words
  localparam int C_SCRUB = 0, C_SCRUB_UNCORR = 1, C_CTRL = 2, C_PROC_TOGGLE = 3, C_LANE_L = 4, C_LANE_R = 5,
                 C_MON = 6, C_ETH_RX = 7, C_ETH = 8, C_PROC = 9;      // then proc counters 0 to 10

  localparam int P_SCRUB = C_PROC + 4, P_SCRUB_UNCORR = C_PROC + 5, P_UPSETS = C_PROC + 10;

  typedef logic [31:0] snapshot_t [N_COUNTERS];

  // SETTINGS
  string  campaign = "";
  string  phases = "registers,quiet,held,counters,host,scrub,tables,moves";
  int     seed = 1, slice = 0, slices = 1, draw = 0, protected_bits = 0, scrub_words = 4;
  int     drop = 0, double_upset = 0, held_unvoted = 0, trace = 0, tail_frames = 150, stop_after_case = 0;
  int     stop_after_campaign = 0, repeat_flip = 0, edge_flip = 0;
  longint probe_window = 64'd1_000_000;   // ps, longer than two cycles of the slowest counting clock
  longint quiet_window = 64'd2_500_000;   // a quiet-sum copy is compared only at its event's push, and
                                          // the corrected-word copies feed it
  longint host_spacing = 64'd150_000;
  longint table_spacing = 64'd50_000;
  longint datapath_gap = 64'd8_000_000;
  longint host_reuse = 64'd50_000_000;    // a host word address is left alone this long after a flip

  // RANDOM NUMBERS
  // The campaign keeps its own generator, so tb_top's draws are the same in every run.
  logic [63:0] rng = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random_below(input int unsigned limit);
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return limit == 0 ? 0 : int'(rng[62:31] % limit);
  endfunction

  // PHASES
  // A run can take some of the protected phases, so a draw spreads over runs side by side.
  function automatic bit phase_on(input string name);
    string list = {",", phases, ","};
    string wanted = {",", name, ","};
    if (name == "") return 1'b0;
    for (int i = 0; i + wanted.len() <= list.len(); i++)
      if (list.substr(i, i + wanted.len() - 1) == wanted) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void phase_start(input string name);
    $display("upset: phase %s from %0.1f us", name, real'($time) / 1.0e6);
  endfunction

  // RESULTS
  int checks_passed = 0, checks_failed = 0;

  function automatic void check(input string name, input bit ok, input string detail);
    $display("upset check %-26s %s  %s", name, ok ? "passed" : "FAILED", detail);
    if (ok) checks_passed++;
    else checks_failed++;
  endfunction

  // HOST ACCESS
  // Five block reads, one per run of consecutive addresses
  task automatic read_counters(output snapshot_t values, inout int errors);
    int first [5] = '{0, 3, 6, 7, 9};
    int count [5] = '{5, 3, 1, 2, 11};
    logic [31:0] base [5] = '{SCRUB_CORRECTED, PROC_TOGGLES, MON_UPSETS, ETH_RX_UPSETS, PROC_COUNTERS};
    foreach (base[g]) begin
      logic [31:0] data [$];
      int status;
      tb_top.host_read_block(base[g], count[g], data, status);
      if (status != 0 || data.size() != count[g]) errors++;
      foreach (data[i]) begin
        // 0x300 to 0x304 holds two words that the snapshot skips
        if (g == 0 && i == 4) values[C_CTRL] = data[i];
        else if (g != 0 || i < 2) values[first[g] + i] = data[i];
      end
    end
  endtask

  function automatic longint delta(input snapshot_t earlier, input snapshot_t later, input int i);
    return longint'(later[i]) - longint'(earlier[i]);
  endfunction

  function automatic longint masked_sum(input snapshot_t earlier, input snapshot_t later);
    return delta(earlier, later, C_CTRL) + delta(earlier, later, C_PROC_TOGGLE) + delta(earlier, later, C_LANE_L)
         + delta(earlier, later, C_LANE_R) + delta(earlier, later, C_MON) + delta(earlier, later, C_ETH_RX)
         + delta(earlier, later, C_ETH);
  endfunction

  // COUNT PROBES
  // Every masked-upset count leaves its domain as a toggle or a counter step, so each change
  // below is one count on its way to the host counters.
  int probe_total = 0;
  int probe_ctrl = 0;

  always @(tb_top.dut.core.global_toggle_proc[4]) begin
    probe_total++;
    if (proc_count_at.size() < 12) proc_count_at.push_back($time);
  end
  always @(tb_top.dut.core.lane_l_upset_toggle) probe_total++;
  always @(tb_top.dut.core.lane_r_upset_toggle) probe_total++;
  always @(tb_top.dut.core.host.monitor_upset_toggle) probe_total++;
  always @(tb_top.dut.core.host.rx_upset_toggle) probe_total++;
  always @(tb_top.dut.core.host.eth_upsets) probe_total++;
  always @(tb_top.dut.core.host.regs.upset_count) begin
    probe_total++;
    probe_ctrl++;
  end

  // clk_ctrl counts while host words are flipped, with their cause
  bit log_ctrl = 1'b0;
  int ctrl_logged = 0;

  always @(posedge tb_top.dut.clk_ctrl)
    if (log_ctrl && tb_top.dut.core.host.regs.count_upset && ctrl_logged < 60) begin
      ctrl_logged++;
      $display("upset: clk_ctrl count at %0d ps: copies differ %0b in word %02h (slot kind %0d), own flags %0b, other units %0b",
               $time, tb_top.dut.core.host.regs.copies_differ, tb_top.dut.core.host.regs.slot_read.word,
               tb_top.dut.core.host.regs.slot_read.kind,
               tb_top.dut.core.host.regs.mismatch && !tb_top.dut.core.host.regs.copies_differ,
               tb_top.dut.core.host.regs.upset_seen);
    end

  // Push write cycles at which the quiet-sum copies' words differ, whether or not their
  // parities do. Each one is logged with its push, the region pair and the copy that differs.
  int     quiet_differ = 0;
  int     push_number = 0;
  bit     push_writing = 1'b0;
  string  push_log [$];
  int     push_seen [$];
  longint proc_count_at [$];

  always @(posedge tb_top.dut.clk_proc) begin
    logic [2:0][1:0][19:0] word;
    logic [2:0] step;
    word = tb_top.dut.core.pileup_unit.quiet_path.word;
    step = tb_top.dut.core.pileup_unit.write_index;
    if (tb_top.dut.core.pileup_unit.writing && !push_writing) push_number++;
    push_writing = tb_top.dut.core.pileup_unit.writing;
    if (push_writing && (word[0] != word[1] || word[1] != word[2])) begin
      int odd;
      logic [1:0] halves;
      string group, where;
      odd = word[0] == word[1] ? 2 : word[0] == word[2] ? 1 : word[1] == word[2] ? 0 : -1;
      halves = odd < 0 ? 2'b11 : {word[odd][1] != word[(odd + 1) % 3][1], word[odd][0] != word[(odd + 1) % 3][0]};
      // String literals in a conditional are padded to one width, so names are assigned apart
      if (step[1]) group = "HAD";
      else group = "EM";
      if (halves == 2'b11) where = "both regions";
      else if (halves[0]) where = "the first";
      else where = "the second";
      quiet_differ++;
      if (push_log.size() < 12)
        push_log.push_back($sformatf("push %0d write %0d (regions %0d and %0d %s) at %0d ps, copy %0d differs in %s",
                                     push_number, step, 2 * {step[0], step[2]}, 2 * {step[0], step[2]} + 1,
                                     group, $time, odd, where));
      if (push_seen.size() == 0 || push_seen[$] != push_number) push_seen.push_back(push_number);
    end
  end

  // TARGET LISTS
  typedef struct {
    int cls;
    int index;
    int position;
  } item_t;

  item_t items [CLASSES][$];
  item_t chosen [CLASSES][$];
  int    left_out [CLASSES];
  string first_left [CLASSES];

  // Items of a draw or slice that were not flipped, counted per class rather than flagged per
  // item, because flags written through a class index were found set for a skipped item
  function automatic void leave_out(input item_t item, input int count);
    if (left_out[item.cls] == 0) first_left[item.cls] = describe(item);
    left_out[item.cls] += count;
  endfunction

  // Each list is built in a local queue and then assigned. Verilator 5.046 appends a push_back
  // to items[cls] inside this loop to the lists of the classes before it, which once listed
  // the host words among the table words.
  function automatic void build_lists();
    for (int cls = 0; cls < CLASSES; cls++) begin
      item_t list [$];
      for (int i = 0; i < upset_count(cls); i++) begin
        int width = upset_width(cls, i);
        // Bits 35:32 of a processing counter word are spare, written with zero and never compared
        if (cls == COUNTER_WORD && upset_group(cls, i) == 1) width = 14;
        if (cls == PROTECTED_FLOP || cls == QUIET_FLOP || cls == HELD_FLOP || cls == DATAPATH_FLOP)
          for (int b = 0; b < width; b++) list.push_back('{cls, i, b});
        else
          list.push_back('{cls, i, (i * 7 + i / 1024) % width});
      end
      items[cls] = list;
    end
  endfunction

  // Words a draw may take. Only words 0 to 10 of the counter RAMs and 0x00 to 0x88 of the
  // register file are ever visited, so a draw stays near them and slices take every word.
  function automatic int draw_words(input int cls);
    if (cls == COUNTER_WORD) return 16;
    if (cls == HOST_WORD) return 256;
    return 1 << 30;
  endfunction

  // A slice takes every slices-th item, so each slice spreads over the whole design. A draw
  // takes a fixed random sample instead.
  function automatic void choose(input int cls, input int count);
    chosen[cls].delete();
    if (count > 0) begin
      int pick [$];
      for (int i = 0; i < items[cls].size(); i++)
        if (upset_address(cls, items[cls][i].index) < draw_words(cls)) pick.push_back(i);
      for (int i = 0; i < count && pick.size() > 0; i++) begin
        int j = random_below(pick.size());
        chosen[cls].push_back(items[cls][pick[j]]);
        pick.delete(j);
      end
    end else begin
      for (int i = slice; i < items[cls].size(); i += slices) chosen[cls].push_back(items[cls][i]);
    end
  endfunction

  function automatic string describe(input item_t item);
    return $sformatf("%s bit %0d", upset_name(item.cls, item.index), item.position);
  endfunction

  // WINDOW
  // Flips stop this many frames before the case ends, so the last counts settle and the
  // counter reads finish while events still play, before tb_top uses the host port again.
  longint window_end, case_end;
  int     case_test = -1;

  task automatic wait_for_case();
    while (tb_top.current < 0 || tb_top.test_name[tb_top.current] != "case_outputs") #(64'd100_000);
    case_test = tb_top.current;
    #(64'd25_000_000);
    case_end = $time + (longint'(tb_pkg::n_events) - 25) * 64'd1_000_000;
    window_end = case_end - longint'(tail_frames) * 64'd1_000_000;
  endtask

  function automatic bit window_left(input longint needed);
    return $time + needed < window_end;
  endfunction

  // FLIP-FLOP PHASES
  // One flip at a time, each followed by a window in which its count must arrive. The counts
  // of a triplicated register are exact. A quiet-sum copy is voted only at the push, so its
  // upset is counted only when it reaches its copy's pushed word. The corrected-word copies
  // ahead of the quiet widening are voted where they are used and have no compare, so an upset
  // there must change no pushed word and give no count.
  int flips [CLASSES];
  int counted_once [CLASSES], counted_none [CLASSES], counted_more [CLASSES], miscounted [CLASSES];
  int flips_made, flips_lost, no_edge;
  int flop_not_voted, vote_carried, quiet_missed, held_reached, quiet_spread;
  int uncounted_by_owner [string];
  string quiet_first_more, quiet_first_spread;

  // QUIET-SUM COPY BITS
  // A copy holds {valid, index, 32 lanes of 11-bit energy}, and it is named by its g_copy index.
  function automatic int copy_of(input string name);
    for (int i = 0; i + 7 < name.len(); i++)
      if (name.substr(i, i + 6) == "g_copy[") return name.getc(i + 7) - "0";
    return -1;
  endfunction

  function automatic string quiet_field(input item_t item);
    int width = upset_width(item.cls, item.index);
    if (item.position == width - 1) return "valid";
    if (item.position >= width - 7) return $sformatf("index bit %0d", item.position - (width - 7));
    return $sformatf("lane %0d energy bit %0d", item.position / 11, item.position % 11);
  endfunction

  // The flip, the cell its copy held then, and every differing push write and clk_proc count
  // in its window
  function automatic string quiet_story(input item_t item, input longint flipped_at, input bit held_valid,
                                        input int held_idx, input int counts);
    string held = $sformatf("cell %0d", held_idx);
    string text;
    if (!held_valid) held = {held, " not valid"};
    text = $sformatf("%s (copy %0d, %s) at %0d ps, holding %s, counted %0d times", describe(item),
                     copy_of(upset_name(item.cls, item.index)), quiet_field(item), flipped_at, held, counts);
    foreach (push_log[i]) text = {text, "; ", push_log[i]};
    foreach (proc_count_at[i]) text = {text, $sformatf("; count at %0d ps", proc_count_at[i])};
    return text;
  endfunction

  function automatic void quiet_window_open();
    push_log.delete();
    push_seen.delete();
    proc_count_at.delete();
  endfunction

  // FLIP PLACEMENT
  // A flip written in the time step of a clock edge can run after the edge has sampled the
  // copies and before they load, and the load then overwrites it before anything sees it. Each
  // flip is made 1 ns after a rising edge of its copy's own clock instead, polled every 100 ps,
  // and it must still be in place 1 ps later.
  task automatic after_own_edge(input item_t item);
    int last = upset_clock(item.cls, item.index);
    for (int waited = 0; waited < 500; waited++) begin
      int level;
      #(64'd100);
      level = upset_clock(item.cls, item.index);
      if (last == 0 && level == 1) begin
        #(64'd1_000);
        return;
      end
      last = level;
    end
    no_edge++;
    if (no_edge <= 10) $display("upset: no rising edge of the clock of %s within 50 ns", describe(item));
  endtask

  // Self-check: the first register flip is a host_protocol state bit written in the time step
  // of a clk_eth rising edge. Whether the flip runs before or after the edge samples the copies,
  // they load from the vote in that step, so it is no longer in place 1 ps later.
  function automatic item_t edge_item();
    for (int i = 0; i < upset_count(PROTECTED_FLOP); i++)
      if (upset_name(PROTECTED_FLOP, i) == "tb_top.dut.core.host.protocol.state_reg.flop2") return '{PROTECTED_FLOP, i, 43};
    return '{PROTECTED_FLOP, 0, 0};
  endfunction

  task automatic flip_flops(input int cls);
    longint window = cls == QUIET_FLOP || cls == HELD_FLOP ? quiet_window : probe_window;
    int expected = cls == HELD_FLOP ? 0 : 1;
    for (int i = 0; i < chosen[cls].size(); i++) begin
      item_t item = chosen[cls][i];
      int value, count_before, counts, differ_before, held_idx;
      bit held_valid;
      longint flipped_at;
      if (!window_left(window + 64'd300_000)) begin
        leave_out(item, chosen[cls].size() - i);
        break;
      end
      if (drop != 0 && i == 0) begin
        leave_out(item, 1);
        continue;
      end
      #(longint'(random_below(250)) * 64'd1000);
      if (edge_flip != 0 && i == 0 && cls == PROTECTED_FLOP) begin
        item = edge_item();
        @(negedge tb_top.dut.clk_eth);
        #(64'd4_000);
      end else begin
        after_own_edge(item);
      end
      count_before = probe_total;
      differ_before = quiet_differ;
      flipped_at = $time;
      if (cls == QUIET_FLOP) begin
        int k = copy_of(upset_name(item.cls, item.index));
        held_valid = k >= 0 && tb_top.dut.core.q_valid[k];
        held_idx = k >= 0 ? int'(tb_top.dut.core.q_idx[k]) : -1;
        quiet_window_open();
      end
      value = upset_flip(item.cls, item.index, item.position);
      flips_made++;

      // A second copy of the same register bit in the same cycle breaks the single-upset premise
      if (double_upset != 0 && i == 0 && cls == PROTECTED_FLOP) begin
        int other = -1;
        for (int k = 0; k < upset_count(cls); k++)
          if (k != item.index && upset_group(cls, k) == upset_group(cls, item.index)) other = k;
        if (other >= 0) void'(upset_flip(item.cls, other, item.position));
      end
      if (cls == PROTECTED_FLOP && upset_agree(item.cls, item.index, item.position) != 1) begin
        vote_carried++;
        if (vote_carried <= 10) $display("upset: %s outvotes its register's other copies", describe(item));
      end
      flips[cls]++;
      #(64'd1);
      if (upset_bit(item.cls, item.index, item.position) != value) begin
        flips_lost++;
        if (flips_lost <= 10) $display("upset: %s overwritten in the time step of its flip at %0d ps", describe(item), flipped_at);
      end

      // Self-check: the same bit flipped again one event later must show as two events
      if (repeat_flip != 0 && cls == QUIET_FLOP) begin
        #(64'd1_000_000 - 64'd1);
        void'(upset_flip(item.cls, item.index, item.position));
        #(window - 64'd1_000_000);
      end else begin
        #(window - 64'd1);
      end

      counts = probe_total - count_before;
      if (counts == 1) counted_once[cls]++;
      else if (counts == 0) counted_none[cls]++;
      else counted_more[cls]++;
      if (cls == QUIET_FLOP && counts == 0 && quiet_differ != differ_before) begin
        quiet_missed++;
        if (quiet_missed <= 10) $display("upset: %s changed its copy's pushed word, not counted", describe(item));
      end
      if (cls == QUIET_FLOP && counts > 1) begin
        string story = quiet_story(item, flipped_at, held_valid, held_idx, counts);
        if (counted_more[cls] == 1) quiet_first_more = story;
        $display("upset: quiet flip counted more than once: %s", story);
      end
      if (cls == QUIET_FLOP && push_seen.size() > 1) begin
        string story = quiet_story(item, flipped_at, held_valid, held_idx, counts);
        quiet_spread++;
        if (quiet_spread == 1) quiet_first_spread = story;
        $display("upset: quiet flip seen in %0d pushes: %s", push_seen.size(), story);
      end
      if (cls == HELD_FLOP && quiet_differ != differ_before) begin
        held_reached++;
        if (held_reached <= 10) $display("upset: %s reached a quiet-sum copy's pushed word", describe(item));
      end
      if (counts != expected) begin
        string owner = upset_owner(cls, item.index);
        miscounted[cls]++;
        uncounted_by_owner[{class_name[cls], " under ", owner}]++;
        if (trace != 0 || miscounted[cls] <= 20)
          $display("upset: %s counted %0d times, flipped at %0d ps", describe(item), counts, flipped_at);
      end
      if (cls == PROTECTED_FLOP && upset_bit(item.cls, item.index, item.position) == value) begin
        flop_not_voted++;
        if (flop_not_voted <= 10) $display("upset: %s not voted out", describe(item));
      end
    end
  endtask

  // HOST WORDS
  // A flip that lands between the register file's read of a word and its write-back is
  // overwritten unseen. Flips are placed 1 ns after a clk_ctrl edge, so a word whose copies
  // agree again after the next edge was absorbed that way and is flipped again later.
  longint host_last [int];
  item_t  host_done [$];
  int     host_absorbed, host_found, host_left;

  task automatic flip_host_words();
    item_t queue [$];
    int order [$];
    foreach (chosen[HOST_WORD][i]) begin
      queue.push_back(chosen[HOST_WORD][i]);
      order.push_back(i);
    end
    while (queue.size() > 0 && window_left(host_spacing)) begin
      item_t item = queue.pop_front();
      int k = order.pop_front();
      int address = upset_address(item.cls, item.index);
      int value;
      if (host_last.exists(address) && $time - host_last[address] < host_reuse) begin
        queue.push_back(item);
        order.push_back(k);
        #(host_spacing);
        continue;
      end
      @(posedge tb_top.dut.clk_ctrl);
      #(64'd1_000);
      if (drop != 0 && k == 0) begin
        leave_out(item, 1);
        #(host_spacing);
        continue;
      end
      void'(upset_flip(item.cls, item.index, item.position));
      host_last[address] = $time;
      #(64'd25_000);
      if (upset_copies_agree(item.cls, item.index, item.position) != 0) begin
        host_absorbed++;
        queue.push_back(item);
        order.push_back(k);
      end else begin
        host_done.push_back(item);
        flips[HOST_WORD]++;
      end
      #(host_spacing - 64'd26_000);
    end
    foreach (queue[i]) leave_out(queue[i], 1);
  endtask

  task automatic tally_host_words();
    foreach (host_done[i])
      if (upset_copies_agree(HOST_WORD, host_done[i].index, host_done[i].position) == 1) host_found++;
      else host_left++;
  endtask

  // COUNTER RAM WORDS
  // The processing counters read a word two cycles before writing it back, so a flip is placed
  // 1 ns after a clk_proc edge, and a word rewritten within two cycles was absorbed unseen
  // and is flipped again later. Any other word whose copies agree again was found by its visit
  // and must be counted once, and a word never visited must not be counted. The bit itself
  // cannot tell, because counter 10 steps by the count of the flip that was found in it.
  int counter_absorbed, counter_found, counter_left, counter_wrong;

  task automatic flip_counter_words();
    item_t queue [$];
    int order [$];
    foreach (chosen[COUNTER_WORD][i]) begin
      queue.push_back(chosen[COUNTER_WORD][i]);
      order.push_back(i);
    end
    while (queue.size() > 0 && window_left(probe_window)) begin
      item_t item = queue.pop_front();
      int k = order.pop_front();
      int count_before, counts;
      bit found;
      if (drop != 0 && k == 0) begin
        leave_out(item, 1);
        continue;
      end
      @(posedge tb_top.dut.clk_proc);
      #(64'd1_000);
      count_before = probe_total;
      void'(upset_flip(item.cls, item.index, item.position));
      #(64'd24_000);
      if (upset_copies_agree(item.cls, item.index, item.position) != 0) begin
        counter_absorbed++;
        queue.push_back(item);
        order.push_back(k);
        #(probe_window);
        continue;
      end
      #(probe_window);
      flips[COUNTER_WORD]++;
      counts = probe_total - count_before;
      found = upset_copies_agree(item.cls, item.index, item.position) == 1;
      if (found) counter_found++;
      else counter_left++;
      if (counts != (found ? 1 : 0)) begin
        counter_wrong++;
        if (counter_wrong <= 10)
          $display("upset: %s %s and counted %0d times", describe(item), found ? "found" : "never visited", counts);
      end
      // An unvisited flip is undone, so a later flip of the same word is judged alone
      if (!found) void'(upset_flip(item.cls, item.index, item.position));
    end
    foreach (queue[i]) leave_out(queue[i], 1);
  endtask

  // SCRUB
  // The scrubber visits one word every 10 us in address order, so words are flipped just ahead
  // of it: gain word i lies in table i / 96 at word i mod 96, after the interface's address map.
  localparam int GAIN_WORDS = 1536, TABLE_SPAN = 96, SCRUB_INTERVAL_PS = 10_000_000;
  int scrub_flipped, scrub_found;

  function automatic int scrub_index();
    int address = upset_scrub_address();
    return address[19:16] == 4'h1 ? address[10:0] : GAIN_WORDS + address[10:0];
  endfunction

  task automatic scrub_ahead(output int first, output int last);
    int index [$];
    int position [$];
    int value [$];
    int start = scrub_index();
    first = start + 1;
    last = start + scrub_words;
    if (last >= GAIN_WORDS) begin
      $display("upset: scrubber at word %0d, past the gain words, nothing flipped ahead of it", start);
      return;
    end
    for (int i = first; i <= last; i++) begin
      int found = upset_find(TABLE_WORD, "gain_tables", i / TABLE_SPAN, i % TABLE_SPAN);
      if (found < 0) begin
        $display("upset: gain word %0d not in the table list", i);
        continue;
      end
      index.push_back(found);
      position.push_back(random_below(upset_width(TABLE_WORD, found)));
      value.push_back(upset_flip(TABLE_WORD, found, position[$]));
      scrub_flipped++;
    end

    // The scrubber must pass the last word, then the counts cross to the host side
    for (int waited = 0; waited < scrub_words + 3 && scrub_index() <= last; waited++)
      #(longint'(SCRUB_INTERVAL_PS));
    #(64'd5_000_000);
    foreach (index[i])
      if (upset_bit(TABLE_WORD, index[i], position[i]) != value[i]) scrub_found++;
  endtask

  // TABLE WORDS
  item_t table_done [$];
  int    table_value [$];
  int    gain_found, history_found;

  task automatic flip_table_words();
    for (int i = 0; i < chosen[TABLE_WORD].size(); i++) begin
      item_t item = chosen[TABLE_WORD][i];
      if (!window_left(table_spacing)) begin
        leave_out(item, chosen[TABLE_WORD].size() - i);
        break;
      end
      if (drop != 0 && i == 0) begin
        leave_out(item, 1);
        continue;
      end
      table_done.push_back(item);
      table_value.push_back(upset_flip(item.cls, item.index, item.position));
      flips[TABLE_WORD]++;
      #(table_spacing);
    end
  endtask

  // Gain words are written only by the scrubber. History words are also rewritten by pushes.
  task automatic tally_table_words();
    foreach (table_done[i]) begin
      item_t item = table_done[i];
      if (upset_bit(TABLE_WORD, item.index, item.position) == table_value[i]) continue;
      if (upset_owner(TABLE_WORD, item.index) == "gain_tables") gain_found++;
      else history_found++;
    end
  endtask

  // CELL INDEX FLIPS
  // A quiet-sum copy's index bit flipped while the copy holds a valid cell moves that cell's
  // energy into another band or group of the same copy, which can change two pushed words of
  // one event. Random flips reach this case rarely, so these are placed on a valid cell. Each
  // must be counted once when a pushed word changes and never otherwise, within one event.
  int    moves = 12;
  int    move_flips, move_changed, move_wrong, move_spread, move_left;
  string move_first_wrong, move_first_spread;

  task automatic flip_moves();
    int target [3] = '{-1, -1, -1};
    for (int i = 0; i < upset_count(QUIET_FLOP); i++) begin
      int k = copy_of(upset_name(QUIET_FLOP, i));
      if (k >= 0 && k < 3) target[k] = i;
    end
    for (int i = 0; i < moves; i++) begin
      item_t item;
      int k = i % 3, wanted = random_below(48), count_before, differ_before, counts, waited = 0;
      longint flipped_at;
      bit changed;
      if (target[k] < 0 || !window_left(quiet_window + 64'd1_500_000)) begin
        move_left = moves - i;
        break;
      end
      item = '{QUIET_FLOP, target[k], upset_width(QUIET_FLOP, target[k]) - 7 + random_below(6)};

      // Flip 1 ns after the edge that loaded the cell, so it lasts the cell's cycle
      do begin
        @(posedge tb_top.dut.clk_proc);
        #(64'd1_000);
        waited++;
      end while (!(tb_top.dut.core.q_valid[k] && int'(tb_top.dut.core.q_idx[k]) == wanted) && waited < 200);
      if (waited >= 200) begin
        move_left = moves - i;
        break;
      end
      count_before = probe_total;
      differ_before = quiet_differ;
      flipped_at = $time;
      quiet_window_open();
      void'(upset_flip(item.cls, item.index, item.position));
      move_flips++;
      if (repeat_flip != 0) begin
        #(64'd100_000);
        do begin
          @(posedge tb_top.dut.clk_proc);
          #(64'd1_000);
        end while (!(tb_top.dut.core.q_valid[k] && int'(tb_top.dut.core.q_idx[k]) == wanted));
        void'(upset_flip(item.cls, item.index, item.position));
      end
      #(quiet_window);

      counts = probe_total - count_before;
      changed = quiet_differ != differ_before;
      move_changed += changed;
      if (counts != int'(changed)) begin
        move_wrong++;
        if (move_wrong == 1) move_first_wrong = quiet_story(item, flipped_at, 1'b1, wanted, counts);
      end
      if (push_seen.size() > 1) begin
        move_spread++;
        if (move_spread == 1) move_first_spread = quiet_story(item, flipped_at, 1'b1, wanted, counts);
      end
      $display("upset: index flip %s", quiet_story(item, flipped_at, 1'b1, wanted, counts));
    end
  endtask

  // PROTECTED CAMPAIGN
  task automatic protected_campaign();
    snapshot_t start, middle, host_start, host_end, scrub_start, scrub_end, finish;
    int errors = 0, listed_bits, probe_start, probe_flops, scrub_first, scrub_last;
    longint masked;

    listed_bits = items[PROTECTED_FLOP].size();
    check("list_size", protected_bits > 0 && listed_bits == 3 * protected_bits,
          $sformatf("%0d register copy flip-flops listed, netlist check %0d protected bits x 3 = %0d", listed_bits,
                    protected_bits, 3 * protected_bits));
    check("word_lists", items[TABLE_WORD].size() > 0 && items[HOST_WORD].size() > 0
                        && items[COUNTER_WORD].size() > 0 && items[QUIET_FLOP].size() > 0
                        && items[HELD_FLOP].size() > 0,
          $sformatf("%0d table words, %0d host RAM words, %0d counter RAM words, %0d quiet-sum copy flip-flops, %0d corrected-word copy flip-flops",
                    items[TABLE_WORD].size(), items[HOST_WORD].size(), items[COUNTER_WORD].size(),
                    items[QUIET_FLOP].size(), items[HELD_FLOP].size()));
    $display("upset: phases %s", phases);

    // Triplicated registers
    read_counters(start, errors);
    if (phase_on("registers")) begin
      phase_start("registers");
      probe_start = probe_total;
      flip_flops(PROTECTED_FLOP);
      #(64'd2_000_000);
      read_counters(middle, errors);
      probe_flops = probe_total - probe_start;
    end

    // Quiet path copies
    if (phase_on("quiet")) begin
      phase_start("quiet");
      flip_flops(QUIET_FLOP);
    end
    if (phase_on("held")) begin
      phase_start("held");
      flip_flops(HELD_FLOP);
    end

    // Counter and host words
    if (phase_on("counters")) begin
      phase_start("counters");
      flip_counter_words();
    end
    if (phase_on("host")) begin
      phase_start("host");
      read_counters(host_start, errors);
      log_ctrl = 1'b1;
      flip_host_words();
      #(64'd40_000_000);
      log_ctrl = 1'b0;
      tally_host_words();
      read_counters(host_end, errors);
    end

    // Scrub, then the rest of the table words
    if (phase_on("scrub")) begin
      phase_start("scrub");
      if (phase_on("host")) scrub_start = host_end;
      else read_counters(scrub_start, errors);
      scrub_ahead(scrub_first, scrub_last);
      read_counters(scrub_end, errors);
    end
    if (phase_on("tables")) begin
      phase_start("tables");
      flip_table_words();
      #(64'd5_000_000);
      tally_table_words();
    end
    if (phase_on("moves")) begin
      phase_start("moves");
      flip_moves();
    end
    phase_start("final reads");
    read_counters(finish, errors);
    tb_top.check_registers("after the upset campaign", 1'b0);

    check("counter_reads", errors == 0, $sformatf("%0d reads answered other than OK", errors));
    check("inside_case", $time < case_end, $sformatf("campaign ended at %0.1f us, case ends at %0.1f us",
                                                     real'($time) / 1.0e6, real'(case_end) / 1.0e6));
    for (int cls = 0; cls < CLASSES; cls++)
      if (phase_on(phase_name[cls]))
        check(check_name[cls], chosen[cls].size() > 0 && left_out[cls] == 0,
              $sformatf("%0d of %0d %s upset%s", chosen[cls].size() - left_out[cls], chosen[cls].size(),
                        class_name[cls], left_out[cls] != 0 ? {", first left out ", first_left[cls]} : ""));
    foreach (uncounted_by_owner[owner])
      $display("upset: %0d flips of %s counted other than expected", uncounted_by_owner[owner], owner);

    if (phase_on("registers") || phase_on("quiet") || phase_on("held"))
      check("flips_in_place", flips_made > 0 && flips_lost == 0 && no_edge == 0,
            $sformatf("%0d of %0d flip-flop flips in place 1 ps after they were made, %0d made without a rising edge of their clock within 50 ns",
                      flips_made - flips_lost, flips_made, no_edge));

    if (phase_on("registers")) begin
      check("flops_voted_out", flop_not_voted == 0, $sformatf("%0d flips still in place %0d ns later",
                                                              flop_not_voted, probe_window / 1000));
      check("single_upsets", vote_carried == 0,
            $sformatf("%0d flips left their value in more than one copy of a register", vote_carried));
      check("flops_counted_once", counted_once[PROTECTED_FLOP] == flips[PROTECTED_FLOP],
            $sformatf("%0d of %0d flips counted once, %0d not counted, %0d more than once",
                      counted_once[PROTECTED_FLOP], flips[PROTECTED_FLOP], counted_none[PROTECTED_FLOP],
                      counted_more[PROTECTED_FLOP]));

      masked = masked_sum(start, middle);
      $display("upset: masked-upset deltas ctrl %0d, proc %0d, lane left %0d, lane right %0d, mon %0d, eth_rx %0d, eth %0d, proc cycles %0d",
               delta(start, middle, C_CTRL), delta(start, middle, C_PROC_TOGGLE), delta(start, middle, C_LANE_L),
               delta(start, middle, C_LANE_R), delta(start, middle, C_MON), delta(start, middle, C_ETH_RX),
               delta(start, middle, C_ETH), delta(start, middle, P_UPSETS));
      check("masked_upsets", masked == flips[PROTECTED_FLOP] && masked == probe_flops,
            $sformatf("sum of masked-upset counters rose by %0d for %0d flips, %0d counts seen leaving the domains",
                      masked, flips[PROTECTED_FLOP], probe_flops));
      check("proc_cycles", delta(start, middle, P_UPSETS) == delta(start, middle, C_PROC_TOGGLE),
            $sformatf("clk_proc counter rose by %0d, its global event by %0d", delta(start, middle, P_UPSETS),
                      delta(start, middle, C_PROC_TOGGLE)));
    end

    if (phase_on("quiet")) begin
      $display("upset: quiet-sum copy flips %0d, counted once %0d, not counted %0d, more than once %0d",
               flips[QUIET_FLOP], counted_once[QUIET_FLOP], counted_none[QUIET_FLOP], counted_more[QUIET_FLOP]);
      check("quiet_counted_at_most_once", counted_more[QUIET_FLOP] == 0,
            $sformatf("%0d of %0d flips counted more than once%s", counted_more[QUIET_FLOP], flips[QUIET_FLOP],
                      counted_more[QUIET_FLOP] != 0 ? {", first ", quiet_first_more} : ""));
      check("quiet_one_event", quiet_spread == 0,
            $sformatf("%0d of %0d flips changed pushed words of more than one event%s", quiet_spread,
                      flips[QUIET_FLOP], quiet_spread != 0 ? {", first ", quiet_first_spread} : ""));
      check("quiet_changes_counted", quiet_missed == 0,
            $sformatf("%0d of %0d flips changed their copy's pushed word and were not counted", quiet_missed,
                      flips[QUIET_FLOP]));
    end

    if (phase_on("moves")) begin
      check("moves_counted_once", move_left == 0 && move_changed > 0 && move_wrong == 0,
            $sformatf("%0d of %0d index flips counted other than once when they changed a pushed word and never otherwise, %0d changed one, %0d not made%s",
                      move_wrong, move_flips, move_changed, move_left,
                      move_wrong != 0 ? {", first ", move_first_wrong} : ""));
      check("moves_one_event", move_flips > 0 && move_spread == 0,
            $sformatf("%0d of %0d index flips changed pushed words of more than one event%s", move_spread, move_flips,
                      move_spread != 0 ? {", first ", move_first_spread} : ""));
    end

    if (phase_on("held")) begin
      check("held_masked", held_reached == 0,
            $sformatf("%0d of %0d flips reached a quiet-sum copy's pushed word", held_reached, flips[HELD_FLOP]));
      check("held_not_counted", counted_none[HELD_FLOP] == flips[HELD_FLOP],
            $sformatf("%0d of %0d flips not counted, %0d counted", counted_none[HELD_FLOP], flips[HELD_FLOP],
                      flips[HELD_FLOP] - counted_none[HELD_FLOP]));
    end

    if (phase_on("counters")) begin
      $display("upset: counter RAM flips %0d (%0d absorbed by a write-back and flipped again), %0d found, %0d in words never visited",
               flips[COUNTER_WORD], counter_absorbed, counter_found, counter_left);
      check("counter_words_counted", counter_wrong == 0 && counter_found > 0,
            $sformatf("%0d of %0d flips counted other than once when found and never when left", counter_wrong,
                      flips[COUNTER_WORD]));
    end

    if (phase_on("host")) begin
      $display("upset: host RAM flips %0d (%0d absorbed by a write-back and flipped again), %0d found, %0d in words never visited",
               flips[HOST_WORD], host_absorbed, host_found, host_left);
      check("host_words_counted", delta(host_start, host_end, C_CTRL) == host_found && host_found > 0,
            $sformatf("clk_ctrl masked-upset counter rose by %0d for %0d found words",
                      delta(host_start, host_end, C_CTRL), host_found));
    end

    if (phase_on("scrub")) begin
      $display("upset: scrub words %0d to %0d flipped ahead of the scrubber: %0d, found %0d", scrub_first, scrub_last,
               scrub_flipped, scrub_found);
      check("scrub_counted", scrub_flipped > 0 && scrub_found == scrub_flipped
                             && delta(scrub_start, scrub_end, C_SCRUB) == scrub_flipped
                             && delta(scrub_start, scrub_end, P_SCRUB) == scrub_flipped,
            $sformatf("scrub corrected rose by %0d (host) and %0d (clk_proc) for %0d gain words flipped ahead of the scrubber",
                      delta(scrub_start, scrub_end, C_SCRUB), delta(scrub_start, scrub_end, P_SCRUB), scrub_flipped));
    end
    check("scrub_uncorrectable", delta(start, finish, C_SCRUB_UNCORR) == 0 && delta(start, finish, P_SCRUB_UNCORR) == 0,
          $sformatf("uncorrectable rose by %0d (host) and %0d (clk_proc)", delta(start, finish, C_SCRUB_UNCORR),
                    delta(start, finish, P_SCRUB_UNCORR)));
    if (phase_on("tables"))
      $display("upset: table flips %0d, gain words scrubbed %0d, history words rewritten %0d",
               flips[TABLE_WORD], gain_found, history_found);
  endtask

  // DATAPATH CAMPAIGN
  // One flip every few events into a SECDED buffer word or a deskew reader register. The
  // output stream is compared offline with that of a protected run, which must match the model.
  task automatic datapath_campaign();
    snapshot_t start, finish;
    int errors = 0, count = 0;
    int classes [2] = '{DATAPATH_WORD, DATAPATH_FLOP};
    read_counters(start, errors);
    while (window_left(datapath_gap) && (draw == 0 || count < draw)) begin
      int cls = classes[random_below(2)];
      item_t item;
      if (items[cls].size() == 0) cls = classes[0] + classes[1] - cls;
      if (items[cls].size() == 0) break;
      item = items[cls][random_below(items[cls].size())];
      #(longint'(random_below(1000)) * 64'd1000);
      void'(upset_flip(item.cls, item.index, item.position));
      $display("upset flip %0d %0d %s", cls, $time, describe(item));
      count++;
      #(datapath_gap);
    end
    #(64'd10_000_000);
    read_counters(finish, errors);
    check("counter_reads", errors == 0, $sformatf("%0d reads answered other than OK", errors));
    $display("upset counters deskew corrected %0d uncorrectable %0d grid corrected %0d uncorrectable %0d",
             delta(start, finish, C_PROC), delta(start, finish, C_PROC + 1), delta(start, finish, C_PROC + 2),
             delta(start, finish, C_PROC + 3));
    check("datapath_flips", count > 0, $sformatf("%0d flips", count));
  endtask

  // OUTPUT STREAM
  int stream = 0;

  for (genvar i = 0; i < 8; i++) begin : dump
    always @(tb_top.output_lane[i].frame_count)
      if (stream != 0)
        $fdisplay(stream, "frame %0d %0d %0d %s", i, tb_top.output_lane[i].frame_start,
                  tb_top.output_lane[i].frame_sync && tb_top.output_lane[i].frame_crc,
                  tb_pkg::frame_hex(tb_top.output_lane[i].frame));
  end

  // MAIN
  initial begin
    string dump_file;
    int problems;
    if ($value$plusargs("campaign=%s", campaign)) begin
      void'($value$plusargs("upset_seed=%d", seed));
      void'($value$plusargs("phases=%s", phases));
      void'($value$plusargs("slice=%d", slice));
      void'($value$plusargs("slices=%d", slices));
      void'($value$plusargs("draw=%d", draw));
      void'($value$plusargs("scrub_words=%d", scrub_words));
      void'($value$plusargs("protected_bits=%d", protected_bits));
      void'($value$plusargs("drop=%d", drop));
      void'($value$plusargs("double=%d", double_upset));
      void'($value$plusargs("held_unvoted=%d", held_unvoted));
      void'($value$plusargs("repeat_flip=%d", repeat_flip));
      void'($value$plusargs("edge_flip=%d", edge_flip));
      void'($value$plusargs("trace=%d", trace));
      void'($value$plusargs("tail=%d", tail_frames));
      void'($value$plusargs("moves=%d", moves));
      void'($value$plusargs("stop_after_campaign=%d", stop_after_campaign));
      void'($value$plusargs("stop_after_case=%d", stop_after_case));
      if ($value$plusargs("dump=%s", dump_file)) stream = $fopen(dump_file, "w");
      rng ^= 64'(seed) * 64'h2545_F491_4F6C_DD1D;

      wait_for_case();
      problems = upset_scan();
      build_lists();
      for (int i = 0; i < problems && i < 20; i++) $display("upset: %s", upset_problem(i));
      for (int i = 0; i < upset_summary_count(); i++) $display("upset: found %s", upset_summary(i));
      foreach (items[cls]) $display("upset: %0d %s listed", items[cls].size(), class_name[cls]);
      check("scan", problems == 0, $sformatf("%0d targets could not be reached or classed", problems));
      for (int cls = 0; cls < CLASSES; cls++) choose(cls, draw);

      // Self-check: quiet-sum copies judged as corrected-word copies, which have no vote ahead of
      // the sums, so an upset there reaches a pushed word and is counted
      if (held_unvoted != 0) chosen[HELD_FLOP] = chosen[QUIET_FLOP];

      if (campaign == "protected") protected_campaign();
      else if (campaign == "datapath") datapath_campaign();
      else check("campaign", 1'b0, {"unknown campaign ", campaign});

      $display("upset: campaign %s slice %0d of %0d ended at %0.1f us, %0d checks passed, %0d failed", campaign,
               slice, slices, real'($time) / 1.0e6, checks_passed, checks_failed);

      // A narrowed run can stop here, before tb_top has judged the case
      if (stop_after_campaign != 0) begin
        $display("upset: stopped after the campaign at %0.1f us, the case was not judged", real'($time) / 1.0e6);
        $finish;
      end

      // The run can stop once tb_top has judged the case, which skips its later host tests
      if (stop_after_case != 0) begin
        int passed = 0, failed = 0;
        while (tb_top.current == case_test) #(64'd1_000_000);
        for (int i = 0; i <= case_test; i++) begin
          $display("%-14s %s (%0d errors)", tb_top.test_name[i], tb_top.test_errors[i] == 0 ? "passed" : "FAILED",
                   tb_top.test_errors[i]);
          if (tb_top.test_errors[i] == 0) passed++;
          else failed++;
        end
        $display("upset: stopped after the case at %0.1f us, later tb_top tests not run", real'($time) / 1.0e6);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
      end
    end
  end

  final if (stream != 0) $fclose(stream);
endmodule
