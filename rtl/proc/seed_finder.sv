// Local maxima of the EM2 layer and the sixteen highest of them.
module seed_finder
  import tau_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_proc_t                cfg,          // only seed_threshold is used
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                     dv_valid,
  input  logic                     dv_first,
  input  logic [5:0]               dv_idx,
  input  logic [N_LANES-1:0][11:0] dv_energy,

  output logic                     sd_valid,
  output seed_t [N_SEEDS-1:0]      sd_seed,
  output logic [6:0]               sd_lost,
  output logic                     tmr_mismatch
);
  localparam int SLOTS = N_LANES / 2;            // one slot per column pair
  localparam int ENTRY = 4 + 2 * SLOTS + 12 * SLOTS;

  // ROW CAPTURE
  // Index 16 (EM1 row 0) closes EM2 row 15, whose following neighbours are all outside.
  logic                     row_valid, row_top, row_end;
  logic [3:0]               row_eta;
  logic [N_LANES-1:0][11:0] row;

  always_ff @(posedge clk or posedge rst)
    if (rst) row_valid <= 1'b0;
    else     row_valid <= dv_valid && dv_idx <= 6'd16;

  always_ff @(posedge clk) begin
    row_top <= dv_first || dv_idx == 6'd0;
    row_end <= dv_idx == 6'd16;
    row_eta <= dv_idx[3:0];
    if (dv_valid && dv_idx < 6'd16) row <= dv_energy;
  end

  logic event_start;
  assign event_start = row_valid && row_top;

  // NEIGHBOUR COMPARISONS
  // Each comparison serves both cells, strict for the later one and not for the earlier.
  // The seed threshold is applied after extraction, on two cells a cycle instead of 32.
  logic [N_LANES-1:0][11:0] above;
  logic [3:0]               above_eta;
  logic [N_LANES-1:0]       same_column, partial, partial_hold, down_ok, up_ok, peaks;
  logic [N_LANES-2:0]       right_step, above_left, above_right;

  always_comb begin
    for (int k = 0; k < N_LANES; k++) begin
      same_column[k] = above[k] >= row[k];
    end
    for (int k = 0; k < N_LANES - 1; k++) begin
      right_step[k]  = row[k] >= row[k+1];
      above_left[k]  = above[k] >= row[k+1];
      above_right[k] = above[k+1] >= row[k];
    end

    for (int k = 0; k < N_LANES; k++) begin
      down_ok[k] = same_column[k];
      up_ok[k]   = ~same_column[k];
      partial[k] = 1'b1;
      if (k < N_LANES - 1) begin
        down_ok[k] &= above_left[k];
        up_ok[k]   &= ~above_right[k];
        partial[k] &= right_step[k];
      end
      if (k > 0) begin
        down_ok[k] &= above_right[k-1];
        up_ok[k]   &= ~above_left[k-1];
        partial[k] &= ~right_step[k-1];
      end
      if (!row_top) partial[k] &= up_ok[k];
    end

    peaks = row_end ? partial_hold : partial_hold & down_ok;
  end

  // SLOT COMPRESSION
  // Two neighbours in a row are never both peaks, so each column pair holds at most one.
  logic                    emit_valid, emit_last;
  logic [3:0]              emit_eta;
  logic [SLOTS-1:0]        emit_slot, emit_odd;
  logic [SLOTS-1:0][11:0]  emit_energy;

  always_ff @(posedge clk or posedge rst)
    if (rst) emit_valid <= 1'b0;
    else     emit_valid <= row_valid && !row_top;

  always_ff @(posedge clk) begin
    if (row_valid) begin
      above        <= row;
      above_eta    <= row_eta;
      partial_hold <= partial;
    end
    emit_last <= row_end;
    emit_eta  <= above_eta;
    for (int j = 0; j < SLOTS; j++) begin
      emit_slot[j]   <= peaks[2*j] | peaks[2*j+1];
      emit_odd[j]    <= partial_hold[2*j+1];
      emit_energy[j] <= partial_hold[2*j+1] ? above[2*j+1] : above[2*j];
    end
  end

  // ROW QUEUE
  logic [ENTRY-1:0] queue [SLOTS];
  logic [4:0]       write_ptr, read_ptr, write_next, read_next;
  logic             push, pop, queue_avail;
  logic [ENTRY-1:0] head;

  assign push        = emit_valid && |emit_slot;
  assign queue_avail = write_ptr != read_ptr;
  assign head        = queue[read_ptr[3:0]];

  always_ff @(posedge clk)
    if (push) queue[write_ptr[3:0]] <= {emit_eta, emit_odd, emit_slot, emit_energy};

  assign write_next = event_start ? 5'd0 : push ? write_ptr + 5'd1 : write_ptr;
  assign read_next  = event_start ? 5'd0 : pop ? read_ptr + 5'd1 : read_ptr;

  logic [3:0] mismatch;

  tmr_reg #(.W(5)) write_ptr_reg (.clk, .rst, .en(1'b1), .d(write_next), .q(write_ptr), .mismatch(mismatch[0]));
  tmr_reg #(.W(5)) read_ptr_reg  (.clk, .rst, .en(1'b1), .d(read_next),  .q(read_ptr),  .mismatch(mismatch[1]));

  // EXTRACTION
  // Two rows are open at once so that two peaks leave every cycle even across row ends.
  logic [SLOTS-1:0]       mask0, mask1, odd0, odd1;
  logic [SLOTS-1:0][11:0] energy0, energy1;
  logic [3:0]             eta0, eta1;
  logic [SLOTS-1:0]       drop1_0, drop2_0, drop1_1, drop2_1, first0, second0, first1, second1, rest1;
  logic [2:0]             count0;
  logic                   has1, has2, has3, shift, load;

  // At least one, two and three bits set, without carry chains.
  function automatic logic [2:0] merge(input logic [2:0] x, input logic [2:0] y);
    return {x[2] | y[2] | (x[1] & y[0]) | (x[0] & y[1]), x[1] | y[1] | (x[0] & y[0]), x[0] | y[0]};
  endfunction

  function automatic logic [2:0] at_least(input logic [SLOTS-1:0] m);
    logic [3:0][2:0] quad;
    for (int q = 0; q < 4; q++) begin
      logic a, b, c, d;
      {d, c, b, a} = m[4*q +: 4];
      quad[q] = {(a & b & c) | (a & b & d) | (a & c & d) | (b & c & d),
                 (a & b) | (a & c) | (a & d) | (b & c) | (b & d) | (c & d),
                 a | b | c | d};
    end
    return merge(merge(quad[0], quad[1]), merge(quad[2], quad[3]));
  endfunction

  always_comb begin
    drop1_0 = mask0 & (mask0 - 1'b1);
    drop2_0 = drop1_0 & (drop1_0 - 1'b1);
    drop1_1 = mask1 & (mask1 - 1'b1);
    drop2_1 = drop1_1 & (drop1_1 - 1'b1);
    first0  = mask0 & ~drop1_0;
    second0 = drop1_0 & ~drop2_0;
    first1  = mask1 & ~drop1_1;
    second1 = drop1_1 & ~drop2_1;

    count0 = at_least(mask0);
    {has3, has2, has1} = count0;

    rest1 = has2 ? mask1 : has1 ? drop1_1 : drop2_1;
    shift = !has3;
    load  = queue_avail && (shift || mask1 == '0);
    pop   = load && !event_start;
  end

  always_ff @(posedge clk)
    if (event_start) begin
      mask0 <= '0;
      mask1 <= '0;
    end else begin
      if (shift) begin
        mask0   <= rest1;
        odd0    <= odd1;
        energy0 <= energy1;
        eta0    <= eta1;
      end else begin
        mask0 <= drop2_0;
      end
      if (load)       {eta1, odd1, mask1, energy1} <= head;
      else if (shift) mask1 <= '0;
    end

  // Snapshots of both rows let the pick be registered before its data is selected.
  logic                      pick_valid;
  logic [2*SLOTS-1:0]        pick_x, pick_y;
  logic [2*SLOTS-1:0]        snap_odd;
  logic [2*SLOTS-1:0][11:0]  snap_energy;
  logic [3:0]                snap_eta0, snap_eta1;

  always_ff @(posedge clk or posedge rst)
    if (rst) pick_valid <= 1'b0;
    else     pick_valid <= has1 || mask1 != '0;

  always_ff @(posedge clk) begin
    pick_x      <= has1 ? {{SLOTS{1'b0}}, first0} : {first1, {SLOTS{1'b0}}};
    pick_y      <= has2 ? {{SLOTS{1'b0}}, second0} : has1 ? {first1, {SLOTS{1'b0}}} : {second1, {SLOTS{1'b0}}};
    snap_odd    <= {odd1, odd0};
    snap_energy <= {energy1, energy0};
    snap_eta0   <= eta0;
    snap_eta1   <= eta1;
  end

  // SELECT
  function automatic seed_t select(input logic [2*SLOTS-1:0] sel, input logic [2*SLOTS-1:0] odd,
                                   input logic [2*SLOTS-1:0][11:0] energy,
                                   input logic [3:0] eta_low, input logic [3:0] eta_high);
    seed_t s;
    s        = '0;
    s.valid  = |sel;
    s.eta    = |sel[SLOTS-1:0] ? eta_low : eta_high;
    for (int j = 0; j < 2 * SLOTS; j++)
      if (sel[j]) begin
        s.energy |= energy[j];
        s.phi    |= {4'(j % SLOTS), odd[j]};
      end
    return s;
  endfunction

  seed_t pair_x, pair_y;
  logic  pair_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst) pair_valid <= 1'b0;
    else     pair_valid <= pick_valid;

  always_ff @(posedge clk) begin
    pair_x <= select(pick_x, snap_odd, snap_energy, snap_eta0, snap_eta1);
    pair_y <= select(pick_y, snap_odd, snap_energy, snap_eta0, snap_eta1);
  end

  // THRESHOLD AND ORDER
  // x precedes y in scan order, so y goes first only when strictly higher. A
  // maximum at or below the threshold leaves as an invalid entry.
  seed_t sorted_first, sorted_second;
  logic  sorted_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst) sorted_valid <= 1'b0;
    else     sorted_valid <= pair_valid;

  always_ff @(posedge clk) begin
    seed_t x, y;
    x = pair_x;
    y = pair_y;
    x.valid = pair_x.valid && pair_x.energy > cfg.seed_threshold;
    y.valid = pair_y.valid && pair_y.energy > cfg.seed_threshold;
    if (y.valid && pair_y.energy > pair_x.energy) begin
      sorted_first  <= y;
      sorted_second <= x;
    end else begin
      sorted_first  <= x;
      sorted_second <= y;
    end
  end

  // PEAK COUNT
  logic [7:0] peak_count, count_next;

  assign count_next = event_start ? 8'd0
                    : peak_count + 8'(sorted_valid && sorted_first.valid) + 8'(sorted_valid && sorted_second.valid);

  tmr_reg #(.W(8)) peak_count_reg (.clk, .rst, .en(1'b1), .d(count_next), .q(peak_count), .mismatch(mismatch[2]));

  // INSERTION LIST
  // Candidates arrive in scan order, so an equal entry already listed stays ahead.
  seed_t [N_SEEDS-1:0] list;
  logic  [N_SEEDS-1:0] ahead_first, ahead_second;

  always_comb
    for (int i = 0; i < N_SEEDS; i++) begin
      ahead_first[i]  = !sorted_valid || !sorted_first.valid
                      || (list[i].valid && list[i].energy >= sorted_first.energy);
      ahead_second[i] = !sorted_valid || !sorted_second.valid
                      || (list[i].valid && list[i].energy >= sorted_second.energy);
    end

  always_ff @(posedge clk)
    if (event_start) begin
      list <= '0;
    end else begin
      for (int i = 0; i < N_SEEDS; i++)
        if (ahead_first[i])                       list[i] <= list[i];
        else if (i == 0 || ahead_first[i-1])      list[i] <= sorted_first;
        else if (ahead_second[i-1])               list[i] <= list[i-1];
        else if (i == 1 || ahead_second[i-2])     list[i] <= sorted_second;
        else                                      list[i] <= list[i-2];
    end

  // RESULT
  logic rows_done, done_next, finish;

  assign finish    = rows_done && !queue_avail && !has1 && mask1 == '0
                  && !pick_valid && !pair_valid && !sorted_valid;
  assign done_next = event_start ? 1'b0 : (emit_valid && emit_last) ? 1'b1 : finish ? 1'b0 : rows_done;

  tmr_reg #(.W(1)) rows_done_reg (.clk, .rst, .en(1'b1), .d(done_next), .q(rows_done), .mismatch(mismatch[3]));

  always_ff @(posedge clk or posedge rst)
    if (rst) sd_valid <= 1'b0;
    else     sd_valid <= finish && !event_start;

  // The list and count are copied every cycle and are valid with sd_valid
  // only. An enable from finish fanned out to 359 flip-flops and set the
  // critical path of the unit.
  always_ff @(posedge clk) begin
    sd_seed <= list;
    sd_lost <= peak_count > 8'd16 ? 7'(peak_count - 8'd16) : 7'd0;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) tmr_mismatch <= 1'b0;
    else     tmr_mismatch <= |mismatch;
endmodule
