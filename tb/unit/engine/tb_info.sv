// Seed settings at the engine inputs against a reference that selects them from the window stream in the same cycle.
module tb_info;
  import tau_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  cfg_proc_t                       cfg = '0;
  logic                            win_start = 1'b0;
  seed_t [N_SEEDS-1:0]             win_seeds = '0;
  logic                            win_valid = 1'b0;
  logic [3:0]                      win_seed = '0;
  logic [1:0]                      win_part = '0;
  logic [N_BANKS-1:0][11:0]        win_cells = '0;
  logic [N_REGIONS-1:0][1:0][15:0] density = '0;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                            res_valid;
  logic [3:0]                      res_seed;
  cand_t                           res;
  /* verilator lint_on UNUSEDSIGNAL */

  engine_array dut (.*);

  // REFERENCE
  // The settings of win_seed's seed, taken from the stream of the same cycle,
  // with the list bypassed in the win_start cycle.
  typedef struct packed {
    logic             valid;
    logic [3:0]       eta;
    logic [4:0]       phi;
    logic [1:0][15:0] rho;
    logic [11:0]      calib, et_min;
    logic [7:0]       iso_max, emf_min, emf_max;
    logic [3:0]       core_d2, iso_d2;
  } info_t;

  seed_t [N_SEEDS-1:0] list;
  seed_t               seed;
  logic [2:0]          region, expected_region;
  info_t               expected, got, wanted;

  always_comb begin
    seed   = win_start ? win_seeds[win_seed] : list[win_seed];
    region = {seed.eta[3:2], seed.phi[4]};
  end

  always @(posedge clk) begin
    if (win_start) list <= win_seeds;
    expected_region <= region;
    expected <= '{seed.valid, seed.eta, seed.phi, density[region], cfg.calib[region], cfg.et_min[region],
                  cfg.iso_max[region], cfg.emf_min[region], cfg.emf_max[region], cfg.core_d2, cfg.iso_d2};
  end

  assign got = '{dut.info_valid, dut.info_eta, dut.info_phi, dut.info_rho, dut.info_calib, dut.info_et_min,
                 dut.info_iso_max, dut.info_emf_min, dut.info_emf_max, dut.info_core_d2, dut.info_iso_d2};

  // With +plant_late the reference takes the density and the result words of the
  // part-3 cycle, one cycle after the sample, which the compare must catch.
  bit plant_late = 1'b0;

  always_comb begin
    wanted = expected;
    if (plant_late) begin
      wanted.rho     = density[expected_region];
      wanted.calib   = cfg.calib[expected_region];
      wanted.et_min  = cfg.et_min[expected_region];
      wanted.iso_max = cfg.iso_max[expected_region];
      wanted.emf_min = cfg.emf_min[expected_region];
      wanted.emf_max = cfg.emf_max[expected_region];
      wanted.core_d2 = cfg.core_d2;
      wanted.iso_d2  = cfg.iso_d2;
    end
  end

  // SETTINGS KEPT BY THE ENGINES
  info_t [7:0] kept;

  for (genvar e = 0; e < 8; e++) begin : tap
    assign kept[e] = '{dut.engine[e].unit.valid, dut.engine[e].unit.eta, dut.engine[e].unit.phi,
                       {dut.engine[e].unit.group[1].rho_held, dut.engine[e].unit.group[0].rho_held},
                       dut.engine[e].unit.calib, dut.engine[e].unit.et_min, dut.engine[e].unit.iso_max,
                       dut.engine[e].unit.emf_min, dut.engine[e].unit.emf_max,
                       dut.engine[e].unit.core_d2, dut.engine[e].unit.iso_d2};
  end

  // COMPARE
  // The array's register is compared in each part-3 cycle, in which the engine
  // and the front end take it. The owning engine's copy is then compared in every
  // cycle until its next seed, while the words and densities move on.
  int          cycle = 0, compared = 0, taken = 0, held = 0, errors = 0;
  bit          part2_last = 1'b0;
  logic [2:0]  owner = '0;
  bit   [7:0]  loaded = '0;
  info_t [7:0] owned;

  always @(posedge clk) begin
    cycle++;
    for (int e = 0; e < 8; e++)
      if (loaded[e]) begin
        held++;
        if (kept[e] != owned[e]) begin
          errors++;
          if (errors <= 10) $display("cycle %0d: engine %0d keeps %h, expected %h", cycle, e, kept[e], owned[e]);
        end
      end
    if (part2_last) begin
      compared++;
      if (got != wanted) begin
        errors++;
        if (errors <= 10) $display("cycle %0d: settings %h, expected %h", cycle, got, wanted);
      end
      owned[owner] <= wanted;
      loaded[owner] = 1'b1;
      taken++;
    end
    part2_last <= win_valid && win_part == 2'd2;
    owner <= win_seed[2:0];
  end

  // STIMULUS
  // The result words and the densities change at random in any cycle outside
  // the cycles 1 to 62 after win_start, in which the array stops the run, and in
  // every other event exactly in cycle 63, the part-3 window of seed 15. The cell
  // words, which the array does not read, change in any cycle. Gaps run from 0
  // to 12 idle cycles, and the list arrives 0 to 20 cycles ahead of the first
  // window (with win_start itself for every fourth event).
  localparam int EVENTS = 3000;
  localparam int READS  = 4 * N_SEEDS;

  function automatic cfg_proc_t result_words(input cfg_proc_t value);
    value.core_d2 = 4'($urandom);
    value.iso_d2  = 4'($urandom);
    for (int r = 0; r < N_REGIONS; r++) begin
      value.calib[r]   = 12'($urandom);
      value.et_min[r]  = 12'($urandom);
      value.iso_max[r] = 8'($urandom);
      value.emf_min[r] = 8'($urandom);
      value.emf_max[r] = 8'($urandom);
    end
    return value;
  endfunction

  function automatic cfg_proc_t cell_words(input cfg_proc_t value);
    value.lane_enable    = N_LANES'($urandom);
    value.seed_threshold = 12'($urandom);
    for (int l = 0; l < N_LAYERS; l++) value.weight[l] = 8'($urandom);
    value.ceiling_em     = 10'($urandom);
    value.ceiling_had    = 10'($urandom);
    for (int r = 0; r < N_REGIONS; r++) value.pileup_factor[r] = $urandom;
    return value;
  endfunction

  int start [EVENTS], list_at [EVENTS];
  int tick = 0, window_event = 0, list_event = 0, last = 0, lead_zero = 0;
  int edge_changes = 0, start_changes = 0;

  task automatic schedule();
    int gap, lead;
    for (int n = 0; n < EVENTS; n++) begin
      gap = $urandom_range(0, 3) == 0 ? 0 : $urandom_range(1, 12);
      start[n] = (n == 0) ? 30 : start[n - 1] + READS + gap;
      lead = (n % 4 == 1) ? 0 : $urandom_range(0, 20);
      if (n > 0 && lead > start[n] - start[n - 1] - 1) lead = start[n] - start[n - 1] - 1;
      if (lead == 0) lead_zero++;
      list_at[n] = start[n] - lead;
    end
    last = start[EVENTS - 1] + READS + 4;
  endtask

  // Everything below is assigned at the edge that starts cycle tick, so a value
  // assigned with tick = start + t is the one of cycle t after win_start.
  always @(posedge clk) begin
    int t;
    bit locked, edge_cycle, start_cycle;
    cfg_proc_t next;
    tick++;
    if (list_event < EVENTS && tick == list_at[list_event]) begin
      for (int s = 0; s < N_SEEDS; s++)
        win_seeds[s] <= '{valid: $urandom_range(0, 7) != 0, eta: 4'($urandom), phi: 5'($urandom),
                          energy: 12'($urandom)};
      list_event++;
    end
    while (window_event < EVENTS && tick >= start[window_event] + READS) window_event++;
    t = (window_event < EVENTS) ? tick - start[window_event] : -1;
    if (window_event < EVENTS && t >= 0) begin
      win_valid <= 1'b1;
      win_start <= t == 0;
      win_seed  <= 4'(t / 4);
      win_part  <= 2'(t % 4);
    end else begin
      win_valid <= 1'b0;
      win_start <= 1'b0;
    end

    locked      = t >= 1 && t <= READS - 2;
    edge_cycle  = t == READS - 1 && window_event % 2 == 0;
    start_cycle = t == 0 && window_event % 4 == 2;
    next = cfg;
    if (!locked && (edge_cycle || start_cycle || tick < 30 || $urandom_range(0, 5) == 0)) begin
      next = result_words(next);
      density[$urandom_range(0, N_REGIONS - 1)] <= {16'($urandom), 16'($urandom)};
      if (edge_cycle) edge_changes++;
      if (start_cycle) start_changes++;
    end
    if ($urandom_range(0, 5) == 0) next = cell_words(next);
    cfg <= next;
  end

  initial begin
    void'($value$plusargs("plant_late=%d", plant_late));
    schedule();
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    wait (tick >= last);
    @(posedge clk);
    $display("info: %0d cycles compared, %0d engine loads followed over %0d cycles, %0d lists with win_start, %0d errors",
             compared, taken, held, lead_zero, errors);
    $display("info: words and densities changed in cycle 63 of %0d events and in the win_start cycle of %0d",
             edge_changes, start_changes);
    if (errors != 0 || compared != EVENTS * N_SEEDS || taken != EVENTS * N_SEEDS || held < EVENTS * READS
        || lead_zero < EVENTS / 4 || edge_changes < EVENTS / 2 || start_changes < EVENTS / 4)
      $fatal(1, "RESULT FAIL");
    $display("RESULT PASS");
    $finish;
  end
endmodule
