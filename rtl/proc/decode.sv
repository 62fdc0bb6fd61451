// Grid energy of one lane's cells from the energy code, the gain and the layer weight.
module decode
  import tau_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_proc_t   cfg,             // only the weights and this lane's enable are used
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        cs_valid,
  input  logic        cs_first,
  input  logic [5:0]  cs_idx,
  input  logic [11:0] cs_cell,
  input  logic        cs_uncorr,
  input  logic [11:0] gain,
  input  logic        gain_uncorr,

  output logic        dv_valid,
  output logic        dv_first,
  output logic [5:0]  dv_idx,
  output logic [11:0] dv_energy
);
  localparam int STAGES = 5;

  // CONTROL PIPELINE
  logic [STAGES-1:0]      valid_pipe, first_pipe;
  logic [STAGES-1:0][5:0] idx_pipe;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      valid_pipe <= '0;
      first_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES-2:0], cs_valid};
      first_pipe <= {first_pipe[STAGES-2:0], cs_valid & cs_first};
    end

  always_ff @(posedge clk)
    idx_pipe <= {idx_pipe[STAGES-2:0], cs_idx};

  assign dv_valid = valid_pipe[STAGES-1];
  assign dv_first = first_pipe[STAGES-1];
  assign dv_idx   = idx_pipe[STAGES-1];

  // WIDEN, SELECT WEIGHT
  logic [14:0] widened;
  logic [7:0]  weight;

  always_comb begin
    if (cs_cell[10:8] == 3'd0) widened = {7'd0, cs_cell[7:0]};
    else                       widened = 15'({1'b1, cs_cell[7:0]}) << (cs_cell[10:8] - 3'd1);
  end

  always_comb
    case (layer_of(int'(cs_idx)))
      LAYER_EM2: weight = cfg.weight[LAYER_EM2];
      LAYER_EM1: weight = cfg.weight[LAYER_EM1];
      LAYER_HAD: weight = cfg.weight[LAYER_HAD];
      LAYER_PS:  weight = cfg.weight[LAYER_PS];
      default:   weight = cfg.weight[LAYER_EM3];
    endcase

  logic [14:0] energy1, energy2, energy3;
  logic [11:0] gain1;
  logic [7:0]  weight1;
  logic [4:1]  saturated, zeroed;

  always_ff @(posedge clk) begin
    energy1      <= widened;
    gain1        <= gain;
    weight1      <= weight;
    saturated[1] <= cs_cell[11];
    zeroed[1]    <= ~cfg.lane_enable[LANE] | cs_uncorr | gain_uncorr;
  end

  // GAIN TIMES WEIGHT
  // A second MULT18X18D per lane, because the fabric product of 12 by 8 bits
  // cost about 140 LUT4-equivalent per lane in carry chains.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0] gain_weight_full;       // bits 1:0 fall below gw's LSB
  /* verilator lint_on UNUSEDSIGNAL */
  logic [17:0] gain_weight;

  always_ff @(posedge clk) begin
    gain_weight_full <= gain1 * weight1;
    energy2          <= energy1;
    saturated[2]     <= saturated[1];
    zeroed[2]        <= zeroed[1];
  end

  always_ff @(posedge clk) begin
    gain_weight  <= gain_weight_full[19:2];
    energy3      <= energy2;
    saturated[3] <= saturated[2];
    zeroed[3]    <= zeroed[2];
  end

  // ENERGY PRODUCT
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0] product;                // bits 16:0 only round
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    product      <= energy3 * gain_weight;
    saturated[4] <= saturated[3];
    zeroed[4]    <= zeroed[3];
  end

  // ROUND AND SATURATE
  logic [15:0] rounded;
  assign rounded = 16'((17'(product[32:17]) + 17'd1) >> 1);

  always_ff @(posedge clk)
    if (zeroed[4])                              dv_energy <= '0;
    else if (saturated[4] || |rounded[15:12])   dv_energy <= 12'hFFF;
    else                                        dv_energy <= rounded[11:0];
endmodule
