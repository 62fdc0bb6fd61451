// Table port, gain tables, history, counters and spy behind the host handshake.
module tb_tables;
  import tau_pkg::*;

  logic clk = 1'b0, clk_ctrl = 1'b0;
  logic rst = 1'b1;
  always #5.5 clk = ~clk;
  always #12.5 clk_ctrl = ~clk_ctrl;

  int passed = 0, failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      if (failed <= 30) $display("FAIL %s", what);
    end
  endtask

  `include "tb_code.svh"

  // DEVICE UNDER TEST
  cfg_proc_t cfg;
  logic        treq_toggle = 1'b0, treq_write = 1'b0, treq_scrub = 1'b0;
  logic [19:0] treq_addr = '0;
  logic [31:0] treq_wdata = '0;
  logic        tack_toggle, tack_corrected;
  logic [31:0] tack_rdata;
  logic [1:0]  tack_status;

  logic        mt_write, mt_scrub;
  logic [15:0] mt_addr;
  logic [31:0] mt_wdata;
  logic        gain_req, gain_ack, gain_corrected, gain_uncorr;
  logic [11:0] gain_rdata;
  logic        history_req, history_ack, history_corrected, history_uncorr;
  logic [19:0] history_rdata;
  logic        spy_req, spy_ack, spy_bad, counter_req, counter_ack, counter_bad;
  logic [31:0] spy_rdata, counter_rdata;
  logic        scrub_corrected, scrub_uncorr;
  logic        port_mismatch, gain_mismatch, pileup_mismatch, spy_mismatch, counter_mismatch;

  logic                            rd_issue = 1'b0, issue_early = 1'b0;
  logic [5:0]                      rd_idx = '0, idx_early = '0;
  logic [N_LANES-1:0][11:0]        gain;
  logic [N_LANES-1:0]              gain_uncorr_dp;
  logic                            cs_valid = 1'b0, cs_first = 1'b0;
  logic [5:0]                      cs_idx = '0;
  logic [N_LANES-1:0][11:0]        cs_cell = '0;
  logic [N_LANES-1:0]              cs_uncorr = '0;
  logic                            st_valid = 1'b0, st_ecc_err = 1'b0;
  logic [N_LANES-1:0]              st_lane_bad = '1;
  logic [3:0]                      st_tag = '0;
  logic [N_REGIONS-1:0][1:0][15:0] density;
  logic                            sd_valid = 1'b0;
  seed_t [N_SEEDS-1:0]             sd_seed = '0;
  logic [6:0]                      sd_lost = '0;
  logic                            res_valid = 1'b0;
  logic [3:0]                      res_seed = '0;
  cand_t                           res = '0;

  logic [5:0] inc_deskew_corr = '0, inc_deskew_uncorr = '0;
  logic [6:0] inc_grid_corr = '0, inc_grid_uncorr = '0;
  logic       inc_seed_overflow = 1'b0, inc_bad_event = 1'b0, inc_mismatch = 1'b0;
  logic [1:0] inc_late = '0;

  table_port port (
    .clk(clk), .rst(rst),
    .treq_toggle, .treq_write, .treq_scrub, .treq_addr, .treq_wdata,
    .tack_toggle, .tack_rdata, .tack_status, .tack_corrected,
    .mt_write, .mt_scrub, .mt_addr, .mt_wdata,
    .gain_req, .gain_ack, .gain_rdata, .gain_corrected, .gain_uncorr,
    .history_req, .history_ack, .history_rdata, .history_corrected, .history_uncorr,
    .spy_req, .spy_ack, .spy_rdata, .spy_bad,
    .counter_req, .counter_ack, .counter_rdata, .counter_bad,
    .scrub_corrected, .scrub_uncorr, .mismatch(port_mismatch)
  );

  gain_tables gains (
    .clk(clk), .rst(rst), .rd_issue, .rd_idx, .rd_issue_next(issue_early), .rd_idx_next(idx_early),
    .gain, .gain_uncorr(gain_uncorr_dp),
    .mt_req(gain_req), .mt_write, .mt_scrub, .mt_addr(mt_addr[10:0]), .mt_wdata(mt_wdata[11:0]),
    .mt_ack(gain_ack), .mt_rdata(gain_rdata), .mt_corrected(gain_corrected), .mt_uncorr(gain_uncorr),
    .mismatch(gain_mismatch)
  );

  // The quiet stream stays idle here, so every push is a zero sum. The pileup
  // unit test drives the stream itself.
  pileup pileup (
    .clk(clk), .rst(rst), .cfg, .q_valid('0), .q_idx('0), .q_energy('0),
    .st_valid, .st_lane_bad, .density,
    .mt_req(history_req), .mt_write, .mt_scrub, .mt_addr(mt_addr[7:0]), .mt_wdata(mt_wdata[19:0]),
    .mt_ack(history_ack), .mt_rdata(history_rdata), .mt_corrected(history_corrected),
    .mt_uncorr(history_uncorr), .mismatch(pileup_mismatch)
  );

  spy spy (
    .clk(clk), .rst(rst), .cs_valid, .cs_first, .cs_idx, .cs_cell, .cs_uncorr,
    .sd_valid, .sd_seed, .sd_lost, .st_valid, .st_lane_bad, .st_tag, .st_ecc_err, .density,
    .res_valid, .res_seed, .res,
    .mt_req(spy_req), .mt_write, .mt_addr(mt_addr[11:0]), .mt_wdata, .mt_ack(spy_ack), .mt_rdata(spy_rdata),
    .mt_bad(spy_bad), .mismatch(spy_mismatch)
  );

  proc_counters counters (
    .clk(clk), .rst(rst),
    .deskew_corrected(inc_deskew_corr), .deskew_uncorr(inc_deskew_uncorr),
    .grid_corrected(inc_grid_corr), .grid_uncorr(inc_grid_uncorr),
    .table_corrected(scrub_corrected), .table_uncorr(scrub_uncorr),
    .seed_overflow(inc_seed_overflow), .bad_event(inc_bad_event), .late_result(inc_late),
    .tmr_mismatch(inc_mismatch),
    .mt_req(counter_req), .mt_write, .mt_addr(mt_addr[7:0]), .mt_ack(counter_ack), .mt_rdata(counter_rdata),
    .mt_bad(counter_bad), .mismatch(counter_mismatch)
  );

  // Second spy driven directly, for the arm ordering at cycle level.
  logic        direct_req = 1'b0, direct_write = 1'b0, direct_ack, direct_bad, direct_mismatch;
  logic [11:0] direct_addr = '0;
  logic [31:0] direct_wdata = '0, direct_rdata;

  spy direct_spy (
    .clk(clk), .rst(rst), .cs_valid, .cs_first, .cs_idx, .cs_cell, .cs_uncorr,
    .sd_valid, .sd_seed, .sd_lost, .st_valid, .st_lane_bad, .st_tag, .st_ecc_err, .density,
    .res_valid, .res_seed, .res,
    .mt_req(direct_req), .mt_write(direct_write), .mt_addr(direct_addr), .mt_wdata(direct_wdata),
    .mt_ack(direct_ack), .mt_rdata(direct_rdata), .mt_bad(direct_bad), .mismatch(direct_mismatch)
  );

  // Second counter block driven directly, with a different deskew increment every cycle.
  logic        direct_count_req = 1'b0, direct_count_write = 1'b0;
  logic        direct_count_ack, direct_count_bad, direct_count_mismatch;
  logic [7:0]  direct_count_addr = '0;
  logic [31:0] direct_count_rdata;
  logic [5:0]  direct_increment = '0;
  int          count_cycle = 0;
  int          presented [1024];

  proc_counters direct_counters (
    .clk(clk), .rst(rst),
    .deskew_corrected(direct_increment), .deskew_uncorr('0), .grid_corrected('0), .grid_uncorr('0),
    .table_corrected(1'b0), .table_uncorr(1'b0), .seed_overflow(1'b0), .bad_event(1'b0), .late_result('0),
    .tmr_mismatch(1'b0),
    .mt_req(direct_count_req), .mt_write(direct_count_write), .mt_addr(direct_count_addr),
    .mt_ack(direct_count_ack), .mt_rdata(direct_count_rdata), .mt_bad(direct_count_bad),
    .mismatch(direct_count_mismatch)
  );

  always @(negedge clk) direct_increment = 6'(count_cycle * 7);

  // A clear only ever falls on a counter address.
  int bad_clears = 0;

  always @(negedge clk)
    if ((counters.clear && counters.request.addr >= 8'd11)
        || (direct_counters.clear && direct_counters.request.addr >= 8'd11)) bad_clears++;

  always @(posedge clk) begin
    presented[count_cycle % 1024] = int'(direct_increment);
    count_cycle++;
  end

  // HOST HANDSHAKE, CONTROL SIDE
  // While the processing domain is in reset the control side holds treq_toggle at
  // 0, the reset value of tack_toggle, so a request raised then always sets it to 1.
  // A request that cleared it would pass for its own acknowledge.
  task automatic bus(input bit write, input bit scrub, input logic [19:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata, output logic [1:0] status, output bit corrected);
    @(negedge clk_ctrl);
    if (rst) check(treq_toggle == 1'b0, "request raised during reset from the parked toggle");
    treq_write  = write;
    treq_scrub  = scrub;
    treq_addr   = addr;
    treq_wdata  = wdata;
    treq_toggle = !treq_toggle;
    do @(posedge clk_ctrl); while (tack_toggle != treq_toggle);
    @(posedge clk_ctrl);
    rdata     = tack_rdata;
    status    = tack_status;
    corrected = tack_corrected;
  endtask

  task automatic bus_write(input logic [19:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic [1:0]  status;
    bit          corrected;
    bus(1'b1, 1'b0, addr, wdata, rdata, status, corrected);
    check(status == BUS_OK, $sformatf("write %h status %0d", addr, status));
  endtask

  task automatic bus_read(input logic [19:0] addr, output logic [31:0] rdata, output logic [1:0] status);
    bit corrected;
    bus(1'b0, 1'b0, addr, '0, rdata, status, corrected);
  endtask

  // HOLD OF THE REQUEST FIELDS
  // The capture edge and the two clk_proc edges before it must see the same fields,
  // so they last changed more than two cycles before the capture.
  logic [53:0] request_fields, fields_before [2];
  int          captures = 0, short_holds = 0;

  assign request_fields = {treq_write, treq_scrub, treq_addr, treq_wdata};

  always @(posedge clk) begin
    if (port.capture) begin
      captures++;
      if (request_fields != fields_before[0] || request_fields != fields_before[1]) begin
        short_holds++;
        if (short_holds <= 5) $display("request %h captured within two cycles of a change", request_fields);
      end
    end
    fields_before[1] = fields_before[0];
    fields_before[0] = request_fields;
  end

  // HOLD OF THE TARGET FIELDS
  // Every target reads a copy of mt_* taken a cycle earlier, so the fields seen in a cycle
  // with a request raised must equal those of the cycle before.
  logic [49:0] target_fields, target_fields_before;
  int          target_cycles = 0, early_requests = 0;

  assign target_fields = {mt_write, mt_scrub, mt_addr, mt_wdata};

  always @(negedge clk) begin
    if (gain_req || history_req || spy_req || counter_req) begin
      target_cycles++;
      if (target_fields != target_fields_before) begin
        early_requests++;
        if (early_requests <= 5) $display("request raised with fields %h, a cycle earlier %h", target_fields,
                                          target_fields_before);
      end
    end
    target_fields_before = target_fields;
  end

  // EVENT TRAFFIC
  // Event n has cell (lane, k) = (n * 131 + lane * 37 + k * 5) mod 4096 with
  // every 50th cell marked uncorrectable, seeds and results from n as well.
  function automatic logic [11:0] cell_of(input int n, input int lane, input int k);
    return 12'((n * 131 + lane * 37 + k * 5) % 4096);
  endfunction

  function automatic bit uncorr_of(input int n, input int lane, input int k);
    return ((n + lane * 48 + k) % 50) == 0;
  endfunction

  function automatic seed_t seed_of(input int n, input int i);
    return '{valid: 1'b1, eta: 4'(n + i), phi: 5'(3 * i), energy: 12'(n * 16 + i)};
  endfunction

  function automatic cand_t result_of(input int n, input int i);
    return '{valid: 1'b1, pass: i[0], eta: 4'(i), phi: 5'(n), sat: 1'b0, et: 12'(n + 100 * i),
             iso: 8'(i * 3), emf: 8'(n)};
  endfunction

  localparam int RESULT_PHASE = 42;
  int late_results = 0;                     // results that arrive after the next event's status

  logic [N_LANES-1:0] bad_of_event = '1;
  bit traffic = 1'b0;
  int event_number = 0;
  int first_event = 0;              // first event read since the last alignment
  int cs_event = 0;                 // event of the cell on the stream
  int period_phase = 0;
  int last_status_event = -1;
  logic [N_REGIONS-1:0][1:0][15:0] density_of [int];

  // PROC RESET
  // A proc reset clears the reader's issue pipeline at once, and the reader is aligned again
  // no earlier than an event after the release, so the schedule stops with the reset and
  // starts again from phase 0 of a new event EVENT_PROC cycles after the release.
  bit through_reset = 1'b0;         // schedule runs through the reset, as no reader does
  int realign_wait = 0;

  task automatic clear_strobes();
    issue_early = 1'b0;
    cs_valid    = 1'b0;
    cs_first    = 1'b0;
    st_valid    = 1'b0;
    sd_valid    = 1'b0;
    res_valid   = 1'b0;
  endtask

  always @(posedge rst)
    if (!through_reset) clear_strobes();

  // The schedule drives the issue a cycle ahead, as the reader's pipeline
  // announces it, and the issue itself follows from a register.
  always @(posedge clk or posedge rst)
    if (rst && !through_reset) {rd_issue, rd_idx} <= '0;
    else                       {rd_issue, rd_idx} <= {issue_early, idx_early};

  always @(negedge clk) begin
    clear_strobes();

    if (rst && !through_reset) realign_wait = EVENT_PROC;
    else if (realign_wait > 0) begin
      realign_wait--;
      if (realign_wait == 0) begin
        period_phase = 0;
        event_number++;
        first_event = event_number;
      end
    end

    if (traffic && realign_wait == 0) begin
      for (int k = 0; k < N_CELLS; k++) begin
        if (period_phase == (15 * k) / 8) begin
          issue_early = 1'b1;
          idx_early   = 6'(k);
        end
        if (period_phase == ((15 * k) / 8 + 2) % EVENT_PROC
            && ((15 * k) / 8 + 2 < EVENT_PROC || event_number > first_event)) begin
          int n;
          n = (15 * k) / 8 + 2 >= EVENT_PROC ? event_number - 1 : event_number;
          cs_valid = 1'b1;
          cs_event = n;
          cs_first = k == 0;
          cs_idx   = 6'(k);
          for (int l = 0; l < N_LANES; l++) begin
            cs_cell[l]   = cell_of(n, l, k);
            cs_uncorr[l] = uncorr_of(n, l, k);
          end
        end
      end
      if (period_phase == 1 && event_number > first_event) begin
        st_valid    = 1'b1;
        st_lane_bad = bad_of_event;
        st_tag      = 4'(event_number - 1);
        st_ecc_err  = event_number[0];
        last_status_event = event_number - 1;
      end
      if (period_phase == 60) begin
        sd_valid = 1'b1;
        sd_lost  = 7'(event_number);
        for (int i = 0; i < N_SEEDS; i++) sd_seed[i] = seed_of(event_number, i);
      end
      // Results of event m leave in seed order four cycles apart from phase 42 of
      // period m + 1, so seeds 13 to 15 come after the status of event m + 1.
      for (int i = 0; i < N_SEEDS; i++) begin
        int at, m;
        at = EVENT_PROC * event_number + period_phase - RESULT_PHASE - 4 * i;
        m  = at / EVENT_PROC - 1;
        if (at >= 0 && at % EVENT_PROC == 0 && m >= first_event) begin
          res_valid = 1'b1;
          res_seed  = 4'(i);
          res       = result_of(m, i);
          if (i >= 13) late_results++;
        end
      end
      period_phase++;
      if (period_phase == EVENT_PROC) begin
        period_phase = 0;
        event_number++;
      end
    end
  end

  always @(posedge clk)
    if (st_valid) begin
      @(negedge clk);
      density_of[last_status_event] = density;
    end

  // CELL WRITES BY EDGE
  // Every cell on the stream is logged against the clock edge that takes it.
  int edge_count = 0;
  int written_cell [int], written_event [int];

  always @(posedge clk) begin
    edge_count++;
    if (cs_valid) begin
      written_cell[edge_count]  = int'(cs_idx);
      written_event[edge_count] = cs_event;
    end
  end

  // DIRECT SPY ACCESS
  // Called just after an edge. The fields are set at once and the request is first taken at
  // edge request_edge, at least two edges later. The latency counts edges from the one that
  // takes the request to the one that takes the acknowledge.
  task automatic direct_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                               input int request_edge, output logic [31:0] rdata, output int latency);
    if (request_edge < edge_count + 2) $fatal(1, "direct spy request at edge %0d leaves the fields no cycle", request_edge);
    direct_write = write;
    direct_addr  = addr;
    direct_wdata = wdata;
    while (edge_count + 1 < request_edge) begin @(posedge clk); #1; end
    direct_req = 1'b1;
    do begin @(posedge clk); #1; end while (!direct_ack && edge_count < request_edge + 20);
    latency      = edge_count + 1 - request_edge;
    rdata        = direct_rdata;
    direct_req   = 1'b0;
    direct_write = 1'b0;
  endtask

  // Returns just after the edge before the one that takes the given phase.
  task automatic wait_phase(input int phase);
    do begin @(posedge clk); #1; end while (period_phase != phase);
  endtask

  function automatic logic [31:0] spy_word(input int n, input int lane, input int k);
    return {19'd0, uncorr_of(n, lane, k), cell_of(n, lane, k)};
  endfunction

  // Gain words against the table, two cycles after each read issue.
  logic [11:0] gain_table [N_LANES * N_CELLS];
  bit          gain_check = 1'b0;
  int          gain_checked = 0, gain_wrong = 0;
  logic [5:0]  issued [2];
  logic [1:0]  issue_pipe = '0;

  always @(posedge clk) begin
    issue_pipe <= {issue_pipe[0], rd_issue};
    issued[0]  <= rd_idx;
    issued[1]  <= issued[0];
    if (gain_check && issue_pipe[1])
      for (int l = 0; l < N_LANES; l++) begin
        gain_checked++;
        if (gain[l] !== gain_table[48 * l + int'(issued[1])] || gain_uncorr_dp[l]) gain_wrong++;
      end
  end

  // SEQUENCE
  initial begin
    logic [31:0] rdata;
    logic [1:0]  status;
    bit          corrected;
    int          table_index, spied;
    logic [19:0] history_value [30];
    bit          ok;

    cfg = '0;
    cfg.lane_enable = '1;
    cfg.ceiling_em = 10'd64;
    cfg.ceiling_had = 10'd64;
    cfg.weight = {5{8'd128}};
    for (int r = 0; r < N_REGIONS; r++) cfg.pileup_factor[r] = {16'd40000, 16'd30000};

    repeat (4) @(posedge clk);
    rst = 1'b0;
    traffic = 1'b1;

    // GAIN LOAD AND READ-BACK
    for (int w = 0; w < N_LANES * N_CELLS; w++) begin
      gain_table[w] = 12'($urandom);
      bus_write(20'h10000 + 20'(w), 32'(gain_table[w]));
    end
    ok = 1'b1;
    for (int w = 0; w < N_LANES * N_CELLS; w += 7) begin
      bus_read(20'h10000 + 20'(w), rdata, status);
      if (rdata != 32'(gain_table[w]) || status != BUS_OK) ok = 1'b0;
    end
    check(ok, "gain table host read-back");

    // Gain words on the datapath over two full events.
    @(negedge clk);
    while (period_phase != 0) @(negedge clk);
    gain_check = 1'b1;
    repeat (2 * EVENT_PROC) @(negedge clk);
    gain_check = 1'b0;
    check(gain_checked == 2 * N_LANES * N_CELLS && gain_wrong == 0,
          $sformatf("datapath gain words %0d checked, %0d wrong", gain_checked, gain_wrong));

    // SCRUB OF A GAIN TABLE WITH ONE FLIPPED BIT IN EVERY WORD
    for (int w = 0; w < 96; w++)
      gains.g_table[5].ram.mem[w] = code12(gain_table[480 + w]) ^ 18'(1 << $urandom_range(0, 17));
    ok = 1'b1;
    for (int w = 0; w < 96; w++) begin
      bus(1'b0, 1'b1, 20'h10000 + 20'(480 + w), '0, rdata, status, corrected);
      if (!corrected || status != BUS_OK || rdata != 32'(gain_table[480 + w])) ok = 1'b0;
    end
    check(ok, "gain scrub reports every word corrected");
    ok = 1'b1;
    for (int w = 0; w < 96; w++)
      if (gains.g_table[5].ram.mem[w] != code12(gain_table[480 + w])) ok = 1'b0;
    check(ok, "gain scrub wrote every word back clean");

    // SCRUB OF A HISTORY TABLE WITH ONE FLIPPED BIT IN EVERY WORD
    for (int e = 0; e < 30; e++) begin
      history_value[e] = 20'($urandom);
      bus_write(20'h20000 + 20'(32 * 3 + 16 * (e / 15) + e % 15), 32'(history_value[e]));
    end
    for (int e = 0; e < 30; e++)
      pileup.g_table[1].arbiter.ram.mem[32 + 16 * (e / 15) + e % 15] =
        code20(history_value[e]) ^ 26'(1 << $urandom_range(0, 25));
    ok = 1'b1;
    for (int e = 0; e < 30; e++) begin
      bus(1'b0, 1'b1, 20'h20000 + 20'(32 * 3 + 16 * (e / 15) + e % 15), '0, rdata, status, corrected);
      if (!corrected || status != BUS_OK || rdata != 32'(history_value[e])) ok = 1'b0;
    end
    check(ok, "history scrub reports every word corrected");
    ok = 1'b1;
    for (int e = 0; e < 30; e++)
      if (pileup.g_table[1].arbiter.ram.mem[32 + 16 * (e / 15) + e % 15] != code20(history_value[e])) ok = 1'b0;
    check(ok, "history scrub wrote every word back clean");

    // UNCORRECTABLE WORD
    gains.g_table[0].ram.mem[3] = code12(gain_table[3]) ^ 18'b101;
    bus(1'b0, 1'b1, 20'h10003, '0, rdata, status, corrected);
    check(status == BUS_ECC, "scrub of a double error answers ECC");
    check(gains.g_table[0].ram.mem[3] == (code12(gain_table[3]) ^ 18'b101), "double error left in place");
    bus_read(20'h10003, rdata, status);
    check(status == BUS_ECC, "host read of a double error answers ECC");
    bus_write(20'h10003, 32'(gain_table[3]));

    // TABLE COUNTERS
    bus_read(20'h38004, rdata, status);
    check(rdata == 32'd126 && status == BUS_OK, $sformatf("table corrected count %0d", rdata));
    bus_read(20'h38005, rdata, status);
    check(rdata == 32'd1, $sformatf("table uncorrectable count %0d", rdata));

    // BAD ADDRESSES
    begin
      logic [19:0] bad_addresses [8] = '{20'h00000, 20'h10600, 20'h2000F, 20'h20100, 20'h3800B, 20'h30643,
                                         20'h40000, 20'h31000};
      foreach (bad_addresses[i]) begin
        bus_read(bad_addresses[i], rdata, status);
        check(status == BUS_BAD_ADDR, $sformatf("bad address %h status %0d", bad_addresses[i], status));
      end
      bus(1'b0, 1'b1, 20'h30000, '0, rdata, status, corrected);
      check(status == BUS_BAD_ADDR, "scrub of a spy word is a bad address");
      bus(1'b0, 1'b1, 20'h2006F, '0, rdata, status, corrected);
      check(status == BUS_OK && !corrected, "scrub of the spare entry 15");
      bus(1'b1, 1'b0, 20'h30600, 32'd1, rdata, status, corrected);
      check(status == BUS_BAD_ADDR, "write to a spy data word is a bad address");
    end

    // PROCESSING COUNTERS
    @(negedge clk);
    inc_deskew_corr = 6'd5;
    inc_grid_uncorr = 7'd64;
    inc_late = 2'b10;
    inc_bad_event = 1'b1;
    repeat (3) @(negedge clk);
    inc_deskew_corr = '0;
    inc_grid_uncorr = '0;
    inc_late = '0;
    inc_bad_event = 1'b0;
    bus_read(20'h38000, rdata, status);
    check(rdata == 32'd15, $sformatf("deskew corrected count %0d", rdata));
    bus_read(20'h38003, rdata, status);
    check(rdata == 32'd192, $sformatf("grid uncorrectable count %0d", rdata));
    bus_read(20'h38009, rdata, status);
    check(rdata == 32'd3, $sformatf("late right count %0d", rdata));
    bus_read(20'h38008, rdata, status);
    check(rdata == 32'd0, $sformatf("late left count %0d", rdata));
    bus_read(20'h38007, rdata, status);
    check(rdata == 32'd3, $sformatf("bad event count %0d", rdata));
    bus(1'b1, 1'b0, 20'h38010, '0, rdata, status, corrected);
    check(status == BUS_BAD_ADDR, "write to counter word 0x10 is a bad address");
    bus_read(20'h38000, rdata, status);
    check(rdata == 32'd15, $sformatf("a bad counter address clears nothing, count %0d", rdata));
    bus_write(20'h38000, '0);
    bus_read(20'h38000, rdata, status);
    check(rdata == 32'd0, "write clears a counter");
    bus_read(20'h3800A, rdata, status);
    check(rdata == 32'd0, "no TMR mismatch counted");

    // INCREMENT CYCLES
    // A clear served at edge c and a read served at edge r count the increments
    // sampled at edges c to r - 2, because the increments are registered on entry.
    begin
      int     cleared, served;
      longint expected;
      @(negedge clk);
      direct_count_addr  = 8'd0;
      direct_count_write = 1'b1;
      @(negedge clk);
      direct_count_req   = 1'b1;
      do begin @(posedge clk); #1; end while (!direct_count_ack);
      cleared = count_cycle - 1;
      @(negedge clk);
      direct_count_req   = 1'b0;
      direct_count_write = 1'b0;
      repeat (3) @(negedge clk);
      direct_count_req = 1'b1;
      do begin @(posedge clk); #1; end while (!direct_count_ack);
      served = count_cycle - 1;
      @(negedge clk);
      direct_count_req = 1'b0;
      expected = 0;
      for (int i = cleared; i <= served - 2; i++) expected += presented[i % 1024];
      check(direct_count_rdata == 32'(expected) && !direct_count_mismatch,
            $sformatf("counter over edges %0d to %0d: %0d, expected %0d", cleared, served - 2, direct_count_rdata, expected));
    end

    // BAD COUNTER WRITES
    // One request every three cycles meets each of the eleven visits once.
    begin
      int answered;
      answered = 0;
      @(negedge clk);
      direct_count_addr  = 8'h10;
      direct_count_write = 1'b1;
      @(negedge clk);
      for (int i = 0; i < 11; i++) begin
        direct_count_req = 1'b1;
        do begin @(posedge clk); #1; end while (!direct_count_ack);
        if (direct_count_bad) answered++;
        @(negedge clk);
        direct_count_req = 1'b0;
        @(negedge clk);
      end
      direct_count_write = 1'b0;
      direct_count_addr  = 8'd0;
      check(answered == 11 && bad_clears == 0,
            $sformatf("counter word 0x10 at every visit: %0d bad answers, %0d clears", answered, bad_clears));
    end

    // SPY THROUGH THE TABLE PORT
    bus_write(20'h30640, 32'd1);
    spied = -1;
    fork
      begin
        do @(posedge clk); while (!(spy.ctrl.mode == 3'd1 && spy.cell_write));
        spied = cs_first ? event_number : -1;
      end
    join
    do begin
      bus_read(20'h30640, rdata, status);
    end while (rdata[2] == 1'b0);
    check(spied >= 0, "spy capture began on a first cell");
    ok = 1'b1;
    for (int w = 0; w < N_LANES * N_CELLS; w++) begin
      bus_read(20'h30000 + 20'(w), rdata, status);
      if (rdata != {19'd0, uncorr_of(spied, w / 48, w % 48), cell_of(spied, w / 48, w % 48)} || status != BUS_OK) begin
        if (ok) $display("spy word %0d read %h status %0d expected %h", w, rdata, status,
                         {uncorr_of(spied, w / 48, w % 48), cell_of(spied, w / 48, w % 48)});
        ok = 1'b0;
      end
    end
    check(ok, $sformatf("spy cells of event %0d", spied));
    ok = 1'b1;
    for (int i = 0; i < N_SEEDS; i++) begin
      cand_t expected_result;
      expected_result = result_of(spied, i);
      bus_read(20'h30600 + 20'(i), rdata, status);
      if (rdata != 32'(seed_of(spied, i))) begin
        $display("seed %0d read %h expected %h", i, rdata, seed_of(spied, i));
        ok = 1'b0;
      end
      bus_read(20'h30610 + 20'(2 * i), rdata, status);
      if (rdata != expected_result[31:0]) begin
        $display("result %0d low read %h expected %h", i, rdata, expected_result[31:0]);
        ok = 1'b0;
      end
      bus_read(20'h30611 + 20'(2 * i), rdata, status);
      if (rdata != 32'(expected_result[39:32])) begin
        $display("result %0d high read %h expected %h", i, rdata, expected_result[39:32]);
        ok = 1'b0;
      end
    end
    check(ok, "spy seeds and results");
    ok = 1'b1;
    for (int i = 13; i < N_SEEDS; i++) begin
      cand_t earlier;
      earlier = result_of(spied - 1, i);
      bus_read(20'h30610 + 20'(2 * i), rdata, status);
      if (rdata == earlier[31:0]) ok = 1'b0;
    end
    check(ok && late_results > 0, $sformatf("spy results 13 to 15 are not those of event %0d", spied - 1));
    ok = 1'b1;
    for (int i = 0; i < 16; i++) begin
      bus_read(20'h30630 + 20'(i), rdata, status);
      if (rdata != 32'(density_of[spied][i / 2][i % 2])) ok = 1'b0;
    end
    check(ok, "spy densities");
    bus_read(20'h30641, rdata, status);
    check(rdata == {17'd0, 7'(spied), 3'd0, 1'(spied + 1), 4'(spied)}, $sformatf("spy event word %h", rdata));
    bus_read(20'h30642, rdata, status);
    check(rdata == 32'hFFFF_FFFF, "spy lane-bad word");

    // ARM ORDERING
    // An arm in the cycle of a first cell captures the next event.
    // The fields are set a cycle ahead of the request, as the table port sets them.
    while (!(period_phase == 1)) @(negedge clk);
    direct_write = 1'b1;
    direct_addr = 12'h640;
    direct_wdata = 32'd1;
    @(negedge clk);
    direct_req = 1'b1;
    table_index = event_number;
    @(negedge clk);
    direct_req = 1'b0;
    direct_write = 1'b0;
    repeat (EVENT_PROC * 4) @(negedge clk);
    check(direct_spy.ctrl.mode == 3'd5, "direct spy done");
    direct_addr = 12'd0;
    @(negedge clk);
    direct_req = 1'b1;
    do @(posedge clk); while (!direct_ack);
    @(negedge clk);
    direct_req = 1'b0;
    check(direct_rdata[11:0] == cell_of(table_index + 1, 0, 0),
          "arm in the cycle of a first cell captures the next event");

    // READS IN THE CLOCK OF A CAPTURE WRITE
    // Every cell row is read once with the request taken one edge before its capture write,
    // once at the write edge and once an edge after. A read taken before the write still
    // sees the previous capture. A read at the write edge waits one cycle and returns the
    // new event, and every other spy read is acknowledged four cycles after its request.
    begin
      int reads [3], wrong_words [3], wrong_latency [3], misplaced [3];
      int old_event, new_event, arm_edge, write_edge, latency, lane, polls;
      logic [31:0] expected;

      // A first full capture, the previous contents of every pass below
      wait_phase(70);
      arm_edge = edge_count + 2;
      direct_access(1'b1, 12'h640, 32'd1, arm_edge, rdata, latency);
      polls = 0;
      do begin
        direct_access(1'b0, 12'h640, '0, edge_count + 2, rdata, latency);
        polls++;
      end while (!rdata[2] && polls < 200);
      old_event = written_event.exists(arm_edge + 21) ? written_event[arm_edge + 21] : -1;

      foreach (reads[i]) begin
        reads[i] = 0;
        wrong_words[i] = 0;
        wrong_latency[i] = 0;
        misplaced[i] = 0;
      end

      // The first read before a write depends on this capture.
      if (!(rdata[2] && written_cell.exists(arm_edge + 21) && written_cell[arm_edge + 21] == 0)) misplaced[0]++;

      for (int k = 0; k < N_CELLS; k++)
        for (int offset = -1; offset <= 1; offset++) begin
          // Arm at phase 71, so cell 0 of the next period is taken 21 edges later.
          written_cell.delete();
          written_event.delete();
          wait_phase(70);
          arm_edge = edge_count + 2;
          direct_access(1'b1, 12'h640, 32'd1, arm_edge, rdata, latency);
          write_edge = arm_edge + 21 + (15 * k) / 8;
          lane       = (7 * k + 11 * (offset + 1)) % N_LANES;

          direct_access(1'b0, 12'(48 * lane + k), '0, write_edge + offset, rdata, latency);

          new_event = written_event.exists(arm_edge + 21) ? written_event[arm_edge + 21] : -1;
          expected  = spy_word(offset < 0 ? old_event : new_event, lane, k);
          reads[offset + 1]++;
          if (!(written_cell.exists(arm_edge + 21) && written_cell[arm_edge + 21] == 0
                && written_cell.exists(write_edge) && written_cell[write_edge] == k
                && written_event[write_edge] == new_event)) misplaced[offset + 1]++;
          if (rdata != expected || direct_bad) begin
            if (wrong_words[offset + 1] < 3)
              $display("spy cell %0d lane %0d, request %0d edges from its write: read %h, expected %h (event %0d)",
                       k, lane, offset, rdata, expected, offset < 0 ? old_event : new_event);
            wrong_words[offset + 1]++;
          end
          if (latency != (offset == 0 ? 5 : 4)) begin
            if (wrong_latency[offset + 1] < 3)
              $display("spy cell %0d, request %0d edges from its write: acknowledge after %0d cycles", k, offset,
                       latency);
            wrong_latency[offset + 1]++;
          end

          // Let the capture finish, so the next pass reads this event before its write.
          polls = 0;
          do begin
            direct_access(1'b0, 12'h640, '0, edge_count + 2, rdata, latency);
            polls++;
          end while (!rdata[2] && polls < 200);
          if (!rdata[2]) misplaced[offset + 1]++;
          old_event = new_event;
        end

      for (int offset = -1; offset <= 1; offset++) begin
        check(reads[offset + 1] == N_CELLS && misplaced[offset + 1] == 0,
              $sformatf("spy reads %0d edges from the capture write: %0d reads, %0d misplaced", offset,
                        reads[offset + 1], misplaced[offset + 1]));
        check(wrong_words[offset + 1] == 0,
              $sformatf("spy reads %0d edges from the capture write: %0d of %0d words wrong", offset,
                        wrong_words[offset + 1], reads[offset + 1]));
        check(wrong_latency[offset + 1] == 0,
              $sformatf("spy reads %0d edges from the capture write: %0d of %0d acknowledged late or early", offset,
                        wrong_latency[offset + 1], reads[offset + 1]));
      end
    end

    // PROCESSING RESET
    // A request raised while the domain is in reset waits for the release.
    @(negedge clk);
    rst = 1'b1;
    @(negedge clk_ctrl);
    treq_toggle = 1'b0;
    fork
      bus_read(20'h10000 + 20'd77, rdata, status);
      begin
        repeat (40) @(negedge clk);
        check(port.ctrl.busy == 1'b0 && tack_toggle == 1'b0, "no request taken during reset");
        rst = 1'b0;
      end
    join
    if (!(rdata == 32'(gain_table[77]) && status == BUS_OK)) $display("reset request: rdata %h expected %h status %0d", rdata, 32'(gain_table[77]), status);
    check(rdata == 32'(gain_table[77]) && status == BUS_OK, "request raised during reset is done after it");

    // The control side parks treq_toggle at 0 during the reset, so an answered
    // request does not run again.
    begin
      int taken;
      taken = 0;
      fork
        begin
          repeat (30) begin
            @(posedge clk);
            if (port.done) taken++;
          end
        end
        begin
          @(negedge clk);
          rst = 1'b1;
          @(negedge clk_ctrl);
          treq_toggle = 1'b0;
          @(negedge clk);
          rst = 1'b0;
        end
      join
      check(taken == 0 && tack_toggle == 1'b0, "an answered request is not repeated after a reset");
    end

    // Access in the first cycle after a reset ends.
    @(negedge clk);
    rst = 1'b1;
    @(negedge clk_ctrl);
    treq_toggle = 1'b0;
    repeat (3) @(negedge clk);
    fork
      begin
        @(negedge clk);
        rst = 1'b0;
      end
      bus_read(20'h10000 + 20'd1000, rdata, status);
    join
    check(rdata == 32'(gain_table[1000]) && status == BUS_OK, "access in the first cycle after reset");

    // GAIN READS AFTER A BREAK IN THE SCHEDULE
    // The first index after a gap comes from the idle reads of index 0, and a
    // host write during the gap reaches it.
    @(negedge clk);
    while (period_phase != 0) @(negedge clk);
    traffic = 1'b0;
    gain_table[96] = ~gain_table[96];
    bus_write(20'h10000 + 20'd96, 32'(gain_table[96]));
    repeat (20) @(negedge clk);
    gain_checked = 0;
    gain_wrong = 0;
    gain_check = 1'b1;
    period_phase = 0;
    traffic = 1'b1;
    // The last index of the second event is checked after the window.
    repeat (2 * EVENT_PROC) @(negedge clk);
    gain_check = 1'b0;
    check(gain_checked == (2 * N_CELLS - 1) * N_LANES && gain_wrong == 0,
          $sformatf("gain words after a break, %0d checked, %0d wrong", gain_checked, gain_wrong));

    // An index off the schedule is flagged on every lane.
    while (period_phase != 0) @(negedge clk);
    traffic = 1'b0;
    // Driven just after the edge, because the traffic block clears the issue on it.
    repeat (10) @(negedge clk);
    #1;
    issue_early = 1'b1;
    idx_early   = 6'd5;
    @(posedge clk);
    #1;
    issue_early = 1'b0;
    repeat (2) @(posedge clk);
    #1;
    check(&gain_uncorr_dp, "an index off the schedule is flagged");
    @(negedge clk);
    traffic = 1'b1;

    // ISSUE THROUGH A RESET
    // With +issue_in_reset the schedule runs through one more reset, released in the cycle
    // of the step-one issue of cell 8, an input no reader gives. The read of cell 9 is then
    // not made ahead, and the gain tables' read-ahead check must fire once.
    if ($test$plusargs("issue_in_reset")) begin
      // Asserted between edges, where the issue register already holds issue_early.
      while (period_phase != 12) begin @(posedge clk); #2; end
      through_reset = 1'b1;
      rst = 1'b1;
      do begin @(negedge clk); #1; end while (period_phase != 16);
      @(negedge clk);
      rst = 1'b0;
      repeat (3) @(posedge clk);
      #1;
      check(&gain_uncorr_dp, "cell 9 not read ahead at the release is flagged");
      through_reset = 1'b0;
    end

    check(captures > 0 && short_holds == 0,
          $sformatf("request fields held two cycles before the capture, %0d captures, %0d short", captures, short_holds));

    check(target_cycles > 0 && early_requests == 0,
          $sformatf("target fields held a cycle before each request, %0d request cycles, %0d early",
                    target_cycles, early_requests));

    check(!(port_mismatch || gain_mismatch || pileup_mismatch || spy_mismatch || counter_mismatch),
          "no TMR mismatch without upsets");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "table test failed");
    $finish;
  end

  // TIME-OUT
  // The sequence ends at about 0.99 ms of simulated time, so a wait that never ends is
  // stopped at about ten times that. The self-test counts a stop here as undecided.
  initial begin
    #10ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end
endmodule
