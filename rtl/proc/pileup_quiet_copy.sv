// One of the three independent copies of the quiet-sum path.
(* keep_hierarchy *)
module pileup_quiet_copy
  import tau_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  parameter int COPY = 0              // makes each copy a distinct module
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic                            clk,
  input  logic                            rst,

  // CONFIGURATION
  input  logic [N_LANES-1:0]              lane_enable,
  input  logic [9:0]                      ceiling_em,
  input  logic [9:0]                      ceiling_had,
  input  logic [N_LAYERS-1:0][7:0]        weight,

  // CELL STREAM
  input  logic                            cs_valid,
  input  logic                            cs_first,
  input  logic [5:0]                      cs_idx,
  input  logic [N_LANES-1:0][11:0]        cs_cell,
  input  logic [N_LANES-1:0]              cs_uncorr,

  // SUMS OF THE LAST COMPLETE EVENT [band][half][group]
  output logic [3:0][1:0][1:0][19:0]      hold
);
  // CELL CLASS
  logic [2:0] layer;
  logic [5:0] row;
  logic [1:0] band;
  logic       group;
  logic [9:0] ceiling;

  always_comb begin
    layer   = 3'(layer_of(int'(cs_idx)));
    row     = cs_idx - 6'(first_of(int'(layer)));
    band    = 2'((row << coarse_shift(int'(layer))) >> 2);
    group   = layer == 3'(LAYER_HAD);
    ceiling = group ? ceiling_had : ceiling_em;
  end

  // NARROW WIDENING
  // A quiet code is below 1024, so its exponent is at most 3 and E15 fits 11 bits.
  logic [N_LANES-1:0][10:0] energy;

  always_comb begin
    for (int l = 0; l < N_LANES; l++) begin
      logic [10:0] code;
      logic        quiet;
      code  = cs_cell[l][10:0];
      quiet = lane_enable[l] && !cs_cell[l][11] && !cs_uncorr[l] && !code[10] && code[9:0] < ceiling;
      case (code[9:8])
        2'd0:    energy[l] = {3'd0, code[7:0]};
        2'd1:    energy[l] = {2'd0, 1'b1, code[7:0]};
        2'd2:    energy[l] = {1'b0, 1'b1, code[7:0], 1'b0};
        default: energy[l] = {1'b1, code[7:0], 2'd0};
      endcase
      if (!quiet) energy[l] = '0;
    end
  end

  // STAGE 1, WIDENED ENERGIES
  // Synthesis flattens this module and would merge three copies fed from one
  // cell stream into one. The first stage is therefore a kept tmr_copy, so
  // every copy has its own flip-flops from here on. The widening and ceiling
  // test before it hold no state and are shared in the netlist.
  logic                     valid1, first1, last1, group1;
  logic [1:0]               band1;
  logic [7:0]               weight1;
  logic [N_LANES-1:0][10:0] energy1;

  tmr_copy #(.W(14 + 11 * N_LANES), .COPY(COPY)) stage1 (
    .clk(clk), .rst(rst),
    .d({cs_valid, cs_first, cs_idx == 6'(N_CELLS - 1), group, band, weight[layer], energy}),
    .q({valid1, first1, last1, group1, band1, weight1, energy1})
  );

  // STAGE 2, SUMS OF FOUR LANES
  logic                 valid2, first2, last2, group2;
  logic [1:0]           band2;
  logic [7:0]           weight2;
  logic [7:0][12:0]     part2;

  always_ff @(posedge clk or posedge rst)
    if (rst) valid2 <= 1'b0;
    else     valid2 <= valid1;

  always_ff @(posedge clk) begin
    {first2, last2, group2, band2, weight2} <= {first1, last1, group1, band1, weight1};
    for (int p = 0; p < 8; p++)
      part2[p] <= 13'(energy1[4*p]) + 13'(energy1[4*p+1]) + 13'(energy1[4*p+2]) + 13'(energy1[4*p+3]);
  end

  // STAGE 3, HALF SUMS
  logic                 valid3, first3, last3, group3;
  logic [1:0]           band3;
  logic [7:0]           weight3;
  logic [1:0][14:0]     half3;

  always_ff @(posedge clk or posedge rst)
    if (rst) valid3 <= 1'b0;
    else     valid3 <= valid2;

  always_ff @(posedge clk) begin
    {first3, last3, group3, band3, weight3} <= {first2, last2, group2, band2, weight2};
    for (int h = 0; h < 2; h++)
      half3[h] <= 15'(part2[4*h]) + 15'(part2[4*h+1]) + 15'(part2[4*h+2]) + 15'(part2[4*h+3]);
  end

  // STAGE 4, LAYER WEIGHT
  logic                 valid4, first4, last4, group4;
  logic [1:0]           band4;
  logic [1:0][22:0]     product4;

  always_ff @(posedge clk or posedge rst)
    if (rst) valid4 <= 1'b0;
    else     valid4 <= valid3;

  always_ff @(posedge clk) begin
    {first4, last4, group4, band4} <= {first3, last3, group3, band3};
    for (int h = 0; h < 2; h++)
      product4[h] <= 23'(half3[h]) * 23'(weight3);
  end

  // ACCUMULATE
  // One adder per half serves the eight accumulators of that half. The sums
  // cannot saturate: a band collects at most 10 EM or 2 HAD cycles of at most
  // (16 * 2044 * 255) >> 7 = 65,152, which is below 2^20.
  logic [3:0][1:0][1:0][19:0] acc;
  logic [1:0][19:0]           sum;
  logic                       clear, done;

  always_comb
    for (int h = 0; h < 2; h++)
      sum[h] = acc[band4][h][group4] + 20'(product4[h][22:7]);

  // The accumulators clear while the first cell is one stage short of them.
  // The schedule leaves at least one idle cycle after an event's last cell, so
  // the clear never meets an accumulation, and the hold takes the sums in
  // that same cycle.
  assign clear = valid3 && first3;

  always_ff @(posedge clk or posedge rst)
    if (rst) done <= 1'b0;
    else     done <= valid4 && last4;

  always_ff @(posedge clk)
    for (int b = 0; b < 4; b++)
      for (int h = 0; h < 2; h++)
        for (int g = 0; g < 2; g++)
          if (clear)                                                acc[b][h][g] <= '0;
          else if (valid4 && band4 == 2'(b) && group4 == 1'(g))     acc[b][h][g] <= sum[h];

  always_ff @(posedge clk)
    if (done) hold <= acc;

  logic unused;
  assign unused = ^{first4, product4[0][6:0], product4[1][6:0]};
endmodule
