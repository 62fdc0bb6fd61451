// Engine array through its ports against the model's results.
module tb_array;
  import tau_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  cfg_proc_t                       cfg;
  logic                            win_start;
  seed_t [N_SEEDS-1:0]             win_seeds;
  logic                            win_valid;
  logic [3:0]                      win_seed;
  logic [1:0]                      win_part;
  logic [N_BANKS-1:0][11:0]        win_cells;
  logic [N_REGIONS-1:0][1:0][15:0] density;
  logic                            res_valid;
  logic [3:0]                      res_seed;
  cand_t                           res;

  engine_array dut (.*);

  // ENGINE RESET STAGES
  // Every engine leaves its own reset stage two clocks after the array's reset
  // is first sampled low, as the two flip-flops here do.
  logic [7:0] engine_reset;
  logic [1:0] release_pipe = 2'b11;

  for (genvar e = 0; e < 8; e++) begin : reset_tap
    assign engine_reset[e] = dut.engine[e].engine_reset;
  end

  always @(posedge clk) release_pipe <= {release_pipe[0], rst};

  initial begin
    @(negedge rst);
    for (int edges = 0; edges < 4; edges++) begin
      @(negedge clk);
      if (engine_reset != {8{release_pipe[1]}})
        report($sformatf("engine resets %b, %0d clocks after the release", engine_reset, edges));
    end
  end

  // VECTORS
  localparam int PARTS = 4;
  localparam int READS = PARTS * N_SEEDS;

  int                              events = 0;
  int                              start [];            // cycle of win_start
  int                              change [];           // density change, cycles from win_start
  int                              gap [];
  cfg_proc_t                       event_cfg [];
  logic [N_REGIONS-1:0][1:0][15:0] event_density [];
  seed_t [N_SEEDS-1:0]             event_seeds [];
  logic [N_BANKS-1:0][11:0]        window [];           // [(event * 16 + seed) * 4 + part]
  cand_t                           expected [];         // [event * 16 + seed]

  int file;

  function automatic int read_number();
    int value;
    if ($fscanf(file, "%d", value) != 1) $fatal(1, "vector file ends early or is malformed");
    return value;
  endfunction

  task automatic read_vectors(input string path);
    string header;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    if ($fgets(header, file) == 0 || header.substr(0, 0) != "#") $fatal(1, "%s: no header line", path);
    events = read_number();
    if (events <= 0) $fatal(1, "%s: no events", path);
    start = new[events];
    change = new[events];
    gap = new[events];
    event_cfg = new[events];
    event_density = new[events];
    event_seeds = new[events];
    window = new[events * READS];
    expected = new[events * N_SEEDS];

    for (int n = 0; n < events; n++) begin
      cfg_proc_t c;
      gap[n] = read_number();
      change[n] = read_number();
      c = '0;
      c.core_d2 = 4'(read_number());
      c.iso_d2 = 4'(read_number());
      for (int r = 0; r < N_REGIONS; r++) c.calib[r] = 12'(read_number());
      for (int r = 0; r < N_REGIONS; r++) c.et_min[r] = 12'(read_number());
      for (int r = 0; r < N_REGIONS; r++) c.iso_max[r] = 8'(read_number());
      for (int r = 0; r < N_REGIONS; r++) c.emf_min[r] = 8'(read_number());
      for (int r = 0; r < N_REGIONS; r++) c.emf_max[r] = 8'(read_number());
      event_cfg[n] = c;
      for (int k = 0; k < 2 * N_REGIONS; k++) event_density[n][k / 2][k % 2] = 16'(read_number());
      for (int s = 0; s < N_SEEDS; s++) begin
        event_seeds[n][s].valid = read_number() != 0;
        event_seeds[n][s].eta = 4'(read_number());
        event_seeds[n][s].phi = 5'(read_number());
        event_seeds[n][s].energy = 12'(read_number());
      end
      for (int w = 0; w < READS; w++)
        for (int p = 0; p < N_BANKS; p++) window[n * READS + w][p] = 12'(read_number());
      for (int s = 0; s < N_SEEDS; s++) begin
        cand_t x;
        x.valid = read_number() != 0;
        x.pass = read_number() != 0;
        x.eta = 4'(read_number());
        x.phi = 5'(read_number());
        x.sat = read_number() != 0;
        x.et = 12'(read_number());
        x.iso = 8'(read_number());
        x.emf = 8'(read_number());
        expected[n * N_SEEDS + s] = x;
      end
    end
    $fclose(file);

    // Schedule: a gap of idle cycles between the last window of one event and win_start of the next.
    // A density change comes after the part-2 window of the last seed before it and
    // before win_start, unless +density_inside lets it into the windows.
    for (int n = 0; n < events; n++) begin
      start[n] = (n == 0) ? 4 + gap[0] : start[n - 1] + READS + gap[n];
      if (change[n] < -(gap[n] + 1) || change[n] > (density_inside ? READS - 1 : -1))
        $fatal(1, "event %0d: density change at %0d is outside the gap before the event", n, change[n]);
      if (n > 0 && start[n] + change[n] <= start[n - 1] + change[n - 1])
        $fatal(1, "event %0d: density changes out of order", n);
      if (n > 0 && event_cfg[n] != event_cfg[n - 1] && gap[n] < 60)
        $fatal(1, "event %0d: configuration change without a drain", n);
    end
  endtask

  // PLANTED FAULTS
  // Each one spoils the observed results, so the self-check can show that the bench fails.
  // +result_offset gives the expected cycle of seed 0's result, and seed s follows
  // four cycles apart. +split_seed=S puts an idle cycle between parts 1 and 2 of
  // seed S in the second event.
  int  latency_limit = 4 * (N_SEEDS - 1) + 36;
  int  result_offset = 36;
  int  split_seed = -1;
  bit  density_inside = 1'b0;
  int  plant_flip = -1, plant_drop = -1, plant_extra = -1;
  bit  planted = 1'b0;

  // BOOKKEEPING
  int  seed_lead = 9;                                  // cycles the list comes before win_start
  int  cycle = 0;
  bit  running = 1'b0;
  int  pending [N_SEEDS][$];                           // events awaiting each seed's result
  int  errors = 0, checked = 0, valid_checked = 0;
  int  per_seed [N_SEEDS];
  int  last_seed = -1, last_cycle = 0, order_errors = 0, timing_errors = 0;
  int  worst_seed [N_SEEDS];
  int  worst = 0, worst_event = 0, worst_index = 0;
  int  window_event = 0, density_event = 0, seed_event = 0, list_event = 0;

  task automatic report(input string text);
    errors++;
    if (errors <= 20) $display("cycle %0d: %s", cycle, text);
  endtask

  task automatic check_result(input int s, input cand_t got);
    int    n, latency;
    cand_t x;
    if (pending[s].size() == 0) begin
      report($sformatf("seed %0d: result with no event waiting for it", s));
      return;
    end
    n = pending[s].pop_front();
    x = expected[n * N_SEEDS + s];
    latency = cycle - start[n] - 1;
    checked++;
    per_seed[s]++;
    if (latency > worst_seed[s]) worst_seed[s] = latency;
    if (latency > worst) begin
      worst = latency;
      worst_event = n;
      worst_index = s;
    end
    if (latency > latency_limit)
      report($sformatf("event %0d seed %0d: result %0d cycles after win_start, latency limit %0d", n, s, latency, latency_limit));
    if (latency != result_offset + PARTS * s) begin
      timing_errors++;
      report($sformatf("event %0d seed %0d: result %0d cycles after win_start, expected %0d", n, s, latency,
                       result_offset + PARTS * s));
    end
    if (s != (last_seed + 1) % N_SEEDS || (s != 0 && cycle - last_cycle != PARTS)) begin
      order_errors++;
      report($sformatf("event %0d seed %0d: result %0d cycles after the one of seed %0d", n, s, cycle - last_cycle, last_seed));
    end
    last_seed = s;
    last_cycle = cycle;
    if (x.valid) begin
      valid_checked++;
      if (got != x)
        report($sformatf("event %0d seed %0d: got valid %0d pass %0d (%0d,%0d) sat %0d et %0d iso %0d emf %0d, expected %0d %0d (%0d,%0d) %0d %0d %0d %0d",
                         n, s, got.valid, got.pass, got.eta, got.phi, got.sat, got.et, got.iso, got.emf,
                         x.valid, x.pass, x.eta, x.phi, x.sat, x.et, x.iso, x.emf));
    end else if (got.valid || got.pass)
      report($sformatf("event %0d seed %0d: invalid seed gave valid %0d pass %0d", n, s, got.valid, got.pass));
  endtask

  // DRIVE AND CHECK
  // Inputs change after a clock edge, and the result outputs are read before the
  // edge, so a result in the cycle after win_start is one cycle of latency.
  always @(posedge clk) begin
    cycle++;
    if (running) begin
      int    t, s;
      cand_t got;

      // results
      if (res_valid) begin
        s = int'(res_seed);
        got = res;
        if (s == plant_drop && !planted) planted = 1'b1;
        else begin
          if (s == plant_flip && !planted && pending[s].size() > 0 && expected[pending[s][0] * N_SEEDS + s].valid) begin
            got.et[0] = !got.et[0];
            planted = 1'b1;
          end
          check_result(s, got);
          if (s == plant_extra && !planted) begin
            planted = 1'b1;
            check_result(s, got);
          end
        end
      end

      // deadlines
      // A late result stays expected, so that it is still matched to its own event.
      for (int i = 0; i < N_SEEDS; i++)
        if (pending[i].size() > 0) begin
          int n, age;
          n = pending[i][0];
          age = cycle - start[n] - 1;
          if (age == latency_limit + 1)
            report($sformatf("event %0d seed %0d: no result within %0d cycles of win_start", n, i, latency_limit));
          if (age > latency_limit + 200) begin
            report($sformatf("event %0d seed %0d: result never came", n, i));
            void'(pending[i].pop_front());
          end
        end

      // configuration, loaded ahead of a drained event
      if (seed_event < events && cycle == start[seed_event] - 8) cfg <= event_cfg[seed_event];

      // density
      if (density_event < events && cycle == start[density_event] + change[density_event]) begin
        density <= event_density[density_event];
        density_event++;
      end

      // seed list, as far ahead of win_start as the grid sequencer loads it
      if (list_event < events && cycle >= start[list_event] - seed_lead) begin
        win_seeds <= event_seeds[list_event];
        list_event++;
      end

      // windows
      // With +split_seed the second event's windows from that seed's part 2 on
      // come one cycle late, after an idle cycle.
      while (window_event < events && cycle >= start[window_event] + READS + (window_event == 1 && split_seed >= 0))
        window_event++;
      if (window_event < events && cycle >= start[window_event]) begin
        t = cycle - start[window_event];
        if (window_event == 1 && split_seed >= 0 && t >= PARTS * split_seed + 2) t--;
        if (window_event == 1 && split_seed >= 0 && cycle - start[window_event] == PARTS * split_seed + 2) begin
          win_valid <= 1'b0;
          win_start <= 1'b0;
          win_cells <= '0;
        end else begin
          win_valid <= 1'b1;
          win_start <= t == 0;
          win_seed  <= 4'(t / PARTS);
          win_part  <= 2'(t % PARTS);
          win_cells <= window[window_event * READS + t];
        end
        if (t == 0 && cycle == start[window_event]) begin
          for (int i = 0; i < N_SEEDS; i++) pending[i].push_back(window_event);
          seed_event = window_event + 1;
        end
      end else begin
        win_valid <= 1'b0;
        win_start <= 1'b0;
        win_cells <= '0;
      end
    end
  end

  // SEQUENCE
  initial begin
    string path;
    int    last;
    win_start = 1'b0;
    win_valid = 1'b0;
    win_seed = '0;
    win_part = '0;
    win_cells = '0;
    win_seeds = '0;
    density = '0;
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors=FILE");
    void'($value$plusargs("latency_limit=%d", latency_limit));
    void'($value$plusargs("plant_flip=%d", plant_flip));
    void'($value$plusargs("plant_drop=%d", plant_drop));
    void'($value$plusargs("plant_extra=%d", plant_extra));
    void'($value$plusargs("seed_lead=%d", seed_lead));
    void'($value$plusargs("result_offset=%d", result_offset));
    void'($value$plusargs("split_seed=%d", split_seed));
    density_inside = $test$plusargs("density_inside");
    read_vectors(path);
    cfg = event_cfg[0];
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    cycle = 0;
    running = 1'b1;

    last = start[events - 1] + READS + latency_limit + 40;
    wait (cycle >= last);
    @(posedge clk);
    for (int i = 0; i < N_SEEDS; i++)
      if (pending[i].size() != 0) report($sformatf("seed %0d: %0d results never came", i, pending[i].size()));

    $display("array: %0d events, %0d results checked (%0d valid seeds), %0d errors, %0d out of order, %0d off their cycle",
             events, checked, valid_checked, errors, order_errors, timing_errors);
    $display("array: worst latency %0d cycles after win_start (event %0d, seed %0d), limit %0d",
             worst, worst_event, worst_index, latency_limit);
    $write("array: worst latency per seed index:");
    for (int i = 0; i < N_SEEDS; i++) $write(" %0d", worst_seed[i]);
    $write("\n");
    if (checked != N_SEEDS * events) report($sformatf("%0d results checked, expected %0d", checked, N_SEEDS * events));
    for (int i = 0; i < N_SEEDS; i++)
      if (per_seed[i] != events) report($sformatf("seed %0d: %0d results for %0d events", i, per_seed[i], events));
    if ((plant_flip >= 0 || plant_drop >= 0 || plant_extra >= 0) && !planted) report("planted fault found no result to spoil");
    if (errors != 0) $fatal(1, "RESULT FAIL");
    $display("RESULT PASS");
    $finish;
  end
endmodule
