// Eight candidate engines and the collector of their results.
module engine_array
  import tau_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  cfg_proc_t                       cfg,

  input  logic                            win_start,
  input  seed_t [N_SEEDS-1:0]             win_seeds,
  input  logic                            win_valid,
  input  logic [3:0]                      win_seed,
  input  logic                            win_part,
  input  logic [N_BANKS-1:0][11:0]        win_a,
  input  logic [N_BANKS-1:0][11:0]        win_b,
  input  logic [N_REGIONS-1:0][1:0][15:0] density,

  output logic                            res_valid,
  output logic [3:0]                      res_seed,
  output cand_t                           res
);
  logic  [N_OUT-1:0]       engine_valid;
  logic  [N_OUT-1:0][3:0]  engine_seed;
  cand_t [N_OUT-1:0]       engine_res;

  // ENGINES
  // The sums outputs feed only the testbench and the spy buffer.
  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar e = 0; e < N_OUT; e++) begin : engine
    cand_engine #(.ENGINE(e)) unit (
      .clk, .rst, .cfg,
      .win_start, .win_seeds, .win_valid, .win_seed, .win_part, .win_a, .win_b, .density,
      .res_valid  (engine_valid[e]),
      .res_seed   (engine_seed[e]),
      .res        (engine_res[e]),
      .sum_valid  (),
      .sum_seed   (),
      .sum_core   (),
      .sum_ring   (),
      .count_core (),
      .count_ring ()
    );
  end
  /* verilator lint_on PINCONNECTEMPTY */

  // COLLECTOR
  // Seed s leaves its engine 2s cycles after seed 0, so at most one engine
  // has a result in any cycle and the results can be merged by OR.
  always_ff @(posedge clk or posedge rst)
    if (rst) res_valid <= 1'b0;
    else     res_valid <= |engine_valid;

  always_ff @(posedge clk) begin
    logic [3:0] seed_any;
    cand_t      res_any;
    seed_any = '0;
    res_any  = '0;
    for (int e = 0; e < N_OUT; e++)
      if (engine_valid[e]) begin
        seed_any = seed_any | engine_seed[e];
        res_any  = res_any | engine_res[e];
      end
    res_seed <= seed_any;
    res      <= res_any;
  end
endmodule
