// One of the three copies of the quiet-sum path.
(* keep_hierarchy *)
module pileup_quiet_copy
  import tau_pkg::*;
#(
  parameter int COPY = 0              // makes each copy a distinct module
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

  // ACCUMULATORS [band][half][group]
  output logic [3:0][1:0][1:0][19:0]      acc,
  input  logic [3:0][1:0][1:0][19:0]      acc_next_copy,
  input  logic [3:0][1:0][1:0][19:0]      acc_prev_copy,
  output logic [3:0][1:0][1:0][19:0]      hold,
  input  logic [3:0][1:0][1:0][19:0]      hold_next_copy,
  input  logic [3:0][1:0][1:0][19:0]      hold_prev_copy,
  output logic [3:0][1:0][1:0][19:0]      hold_vote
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

  // STAGE 1, SUMS OF FOUR LANES
  logic                 valid1, first1, last1, group1;
  logic [1:0]           band1;
  logic [7:0]           weight1;
  logic [7:0][12:0]     part1;

  always_ff @(posedge clk or posedge rst)
    if (rst) valid1 <= 1'b0;
    else     valid1 <= cs_valid;

  always_ff @(posedge clk) begin
    first1  <= cs_first;
    last1   <= cs_idx == 6'(N_CELLS - 1);
    group1  <= group;
    band1   <= band;
    weight1 <= weight[layer];
    for (int p = 0; p < 8; p++)
      part1[p] <= 13'(energy[4*p]) + 13'(energy[4*p+1]) + 13'(energy[4*p+2]) + 13'(energy[4*p+3]);
  end

  // STAGE 2, HALF SUMS
  logic                 valid2, first2, last2, group2;
  logic [1:0]           band2;
  logic [7:0]           weight2;
  logic [1:0][14:0]     half2;

  always_ff @(posedge clk or posedge rst)
    if (rst) valid2 <= 1'b0;
    else     valid2 <= valid1;

  always_ff @(posedge clk) begin
    {first2, last2, group2, band2, weight2} <= {first1, last1, group1, band1, weight1};
    for (int h = 0; h < 2; h++)
      half2[h] <= 15'(part1[4*h]) + 15'(part1[4*h+1]) + 15'(part1[4*h+2]) + 15'(part1[4*h+3]);
  end

  // STAGE 3, LAYER WEIGHT
  logic                 valid3, first3, last3, group3;
  logic [1:0]           band3;
  logic [1:0][22:0]     product3;

  always_ff @(posedge clk or posedge rst)
    if (rst) valid3 <= 1'b0;
    else     valid3 <= valid2;

  always_ff @(posedge clk) begin
    {first3, last3, group3, band3} <= {first2, last2, group2, band2};
    for (int h = 0; h < 2; h++)
      product3[h] <= 23'(half2[h]) * 23'(weight2);
  end

  // ACCUMULATE
  logic [3:0][1:0][1:0][19:0] acc_vote, acc_d, hold_d;

  tmr_voter #(.W(320), .COPY(COPY)) acc_voter (
    .a(acc), .b(acc_next_copy), .c(acc_prev_copy), .y(acc_vote)
  );
  tmr_voter #(.W(320), .COPY(COPY)) hold_voter (
    .a(hold), .b(hold_next_copy), .c(hold_prev_copy), .y(hold_vote)
  );

  // Every accumulator has its own adder, to keep the band select off the carry path.
  logic last4;

  always_ff @(posedge clk or posedge rst)
    if (rst) last4 <= 1'b0;
    else     last4 <= valid3 && last3;

  always_comb begin
    for (int b = 0; b < 4; b++)
      for (int h = 0; h < 2; h++)
        for (int g = 0; g < 2; g++) begin
          logic [20:0] wide;
          wide = 21'(first3 ? 20'd0 : acc_vote[b][h][g]) + 21'(product3[h][22:7]);
          if (valid3 && band3 == 2'(b) && group3 == 1'(g)) acc_d[b][h][g] = wide[20] ? 20'hFFFFF : wide[19:0];
          else if (valid3 && first3)                          acc_d[b][h][g] = '0;
          else                                                acc_d[b][h][g] = acc_vote[b][h][g];
        end

    // The hold takes the sums one cycle after the last cell, when they are
    // still in the accumulators even if the next event starts at once.
    hold_d = last4 ? acc_vote : hold_vote;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      acc  <= '0;
      hold <= '0;
    end else begin
      acc  <= acc_d;
      hold <= hold_d;
    end
endmodule
