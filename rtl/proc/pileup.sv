// Pileup history, running medians and region densities.
module pileup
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

  // EVENT STATUS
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
  // Cycles from a cell on the stream to its sum in the quiet-sum hold.
  localparam int QUIET_LATENCY = 6;

  // QUIET SUMS
  logic [N_REGIONS-1:0][19:0] push_word;
  logic                       push_group, quiet_mismatch;

  quiet_sum quiet_path (
    .clk(clk), .rst(rst), .cfg(cfg),
    .cs_valid(cs_valid), .cs_first(cs_first), .cs_idx(cs_idx), .cs_cell(cs_cell), .cs_uncorr(cs_uncorr),
    .push_group(push_group), .push_word(push_word), .mismatch(quiet_mismatch)
  );

  // PUSH FLAGS
  logic [1:0]           half_bad;
  logic [N_REGIONS-1:0] push_now;

  always_comb begin
    for (int h = 0; h < 2; h++)
      half_bad[h] = |(st_lane_bad[16*h +: 16] & cfg.lane_enable[16*h +: 16]);
    for (int r = 0; r < N_REGIONS; r++)
      push_now[r] = !half_bad[r % 2];
  end

  // CONTROL
  // Four median units each serve two regions. A pass reads entry 0 to 14 of
  // one region and group in every unit, and pass {s, g} covers regions
  // 2u + s and group g, so the 16 medians take 4 passes of 15 cycles.
  typedef enum logic [2:0] {IDLE, SETTLE, CLAIM, PUSH_EM, PUSH_HAD, READ, FINISH} state_t;

  typedef struct packed {
    state_t               state;
    logic [3:0]           step;
    logic [1:0]           pass;     // region offset s, group g
    logic                 pending;
    logic [N_REGIONS-1:0] push;
  } ctrl_t;

  // A reset restarts the medians from the kept history.
  localparam ctrl_t CTRL_RESET = '{state: READ, step: '0, pass: '0, pending: 1'b0, push: '0};
  // Read latency, median, four products and the multiplier pipeline.
  localparam int    FINISH_STEPS = 12;

  ctrl_t                     ctrl, ctrl_next;
  logic                      ctrl_mismatch, pointer_mismatch;
  logic [N_REGIONS-1:0][3:0] pointer, pointer_next;
  logic [N_REGIONS-1:0]      table_idle;

  always_comb begin
    ctrl_next    = ctrl;
    pointer_next = pointer;

    if (st_valid) begin
      ctrl_next.pending = 1'b1;
      ctrl_next.push    = push_now;
    end

    case (ctrl.state)
      IDLE:
        if (ctrl.pending) begin
          ctrl_next.state = SETTLE;
          ctrl_next.step  = '0;
        end
      SETTLE: begin
        ctrl_next.step = ctrl.step + 4'd1;
        if (ctrl.step == 4'(QUIET_LATENCY - 1)) ctrl_next.state = CLAIM;
      end
      CLAIM:
        if (&table_idle) ctrl_next.state = PUSH_EM;
      PUSH_EM:
        ctrl_next.state = PUSH_HAD;
      PUSH_HAD: begin
        for (int r = 0; r < N_REGIONS; r++)
          if (ctrl.push[r]) pointer_next[r] = (pointer[r] == 4'(HIST_W - 1)) ? 4'd0 : pointer[r] + 4'd1;
        if (!st_valid) ctrl_next.pending = 1'b0;
        ctrl_next.state = READ;
        ctrl_next.step  = '0;
        ctrl_next.pass  = '0;
      end
      READ: begin
        ctrl_next.step = ctrl.step + 4'd1;
        if (ctrl.step == 4'(HIST_W - 1)) begin
          ctrl_next.step = '0;
          ctrl_next.pass = ctrl.pass + 2'd1;
          if (ctrl.pass == 2'd3) ctrl_next.state = FINISH;
        end
      end
      FINISH: begin
        ctrl_next.step = ctrl.step + 4'd1;
        if (ctrl.step == 4'(FINISH_STEPS - 1)) ctrl_next.state = IDLE;
      end
      default:
        ctrl_next.state = IDLE;
    endcase
  end

  tmr_reg #(.W($bits(ctrl_t)), .RESET(CTRL_RESET)) ctrl_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d(ctrl_next), .q(ctrl), .mismatch(ctrl_mismatch)
  );

  // The read strobes of the even and odd regions are registered copies of
  // the state, to keep the state decode off the arbiter paths.
  logic [1:0] read_half, read_half_next;
  logic       read_mismatch;

  always_comb
    for (int s = 0; s < 2; s++)
      read_half_next[s] = ctrl_next.state == READ && ctrl_next.pass[1] == 1'(s);

  tmr_reg #(.W(2), .RESET(2'b01)) read_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d(read_half_next), .q(read_half), .mismatch(read_mismatch)
  );

  // The write pointers belong to the history, so they survive a reset.
  tmr_reg_nr #(.W(4 * N_REGIONS)) pointer_reg (
    .clk(clk), .en(1'b1), .d(pointer_next), .q(pointer), .mismatch(pointer_mismatch)
  );

  // HISTORY TABLES
  logic                       claim, write_em, write_had, read;
  logic [N_REGIONS-1:0]       table_ack, table_corrected, table_uncorr, table_mismatch;
  logic [N_REGIONS-1:0][19:0] table_rdata, history;
  logic [2:0]                 mt_region;

  assign claim     = ctrl.state inside {CLAIM, PUSH_EM, PUSH_HAD};
  assign write_em  = ctrl.state == PUSH_EM;
  assign write_had = ctrl.state == PUSH_HAD;
  assign read      = ctrl.state == READ;
  assign push_group = ctrl.state == PUSH_EM;
  assign mt_region = mt_addr[7:5];

  for (genvar r = 0; r < N_REGIONS; r++) begin : g_region
    logic [19:0] unused_data_a;
    logic        unused_uncorr_a, unused_uncorr_b;

    table_arbiter #(.AW(9), .DW(20), .READ_A(1'b0), .LATE_B(1'b1)) arbiter (
      .clk(clk), .rst(rst),
      .dp_rd_a(1'b0), .dp_addr_a('0), .dp_data_a(unused_data_a), .dp_uncorr_a(unused_uncorr_a),
      .dp_rd_b(read_half[r % 2]), .dp_addr_b({4'd0, ctrl.pass[0], ctrl.step}),
      .dp_data_b(history[r]), .dp_uncorr_b(unused_uncorr_b),
      .dp_wr((write_em || write_had) && ctrl.push[r]),
      .dp_wr_addr({4'd0, write_had, pointer[r]}),
      .dp_wr_data(push_word[r]),
      .claim(claim), .idle(table_idle[r]),
      .mt_req(mt_req && mt_region == 3'(r)), .mt_write(mt_write), .mt_scrub(mt_scrub),
      .mt_addr({4'd0, mt_addr[4:0]}), .mt_wdata(mt_wdata),
      .mt_ack(table_ack[r]), .mt_rdata(table_rdata[r]),
      .mt_corrected(table_corrected[r]), .mt_uncorr(table_uncorr[r]),
      .mismatch(table_mismatch[r])
    );
  end

  assign mt_ack       = |table_ack;
  assign mt_rdata     = table_rdata[mt_region];
  assign mt_corrected = table_corrected[mt_region];
  assign mt_uncorr    = table_uncorr[mt_region];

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
    read_first  <= {read_first[1:0], ctrl.step == 4'd0};
    read_last   <= {read_last[1:0], ctrl.step == 4'(HIST_W - 1)};
    read_pass   <= {read_pass[1:0], ctrl.pass};
    median_pass <= read_pass[2];
  end

  logic [3:0][19:0] median, median_kept;

  for (genvar u = 0; u < 4; u++) begin : g_median
    pileup_median select (
      .clk(clk), .in_valid(read_valid[2]), .in_first(read_first[2]),
      .in_value(history[2 * u + int'(read_pass[2][1])]), .median(median[u])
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
  logic [N_REGIONS-1:0][1:0][15:0] density_next;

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

  // Index {region, group} with region 2u + s.
  assign issue_index = {mult_unit, mult_pass};

  always_ff @(posedge clk or posedge rst)
    if (rst) {mult_valid, mult_done} <= '0;
    else     {mult_valid, mult_done} <= {mult_run, mult_valid};

  always_ff @(posedge clk) begin
    mult_index      <= issue_index;
    mult_median     <= median_kept[mult_unit];
    mult_factor     <= cfg.pileup_factor[issue_index[3:1]][issue_index[0]];
    mult_product    <= 36'(mult_median) * 36'(mult_factor) + 36'h8000;
    mult_index_done <= mult_index;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      density_next <= '0;
      density      <= '0;
    end else begin
      if (mult_done)
        density_next[mult_index_done[3:1]][mult_index_done[0]] <=
          (mult_product[35:32] != 4'd0) ? 16'hFFFF : mult_product[31:16];
      if (st_valid)
        density <= density_next;
    end

  logic [15:0] unused_product;
  assign unused_product = mult_product[15:0];

  // The copies of the quiet path differ until their next event, so a
  // difference is counted only in the two push cycles.
  assign mismatch = (quiet_mismatch && (write_em || write_had)) || ctrl_mismatch || read_mismatch
                    || pointer_mismatch || |table_mismatch;
endmodule
