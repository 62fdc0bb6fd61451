// Pileup history, running medians and region densities.
module pileup
  import tau_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  cfg_proc_t                         cfg,

  // QUIET STREAM, ONE COPY EACH
  input  logic [2:0]                        q_valid,
  input  logic [2:0][5:0]                   q_idx,
  input  logic [2:0][N_LANES-1:0][10:0]     q_energy,

  // EVENT STATUS, VOTED
  input  logic                              st_valid,
  input  logic [N_LANES-1:0]                st_lane_bad,

  // DENSITIES [region][group]
  output logic [N_REGIONS-1:0][1:0][15:0]   density,

  // TABLE PORT
  input  logic                              mt_req,
  input  logic                              mt_write,
  input  logic                              mt_scrub,
  input  logic [7:0]                        mt_addr,     // 32 * region + 16 * group + entry
  input  logic [19:0]                       mt_wdata,
  output logic                              mt_ack,
  output logic [19:0]                       mt_rdata,
  output logic                              mt_corrected,
  output logic                              mt_uncorr,

  output logic                              mismatch
);
  // QUIET SUMS
  logic [1:0]       push_band;
  logic             push_group, quiet_mismatch;
  logic [1:0][19:0] push_word;

  quiet_sum quiet_path (
    .clk(clk), .rst(rst), .weight(cfg.weight),
    .q_valid(q_valid), .q_idx(q_idx), .q_energy(q_energy),
    .push_band(push_band), .push_group(push_group), .push_word(push_word), .mismatch(quiet_mismatch)
  );

  // PUSH FLAGS
  // The bad-lane test of each half meets the lane status and the configuration copy, which
  // arrive from far apart, so it is registered before the flags are formed. The flags load a
  // clock after st_valid into a register of their own. They are first read in the push state,
  // which follows the settle steps after st_valid.
  logic [1:0]           half_bad, half_bad_held;
  logic                 status_held, status_mismatch, push_mismatch;
  logic [N_REGIONS-1:0] push_now, push_flags;
  logic [N_LANES-1:0]   lane_enable;

  assign lane_enable = cfg.lane_enable;

  always_comb
    for (int h = 0; h < 2; h++)
      half_bad[h] = |(st_lane_bad[16*h +: 16] & lane_enable[16*h +: 16]);

  tmr_reg #(.W(3)) status_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d({st_valid, half_bad}), .q({status_held, half_bad_held}),
    .mismatch(status_mismatch)
  );

  always_comb
    for (int r = 0; r < N_REGIONS; r++)
      push_now[r] = !half_bad_held[r % 2];

  tmr_reg #(.W(N_REGIONS)) push_reg (
    .clk(clk), .rst(rst), .en(status_held), .d(push_now), .q(push_flags), .mismatch(push_mismatch)
  );

  // CONTROL
  // Table t holds the regions of half t[0] in bands 2 * t[1] and 2 * t[1] + 1,
  // at {band[0], group, entry}. Push j (0 to 7) reads the sums of band
  // {j[0], j[2]} and group j[1] from the quiet copies and writes them a cycle
  // later into tables 2 * j[0] and 2 * j[0] + 1. Pass p reads band[0] = p[1]
  // and group p[0] of every table into its own median unit. Each pass starts
  // after both of its pushes, so the pushes run on port A under the reads of
  // port B, and the 16 medians take 4 passes of 15 cycles.
  typedef enum logic [2:0] {IDLE, SETTLE, CLAIM, PUSH, READ, FINISH} state_t;

  typedef struct packed {
    state_t               state;
    logic [3:0]           count;    // settle, push and finish steps
    logic [1:0]           pass;
    logic [3:0]           entry;
    logic                 pending;
  } ctrl_t;

  localparam int PUSHES       = 8;
  localparam int PUSH_LEAD    = 3;          // push steps ahead of the first read
  localparam int SETTLE_STEPS = 5;          // covers the quiet path after cell 47
  localparam int FINISH_STEPS = 12;         // read latency, median, products, multiplier

  // A reset restarts the medians from the kept history, with no push.
  function automatic ctrl_t ctrl_reset();
    ctrl_reset       = '0;
    ctrl_reset.state = READ;
    ctrl_reset.count = 4'(PUSHES + 1);
  endfunction

  localparam ctrl_t CTRL_RESET = ctrl_reset();

  ctrl_t                     ctrl, ctrl_next;
  logic                      ctrl_mismatch, pointer_mismatch;
  logic [N_REGIONS-1:0][3:0] pointer, pointer_next;
  logic [3:0]                table_idle;
  logic                      writing;
  logic [2:0]                push_index, write_index;

  assign writing     = (ctrl.state == PUSH || ctrl.state == READ) && ctrl.count >= 4'd1 && ctrl.count <= 4'(PUSHES);
  assign push_index  = ctrl.count[2:0];
  assign write_index = 3'(ctrl.count - 4'd1);
  assign push_band   = {push_index[0], push_index[2]};
  assign push_group  = push_index[1];

  always_comb begin
    ctrl_next    = ctrl;
    pointer_next = pointer;

    if (st_valid) ctrl_next.pending = 1'b1;

    case (ctrl.state)
      IDLE:
        if (ctrl.pending) begin
          ctrl_next.state = SETTLE;
          ctrl_next.count = '0;
        end
      SETTLE: begin
        ctrl_next.count = ctrl.count + 4'd1;
        if (ctrl.count == 4'(SETTLE_STEPS - 1)) ctrl_next.state = CLAIM;
      end
      CLAIM:
        if (&table_idle) begin
          ctrl_next.state = PUSH;
          ctrl_next.count = '0;
          if (!st_valid) ctrl_next.pending = 1'b0;
        end
      PUSH: begin
        ctrl_next.count = ctrl.count + 4'd1;
        if (ctrl.count == 4'(PUSH_LEAD - 1)) begin
          ctrl_next.state = READ;
          ctrl_next.pass  = '0;
          ctrl_next.entry = '0;
        end
      end
      READ: begin
        if (ctrl.count <= 4'(PUSHES)) ctrl_next.count = ctrl.count + 4'd1;
        if (ctrl.count == 4'(PUSHES))
          for (int r = 0; r < N_REGIONS; r++)
            if (push_flags[r]) pointer_next[r] = (pointer[r] == 4'(HIST_W - 1)) ? 4'd0 : pointer[r] + 4'd1;
        ctrl_next.entry = ctrl.entry + 4'd1;
        if (ctrl.entry == 4'(HIST_W - 1)) begin
          ctrl_next.entry = '0;
          ctrl_next.pass  = ctrl.pass + 2'd1;
          if (ctrl.pass == 2'd3) begin
            ctrl_next.state = FINISH;
            ctrl_next.count = '0;
          end
        end
      end
      FINISH: begin
        ctrl_next.count = ctrl.count + 4'd1;
        if (ctrl.count == 4'(FINISH_STEPS - 1)) ctrl_next.state = IDLE;
      end
      default:
        ctrl_next.state = IDLE;
    endcase
  end

  tmr_reg #(.W($bits(ctrl_t)), .RESET(CTRL_RESET)) ctrl_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d(ctrl_next), .q(ctrl), .mismatch(ctrl_mismatch)
  );

  // The read strobe is a registered copy of the state, to keep the state
  // decode off the arbiter paths.
  logic read, read_mismatch;

  tmr_reg #(.W(1), .RESET(1'b1)) read_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d(ctrl_next.state == READ), .q(read), .mismatch(read_mismatch)
  );

  // The write pointers belong to the history, so they survive a reset.
  tmr_reg_nr #(.W(4 * N_REGIONS)) pointer_reg (
    .clk(clk), .en(1'b1), .d(pointer_next), .q(pointer), .mismatch(pointer_mismatch)
  );

  // HISTORY TABLES
  logic                 claim;
  logic [3:0]           table_ack, table_corrected, table_uncorr, table_mismatch, table_write;
  logic [3:0][19:0]     table_rdata, history;
  logic [1:0]           mt_table;

  assign claim    = ctrl.state == CLAIM || ctrl.state == PUSH || ctrl.state == READ;
  assign mt_table = {mt_addr[7], mt_addr[5]};

  for (genvar t = 0; t < 4; t++) begin : g_table
    logic [19:0] unused_data_a;
    logic        unused_uncorr_a, unused_uncorr_b;
    logic [2:0]  region;

    assign region         = {write_index[0], write_index[2], 1'(t % 2)};
    assign table_write[t] = writing && write_index[0] == 1'(t / 2) && push_flags[region];

    table_arbiter #(.AW(9), .DW(20), .READ_A(1'b0), .LATE_B(1'b1)) arbiter (
      .clk(clk), .rst(rst),
      .dp_rd_a(1'b0), .dp_addr_a('0), .dp_data_a(unused_data_a), .dp_uncorr_a(unused_uncorr_a),
      .dp_rd_b(read), .dp_addr_b({3'd0, ctrl.pass, ctrl.entry}),
      .dp_data_b(history[t]), .dp_uncorr_b(unused_uncorr_b),
      .dp_wr(table_write[t]),
      .dp_wr_addr({3'd0, write_index[2], write_index[1], pointer[region]}),
      .dp_wr_data(push_word[t % 2]),
      .claim(claim), .idle(table_idle[t]),
      .mt_req(mt_req && mt_table == 2'(t)), .mt_write(mt_write), .mt_scrub(mt_scrub),
      .mt_addr({3'd0, mt_addr[6], mt_addr[4:0]}), .mt_wdata(mt_wdata),
      .mt_ack(table_ack[t]), .mt_rdata(table_rdata[t]),
      .mt_corrected(table_corrected[t]), .mt_uncorr(table_uncorr[t]),
      .mismatch(table_mismatch[t])
    );
  end

  // Only the addressed table acknowledges, so its reply is picked by its own
  // acknowledge and the reply path never goes back through mt_addr.
  always_comb begin
    mt_rdata     = '0;
    mt_corrected = 1'b0;
    mt_uncorr    = 1'b0;
    for (int t = 0; t < 4; t++)
      if (table_ack[t]) begin
        mt_rdata     |= table_rdata[t];
        mt_corrected |= table_corrected[t];
        mt_uncorr    |= table_uncorr[t];
      end
  end

  assign mt_ack = |table_ack;

  // MEDIANS
  // Read data arrive three cycles after the read, and the median one cycle later.
  // An uncorrectable history word enters the median with its raw data bits.
  logic [2:0]      read_valid, read_first, read_last;
  logic [2:0][1:0] read_pass;
  logic            median_take;
  logic [1:0]      median_pass;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_valid  <= '0;
      median_take <= 1'b0;
    end else begin
      read_valid  <= {read_valid[1:0], read};
      median_take <= read_valid[2] && read_last[2];
    end

  always_ff @(posedge clk) begin
    read_first  <= {read_first[1:0], ctrl.entry == 4'd0};
    read_last   <= {read_last[1:0], ctrl.entry == 4'(HIST_W - 1)};
    read_pass   <= {read_pass[1:0], ctrl.pass};
    median_pass <= read_pass[2];
  end

  logic [3:0][19:0] median, median_kept;

  for (genvar u = 0; u < 4; u++) begin : g_median
    pileup_median select (
      .clk(clk), .in_valid(read_valid[2]), .in_first(read_first[2]),
      .in_value(history[u]), .median(median[u])
    );
  end

  always_ff @(posedge clk)
    if (median_take) median_kept <= median;

  // DENSITY
  // The four medians of a pass go through one multiplier while the next pass reads.
  logic        mult_run, mult_valid, mult_done;
  logic [1:0]  mult_unit, mult_pass;
  logic [3:0]  issue_index, mult_index, mult_index_done;
  logic [19:0] mult_median;
  logic [15:0] mult_factor;
  logic [35:0] mult_product;
  logic [2*N_REGIONS-1:0][15:0] factor_list, density_next;   // {region, group}

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      mult_run  <= 1'b0;
      mult_unit <= '0;
    end else if (median_take) begin
      mult_run  <= 1'b1;
      mult_unit <= '0;
    end else if (mult_run) begin
      mult_unit <= mult_unit + 2'd1;
      if (mult_unit == 2'd3) mult_run <= 1'b0;
    end

  always_ff @(posedge clk)
    if (median_take) mult_pass <= median_pass;

  // Index {region, group}. Unit u reads table u, so its region in pass p
  // is {u[1], p[1], u[0]} and its group p[0].
  assign issue_index = {mult_unit[1], mult_pass[1], mult_unit[0], mult_pass[0]};
  assign factor_list = cfg.pileup_factor;

  always_ff @(posedge clk or posedge rst)
    if (rst) {mult_valid, mult_done} <= '0;
    else     {mult_valid, mult_done} <= {mult_run, mult_valid};

  always_ff @(posedge clk) begin
    mult_index      <= issue_index;
    mult_median     <= median_kept[mult_unit];
    mult_factor     <= factor_list[issue_index];
    mult_product    <= 36'(mult_median) * 36'(mult_factor) + 36'h8000;
    mult_index_done <= mult_index;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      density_next <= '0;
      density      <= '0;
    end else begin
      if (mult_done)
        density_next[mult_index_done] <=
          (mult_product[35:32] != 4'd0) ? 16'hFFFF : mult_product[31:16];
      if (st_valid)
        density <= density_next;
    end

  // The ceilings are used where the quiet stream is formed, and the rest of
  // the configuration belongs to other units.
  logic unused;
  assign unused = ^{mult_product[15:0], cfg.seed_threshold, cfg.core_d2, cfg.iso_d2, cfg.ceiling_em,
                    cfg.ceiling_had, cfg.calib, cfg.et_min, cfg.iso_max, cfg.emf_min, cfg.emf_max};

  // QUIET COUNT
  // An upset of a copy's cell index moves the cell into another band or group,
  // so one upset can change two pushed words of its event. The difference is
  // counted in the first write cycle that shows it and not again in that push.
  logic quiet_seen;

  always_ff @(posedge clk or posedge rst)
    if (rst) quiet_seen <= 1'b0;
    else     quiet_seen <= writing && (quiet_seen || quiet_mismatch);

  // The copies of the quiet path differ until their next event, so a
  // difference is counted only in the write cycles of the pushes.
  assign mismatch = (quiet_mismatch && writing && !quiet_seen) || ctrl_mismatch || read_mismatch
                    || pointer_mismatch || |table_mismatch || status_mismatch || push_mismatch;
endmodule
