// Triplicated quiet sums of the eight regions, held per event for the pileup history.
module quiet_sum
  import tau_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  cfg_proc_t                         cfg,

  // CELL STREAM
  input  logic                              cs_valid,
  input  logic                              cs_first,
  input  logic [5:0]                        cs_idx,
  input  logic [N_LANES-1:0][11:0]          cs_cell,
  input  logic [N_LANES-1:0]                cs_uncorr,

  // sums of the last complete event, from five cycles after its cell 47
  output logic [N_REGIONS-1:0][1:0][19:0]   quiet,
  output logic                              mismatch
);
  logic [2:0][3:0][1:0][1:0][19:0] acc, hold, hold_vote;

  for (genvar k = 0; k < 3; k++) begin : g_copy
    pileup_quiet_copy #(.COPY(k)) path (
      .clk(clk), .rst(rst),
      .lane_enable(cfg.lane_enable), .ceiling_em(cfg.ceiling_em), .ceiling_had(cfg.ceiling_had),
      .weight(cfg.weight),
      .cs_valid(cs_valid), .cs_first(cs_first), .cs_idx(cs_idx), .cs_cell(cs_cell), .cs_uncorr(cs_uncorr),
      .acc(acc[k]), .acc_next_copy(acc[(k+1)%3]), .acc_prev_copy(acc[(k+2)%3]),
      .hold(hold[k]), .hold_next_copy(hold[(k+1)%3]), .hold_prev_copy(hold[(k+2)%3]),
      .hold_vote(hold_vote[k])
    );
  end

  // Region r = 2 * band + half, so [band][half] packs as [region].
  assign quiet    = hold_vote[0];
  assign mismatch = acc[0] != acc[1] || acc[1] != acc[2] || hold[0] != hold[1] || hold[1] != hold[2];

  // Only the quiet-path fields of the configuration are used here.
  logic unused;
  assign unused = ^{cfg.seed_threshold, cfg.core_d2, cfg.iso_d2, cfg.pileup_factor, cfg.calib,
                    cfg.et_min, cfg.iso_max, cfg.emf_min, cfg.emf_max, hold_vote[1], hold_vote[2]};
endmodule
