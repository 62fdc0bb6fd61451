// Candidate engine taking all 16 seeds of an event, one seed every two cycles.
module cand_engine
  import tau_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  // Only the fields for sums and cuts are read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_proc_t                       cfg,
  /* verilator lint_on UNUSEDSIGNAL */

  // WINDOWS
  input  logic                            win_start,
  // Seed energies are not needed.
  /* verilator lint_off UNUSEDSIGNAL */
  input  seed_t [N_SEEDS-1:0]             win_seeds,      // seed list, valid with win_start
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                            win_valid,
  input  logic [3:0]                      win_seed,
  input  logic                            win_part,
  // Positions past the window carry cells of other seeds.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [N_BANKS-1:0][11:0]        win_a,
  input  logic [N_BANKS-1:0][11:0]        win_b,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [N_REGIONS-1:0][1:0][15:0] density,

  // RESULTS
  output logic                            res_valid,
  output logic [3:0]                      res_seed,
  output cand_t                           res,

  // SUMS BEFORE SUBTRACTION, group 0 = EM
  output logic                            sum_valid,
  output logic [3:0]                      sum_seed,
  output logic [1:0][18:0]                sum_core,
  output logic [1:0][18:0]                sum_ring,
  output logic [1:0][6:0]                 count_core,
  output logic [1:0][6:0]                 count_ring
);
  localparam int LAST = 19;                      // result stage

  // Squared distance of each class, in class order.
  localparam int N_CLASS = 6;
  localparam logic [N_CLASS-1:0][3:0] CLASS_D2 = {4'd8, 4'd5, 4'd4, 4'd2, 4'd1, 4'd0};

  // ROW COUNTS
  // Number of in-grid window rows of a layer whose delta-eta squared is 0, 1
  // or 4, for every seed row. Built at elaboration from the window row rule.
  typedef logic [2:0][1:0] rows_t;               // [0] d-eta 0, [1] d-eta 1, [2] d-eta 2

  function automatic rows_t row_counts(input int shift, input int eta0);
    int coarse, n_rows, first, row, low, high, deta;
    rows_t counts;
    coarse = 1 << shift;
    n_rows = (shift == 0) ? 5 : (shift == 1) ? 3 : 2;
    first  = (eta0 - 2 + 4) / coarse - 4 / coarse;   // floor((eta0 - 2) / c)
    counts = '0;
    for (int i = 0; i < n_rows; i++) begin
      row  = first + i;
      low  = row * coarse;
      high = low + coarse - 1;
      deta = (eta0 < low) ? low - eta0 : (eta0 > high) ? eta0 - high : 0;
      if (row >= 0 && row < 16 / coarse && deta <= 2) counts[deta] = counts[deta] + 2'd1;
    end
    return counts;
  endfunction

  function automatic logic [15:0][2:0][1:0] row_table(input int shift);
    logic [15:0][2:0][1:0] table_out;
    for (int eta0 = 0; eta0 < 16; eta0++) table_out[eta0] = row_counts(shift, eta0);
    return table_out;
  endfunction

  localparam logic [15:0][2:0][1:0] ROWS_FINE = row_table(0);
  localparam logic [15:0][2:0][1:0] ROWS_HAD  = row_table(1);
  localparam logic [15:0][2:0][1:0] ROWS_FOUR = row_table(2);

  // PIPELINE TAGS
  typedef struct packed {
    logic       part;
    logic [3:0] seed;
    logic       seed_valid;
    logic [3:0] eta;
    logic [4:0] phi;
  } tag_t;

  logic [LAST:1]   valid;
  tag_t [LAST-1:1] tag;

  // SEED LIST
  typedef struct packed {
    logic       valid;
    logic [3:0] eta;
    logic [4:0] phi;
  } place_t;

  place_t [N_SEEDS-1:0] seed_list;
  place_t               seed_now;
  logic                 match;

  always_ff @(posedge clk)
    if (win_start)
      for (int s = 0; s < N_SEEDS; s++)
        seed_list[s] <= '{valid: win_seeds[s].valid, eta: win_seeds[s].eta, phi: win_seeds[s].phi};

  // The first window may come with win_start, so the list is bypassed then.
  always_comb begin
    seed_now = seed_list[win_seed];
    if (win_start)
      seed_now = '{valid: win_seeds[win_seed].valid, eta: win_seeds[win_seed].eta,
                   phi: win_seeds[win_seed].phi};
  end

  assign match = win_valid;

  // DENSITY OF THE SEED'S REGION
  // Latched with the first half of the window, because the density moves to
  // the next event at st_valid while this seed is still in the pipeline. Four
  // slots by seed number, because a slot is read five cycles after it is
  // written and a new seed's density is written every two cycles.
  logic [3:0][1:0][15:0] rho_slot;

  always_ff @(posedge clk)
    if (match && !win_part)
      rho_slot[win_seed[1:0]] <= density[{seed_now.eta[3:2], seed_now.phi[4]}];

  // CAPTURE
  logic [24:0][11:0] cap_a;
  logic [25:0][11:0] cap_b;

  always_ff @(posedge clk or posedge rst)
    if (rst) valid[1] <= 1'b0;
    else     valid[1] <= match;

  always_ff @(posedge clk)
    if (match) begin
      tag[1] <= '{part: win_part, seed: win_seed, seed_valid: seed_now.valid,
                  eta: seed_now.eta, phi: seed_now.phi};
      cap_a  <= win_a[24:0];
      cap_b  <= win_b[25:0];
    end

  // TAG PIPELINE
  always_ff @(posedge clk or posedge rst)
    if (rst) valid[LAST:2] <= '0;
    else     valid[LAST:2] <= {valid[LAST-1:5], valid[4] && tag[4].part, valid[3:1]};

  always_ff @(posedge clk)
    tag[LAST-1:2] <= tag[LAST-2:1];

  // VIRTUAL ROWS
  // Rows are reordered so that row v always has delta-eta squared 4, 1, 0, 1, 4.
  // Part 1 puts HAD on port A and PS plus EM3 (added cell by cell) on port B.
  logic [4:0][4:0][12:0] row_a, row_b, vrow_a, vrow_b;
  logic [4:0][4:0]       full_a, full_b, vfull_a, vfull_b;
  logic                  odd_had;                // (eta0 - 2) mod 2
  logic [1:0]            phase_four;             // (eta0 - 2) mod 4

  assign odd_had    = tag[1].eta[0];
  assign phase_four = tag[1].eta[1:0] + 2'd2;

  always_comb begin
    logic [1:0][4:0][12:0] merged;
    logic [1:0][4:0]       merged_full;
    logic                  zero_first, near;

    for (int i = 0; i < 5; i++)
      for (int j = 0; j < 5; j++) begin
        row_a[i][j]  = 13'(cap_a[5*i + j]);
        row_b[i][j]  = 13'(cap_b[5*i + j]);
        full_a[i][j] = &cap_a[5*i + j];
        full_b[i][j] = &cap_b[5*i + j];
      end

    for (int i = 0; i < 2; i++)
      for (int j = 0; j < 5; j++) begin
        merged[i][j]      = 13'(cap_b[5*i + j]) + 13'(cap_b[16 + 5*i + j]);
        merged_full[i][j] = (&cap_b[5*i + j]) | (&cap_b[16 + 5*i + j]);
      end

    zero_first = phase_four < 2'd2;
    near       = phase_four == 2'd1 || phase_four == 2'd2;

    vrow_a = row_a;  vfull_a = full_a;
    vrow_b = row_b;  vfull_b = full_b;

    if (tag[1].part) begin
      vrow_a  = '0;
      vfull_a = '0;
      vrow_a[2]  = row_a[1];
      vfull_a[2] = full_a[1];
      vrow_a[1]  = odd_had ? row_a[2] : row_a[0];
      vfull_a[1] = odd_had ? full_a[2] : full_a[0];
      vrow_a[0]  = odd_had ? row_a[0] : row_a[2];
      vfull_a[0] = odd_had ? full_a[0] : full_a[2];

      vrow_b  = '0;
      vfull_b = '0;
      vrow_b[2]  = zero_first ? merged[0] : merged[1];
      vfull_b[2] = zero_first ? merged_full[0] : merged_full[1];
      if (near) begin
        vrow_b[1]  = zero_first ? merged[1] : merged[0];
        vfull_b[1] = zero_first ? merged_full[1] : merged_full[0];
      end else begin
        vrow_b[0]  = zero_first ? merged[1] : merged[0];
        vfull_b[0] = zero_first ? merged_full[1] : merged_full[0];
      end
    end
  end

  logic [4:0][4:0][12:0] s2_row_a, s2_row_b;
  logic [4:0][4:0]       s2_full_a, s2_full_b;

  always_ff @(posedge clk) begin
    s2_row_a  <= vrow_a;
    s2_row_b  <= vrow_b;
    s2_full_a <= vfull_a;
    s2_full_b <= vfull_b;
  end

  // CLASS SUMS PER PORT
  // Classes by d2: 0, 1, 2, 4, 5 (in two halves) and 8.
  typedef logic [6:0][14:0] port_sums_t;

  function automatic port_sums_t class_sums(input logic [4:0][4:0][12:0] v);
    port_sums_t s;
    s[0] = 15'(v[2][2]);
    s[1] = (14'(v[2][1]) + 14'(v[2][3])) + (14'(v[1][2]) + 14'(v[3][2]));
    s[2] = (14'(v[1][1]) + 14'(v[1][3])) + (14'(v[3][1]) + 14'(v[3][3]));
    s[3] = (14'(v[2][0]) + 14'(v[2][4])) + (14'(v[0][2]) + 14'(v[4][2]));
    s[4] = (14'(v[1][0]) + 14'(v[1][4])) + (14'(v[3][0]) + 14'(v[3][4]));
    s[5] = (14'(v[0][1]) + 14'(v[0][3])) + (14'(v[4][1]) + 14'(v[4][3]));
    s[6] = (14'(v[0][0]) + 14'(v[0][4])) + (14'(v[4][0]) + 14'(v[4][4]));
    return s;
  endfunction

  function automatic logic [N_CLASS-1:0] class_full(input logic [4:0][4:0] f);
    return {f[0][0] | f[0][4] | f[4][0] | f[4][4],
            f[1][0] | f[1][4] | f[3][0] | f[3][4] | f[0][1] | f[0][3] | f[4][1] | f[4][3],
            f[2][0] | f[2][4] | f[0][2] | f[4][2],
            f[1][1] | f[1][3] | f[3][1] | f[3][3],
            f[2][1] | f[2][3] | f[1][2] | f[3][2],
            f[2][2]};
  endfunction

  port_sums_t         s3_sum_a, s3_sum_b;
  logic [N_CLASS-1:0] s3_full;

  always_ff @(posedge clk) begin
    s3_sum_a <= class_sums(s2_row_a);
    s3_sum_b <= class_sums(s2_row_b);
    s3_full  <= class_full(s2_full_a) | class_full(s2_full_b);
  end

  // GROUP SUMS PER PART
  logic [N_CLASS-1:0][16:0] s4_em, s4_had;
  logic [N_CLASS-1:0]       s4_full;

  always_ff @(posedge clk) begin
    for (int d = 0; d < N_CLASS; d++) begin
      logic [16:0] a_sum, b_sum;
      a_sum = (d < 4) ? 17'(s3_sum_a[d]) : (d == 4) ? 17'(s3_sum_a[4]) + 17'(s3_sum_a[5]) : 17'(s3_sum_a[6]);
      b_sum = (d < 4) ? 17'(s3_sum_b[d]) : (d == 4) ? 17'(s3_sum_b[4]) + 17'(s3_sum_b[5]) : 17'(s3_sum_b[6]);
      s4_em[d]  <= tag[3].part ? b_sum : a_sum + b_sum;
      s4_had[d] <= tag[3].part ? a_sum : '0;
    end
    s4_full <= s3_full;
  end

  // ADD THE TWO PARTS
  logic [N_CLASS-1:0][16:0] first_em;
  logic [N_CLASS-1:0]       first_full;
  logic [N_CLASS-1:0][17:0] s5_em, s5_had;
  logic [N_CLASS-1:0]       s5_full;

  always_ff @(posedge clk) begin
    if (!tag[4].part) begin
      first_em   <= s4_em;
      first_full <= s4_full;
    end
    for (int d = 0; d < N_CLASS; d++) begin
      s5_em[d]  <= 18'(first_em[d]) + 18'(s4_em[d]);
      s5_had[d] <= 18'(s4_had[d]);
    end
    s5_full <= first_full | s4_full;
  end

  // CORE AND RING MASKS
  logic [N_CLASS-1:0] in_core, in_ring;

  always_comb
    for (int d = 0; d < N_CLASS; d++) begin
      in_core[d] = CLASS_D2[d] <= cfg.core_d2;
      in_ring[d] = CLASS_D2[d] > cfg.core_d2 && CLASS_D2[d] <= cfg.iso_d2;
    end

  // Each sum is [group][core 0, ring 1].
  logic [1:0][1:0][2:0][18:0] s6_part;
  logic                       s6_sat;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 2; g++)
      for (int k = 0; k < 2; k++)
        for (int p = 0; p < 3; p++) begin
          logic [17:0] low, high;
          logic [1:0]  keep;
          keep = (k == 0) ? in_core[2*p +: 2] : in_ring[2*p +: 2];
          low  = (g == 0) ? s5_em[2*p]     : s5_had[2*p];
          high = (g == 0) ? s5_em[2*p + 1] : s5_had[2*p + 1];
          s6_part[g][k][p] <= (keep[0] ? 19'(low) : 19'd0) + (keep[1] ? 19'(high) : 19'd0);
        end
    s6_sat <= |(s5_full & in_core);
  end

  logic [1:0][1:0][18:0] s7_sum;
  logic                  s7_sat;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 2; g++)
      for (int k = 0; k < 2; k++)
        s7_sum[g][k] <= s6_part[g][k][0] + s6_part[g][k][1] + s6_part[g][k][2];
    s7_sat <= s6_sat;
  end

  // CELL COUNTS
  // Column counts by delta-phi squared 0, 1 and 4, times row counts.
  logic [2:0][1:0]  s2_cols;
  logic [1:0][2:0][3:0] s2_rows;                 // [group][d-eta]

  always_ff @(posedge clk) begin
    logic [4:0] phi;
    phi = tag[1].phi;
    s2_cols[0] <= 2'd1;
    s2_cols[1] <= 2'(phi >= 5'd1) + 2'(phi <= 5'd30);
    s2_cols[2] <= 2'(phi >= 5'd2) + 2'(phi <= 5'd29);
    for (int e = 0; e < 3; e++) begin
      s2_rows[0][e] <= {1'b0, ROWS_FINE[tag[1].eta][e], 1'b0} + {1'b0, ROWS_FOUR[tag[1].eta][e], 1'b0};
      s2_rows[1][e] <= 4'(ROWS_HAD[tag[1].eta][e]);
    end
  end

  logic [1:0][N_CLASS-1:0][6:0] s3_count;

  // Columns are 0, 1 or 2, so the product is a shift and needs no multiplier.
  function automatic logic [6:0] cells(input logic [3:0] rows, input logic [1:0] cols);
    return cols[1] ? {2'b0, rows, 1'b0} : cols[0] ? 7'(rows) : 7'd0;
  endfunction

  always_ff @(posedge clk)
    for (int g = 0; g < 2; g++) begin
      s3_count[g][0] <= cells(s2_rows[g][0], s2_cols[0]);
      s3_count[g][1] <= cells(s2_rows[g][0], s2_cols[1]) + cells(s2_rows[g][1], s2_cols[0]);
      s3_count[g][2] <= cells(s2_rows[g][1], s2_cols[1]);
      s3_count[g][3] <= cells(s2_rows[g][0], s2_cols[2]) + cells(s2_rows[g][2], s2_cols[0]);
      s3_count[g][4] <= cells(s2_rows[g][1], s2_cols[2]) + cells(s2_rows[g][2], s2_cols[1]);
      s3_count[g][5] <= cells(s2_rows[g][2], s2_cols[2]);
    end

  logic [1:0][1:0][6:0] s4_count;                // [group][core 0, ring 1]

  always_ff @(posedge clk)
    for (int g = 0; g < 2; g++) begin
      logic [N_CLASS-1:0][6:0] core_term, ring_term;
      for (int d = 0; d < N_CLASS; d++) begin
        core_term[d] = in_core[d] ? s3_count[g][d] : '0;
        ring_term[d] = in_ring[d] ? s3_count[g][d] : '0;
      end
      s4_count[g] <= {(ring_term[0] + ring_term[1]) + (ring_term[2] + ring_term[3]) + (ring_term[4] + ring_term[5]),
                      (core_term[0] + core_term[1]) + (core_term[2] + core_term[3]) + (core_term[4] + core_term[5])};
    end

  // PILEUP PRODUCTS
  // Four plain registered multiplies, density times cell count.
  logic [1:0][1:0][15:0] s5_rho;
  logic [1:0][1:0][6:0]  s5_count, s6_count, s7_count;
  logic [1:0][1:0][22:0] s6_product, s7_product;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 2; g++)
      for (int k = 0; k < 2; k++)
        s5_rho[g][k] <= rho_slot[tag[4].seed[1:0]][g];
    s5_count <= s4_count;
    for (int g = 0; g < 2; g++)
      for (int k = 0; k < 2; k++)
        s6_product[g][k] <= s5_rho[g][k] * s5_count[g][k];
    s6_count   <= s5_count;
    s7_product <= s6_product;
    s7_count   <= s6_count;
  end

  // SUBTRACTION
  logic [1:0][1:0][18:0] s8_net;

  always_ff @(posedge clk)
    for (int g = 0; g < 2; g++)
      for (int k = 0; k < 2; k++) begin
        logic [18:0] pileup;
        pileup = s7_product[g][k][22:4];
        s8_net[g][k] <= (s7_sum[g][k] > pileup) ? s7_sum[g][k] - pileup : '0;
      end

  logic        s8_sat, s9_sat;
  logic [18:0] s9_core, s9_ring, s9_core_em;

  always_ff @(posedge clk) begin
    s8_sat     <= s7_sat;
    s9_sat     <= s8_sat;
    s9_core    <= s8_net[0][0] + s8_net[1][0];
    s9_ring    <= s8_net[0][1] + s8_net[1][1];
    s9_core_em <= s8_net[0][0];
  end

  // RATIOS
  logic [7:0] iso_quot, emf_quot;
  logic       core_zero;
  logic [1:0] divider_valid;                     // matches valid[18]
  logic       emf_user;

  divider #(.W(19), .QW(8), .UW(1)) iso_divider (
    .clk, .rst,
    .in_valid  (valid[9]),
    .num       (s9_ring),
    .den       (s9_core),
    .in_user   (s9_core == '0),
    .out_valid (divider_valid[0]),
    .quot      (iso_quot),
    .out_user  (core_zero)
  );

  divider #(.W(19), .QW(8), .UW(1)) emf_divider (
    .clk, .rst,
    .in_valid  (valid[9]),
    .num       (s9_core_em),
    .den       (s9_core),
    .in_user   (1'b0),
    .out_valid (divider_valid[1]),
    .quot      (emf_quot),
    .out_user  (emf_user)
  );

  // CALIBRATION
  // The core needs 19 bits, one more than the multiplier takes, so its top
  // bit adds calib << 18 in fabric.
  logic [17:0]      calib_core;
  logic [11:0]      calib_factor, calib_high;
  logic [29:0]      calib_product;
  logic [11:0]      et12;
  logic [18:13][11:0] et_delay;
  logic [18:10]     sat_delay;

  always_ff @(posedge clk) begin
    calib_core    <= s9_core[17:0];
    calib_factor  <= cfg.calib[{tag[9].eta[3:2], tag[9].phi[4]}];
    calib_high    <= s9_core[18] ? cfg.calib[{tag[9].eta[3:2], tag[9].phi[4]}] : '0;
    calib_product <= calib_core * calib_factor;
  end

  logic [11:0] calib_high11;

  always_ff @(posedge clk) begin
    logic [20:0] scaled;
    calib_high11 <= calib_high;
    scaled = 21'((31'(calib_product) + {1'b0, calib_high11, 18'd0}) >> 10);
    et12 <= (scaled > 21'd4095) ? 12'd4095 : scaled[11:0];
    et_delay[13] <= et12;
    for (int k = 14; k <= 18; k++) et_delay[k] <= et_delay[k-1];
    sat_delay <= {sat_delay[17:10], s9_sat};
  end

  // CUTS
  logic [2:0]  region_last;
  logic [7:0]  emf_final;

  assign region_last = {tag[18].eta[3:2], tag[18].phi[4]};
  assign emf_final   = core_zero ? 8'd0 : emf_quot;

  always_ff @(posedge clk) begin
    res.valid <= tag[18].seed_valid;
    res.pass  <= tag[18].seed_valid
                 && et_delay[18] >= cfg.et_min[region_last]
                 && iso_quot <= cfg.iso_max[region_last]
                 && emf_final >= cfg.emf_min[region_last]
                 && emf_final <= cfg.emf_max[region_last];
    res.eta   <= tag[18].eta;
    res.phi   <= tag[18].phi;
    res.sat   <= sat_delay[18];
    res.et    <= et_delay[18];
    res.iso   <= iso_quot;
    res.emf   <= emf_final;
    res_seed  <= tag[18].seed;
  end

  assign res_valid = valid[LAST];

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{divider_valid, emf_user};
  /* verilator lint_on UNUSEDSIGNAL */

  // SUMS OUT
  assign sum_valid  = valid[7];
  assign sum_seed   = tag[7].seed;
  assign sum_core   = {s7_sum[1][0], s7_sum[0][0]};
  assign sum_ring   = {s7_sum[1][1], s7_sum[0][1]};
  assign count_core = {s7_count[1][0], s7_count[0][0]};
  assign count_ring = {s7_count[1][1], s7_count[0][1]};
endmodule
