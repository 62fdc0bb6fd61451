// Window capture and lane walk shared by the two engines whose seeds have win_seed[1:0] equal to INDEX.
module engine_front
  import tau_pkg::*;
#(
  parameter logic [1:0] INDEX = 2'd0
) (
  input  logic                     clk,
  input  logic                     rst,

  // WINDOWS
  input  logic                     win_valid,
  input  logic [3:0]               win_seed,
  input  logic [1:0]               win_part,
  // Positions past the windows carry cells of other seeds.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [N_BANKS-1:0][11:0] win_cells,
  /* verilator lint_on UNUSEDSIGNAL */

  // SEED SETTINGS, VALID IN THE PART-3 CYCLE
  input  logic [3:0]               seed_eta,
  input  logic [4:0]               seed_phi,

  // STEP SUMS, THREE CYCLES BEHIND THE STEP
  output logic [15:0]              em_part,
  output logic [13:0]              had_part,
  output logic [3:0]               em_cells,
  output logic [1:0]               had_cells,
  output logic                     full          // a lane word of 4095 in the step
);
  // STEP TABLES
  // The seven steps take the d2 classes 0, 1, 2, 4, 5, 5 and 8. Class 5 has
  // two steps, because EM2 and EM1 hold 16 such cells on 8 lanes.
  function automatic int first_step(input int d2);
    case (d2)
      0:       return 0;
      1:       return 1;
      2:       return 2;
      4:       return 3;
      5:       return 4;
      default: return 6;
    endcase
  endfunction

  // EM2 and EM1: four lanes per layer, the cells of a class in raster order.
  // Tables are flat vectors of 3-bit fields, which every simulator takes as a parameter.
  function automatic logic [74:0] fine_map(input bit lane);
    logic [74:0] map_out;
    int        d2, rank;
    for (int p = 0; p < 25; p++) begin
      d2   = (p / 5 - 2) * (p / 5 - 2) + (p % 5 - 2) * (p % 5 - 2);
      rank = 0;
      for (int q = 0; q < p; q++)
        if ((q / 5 - 2) * (q / 5 - 2) + (q % 5 - 2) * (q % 5 - 2) == d2) rank++;
      map_out[3*p +: 3] = lane ? 3'(rank % 4) : 3'(first_step(d2) + rank / 4);
    end
    return map_out;
  endfunction

  localparam logic [74:0] STEP_FINE = fine_map(1'b0);
  localparam logic [74:0] LANE_FINE = fine_map(1'b1);

  // HAD, PS and EM3: one lane for columns 0 and 1, one for 3 and 4, one for
  // column 2. The row's delta-eta follows the seed row, so each table has a
  // variant per eta0 mod 2 (HAD) or eta0 mod 4 (PS and EM3).
  function automatic int coarse_deta(input int shift, input int variant, input int row);
    int coarse, first, low, high, eta0;
    coarse = 1 << shift;
    eta0   = 8 + variant;                        // any row clear of the edges
    first  = (eta0 - 2) / coarse;
    low    = (first + row) * coarse;
    high   = low + coarse - 1;
    return (eta0 < low) ? low - eta0 : (eta0 > high) ? eta0 - high : 0;
  endfunction

  // The two class-5 cells of a HAD lane are in rows 0 and 2, so row 2 takes the second class-5 step.
  function automatic logic [179:0] coarse_steps(input int shift);
    logic [179:0] map_out;                       // variant v, position p at 45 * v + 3 * p
    int          deta, d2;
    map_out = '0;
    for (int v = 0; v < 4; v++)
      for (int p = 0; p < 15; p++)
        if (p / 5 < ((shift == 1) ? 3 : 2)) begin
          deta = coarse_deta(shift, v % (1 << shift), p / 5);
          d2   = deta * deta + (p % 5 - 2) * (p % 5 - 2);
          map_out[45*v + 3*p +: 3] = 3'(first_step(d2) + ((d2 == 5 && p / 5 == 2) ? 1 : 0));
        end
    return map_out;
  endfunction

  localparam logic [179:0] STEP_HAD  = coarse_steps(1);
  localparam logic [179:0] STEP_FOUR = coarse_steps(2);
  localparam logic [9:0]   LANE_COARSE = {2'd1, 2'd1, 2'd2, 2'd0, 2'd0};

  // WALK
  // walk[k] is high k cycles after the part-3 window, in the cycle of table step k - 1.
  // The strobes of parts 1 to 3 are registered from the window before, so the
  // capture and flag enables of those parts start at a register. Only the part-0
  // capture is enabled from the grid.
  logic       take0;
  logic [3:1] take;
  logic [7:1] walk;

  assign take0 = win_valid && win_part == 2'd0 && win_seed[1:0] == INDEX;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      take <= '0;
      walk <= '0;
    end else begin
      for (int q = 1; q < 4; q++)
        take[q] <= win_valid && win_part == 2'(q - 1) && win_seed[1:0] == INDEX;
      walk <= {walk[6:1], take[3]};
    end

`ifndef SYNTHESIS
  // Part order check
  // Parts 0 to 3 of a seed must come in four consecutive cycles.
  logic [3:0] seed_last;

  always @(posedge clk) begin
    seed_last <= win_seed;
    for (int q = 1; q < 4; q++)
      if (take[q] != (win_valid && win_part == 2'(q) && win_seed[1:0] == INDEX)
          || (take[q] && win_seed != seed_last))
        $error("engine_front %0d: part %0d of seed %0d not in the cycle after its part %0d",
               INDEX, q, win_seed, q - 1);
  end
`endif

  // SPACING CHECK
  // The next seed of this front end overwrites the capture at the end of its
  // part-0 cycle, so that cycle may be the one of step 7 but none earlier.
  // The window contract puts it six cycles after step 7 of the seed four before.
`ifndef SYNTHESIS
  always @(posedge clk)
    if ((take0 || |take) && |walk[6:1])
      for (int k = 1; k < 7; k++)
        if (walk[k])
          $error("engine_front %0d: seed %0d part %0d arrives in step %0d of the previous walk",
                 INDEX, win_seed, win_part, k);
`endif

  // CAPTURE
  logic [24:0][11:0] em2, em1;
  logic [14:0][11:0] had;
  logic [9:0][11:0]  ps, em3;

  always_ff @(posedge clk) begin
    if (take0)   em2 <= win_cells[24:0];
    if (take[1]) em1 <= win_cells[24:0];
    if (take[2]) had <= win_cells[14:0];
    if (take[3]) begin
      ps  <= win_cells[9:0];
      em3 <= win_cells[25:16];
    end
  end

  // IN-GRID ROWS AND COLUMNS
  // Decoded from the seed as it is taken, so the compares stay off the lane selects.
  logic [4:0] col_ok, row_fine;
  logic [2:0] row_had;
  logic [1:0] row_four;
  logic [1:0] eta_low;

  always_ff @(posedge clk)
    if (take[3]) begin
      col_ok   <= {seed_phi <= 5'd29, seed_phi <= 5'd30, 1'b1, seed_phi >= 5'd1, seed_phi >= 5'd2};
      row_fine <= {seed_eta <= 4'd13, seed_eta <= 4'd14, 1'b1, seed_eta >= 4'd1, seed_eta >= 4'd2};
      row_had  <= {seed_eta <= 4'd13, 1'b1, seed_eta >= 4'd2};
      row_four <= {seed_eta <= 4'd13, seed_eta >= 4'd2};
      eta_low  <= seed_eta[1:0];
    end

  // LANE SELECTS
  // A cell is selected in its step only when it lies in the grid, so the
  // lanes that carry a word also count the cells.
  logic [6:0]  step;
  logic [24:0] sel_fine;
  logic [14:0] sel_had;
  logic [9:0]  sel_four;

  assign step = walk;

  always_comb begin
    for (int p = 0; p < 25; p++)
      sel_fine[p] = step[STEP_FINE[3*p +: 3]] && row_fine[p / 5] && col_ok[p % 5];
    for (int p = 0; p < 15; p++)
      sel_had[p] = (eta_low[0] ? step[STEP_HAD[45 + 3*p +: 3]] : step[STEP_HAD[3*p +: 3]])
                   && row_had[p / 5] && col_ok[p % 5];
    for (int p = 0; p < 10; p++)
      sel_four[p] = step[STEP_FOUR[45*eta_low + 3*p +: 3]] && row_four[p / 5] && col_ok[p % 5];
  end

  // LANES
  // Lanes 0 to 3 EM2, 4 to 7 EM1, 8 to 10 PS, 11 to 13 EM3.
  logic [13:0][11:0] em_lane_next, em_lane;
  logic [2:0][11:0]  had_lane_next, had_lane;
  logic [13:0]       em_used_next, em_used;
  logic [2:0]        had_used_next, had_used;

  always_comb begin
    em_lane_next  = '0;
    em_used_next  = '0;
    had_lane_next = '0;
    had_used_next = '0;
    for (int p = 0; p < 25; p++)
      if (sel_fine[p]) begin
        em_lane_next[int'(LANE_FINE[3*p +: 3])]     |= em2[p];
        em_lane_next[4 + int'(LANE_FINE[3*p +: 3])] |= em1[p];
        em_used_next[int'(LANE_FINE[3*p +: 3])]     = 1'b1;
        em_used_next[4 + int'(LANE_FINE[3*p +: 3])] = 1'b1;
      end
    for (int p = 0; p < 10; p++)
      if (sel_four[p]) begin
        em_lane_next[8 + int'(LANE_COARSE[2*(p % 5) +: 2])]  |= ps[p];
        em_lane_next[11 + int'(LANE_COARSE[2*(p % 5) +: 2])] |= em3[p];
        em_used_next[8 + int'(LANE_COARSE[2*(p % 5) +: 2])]  = 1'b1;
        em_used_next[11 + int'(LANE_COARSE[2*(p % 5) +: 2])] = 1'b1;
      end
    for (int p = 0; p < 15; p++)
      if (sel_had[p]) begin
        had_lane_next[int'(LANE_COARSE[2*(p % 5) +: 2])] |= had[p];
        had_used_next[int'(LANE_COARSE[2*(p % 5) +: 2])] = 1'b1;
      end
  end

  always_ff @(posedge clk) begin
    em_lane  <= em_lane_next;
    em_used  <= em_used_next;
    had_lane <= had_lane_next;
    had_used <= had_used_next;
  end

  // ADDER TREE
  // Two levels per stage, so the lanes of step k are summed in cycle k + 3.
  logic [3:0][13:0] em_half;
  logic [13:0]      had_half;
  logic [3:0]       em_cells_half;
  logic [1:0]       had_cells_half;
  logic             full_lane, full_half;

  always_comb begin
    full_lane = 1'b0;
    for (int l = 0; l < 14; l++) full_lane |= &em_lane[l];
    for (int l = 0; l < 3; l++)  full_lane |= &had_lane[l];
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 3; h++)
      em_half[h] <= (14'(em_lane[4*h])     + 14'(em_lane[4*h + 1]))
                  + (14'(em_lane[4*h + 2]) + 14'(em_lane[4*h + 3]));
    em_half[3]     <= 14'(em_lane[12]) + 14'(em_lane[13]);
    had_half       <= (14'(had_lane[0]) + 14'(had_lane[1])) + 14'(had_lane[2]);
    em_cells_half  <= 4'($countones(em_used));
    had_cells_half <= 2'($countones(had_used));
    full_half      <= full_lane;
  end

  always_ff @(posedge clk) begin
    em_part   <= (16'(em_half[0]) + 16'(em_half[1])) + (16'(em_half[2]) + 16'(em_half[3]));
    had_part  <= had_half;
    em_cells  <= em_cells_half;
    had_cells <= had_cells_half;
    full      <= full_half;
  end
endmodule
