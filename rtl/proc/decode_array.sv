// Decode units of all 32 lanes with one set of row strobes.
module decode_array
  import tau_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  cfg_proc_t                      cfg,

  input  logic                           cs_valid,
  input  logic                           cs_first,
  input  logic [5:0]                     cs_idx,
  input  logic [N_LANES-1:0][11:0]       cs_cell,
  input  logic [N_LANES-1:0]             cs_uncorr,
  input  logic [N_LANES-1:0][11:0]       gain,
  input  logic [N_LANES-1:0]             gain_uncorr,

  output logic                           dv_valid,
  output logic                           dv_first,
  output logic [5:0]                     dv_idx,
  output logic [N_LANES-1:0][11:0]       dv_energy
);
  // Every lane carries its own copy of the strobes so that each unit stays
  // whole when timed alone. Lane 0's copy is used and synthesis removes the rest.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [N_LANES-1:0]      lane_valid, lane_first;
  logic [N_LANES-1:0][5:0] lane_idx;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar k = 0; k < N_LANES; k++) begin : g_lane
    decode #(.LANE(k)) unit (
      .clk, .rst, .cfg,
      .cs_valid, .cs_first, .cs_idx,
      .cs_cell     (cs_cell[k]),
      .cs_uncorr   (cs_uncorr[k]),
      .gain        (gain[k]),
      .gain_uncorr (gain_uncorr[k]),
      .dv_valid    (lane_valid[k]),
      .dv_first    (lane_first[k]),
      .dv_idx      (lane_idx[k]),
      .dv_energy   (dv_energy[k])
    );
  end

  assign dv_valid = lane_valid[0];
  assign dv_first = lane_first[0];
  assign dv_idx   = lane_idx[0];
endmodule
