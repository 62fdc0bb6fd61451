// Candidate engine shared by all 16 seeds, behind the array ports of the top level.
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
  // The windows of one seed come in two consecutive cycles and the next
  // seed follows at once, so one engine keeps up with the whole stream.
  // The sums outputs are read by the testbench only.
  /* verilator lint_off PINCONNECTEMPTY */
  cand_engine engine (
    .clk, .rst, .cfg,
    .win_start, .win_seeds, .win_valid, .win_seed, .win_part, .win_a, .win_b, .density,
    .res_valid, .res_seed, .res,
    .sum_valid  (),
    .sum_seed   (),
    .sum_core   (),
    .sum_ring   (),
    .count_core (),
    .count_ring ()
  );
  /* verilator lint_on PINCONNECTEMPTY */
endmodule
