// Eight candidate engines on the window stream, seed i in engine i mod 8 behind front end i mod 4.
module engine_array
  import tau_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  // Only the fields for sums and cuts are read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_proc_t                       cfg,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                            win_start,
  // Seed energies are not needed.
  /* verilator lint_off UNUSEDSIGNAL */
  input  seed_t [N_SEEDS-1:0]             win_seeds,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                            win_valid,
  input  logic [3:0]                      win_seed,
  input  logic [1:0]                      win_part,
  input  logic [N_BANKS-1:0][11:0]        win_cells,
  input  logic [N_REGIONS-1:0][1:0][15:0] density,

  output logic                            res_valid,
  output logic [3:0]                      res_seed,
  output cand_t                           res
);
  localparam int N_ENGINES = 8;

  // SEED LIST
  typedef struct packed {
    logic       valid;
    logic [3:0] eta;
    logic [4:0] phi;
  } place_t;

  place_t [N_SEEDS-1:0] seed_list;

  always_ff @(posedge clk)
    if (win_start)
      for (int s = 0; s < N_SEEDS; s++)
        seed_list[s] <= {win_seeds[s].valid, win_seeds[s].eta, win_seeds[s].phi};

  // SEED OF THE WINDOW
  // The index is taken from every window and the place fetched a cycle later,
  // so the place of seed s is in seed_now in its part-2 cycle. Both registers
  // run free, because win_seed holds s in all four cycles of seed s, and no
  // window strobe of the grid then reaches an enable of the array. The list is
  // loaded at win_start and first read in the part-1 cycle of seed 0.
  logic [3:0] seed_index;
  place_t     seed_now;
  logic [2:0] region;

  always_ff @(posedge clk) begin
    seed_index <= win_seed;
    seed_now   <= seed_list[seed_index];
  end

  assign region = {seed_now.eta[3:2], seed_now.phi[4]};

  // REGION SETTINGS OF THE SEED
  // The fields are copied out of the configuration first, because a variable
  // index into a structure member is not taken by every simulator.
  logic [N_REGIONS-1:0][11:0] calib_all, et_min_all;
  logic [N_REGIONS-1:0][7:0]  iso_max_all, emf_min_all, emf_max_all;
  logic [7:0]                 distance;           // {iso_d2, core_d2}

  assign calib_all   = cfg.calib;
  assign et_min_all  = cfg.et_min;
  assign iso_max_all = cfg.iso_max;
  assign emf_min_all = cfg.emf_min;
  assign emf_max_all = cfg.emf_max;
  assign distance    = {cfg.iso_d2, cfg.core_d2};

`ifndef SYNTHESIS
  // Settings check
  // Seed 15 samples its settings in its part-2 cycle, 62 cycles after win_start.
  // Every seed of the event must see the densities and result words of win_start.
  logic                            density_held;
  logic [N_REGIONS-1:0][1:0][15:0] density_last;
  logic [N_REGIONS*48+7:0]         words_last;
  logic [N_REGIONS*48+7:0]         words_now;

  assign words_now = {calib_all, et_min_all, iso_max_all, emf_min_all, emf_max_all, distance};

  always @(posedge clk) begin
    density_last <= density;
    words_last   <= words_now;
    if (density_held && density != density_last)
      $error("engine_array: density changed between win_start and the settings of seed 15");
    if (density_held && words_now != words_last)
      $error("engine_array: result words changed between win_start and the settings of seed 15");
  end

  always @(posedge clk or posedge rst)
    if (rst)
      density_held <= 1'b0;
    else if (win_start)
      density_held <= 1'b1;
    else if (win_valid && win_seed == 4'd15 && win_part == 2'd2)
      density_held <= 1'b0;
`endif

  // SEED SETTINGS
  // Registered in the part-2 cycle and taken by the engine and its front end in
  // the part-3 cycle.
  logic             info_valid;
  logic [3:0]       info_eta;
  logic [4:0]       info_phi;
  logic [1:0][15:0] info_rho;
  logic [11:0]      info_calib, info_et_min;
  logic [7:0]       info_iso_max, info_emf_min, info_emf_max;
  logic [3:0]       info_core_d2, info_iso_d2;

  always_ff @(posedge clk) begin
    info_valid   <= seed_now.valid;
    info_eta     <= seed_now.eta;
    info_phi     <= seed_now.phi;
    info_rho     <= density[region];
    info_calib   <= calib_all[region];
    info_et_min  <= et_min_all[region];
    info_iso_max <= iso_max_all[region];
    info_emf_min <= emf_min_all[region];
    info_emf_max <= emf_max_all[region];
    {info_iso_d2, info_core_d2} <= distance;
  end

  // FRONT ENDS
  // Front end f captures and walks the windows of seeds f, f + 4, f + 8 and
  // f + 12, one every 16 cycles, for engines f and f + 4.
  localparam int N_FRONTS = 4;

  logic [N_FRONTS-1:0][15:0] step_em;
  logic [N_FRONTS-1:0][13:0] step_had;
  logic [N_FRONTS-1:0][3:0]  step_em_cells;
  logic [N_FRONTS-1:0][1:0]  step_had_cells;
  logic [N_FRONTS-1:0]       step_full;

  for (genvar f = 0; f < N_FRONTS; f++) begin : front
    logic front_reset;

    reset_sync local_reset (.clk, .request(rst), .rst(front_reset));

    engine_front #(.INDEX(2'(f))) unit (
      .clk, .rst(front_reset),
      .win_valid, .win_seed, .win_part, .win_cells,
      .seed_eta  (info_eta),
      .seed_phi  (info_phi),
      .em_part   (step_em[f]),
      .had_part  (step_had[f]),
      .em_cells  (step_em_cells[f]),
      .had_cells (step_had_cells[f]),
      .full      (step_full[f])
    );
  end

  // ENGINES
  logic [N_ENGINES-1:0]            done;
  logic [N_ENGINES-1:0][3:0]       done_seed;
  cand_t [N_ENGINES-1:0]           done_res;

  for (genvar e = 0; e < N_ENGINES; e++) begin : engine
    // Each engine releases its own reset two clocks after the domain, so that
    // no release net of the array spans the eight engines.
    logic engine_reset;

    reset_sync local_reset (.clk, .request(rst), .rst(engine_reset));

    // The sums outputs are for testbenches.
    /* verilator lint_off PINCONNECTEMPTY */
    cand_engine #(.INDEX(3'(e))) unit (
      .clk, .rst(engine_reset),
      .win_valid, .win_seed, .win_part,
      .step_em        (step_em[e % N_FRONTS]),
      .step_had       (step_had[e % N_FRONTS]),
      .step_em_cells  (step_em_cells[e % N_FRONTS]),
      .step_had_cells (step_had_cells[e % N_FRONTS]),
      .step_full      (step_full[e % N_FRONTS]),
      .seed_valid     (info_valid),
      .seed_eta       (info_eta),
      .seed_phi       (info_phi),
      .seed_rho       (info_rho),
      .seed_core_d2   (info_core_d2),
      .seed_iso_d2    (info_iso_d2),
      .seed_calib     (info_calib),
      .seed_et_min    (info_et_min),
      .seed_iso_max   (info_iso_max),
      .seed_emf_min   (info_emf_min),
      .seed_emf_max   (info_emf_max),
      .res_valid      (done[e]),
      .res_seed       (done_seed[e]),
      .res            (done_res[e]),
      .sum_valid      (),
      .sum_seed       (),
      .sum_core       (),
      .sum_ring       (),
      .count_core     (),
      .count_ring     ()
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  // RESULTS
  // Every engine has the same latency and its results are zero outside their
  // cycle, so the eight streams never meet and are merged by an OR.
  logic [3:0] merged_seed;
  cand_t      merged_res;

  always_comb begin
    merged_seed = '0;
    merged_res  = '0;
    for (int e = 0; e < N_ENGINES; e++) begin
      merged_seed |= done_seed[e];
      merged_res  |= done_res[e];
    end
  end

  always_ff @(posedge clk) begin
    res_seed <= merged_seed;
    res      <= merged_res;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) res_valid <= 1'b0;
    else     res_valid <= |done;
endmodule
