// Engine array against a direct model of the window sums, pileup, ratios and cuts.
module tb_engine;
  import tau_pkg::*;

  localparam int EVENTS = 400;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  cfg_proc_t                       cfg;
  logic                            win_start = 1'b0;
  seed_t [N_SEEDS-1:0]             win_seeds;
  logic                            win_valid = 1'b0;
  logic [3:0]                      win_seed = '0;
  logic [1:0]                      win_part = '0;
  logic [N_BANKS-1:0][11:0]        win_cells;
  logic [N_REGIONS-1:0][1:0][15:0] density;
  logic                            res_valid;
  logic [3:0]                      res_seed;
  cand_t                           res;

  engine_array dut (.*);

  // SUMS OF EVERY ENGINE
  logic [7:0]            e_valid;
  logic [7:0][3:0]       e_seed;
  logic [7:0][1:0][18:0] e_core, e_ring;
  logic [7:0][1:0][6:0]  e_ccore, e_cring;
  for (genvar e = 0; e < 8; e++) begin : tap
    assign e_valid[e] = dut.engine[e].unit.sum_valid;
    assign e_seed[e]  = dut.engine[e].unit.sum_seed;
    assign e_core[e]  = dut.engine[e].unit.sum_core;
    assign e_ring[e]  = dut.engine[e].unit.sum_ring;
    assign e_ccore[e] = dut.engine[e].unit.count_core;
    assign e_cring[e] = dut.engine[e].unit.count_ring;
  end
  logic            m_sum_valid;
  logic [3:0]      m_sum_seed;
  logic [1:0][18:0] m_sum_core, m_sum_ring;
  logic [1:0][6:0]  m_count_core, m_count_ring;

  // Engines finish their sums in different cycles, so at most one is valid at a time.
  always_comb begin
    m_sum_valid  = 1'b0;
    m_sum_seed   = '0;
    m_sum_core   = '0;
    m_sum_ring   = '0;
    m_count_core = '0;
    m_count_ring = '0;
    for (int e = 0; e < 8; e++)
      if (e_valid[e]) begin
        m_sum_valid  = 1'b1;
        m_sum_seed   = e_seed[e];
        m_sum_core   = e_core[e];
        m_sum_ring   = e_ring[e];
        m_count_core = e_ccore[e];
        m_count_ring = e_cring[e];
      end
  end

  // EVENT STATE
  int grid [5][16][32];
  int seed_eta [16], seed_phi [16];
  bit seed_ok [16];

  typedef struct {
    int  core [2], ring [2], n_core [2], n_ring [2];
    bit  sat;
    int  et, iso, emf;
    bit  pass;
    bit  et_low, iso_high, emf_low, emf_high;
  } expect_t;

  expect_t expect_q [16];
  bit      seen [16];
  int      errors = 0, checked = 0, sums_checked = 0;
  int      fail_alone [4];
  int      n_sat = 0, n_core_zero = 0, n_pass = 0;

  function automatic int floor_div(input int a, input int b);
    return (a >= 0) ? a / b : -((-a + b - 1) / b);
  endfunction

  function automatic int rows_of(input int layer);
    return 16 >> coarse_shift(layer);
  endfunction

  // REFERENCE
  function automatic expect_t reference(input int eta0, input int phi0, input bit ok, input cfg_proc_t words);
    expect_t x;
    int region, rho, core, ring, net_core [2], net_ring [2];
    longint scaled;
    x = '{default: 0};
    for (int layer = 0; layer < 5; layer++) begin
      int c, n_rows, first, g;
      c = 1 << coarse_shift(layer);
      n_rows = (c == 1) ? 5 : (c == 2) ? 3 : 2;
      first = floor_div(eta0 - 2, c);
      g = (layer == LAYER_HAD) ? 1 : 0;
      for (int i = 0; i < n_rows; i++)
        for (int j = 0; j < 5; j++) begin
          int row, col, low, high, deta, d2, value;
          row = first + i;
          col = phi0 - 2 + j;
          if (row < 0 || row >= rows_of(layer) || col < 0 || col > 31) continue;
          low = row * c;
          high = low + c - 1;
          deta = (eta0 < low) ? low - eta0 : (eta0 > high) ? eta0 - high : 0;
          d2 = deta * deta + (j - 2) * (j - 2);
          value = grid[layer][row][col];
          if (d2 <= int'(words.core_d2)) begin
            x.core[g] += value;
            x.n_core[g]++;
            if (value == 4095) x.sat = 1'b1;
          end else if (d2 <= int'(words.iso_d2)) begin
            x.ring[g] += value;
            x.n_ring[g]++;
          end
        end
    end
    region = 2 * (eta0 / 4) + phi0 / 16;
    for (int g = 0; g < 2; g++) begin
      rho = int'(density[region][g]);
      net_core[g] = x.core[g] - ((rho * x.n_core[g]) >> 4);
      net_ring[g] = x.ring[g] - ((rho * x.n_ring[g]) >> 4);
      if (net_core[g] < 0) net_core[g] = 0;
      if (net_ring[g] < 0) net_ring[g] = 0;
    end
    core = net_core[0] + net_core[1];
    ring = net_ring[0] + net_ring[1];
    scaled = (longint'(core) * longint'(words.calib[region])) >>> 10;
    x.et  = (scaled > 4095) ? 4095 : int'(scaled);
    x.iso = (core == 0) ? 255 : ((longint'(ring) * 256 / longint'(core) > 255) ? 255 : int'(longint'(ring) * 256 / longint'(core)));
    x.emf = (core == 0) ? 0 : ((longint'(net_core[0]) * 256 / longint'(core) > 255) ? 255 : int'(longint'(net_core[0]) * 256 / longint'(core)));
    x.et_low   = x.et < int'(words.et_min[region]);
    x.iso_high = x.iso > int'(words.iso_max[region]);
    x.emf_low  = x.emf < int'(words.emf_min[region]);
    x.emf_high = x.emf > int'(words.emf_max[region]);
    x.pass = ok && !x.et_low && !x.iso_high && !x.emf_low && !x.emf_high;
    return x;
  endfunction

  // WINDOW OF ONE LAYER
  // Each in-window cell goes to position (bank - base) mod 32, zero when out of grid.
  task automatic place(input int layer, input int eta0, input int phi0, input int base_layer,
                       ref logic [N_BANKS-1:0][11:0] port, ref bit used [32]);
    int c, n_rows, first, base;
    c = 1 << coarse_shift(layer);
    n_rows = (c == 1) ? 5 : (c == 2) ? 3 : 2;
    first = floor_div(eta0 - 2, c);
    base = (5 * first + phi0 - 2 + bank_offset(base_layer)) & 31;
    for (int i = 0; i < n_rows; i++)
      for (int j = 0; j < 5; j++) begin
        int row, col, bank, pos;
        row = first + i;
        col = phi0 - 2 + j;
        bank = (5 * row + col + bank_offset(layer)) & 31;
        pos = (bank - base) & 31;
        if (used[pos]) $fatal(1, "window position %0d used twice", pos);
        used[pos] = 1'b1;
        port[pos] = (row >= 0 && row < rows_of(layer) && col >= 0 && col < 32) ? 12'(grid[layer][row][col]) : 12'd0;
      end
  endtask

  task automatic drive_window(input int s, input int part);
    bit used [32];
    used = '{default: 0};
    // Unused positions carry noise, as the rotator delivers other banks there.
    for (int p = 0; p < 32; p++) win_cells[p] = 12'($urandom);
    case (part)
      0: place(LAYER_EM2, seed_eta[s], seed_phi[s], LAYER_EM2, win_cells, used);
      1: place(LAYER_EM1, seed_eta[s], seed_phi[s], LAYER_EM1, win_cells, used);
      2: place(LAYER_HAD, seed_eta[s], seed_phi[s], LAYER_HAD, win_cells, used);
      default: begin
        place(LAYER_PS,  seed_eta[s], seed_phi[s], LAYER_PS, win_cells, used);
        place(LAYER_EM3, seed_eta[s], seed_phi[s], LAYER_PS, win_cells, used);
      end
    endcase
    win_valid = 1'b1;
    win_seed  = 4'(s);
    win_part  = 2'(part);
  endtask

  // EVENT SETUP
  function automatic int energy(input int style);
    case (style)
      0: return $urandom_range(0, 30);
      1: return $urandom_range(0, 4095);
      2: return ($urandom_range(0, 9) == 0) ? 4095 : $urandom_range(0, 400);
      default: return 0;
    endcase
  endfunction

  // With keep set, the result words stay as they are, so that the event takes a
  // configuration written after the settings of seed 15 of the event before.
  task automatic new_event(input int n, input bit keep);
    int style;
    style = (n % 7 == 3) ? 3 : $urandom_range(0, 2);
    for (int layer = 0; layer < 5; layer++)
      for (int row = 0; row < 16; row++)
        for (int col = 0; col < 32; col++)
          grid[layer][row][col] = (row < rows_of(layer)) ? energy(style) : 0;

    for (int s = 0; s < 16; s++) begin
      if (n == 0) begin
        seed_eta[s] = (s / 4 == 0) ? 0 : (s / 4 == 1) ? 1 : (s / 4 == 2) ? 14 : 15;
        seed_phi[s] = (s % 4 == 0) ? 0 : (s % 4 == 1) ? 1 : (s % 4 == 2) ? 30 : 31;
      end else begin
        seed_eta[s] = ($urandom_range(0, 3) == 0) ? $urandom_range(0, 1) * 15 : $urandom_range(0, 15);
        seed_phi[s] = ($urandom_range(0, 3) == 0) ? $urandom_range(0, 1) * 31 : $urandom_range(0, 31);
      end
      seed_ok[s] = (n == 0) || ($urandom_range(0, 7) != 0);
      win_seeds[s] = '{valid: seed_ok[s], eta: 4'(seed_eta[s]), phi: 5'(seed_phi[s]),
                       energy: 12'($urandom)};
    end

    if (!keep) begin
      cfg = '0;
      cfg.core_d2 = ($urandom_range(0, 3) == 0) ? 4'($urandom) : 4'd2;
      cfg.iso_d2  = ($urandom_range(0, 3) == 0) ? 4'($urandom) : 4'd8;
    end
    for (int r = 0; r < 8; r++) begin
      if (!keep) cfg.calib[r] = ($urandom_range(0, 1) == 0) ? 12'd1024 : 12'($urandom);
      for (int g = 0; g < 2; g++)
        case ($urandom_range(0, 3))
          0: density[r][g] = '0;
          1: density[r][g] = 16'($urandom_range(0, 200));
          2: density[r][g] = 16'($urandom_range(0, 5000));
          default: density[r][g] = 16'($urandom);
        endcase
    end

    // Cuts are drawn around the reference values, so that each cut fails alone now and then.
    for (int r = 0; r < 8 && !keep; r++) begin
      cfg.et_min[r]  = '0;
      cfg.iso_max[r] = 8'hFF;
      cfg.emf_min[r] = '0;
      cfg.emf_max[r] = 8'hFF;
    end
    for (int s = 0; s < 16 && !keep; s++) begin
      expect_t x;
      int r;
      x = reference(seed_eta[s], seed_phi[s], seed_ok[s], cfg);
      r = 2 * (seed_eta[s] / 4) + seed_phi[s] / 16;
      case ($urandom_range(0, 5))
        0: cfg.et_min[r]  = 12'(x.et + $urandom_range(0, 2) - 1);
        1: cfg.iso_max[r] = 8'(x.iso - $urandom_range(0, 1));
        2: cfg.emf_min[r] = 8'(x.emf + $urandom_range(0, 1));
        3: cfg.emf_max[r] = 8'(x.emf - $urandom_range(0, 1));
        default: ;
      endcase
    end
    for (int s = 0; s < 16; s++) begin
      expect_q[s] = reference(seed_eta[s], seed_phi[s], seed_ok[s], cfg);
      seen[s] = 1'b0;
    end
  endtask

  // MODEL TRACE
  // With +vectors=FILE the events, configuration and expected results come from
  // the model's trace, and the direct model above must agree with it too.
  int    vector_file = 0;
  int    vector_events = 0;
  bit    from_trace = 1'b0;
  int    trace_events = 0, model_disagree = 0;

  function automatic int read_number();
    int value;
    if ($fscanf(vector_file, "%d", value) != 1) $fatal(1, "vector file ends early or is malformed");
    return value;
  endfunction

  task automatic open_vectors();
    string path;
    if (!$value$plusargs("vectors=%s", path)) return;
    vector_file = $fopen(path, "r");
    if (vector_file == 0) $fatal(1, "cannot open %s", path);
    from_trace = 1'b1;
    vector_events = read_number();
    cfg = '0;
    cfg.core_d2 = 4'(read_number());
    cfg.iso_d2  = 4'(read_number());
    for (int r = 0; r < 8; r++) cfg.calib[r]   = 12'(read_number());
    for (int r = 0; r < 8; r++) cfg.et_min[r]  = 12'(read_number());
    for (int r = 0; r < 8; r++) cfg.iso_max[r] = 8'(read_number());
    for (int r = 0; r < 8; r++) cfg.emf_min[r] = 8'(read_number());
    for (int r = 0; r < 8; r++) cfg.emf_max[r] = 8'(read_number());
  endtask

  task automatic trace_event();
    int event_number;
    event_number = read_number();
    for (int lane = 0; lane < 32; lane++)
      for (int c = 0; c < 48; c++) begin
        int layer;
        layer = layer_of(c);
        grid[layer][c - first_of(layer)][lane] = read_number();
      end
    for (int s = 0; s < 16; s++) begin
      seed_ok[s]  = read_number() != 0;
      seed_eta[s] = read_number();
      seed_phi[s] = read_number();
      win_seeds[s] = '{valid: seed_ok[s], eta: 4'(seed_eta[s]), phi: 5'(seed_phi[s]), energy: 12'd0};
    end
    for (int r = 0; r < 8; r++)
      for (int g = 0; g < 2; g++) density[r][g] = 16'(read_number());
    for (int s = 0; s < 16; s++) begin
      expect_t x, direct;
      int f [16];
      for (int k = 0; k < 16; k++) f[k] = read_number();
      x = '{default: 0};
      x.pass = f[1] != 0;
      x.sat = f[4] != 0;
      x.et = f[5];
      x.iso = f[6];
      x.emf = f[7];
      x.core = '{f[8], f[9]};
      x.ring = '{f[10], f[11]};
      x.n_core = '{f[12], f[13]};
      x.n_ring = '{f[14], f[15]};
      if ((f[0] != 0) != seed_ok[s] || (seed_ok[s] && (f[2] != seed_eta[s] || f[3] != seed_phi[s]))) begin
        errors++;
        $display("trace event %0d seed %0d: R and S lines disagree", event_number, s);
      end
      direct = reference(seed_eta[s], seed_phi[s], seed_ok[s], cfg);
      if (seed_ok[s] && (direct.core != x.core || direct.ring != x.ring || direct.n_core != x.n_core
          || direct.n_ring != x.n_ring || direct.sat != x.sat || direct.et != x.et
          || direct.iso != x.iso || direct.emf != x.emf || direct.pass != x.pass)) begin
        model_disagree++;
        if (model_disagree < 10)
          $display("trace event %0d seed %0d: direct model et %0d iso %0d emf %0d, trace %0d %0d %0d",
                   event_number, s, direct.et, direct.iso, direct.emf, x.et, x.iso, x.emf);
      end
      expect_q[s] = x;
      seen[s] = 1'b0;
    end
    trace_events++;
  endtask

  // RESULT CHECK
  always @(posedge clk)
    if (res_valid) begin
      expect_t x;
      int s;
      s = int'(res_seed);
      x = expect_q[s];
      checked++;
      if (seen[s]) begin
        errors++;
        $display("seed %0d: second result in one event", s);
      end
      seen[s] = 1'b1;
      if (res.valid != seed_ok[s] || res.pass != x.pass
          || (seed_ok[s] && (int'(res.eta) != seed_eta[s] || int'(res.phi) != seed_phi[s]
              || res.sat != x.sat || int'(res.et) != x.et || int'(res.iso) != x.iso
              || int'(res.emf) != x.emf))) begin
        errors++;
        if (errors < 20)
          $display("seed %0d (%0d,%0d): got valid %0d pass %0d sat %0d et %0d iso %0d emf %0d, expected %0d %0d %0d %0d %0d %0d",
                   s, seed_eta[s], seed_phi[s], res.valid, res.pass, res.sat, res.et, res.iso, res.emf,
                   seed_ok[s], x.pass, x.sat, x.et, x.iso, x.emf);
      end
      if (seed_ok[s]) begin
        if (x.sat) n_sat++;
        if (x.et == 0 && x.emf == 0 && x.iso == 255) n_core_zero++;
        if (x.pass) n_pass++;
        if (x.et_low && !x.iso_high && !x.emf_low && !x.emf_high) fail_alone[0]++;
        if (!x.et_low && x.iso_high && !x.emf_low && !x.emf_high) fail_alone[1]++;
        if (!x.et_low && !x.iso_high && x.emf_low && !x.emf_high) fail_alone[2]++;
        if (!x.et_low && !x.iso_high && !x.emf_low && x.emf_high) fail_alone[3]++;
      end
    end

  // SUMS CHECK
  always @(posedge clk)
    if (m_sum_valid && (!from_trace || seed_ok[int'(m_sum_seed)])) begin
      expect_t x;
      int s;
      s = int'(m_sum_seed);
      x = expect_q[s];
      sums_checked++;
      for (int g = 0; g < 2; g++)
        if (int'(m_sum_core[g]) != x.core[g] || int'(m_sum_ring[g]) != x.ring[g]
            || int'(m_count_core[g]) != x.n_core[g]
            || int'(m_count_ring[g]) != x.n_ring[g]) begin
          errors++;
          if (errors < 20)
            $display("seed %0d group %0d (%0d,%0d) core_d2 %0d iso_d2 %0d: sums %0d %0d counts %0d %0d, expected %0d %0d %0d %0d",
                     s, g, seed_eta[s], seed_phi[s], cfg.core_d2, cfg.iso_d2,
                     m_sum_core[g], m_sum_ring[g],
                     m_count_core[g], m_count_ring[g],
                     x.core[g], x.ring[g], x.n_core[g], x.n_ring[g]);
        end
    end

  // LATENCY
  // Cycles from win_start to the result of seed 15, which the output
  // formatter needs well inside the 90-cycle event.
  int start_cycle = 0, cycle = 0, latency_worst = 0;
  int latency_limit = 96;
  int crowd_event = -1;
  int split_event = -1;
  int d2_event = -1, d2_cycle = 24;

  // LATE CHANGE
  // With +late_event=N the result words change in the part-3 cycle of seed 15
  // of event N and of every fifth event after it, the first cycle after the
  // last settings sample. That event must keep the old words and the next one
  // take the new. Both sides count only if the two word sets give different
  // results. +late_plant makes the reference take the change at once.
  int        late_event = -1;
  bit        late_plant = 1'b0;
  int        late_changes = 0, late_old_differs = 0, late_new_differs = 0;
  cfg_proc_t cfg_before;

  function automatic bit is_late(input int n);
    return late_event >= 0 && n >= late_event && (n - late_event) % 5 == 0;
  endfunction

  function automatic bit differs(input expect_t a, input expect_t b);
    return a.core != b.core || a.ring != b.ring || a.n_core != b.n_core || a.n_ring != b.n_ring
        || a.et != b.et || a.iso != b.iso || a.emf != b.emf || a.pass != b.pass;
  endfunction

  function automatic cfg_proc_t moved_words(input cfg_proc_t c);
    cfg_proc_t m;
    m = c;
    m.core_d2 = (c.core_d2 == 4'd1) ? 4'd2 : 4'd1;
    m.iso_d2  = (c.iso_d2 == 4'd8) ? 4'd5 : 4'd8;
    for (int r = 0; r < 8; r++) begin
      m.calib[r]   = 12'($urandom_range(512, 2047));
      m.et_min[r]  = 12'($urandom_range(0, 200));
      m.iso_max[r] = 8'($urandom_range(40, 255));
      m.emf_min[r] = 8'($urandom_range(0, 60));
      m.emf_max[r] = 8'($urandom_range(150, 255));
    end
    return m;
  endfunction

  task automatic change_late();
    late_changes++;
    cfg_before = cfg;
    cfg = moved_words(cfg);
    for (int s = 0; s < 16; s++)
      if (seed_ok[s] && differs(expect_q[s], reference(seed_eta[s], seed_phi[s], seed_ok[s], cfg)))
        late_old_differs++;
    if (late_plant)
      for (int s = 0; s < 16; s++) expect_q[s] = reference(seed_eta[s], seed_phi[s], seed_ok[s], cfg);
  endtask

  task automatic count_late_new();
    for (int s = 0; s < 16; s++)
      if (seed_ok[s] && differs(expect_q[s], reference(seed_eta[s], seed_phi[s], seed_ok[s], cfg_before)))
        late_new_differs++;
  endtask

  always @(posedge clk) begin
    cycle++;
    if (win_start) start_cycle = cycle;
    if (res_valid && res_seed == 4'd15 && cycle - start_cycle > latency_worst)
      latency_worst = cycle - start_cycle;
  end

  // SEQUENCE
  initial begin
    win_cells = '0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    open_vectors();
    void'($value$plusargs("latency_limit=%d", latency_limit));
    void'($value$plusargs("crowd_event=%d", crowd_event));
    void'($value$plusargs("split_event=%d", split_event));
    void'($value$plusargs("d2_event=%d", d2_event));
    void'($value$plusargs("d2_cycle=%d", d2_cycle));
    void'($value$plusargs("late_event=%d", late_event));
    void'($value$plusargs("late_plant=%d", late_plant));
    for (int n = 0; n < (from_trace ? vector_events : EVENTS); n++) begin
      @(posedge clk);
      if (from_trace) trace_event();
      else begin
        new_event(n, n > 0 && is_late(n - 1));
        if (n > 0 && is_late(n - 1)) count_late_new();
      end
      // The seed list comes with win_start on odd events and two cycles ahead on even ones.
      if (n % 2 == 0) repeat (2) @(posedge clk);
      for (int slot = 0; slot < 16; slot++) begin
        int s;
        s = slot;
        // With +crowd_event=N, seed 4 of event N comes in place of seed 1, so
        // its part-0 window lands in step 1 of seed 0.
        if (n == crowd_event && slot == 1)
          s = 4;
        else if (n == crowd_event && slot == 4)
          s = 1;
        for (int part = 0; part < 4; part++) begin
          // With +split_event=N, seed 5 of event N has an idle cycle between parts 1 and 2.
          if (n == split_event && slot == 5 && part == 2) begin
            win_valid = 1'b0;
            @(posedge clk);
          end
          // With +d2_event=N, core_d2 of event N changes in cycle d2_cycle after win_start.
          if (n == d2_event && 4 * slot + part == d2_cycle) cfg.core_d2 = (cfg.core_d2 == 4'd1) ? 4'd2 : 4'd1;
          if (!from_trace && is_late(n) && slot == 15 && part == 3) change_late();
          win_start = slot == 0 && part == 0;
          drive_window(s, part);
          @(posedge clk);
        end
      end
      win_start = 1'b0;
      win_valid = 1'b0;
      // The density moves on at the next status, before the last results are out.
      repeat (2) @(posedge clk);
      if (!from_trace)
        for (int r = 0; r < 8; r++) density[r] = {16'($urandom), 16'($urandom)};
      repeat (4 * 16 + 40) @(posedge clk);
      for (int s = 0; s < 16; s++)
        if (!seen[s]) begin
          errors++;
          $display("event %0d: no result for seed %0d", n, s);
        end
    end
    $display("engine: %0d results, %0d sums checked, %0d errors", checked, sums_checked, errors);
    $display("engine: seed 15 result %0d cycles after win_start, limit %0d", latency_worst, latency_limit);
    if (latency_worst == 0 || latency_worst > latency_limit) errors++;
    $display("engine: %0d saturated, %0d with core 0, %0d passing, cut failing alone %0d %0d %0d %0d",
             n_sat, n_core_zero, n_pass, fail_alone[0], fail_alone[1], fail_alone[2], fail_alone[3]);
    if (from_trace) begin
      $display("trace: %0d events, direct model disagrees on %0d seeds", trace_events, model_disagree);
      if (trace_events == 0 || checked != 16 * trace_events || model_disagree != 0) errors++;
    end else begin
      if (checked != 16 * EVENTS || sums_checked != 16 * EVENTS) errors++;
      if (n_sat == 0 || n_core_zero == 0 || n_pass == 0) errors++;
      for (int k = 0; k < 4; k++) if (fail_alone[k] == 0) errors++;
    end
    if (late_event >= 0) begin
      $display("late: %0d changes after the settings of seed 15, old words differ on %0d seeds, new words on %0d seeds",
               late_changes, late_old_differs, late_new_differs);
      if (late_changes == 0 || late_old_differs == 0 || late_new_differs == 0) errors++;
    end
    if (errors != 0) $fatal(1, "RESULT FAIL");
    $display("RESULT PASS");
    $finish;
  end
endmodule
