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
  // with the list bypassed in the win_start cycle. With +plant_late the density
  // and the configuration are taken a cycle late, which the compare must catch.
  typedef struct packed {
    logic             valid;
    logic [3:0]       eta;
    logic [4:0]       phi;
    logic [1:0][15:0] rho;
    logic [11:0]      calib, et_min;
    logic [7:0]       iso_max, emf_min, emf_max;
  } info_t;

  seed_t [N_SEEDS-1:0]             list;
  seed_t                           seed;
  logic [2:0]                      region;
  logic [N_REGIONS-1:0][1:0][15:0] density_last;
  cfg_proc_t                       cfg_last;
  info_t                           expected, got;
  bit                              plant_late = 1'b0;
  bit                              density_held;

  always_comb begin
    seed   = win_start ? win_seeds[win_seed] : list[win_seed];
    region = {seed.eta[3:2], seed.phi[4]};
  end

  always @(posedge clk) begin
    if (win_start) list <= win_seeds;
    density_last <= density;
    cfg_last <= cfg;
    expected.valid   <= seed.valid;
    expected.eta     <= seed.eta;
    expected.phi     <= seed.phi;
    expected.rho     <= plant_late ? density_last[region] : density[region];
    expected.calib   <= plant_late ? cfg_last.calib[region] : cfg.calib[region];
    expected.et_min  <= plant_late ? cfg_last.et_min[region] : cfg.et_min[region];
    expected.iso_max <= plant_late ? cfg_last.iso_max[region] : cfg.iso_max[region];
    expected.emf_min <= plant_late ? cfg_last.emf_min[region] : cfg.emf_min[region];
    expected.emf_max <= plant_late ? cfg_last.emf_max[region] : cfg.emf_max[region];
  end

  assign got = '{dut.info_valid, dut.info_eta, dut.info_phi, dut.info_rho, dut.info_calib,
                 dut.info_et_min, dut.info_iso_max, dut.info_emf_min, dut.info_emf_max};

  // COMPARE
  // The settings are sampled in each seed's part-2 cycle and taken by the engine
  // and the front end from its part-3 cycle, so every cycle after a part-2 window
  // is compared.
  int  cycle = 0, compared = 0, taken = 0, errors = 0;
  bit  part2_last = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (part2_last) begin
      compared++;
      taken++;
      if (got != expected) begin
        errors++;
        if (errors <= 10) $display("cycle %0d: settings %h, expected %h", cycle, got, expected);
      end
    end
    part2_last <= win_valid && win_part == 2'd2;
  end

  // STIMULUS
  // The configuration changes at random in any cycle, so a settings word sampled
  // one cycle off differs. The density changes at random between the part-2
  // window of seed 15 and the next win_start, and never inside, where the array
  // stops the run. Gaps run from 0 to 12 idle cycles, and the list arrives 0 to 20
  // cycles ahead of the first window (with win_start itself for every fourth event).
  localparam int EVENTS = 3000;

  function automatic cfg_proc_t random_cfg();
    cfg_proc_t value;
    value = '0;
    for (int r = 0; r < N_REGIONS; r++) begin
      value.calib[r]   = 12'($urandom);
      value.et_min[r]  = 12'($urandom);
      value.iso_max[r] = 8'($urandom);
      value.emf_min[r] = 8'($urandom);
      value.emf_max[r] = 8'($urandom);
    end
    return value;
  endfunction

  always @(posedge clk) begin
    if ($urandom_range(0, 2) == 0 && !density_held)
      density[$urandom_range(0, N_REGIONS - 1)][$urandom_range(0, 1)] <= 16'($urandom);
    if (tick < 30 || $urandom_range(0, 5) == 0) cfg <= random_cfg();
  end

  localparam int READS = 4 * N_SEEDS;

  int start [EVENTS], list_at [EVENTS];
  int tick = 0, window_event = 0, list_event = 0, last = 0, lead_zero = 0;

  // Held from a few cycles before win_start to the end of the windows, wide
  // enough for either order of the tick and the density update.
  always_comb
    density_held = window_event < EVENTS && tick + 3 >= start[window_event] && tick < start[window_event] + READS;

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

  always @(posedge clk) begin
    int t;
    tick++;
    if (list_event < EVENTS && tick == list_at[list_event]) begin
      for (int s = 0; s < N_SEEDS; s++)
        win_seeds[s] <= '{valid: $urandom_range(0, 7) != 0, eta: 4'($urandom), phi: 5'($urandom),
                          energy: 12'($urandom)};
      list_event++;
    end
    while (window_event < EVENTS && tick >= start[window_event] + READS) window_event++;
    if (window_event < EVENTS && tick >= start[window_event]) begin
      t = tick - start[window_event];
      win_valid <= 1'b1;
      win_start <= t == 0;
      win_seed  <= 4'(t / 4);
      win_part  <= 2'(t % 4);
    end else begin
      win_valid <= 1'b0;
      win_start <= 1'b0;
    end
  end

  initial begin
    void'($value$plusargs("plant_late=%d", plant_late));
    schedule();
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    wait (tick >= last);
    @(posedge clk);
    $display("info: %0d cycles compared, %0d of them taken by an engine, %0d lists with win_start, %0d errors",
             compared, taken, lead_zero, errors);
    if (errors != 0 || taken != EVENTS * N_SEEDS || lead_zero < EVENTS / 4) $fatal(1, "RESULT FAIL");
    $display("RESULT PASS");
    $finish;
  end
endmodule
