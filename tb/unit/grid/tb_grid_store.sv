// Grid store windows against the written grid, with seeds at every position and injected bit errors.
module tb_grid_store;
  import tau_pkg::*;
  import secded_pkg::*;

  localparam int DV_DELAY = 7;
  localparam int EVENTS   = 48;

  logic clk = 1'b0, rst = 1'b1;
  always #5 clk = ~clk;

  logic                     dv_valid = 1'b0, dv_first = 1'b0;
  logic [5:0]               dv_idx = '0;
  logic [N_LANES-1:0][11:0] dv_energy = '0;
  logic                     sd_valid = 1'b0;
  seed_t [N_SEEDS-1:0]      sd_seed = '0;
  logic [6:0]               sd_lost = '0;

  logic                     win_start, win_valid, win_part, win_ecc_err, tmr_mismatch;
  logic [3:0]               win_seed;
  logic [N_BANKS-1:0][11:0] win_a, win_b;
  seed_t [N_SEEDS-1:0]      win_seeds;
  logic [6:0]               win_lost, ecc_corrected, ecc_uncorrectable;

  grid_store dut (.*);

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // EVENT STORE
  int                  energy [EVENTS][N_CELLS][N_LANES];
  seed_t [N_SEEDS-1:0] seed_list [EVENTS];
  int                  lost_count [EVENTS];
  int                  event_start [EVENTS];
  int                  bad_layer [EVENTS], bad_row [EVENTS], bad_phi [EVENTS], bad_bits [EVENTS];
  int                  errors = 0, windows = 0, corrections = 0, zeroed = 0, latest_phase = 0;

  // One cell per event may be damaged after it is written; bits 0 means none.
  function automatic int grid_cell(int ev, int layer, int row, int phi, output bit bad, output bit flipped);
    int rows;
    bad = 0;
    flipped = 0;
    rows = 16 >> coarse_shift(layer);
    if (row < 0 || row >= rows || phi < 0 || phi > 31) return 0;
    if (bad_bits[ev] != 0 && bad_layer[ev] == layer && bad_row[ev] == row && bad_phi[ev] == phi) begin
      flipped = 1;
      if (bad_bits[ev] == 2) begin
        bad = 1;
        return 0;
      end
    end
    return energy[ev][first_of(layer) + row][phi];
  endfunction

  function automatic int floor_div(int a, int c);
    return a >= 0 ? a / c : -((-a + c - 1) / c);
  endfunction

  // WINDOW CHECK
  int reading = -1, expect_step = 0;

  always @(posedge clk) if (!rst) begin
    if (win_start) begin
      reading++;
      expect_step = 0;
      if (win_seeds != seed_list[reading] || int'(win_lost) != lost_count[reading]) begin
        $display("FAIL event %0d: seed list or lost count not forwarded", reading);
        errors++;
      end
    end
    if (win_valid) begin
      int step, eta0, phi0, part, want_corr, want_bad;
      seed_t s;
      step = 2 * int'(win_seed) + int'(win_part);
      if (step != expect_step) begin
        $display("FAIL event %0d: window step %0d, expected %0d", reading, step, expect_step);
        errors++;
      end
      expect_step = step + 1;
      if (step == 31 && cycle - event_start[reading] - 90 > latest_phase) latest_phase = cycle - event_start[reading] - 90;
      s = seed_list[reading][win_seed];
      eta0 = s.eta; phi0 = s.phi; part = win_part;
      want_corr = 0; want_bad = 0;
      for (int port = 0; port < 2; port++)
        for (int p = 0; p < 32; p++) begin
          int layer, i, j, top, want, got;
          bit bad, flipped;
          layer = -1;
          i = p / 5; j = p % 5;
          if (part == 0 && p < 25) layer = port == 0 ? LAYER_EM2 : LAYER_EM1;
          if (part == 1 && port == 0 && p < 15) layer = LAYER_HAD;
          if (part == 1 && port == 1 && p < 10) layer = LAYER_PS;
          if (part == 1 && port == 1 && p >= 16 && p < 26) begin
            layer = LAYER_EM3;
            i = (p - 16) / 5; j = (p - 16) % 5;
          end
          want = 0;
          bad = 0; flipped = 0;
          if (layer >= 0 && s.valid) begin
            top  = floor_div(eta0 - 2, 1 << coarse_shift(layer));
            want = grid_cell(reading, layer, top + i, phi0 - 2 + j, bad, flipped);
            if (flipped && bad) want_bad++;
            else if (flipped) want_corr++;
          end
          got = port == 0 ? int'(win_a[p]) : int'(win_b[p]);
          if (got != want) begin
            if (errors < 20)
              $display("FAIL event %0d seed %0d (%0d,%0d) part %0d port %0d position %0d: got %0d expected %0d",
                       reading, win_seed, eta0, phi0, part, port, p, got, want);
            errors++;
          end
        end
      if (int'(ecc_corrected) != want_corr || int'(ecc_uncorrectable) != want_bad || win_ecc_err != (want_bad > 0)) begin
        $display("FAIL event %0d seed %0d part %0d: counts %0d/%0d flag %0d, expected %0d/%0d",
                 reading, win_seed, part, ecc_corrected, ecc_uncorrectable, win_ecc_err, want_corr, want_bad);
        errors++;
      end
      corrections += want_corr;
      zeroed += want_bad;
      windows++;
    end else if (ecc_corrected != 0 || ecc_uncorrectable != 0 || win_ecc_err) begin
      $display("FAIL error count outside a window");
      errors++;
    end
  end

  // ERROR INJECTION
  logic       inject = 1'b0;
  int         inject_bank, inject_copy, inject_address;
  logic [17:0] inject_mask;

  for (genvar b = 0; b < N_BANKS; b++) begin : g_inject
    for (genvar k = 0; k < 2; k++) begin : g_copy
      always @(negedge clk)
        if (inject && inject_bank == b && inject_copy == k)
          dut.g_bank[b].g_copy[k].ram.mem[inject_address] ^= inject_mask;
    end
  end

  // STIMULUS
  task automatic drive_event(int ev);
    int start;
    @(posedge clk);
    start = cycle;
    event_start[ev] = start;
    fork
      for (int k = 0; k < N_CELLS; k++) begin
        while (cycle < start + (15 * k) / 8 + DV_DELAY) @(posedge clk);
        dv_valid <= 1'b1;
        dv_first <= k == 0;
        dv_idx   <= 6'(k);
        for (int phi = 0; phi < 32; phi++) dv_energy[phi] <= 12'(energy[ev][k][phi]);
        @(posedge clk);
        dv_valid <= 1'b0;
      end
      begin
        while (cycle < start + 80) @(posedge clk);
        sd_valid <= 1'b1;
        sd_seed  <= seed_list[ev];
        sd_lost  <= 7'(lost_count[ev]);
        @(posedge clk);
        sd_valid <= 1'b0;
      end
      if (bad_bits[ev] != 0) begin
        int layer, row, phi, bank, bit0, bit1;
        layer = bad_layer[ev]; row = bad_row[ev]; phi = bad_phi[ev];
        bank = (5 * row + phi + bank_offset(layer)) % 32;
        // wait for this event's cell 47 to reach its bank, then damage the stored word before the reads
        while (cycle < start + 60) @(negedge clk);
        do @(negedge clk); while (!(dut.write_valid && dut.write_address == 6'd47));
        @(negedge clk);
        bit0 = $urandom_range(17, 0);
        do bit1 = $urandom_range(17, 0); while (bit1 == bit0);
        inject_bank    = bank;
        // copy 0 feeds port A (EM2, HAD), copy 1 port B (EM1, PS, EM3); the buffer is address bit 7
        inject_copy    = (layer == LAYER_EM2 || layer == LAYER_HAD) ? 0 : 1;
        inject_address = 128 * ((ev + 1) % 2) + first_of(layer) + row;
        inject_mask    = 18'(1) << bit0;
        if (bad_bits[ev] == 2) inject_mask |= 18'(1) << bit1;
        inject <= 1'b1;
        @(posedge clk);
        inject <= 1'b0;
      end
    join
    while (cycle < start + EVENT_PROC - 1) @(posedge clk);
  endtask

  initial begin
    int position = 0;
    for (int ev = 0; ev < EVENTS; ev++) begin
      for (int c = 0; c < N_CELLS; c++)
        for (int phi = 0; phi < 32; phi++) energy[ev][c][phi] = $urandom_range(4095, 1);
      // every EM2 position in the first 32 events, random ones after
      for (int i = 0; i < N_SEEDS; i++) begin
        seed_list[ev][i].valid  = ev >= 32 ? 1'($urandom_range(4, 0) != 0) : 1'b1;
        seed_list[ev][i].eta    = ev >= 32 ? 4'($urandom) : 4'(position / 32);
        seed_list[ev][i].phi    = ev >= 32 ? 5'($urandom) : 5'(position % 32);
        seed_list[ev][i].energy = 12'($urandom);
        position++;
      end
      lost_count[ev] = $urandom_range(112, 0);
      bad_bits[ev]   = ev < 8 ? 0 : ev % 3;
      // damage cells near the seeds so the windows read them
      begin
        seed_t s;
        s = seed_list[ev][$urandom_range(15, 0)];
        bad_layer[ev] = $urandom_range(4, 0);
        bad_phi[ev]   = int'(s.phi) + $urandom_range(2, 0) - 1;
        if (bad_phi[ev] < 0) bad_phi[ev] = 0;
        if (bad_phi[ev] > 31) bad_phi[ev] = 31;
        bad_row[ev]   = int'(s.eta) >> coarse_shift(bad_layer[ev]);
      end
    end

    repeat (3) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);
    for (int ev = 0; ev < EVENTS; ev++) drive_event(ev);
    repeat (2 * EVENT_PROC) @(posedge clk);

    if (reading != EVENTS - 1) begin
      $display("FAIL %0d events read, expected %0d", reading + 1, EVENTS);
      errors++;
    end
    if (corrections == 0 || zeroed == 0) begin
      $display("FAIL injected errors were never read (%0d corrected, %0d zeroed)", corrections, zeroed);
      errors++;
    end
    if (tmr_mismatch) begin
      $display("FAIL triplicated copies disagree");
      errors++;
    end
    $display("grid_store: %0d windows, %0d corrected and %0d zeroed reads, last window at phase %0d of the next period",
             windows, corrections, zeroed, latest_phase);
    $display("RESULT grid_store %0d", errors);
    $finish;
  end
endmodule
