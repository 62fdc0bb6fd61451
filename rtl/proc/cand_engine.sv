// Candidate engine for the two seeds whose index mod 8 is INDEX, on the step sums of its front end.
module cand_engine
  import tau_pkg::*;
#(
  parameter logic [2:0] INDEX = 3'd0
) (
  input  logic                     clk,
  input  logic                     rst,

  // WINDOWS
  input  logic                     win_valid,
  input  logic [3:0]               win_seed,
  input  logic [1:0]               win_part,

  // STEP SUMS OF THE FRONT END
  input  logic [15:0]              step_em,
  input  logic [13:0]              step_had,
  input  logic [3:0]               step_em_cells,
  input  logic [1:0]               step_had_cells,
  input  logic                     step_full,

  // SEED SETTINGS, VALID IN THE PART-3 CYCLE
  input  logic                     seed_valid,
  input  logic [3:0]               seed_eta,
  input  logic [4:0]               seed_phi,
  input  logic [1:0][15:0]         seed_rho,        // region density, group 0 = EM
  input  logic [3:0]               seed_core_d2,
  input  logic [3:0]               seed_iso_d2,
  input  logic [11:0]              seed_calib,
  input  logic [11:0]              seed_et_min,
  input  logic [7:0]               seed_iso_max,
  input  logic [7:0]               seed_emf_min,
  input  logic [7:0]               seed_emf_max,

  // RESULTS
  output logic                     res_valid,
  output logic [3:0]               res_seed,
  output cand_t                    res,

  // SUMS BEFORE SUBTRACTION, group 0 = EM
  output logic                     sum_valid,
  output logic [3:0]               sum_seed,
  output logic [1:0][18:0]         sum_core,
  output logic [1:0][18:0]         sum_ring,
  output logic [1:0][6:0]          count_core,
  output logic [1:0][6:0]          count_ring
);
  localparam int LAST = 31;                      // cuts, in cycles after the part-3 window

  // STEP CLASSES
  // Step k of the front end's walk takes the cells whose d2 is STEP_D2[k].
  localparam logic [27:0] STEP_D2 = {4'd8, 4'd5, 4'd5, 4'd4, 4'd2, 4'd1, 4'd0};

  // SCHEDULE
  // at[t] marks cycle t after the part-3 window. The engine's next seed comes
  // 32 cycles later. The part-3 strobe is registered from the part-2 window, so
  // the load enables of the seed state start at a register of the engine, not
  // at the grid.
  logic          take3;
  logic [LAST:1] at;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      take3 <= 1'b0;
      at    <= '0;
    end else begin
      take3 <= win_valid && win_part == 2'd2 && win_seed[2:0] == INDEX;
      at    <= {at[LAST-1:1], take3};
    end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (take3 != (win_valid && win_part == 2'd3 && win_seed[2:0] == INDEX))
      $error("cand_engine %0d: part-3 window not in the cycle after its part-2 window", INDEX);
`endif

  // SEED STATE
  // Sampled by the array in the part-2 cycle and kept here from the part-3
  // cycle, because the densities move to the next event at st_valid while
  // this seed is still in the engine.
  logic [3:0]      seed;
  logic            valid;
  logic [3:0]      eta;
  logic [4:0]      phi;
  logic [11:0]     calib, et_min;
  logic [7:0]      iso_max, emf_min, emf_max;
  logic [3:0]      core_d2, iso_d2;

  always_ff @(posedge clk)
    if (take3) begin
      core_d2 <= seed_core_d2;
      iso_d2  <= seed_iso_d2;
      seed    <= win_seed;
      valid   <= seed_valid;
      eta     <= seed_eta;
      phi     <= seed_phi;
      calib   <= seed_calib;
      et_min  <= seed_et_min;
      iso_max <= seed_iso_max;
      emf_min <= seed_emf_min;
      emf_max <= seed_emf_max;
    end

  // CLASS OF EACH STEP
  logic [6:0] in_core, in_ring;

  always_comb
    for (int k = 0; k < 7; k++) begin
      in_core[k] = STEP_D2[4*k +: 4] <= core_d2;
      in_ring[k] = STEP_D2[4*k +: 4] > core_d2 && STEP_D2[4*k +: 4] <= iso_d2;
    end

  // ACCUMULATION
  logic             add_core, add_ring;
  logic [1:0][18:0] core_sum, ring_sum;
  logic [1:0][6:0]  core_cells, ring_cells;
  logic             sat;

  // The distances are the seed's own, taken with its settings, because the last adds of an
  // event now come after the boundary at which the result words of the next event swap.
  always_ff @(posedge clk or posedge rst)
    if (rst) {add_core, add_ring} <= '0;
    else     {add_core, add_ring} <= {|(at[9:3] & in_core), |(at[9:3] & in_ring)};

  // The front end's sums of step k arrive in cycle k + 3 of this engine's own
  // schedule, and those of the other engine's seeds 16 cycles apart.
  always_ff @(posedge clk) begin
    if (at[3]) begin
      core_sum   <= '0;
      core_cells <= '0;
    end else if (add_core) begin
      core_sum   <= {core_sum[1] + 19'(step_had), core_sum[0] + 19'(step_em)};
      core_cells <= {core_cells[1] + 7'(step_had_cells), core_cells[0] + 7'(step_em_cells)};
    end
    if (at[3]) begin
      ring_sum   <= '0;
      ring_cells <= '0;
    end else if (add_ring) begin
      ring_sum   <= {ring_sum[1] + 19'(step_had), ring_sum[0] + 19'(step_em)};
      ring_cells <= {ring_cells[1] + 7'(step_had_cells), ring_cells[0] + 7'(step_em_cells)};
    end
    if (at[1])                      sat <= 1'b0;
    else if (add_core && step_full) sat <= 1'b1;
  end

  // PILEUP SUBTRACTION
  logic [1:0][1:0][22:0] pileup;                 // [group][core 0, ring 1]
  logic [1:0][1:0][18:0] net;

  for (genvar g = 0; g < 2; g++) begin : group
    // Each multiplier gets its own copy of the density, which the placer can
    // put beside its block. The density is held here from the part-3 cycle, and
    // the copies reload from it every cycle, so the part-3 strobe need not reach
    // them. The products read them from cycle 11 on. The keep sits on the
    // processes, because one on the nets alone still let synthesis merge the two
    // copies into one register for both blocks.
    logic [15:0] rho_held, rho_core, rho_ring;

    always_ff @(posedge clk)
      if (take3) rho_held <= seed_rho[g];

    (* keep *)
    always_ff @(posedge clk) rho_core <= rho_held;

    (* keep *)
    always_ff @(posedge clk) rho_ring <= rho_held;

    always_ff @(posedge clk) begin
      if (at[11]) begin
        pileup[g][0] <= rho_core * core_cells[g];
        pileup[g][1] <= rho_ring * ring_cells[g];
      end
      if (at[12]) begin
        net[g][0] <= (core_sum[g] > pileup[g][0][22:4]) ? core_sum[g] - pileup[g][0][22:4] : '0;
        net[g][1] <= (ring_sum[g] > pileup[g][1][22:4]) ? ring_sum[g] - pileup[g][1][22:4] : '0;
      end
    end
  end

  // DIVIDER OPERANDS
  // core and ring stay below 85 * 4095 < 2^19.
  logic [18:0] den, num_iso, num_emf;
  logic        den_zero;

  always_ff @(posedge clk)
    if (at[13]) begin
      den      <= net[0][0] + net[1][0];
      num_iso  <= net[0][1] + net[1][1];
      num_emf  <= net[0][0];
      den_zero <= net[0][0] == '0 && net[1][0] == '0;
    end

  // CALIBRATION
  // The multiplier takes core[17:0], and core[18] adds calib << 18 in fabric.
  // The sum is registered beside its adder and clamped a cycle later, because
  // et is placed towards the cuts and the result merge, and the carry chain of
  // the sum and its compare on that wire were the engine's longest path.
  logic [19:0] calib_low;
  logic [11:0] calib_high;
  logic [20:0] scaled;
  logic [11:0] et;

  always_ff @(posedge clk) begin
    if (at[14]) begin
      calib_low  <= 20'(30'(den[17:0] * calib) >> 10);
      calib_high <= den[18] ? calib : '0;
    end
    if (at[15]) scaled <= 21'(calib_low) + {1'b0, calib_high, 8'd0};
    if (at[16]) et <= (|scaled[20:12]) ? 12'd4095 : scaled[11:0];
  end

  // RATIOS
  // One multiplier serves both ratios: iso trials in cycles 14 to 28 (even),
  // emf trials in 15 to 29 (odd), each compared in the cycle after its product.
  // A trial is kept when trial * core <= num * 256. With num >= core every trial
  // is kept, which gives the saturated 255, and with core = 0 iso keeps every
  // trial (255) while emf is forced to keep none (0).
  // The multiplier operand and its turn are registered a cycle ahead, so the
  // path into the block starts at a flip-flop.
  logic        iso_turn, iso_next;
  logic [7:0]  trial_iso, trial_emf, trial_iso_next, trial_emf_next, trial;
  logic [7:0]  bit_iso, bit_emf;                 // quotient bit under test
  logic [25:0] product;
  logic [27:0] bound;
  logic        keep;
  logic [7:0]  iso, emf;

  assign iso_next = |{at[27], at[25], at[23], at[21], at[19], at[17], at[15], at[13]};
  assign bit_iso  = {at[15], at[17], at[19], at[21], at[23], at[25], at[27], at[29]};
  assign bit_emf  = {at[16], at[18], at[20], at[22], at[24], at[26], at[28], at[30]};

  always_ff @(posedge clk) begin
    product <= trial * den[17:0];
    if (!iso_turn && den_zero)
      bound <= '1;
    else
      bound <= {1'b0, iso_turn ? num_iso : num_emf, 8'd0} - (den[18] ? {2'b0, trial, 18'd0} : 28'd0);
  end

  assign keep = $signed({2'b0, product}) <= $signed(bound);

  always_comb begin
    trial_iso_next = trial_iso;
    if (at[13])
      trial_iso_next = 8'h80;
    else if (|bit_iso[7:1])
      trial_iso_next = (keep ? trial_iso : trial_iso & ~bit_iso) | (bit_iso >> 1);

    trial_emf_next = trial_emf;
    if (at[14])
      trial_emf_next = 8'h80;
    else if (|bit_emf[7:1])
      trial_emf_next = (keep ? trial_emf : trial_emf & ~bit_emf) | (bit_emf >> 1);
  end

  always_ff @(posedge clk) begin
    trial_iso <= trial_iso_next;
    trial_emf <= trial_emf_next;
    trial     <= iso_next ? trial_iso_next : trial_emf_next;
    iso_turn  <= iso_next;
    if (at[29])
      iso <= keep ? trial_iso : trial_iso & ~8'd1;
    if (at[30])
      emf <= keep ? trial_emf : trial_emf & ~8'd1;
  end

  // HANDOVER
  // Copied halfway. The seed state alone would also last to the cuts, because
  // the engine's next seed comes 32 cycles after this one.
  logic [3:0]  late_seed;
  logic        late_valid, late_sat;
  logic [3:0]  late_eta;
  logic [4:0]  late_phi;
  logic [11:0] late_et_min;
  logic [7:0]  late_iso_max, late_emf_min, late_emf_max;

  always_ff @(posedge clk)
    if (at[15]) begin
      late_seed    <= seed;
      late_valid   <= valid;
      late_sat     <= sat;
      late_eta     <= eta;
      late_phi     <= phi;
      late_et_min  <= et_min;
      late_iso_max <= iso_max;
      late_emf_min <= emf_min;
      late_emf_max <= emf_max;
    end

  // CUTS
  // The result is zero outside its cycle, so the array can OR the engines.
  always_ff @(posedge clk)
    if (at[LAST]) begin
      res.valid <= late_valid;
      res.pass  <= late_valid && et >= late_et_min && iso <= late_iso_max
                   && emf >= late_emf_min && emf <= late_emf_max;
      res.eta   <= late_eta;
      res.phi   <= late_phi;
      res.sat   <= late_sat;
      res.et    <= et;
      res.iso   <= iso;
      res.emf   <= emf;
      res_seed  <= late_seed;
    end else begin
      res      <= '0;
      res_seed <= '0;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) res_valid <= 1'b0;
    else     res_valid <= at[LAST];

  // SUMS OUT
  assign sum_valid  = at[11];
  assign sum_seed   = seed;
  assign sum_core   = core_sum;
  assign sum_ring   = ring_sum;
  assign count_core = core_cells;
  assign count_ring = ring_cells;
endmodule
