// Grid store windows against the written grid, with seeds at every position and injected bit errors.
`ifndef GRID_BANK_RAM
`define GRID_BANK_RAM(b) dut.g_bank[b].ram
`endif
module tb_grid_store;
  import tau_pkg::*;
  import secded_pkg::*;

  localparam int DV_DELAY = 7;
  localparam int EVENTS   = 48;
  localparam int PARTS    = 4;
  localparam int READS    = N_SEEDS * PARTS;

  logic clk = 1'b0, rst = 1'b1;
  always #5 clk = ~clk;

  logic                     dv_valid = 1'b0, dv_first = 1'b0;
  logic [5:0]               dv_idx = '0;
  logic [N_LANES-1:0][11:0] dv_energy = '0;
  logic                     sd_valid = 1'b0;
  seed_t [N_SEEDS-1:0]      sd_seed = '0;
  logic [6:0]               sd_lost = '0;

  logic                     win_start, win_valid, win_ecc_err, tmr_mismatch;
  logic [3:0]               win_seed;
  logic [1:0]               win_part;
  logic [N_BANKS-1:0][11:0] win_cells;
  seed_t [N_SEEDS-1:0]      win_seeds;
  logic [6:0]               win_lost, ecc_corrected, ecc_uncorrectable;

  grid_store dut (.*);

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // PLANTED EXPECTATIONS
  // +plant=order expects EM1 in part 0 and EM2 in part 1, +plant=cycle expects
  // each part one cycle later, +plant=edge expects a non-zero word outside the
  // grid, +plant=ecc expects a double flip to read unchanged. Each must fail.
  string plant = "";

  // EVENT STORE
  int                  energy [EVENTS][N_CELLS][N_LANES];
  seed_t [N_SEEDS-1:0] seed_list [EVENTS];
  int                  lost_count [EVENTS];
  int                  event_start [EVENTS];
  int                  bad_layer [EVENTS], bad_row [EVENTS], bad_phi [EVENTS], bad_bits [EVENTS];
  int                  errors = 0, windows = 0, corrections = 0, zeroed = 0, latest_phase = 0;
  int                  edge_words = 0, injected = 0;
  int                  seen_position [16][32];

  // One cell per event may be damaged after it is written; bits 0 means none.
  function automatic int grid_cell(int ev, int layer, int row, int phi, output bit in_grid, output bit bad,
                                   output bit flipped);
    int rows;
    bad = 0;
    flipped = 0;
    rows = 16 >> coarse_shift(layer);
    in_grid = row >= 0 && row < rows && phi >= 0 && phi <= 31;
    if (!in_grid) return 0;
    if (bad_bits[ev] != 0 && bad_layer[ev] == layer && bad_row[ev] == row && bad_phi[ev] == phi) begin
      flipped = 1;
      if (bad_bits[ev] == 2 && plant != "ecc") begin
        bad = 1;
        return 0;
      end
    end
    return energy[ev][first_of(layer) + row][phi];
  endfunction

  function automatic int floor_div(int a, int c);
    return a >= 0 ? a / c : -((-a + c - 1) / c);
  endfunction

  // Layer and window row and column of rotated position p in one part, or -1 for a zero word.
  function automatic int slot_layer(int part, int p, output int i, output int j);
    i = p / 5;
    j = p % 5;
    case (part)
      0: return p < 25 ? (plant == "order" ? LAYER_EM1 : LAYER_EM2) : -1;
      1: return p < 25 ? (plant == "order" ? LAYER_EM2 : LAYER_EM1) : -1;
      2: return p < 15 ? LAYER_HAD : -1;
      default: begin
        if (p < 10) return LAYER_PS;
        if (p >= 16 && p < 26) begin
          i = (p - 16) / 5;
          j = (p - 16) % 5;
          return LAYER_EM3;
        end
        return -1;
      end
    endcase
  endfunction

  // MODEL SLOTS
  // The rule above against the model's window order, for every position and part,
  // from the file that window_slots.py writes.
  task automatic check_slots();
    string path, header;
    int    file, eta0, phi0, part, model [3], checked;
    if (!$value$plusargs("slots=%s", path)) begin
      $display("FAIL no +slots=FILE");
      errors++;
      return;
    end
    file = $fopen(path, "r");
    if (file == 0 || $fgets(header, file) == 0 || header.substr(0, 0) != "#") begin
      $display("FAIL cannot read %s", path);
      errors++;
      return;
    end
    checked = 0;
    while ($fscanf(file, "%d %d %d", eta0, phi0, part) == 3) begin
      for (int p = 0; p < N_BANKS; p++) begin
        int layer, i, j, row, phi, want [3];
        if ($fscanf(file, "%d %d %d", model[0], model[1], model[2]) != 3) begin
          $display("FAIL %s ends inside a line", path);
          errors++;
          $fclose(file);
          return;
        end
        layer = slot_layer(part, p, i, j);
        want = '{-1, 0, 0};
        if (layer >= 0) begin
          row = floor_div(eta0 - 2, 1 << coarse_shift(layer)) + i;
          phi = phi0 - 2 + j;
          if (row >= 0 && row < (16 >> coarse_shift(layer)) && phi >= 0 && phi < 32) want = '{layer, row, phi};
        end
        if (want != model) begin
          if (errors < 20)
            $display("FAIL slot (%0d,%0d) part %0d position %0d: bench %0d/%0d/%0d, model %0d/%0d/%0d", eta0, phi0, part,
                     p, want[0], want[1], want[2], model[0], model[1], model[2]);
          errors++;
        end
      end
      checked++;
    end
    $fclose(file);
    if (checked != 16 * 32 * PARTS) begin
      $display("FAIL %0d windows in %s, expected %0d", checked, path, 16 * 32 * PARTS);
      errors++;
    end
  endtask

  // WINDOW CHECK
  int reading = -1, expect_step = 0, start_cycle = 0, reads_seen [EVENTS];

  always @(posedge clk) if (!rst) begin
    if (win_start) begin
      if (reading >= 0 && reads_seen[reading] != READS) begin
        $display("FAIL event %0d: %0d read cycles, expected %0d", reading, reads_seen[reading], READS);
        errors++;
      end
      reading++;
      expect_step = 0;
      start_cycle = cycle;
      if (!win_valid || win_seed != 4'd0 || win_part != 2'd0) begin
        $display("FAIL event %0d: win_start with valid %0d seed %0d part %0d", reading, win_valid, win_seed, win_part);
        errors++;
      end
      if (win_seeds != seed_list[reading] || int'(win_lost) != lost_count[reading]) begin
        $display("FAIL event %0d: seed list or lost count not forwarded", reading);
        errors++;
      end
    end
    if (win_valid) begin
      int step, eta0, phi0, part, want_corr, want_bad, due;
      seed_t s;
      step = PARTS * int'(win_seed) + int'(win_part);
      due  = step + (plant == "cycle" ? 1 : 0);
      if (reading < 0 || step != expect_step || cycle - start_cycle != due) begin
        $display("FAIL event %0d: seed %0d part %0d in cycle %0d after win_start, expected step %0d in cycle %0d",
                 reading, win_seed, win_part, cycle - start_cycle, expect_step, due);
        errors++;
      end
      expect_step = step + 1;
      if (reading >= 0) reads_seen[reading]++;
      if (reading >= 0 && step == READS - 1 && cycle - event_start[reading] - EVENT_PROC > latest_phase)
        latest_phase = cycle - event_start[reading] - EVENT_PROC;
      s = reading >= 0 ? seed_list[reading][win_seed] : '0;
      eta0 = s.eta; phi0 = s.phi; part = win_part;
      want_corr = 0; want_bad = 0;
      for (int p = 0; p < N_BANKS; p++) begin
        int layer, i, j, top, want, got;
        bit in_grid, bad, flipped;
        layer = slot_layer(part, p, i, j);
        want = 0;
        in_grid = 0; bad = 0; flipped = 0;
        if (layer >= 0 && s.valid && reading >= 0) begin
          top  = floor_div(eta0 - 2, 1 << coarse_shift(layer));
          want = grid_cell(reading, layer, top + i, phi0 - 2 + j, in_grid, bad, flipped);
          if (flipped && bad) want_bad++;
          else if (flipped) want_corr++;
          if (!in_grid) begin
            edge_words++;
            if (plant == "edge") want = 1;
          end
        end
        got = int'(win_cells[p]);
        if (got != want) begin
          if (errors < 20)
            $display("FAIL event %0d seed %0d (%0d,%0d) part %0d position %0d: got %0d expected %0d",
                     reading, win_seed, eta0, phi0, part, p, got, want);
          errors++;
        end
      end
      if (int'(ecc_corrected) != want_corr || int'(ecc_uncorrectable) != want_bad || win_ecc_err != (want_bad > 0)) begin
        $display("FAIL event %0d seed %0d part %0d: counts %0d/%0d flag %0d, expected %0d/%0d",
                 reading, win_seed, part, ecc_corrected, ecc_uncorrectable, win_ecc_err, want_corr, want_bad);
        errors++;
      end
      if (s.valid && reading < 32) seen_position[eta0][phi0] |= 1 << part;
      corrections += want_corr;
      zeroed += want_bad;
      windows++;
    end else if (ecc_corrected != 0 || ecc_uncorrectable != 0 || win_ecc_err) begin
      $display("FAIL error count outside a window");
      errors++;
    end
  end

  // ERROR INJECTION
  // The flip waits until the event's own word is in the bank, so the write
  // cannot overwrite it, and lands before the reads of the event.
  logic        inject = 1'b0;
  int          inject_bank, inject_address, inject_data;
  logic [17:0] inject_mask;
  bit          inject_done;

  for (genvar b = 0; b < N_BANKS; b++) begin : g_inject
    always @(negedge clk)
      if (inject && inject_bank == b && `GRID_BANK_RAM(b).mem[inject_address][11:0] == 12'(inject_data)) begin
        `GRID_BANK_RAM(b).mem[inject_address] ^= inject_mask;
        inject_done = 1'b1;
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
        int layer, row, phi, bit0, bit1;
        layer = bad_layer[ev]; row = bad_row[ev]; phi = bad_phi[ev];
        bit0 = $urandom_range(17, 0);
        do bit1 = $urandom_range(17, 0); while (bit1 == bit0);
        // event 0 writes buffer 1, the buffer is address bit 7
        inject_bank    = (5 * row + phi + bank_offset(layer)) % 32;
        inject_address = 128 * ((ev + 1) % 2) + first_of(layer) + row;
        inject_data    = energy[ev][first_of(layer) + row][phi];
        inject_mask    = 18'(1) << bit0;
        if (bad_bits[ev] == 2) inject_mask |= 18'(1) << bit1;
        inject_done    = 1'b0;
        while (cycle < start + (15 * first_of(layer) + 15 * row) / 8) @(posedge clk);
        inject <= 1'b1;
        while (!inject_done && cycle < start + EVENT_PROC + 20) @(posedge clk);
        inject <= 1'b0;
        if (!inject_done) begin
          $display("FAIL event %0d: the word to damage never reached bank %0d address %0d", ev, inject_bank,
                   inject_address);
          errors++;
        end else injected++;
      end
    join
    while (cycle < start + EVENT_PROC - 1) @(posedge clk);
  endtask

  initial begin
    int position = 0;
    void'($value$plusargs("plant=%s", plant));
    check_slots();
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
        bad_layer[ev] = ev < 18 ? ev % 5 : $urandom_range(4, 0);
        bad_phi[ev]   = int'(s.phi) + $urandom_range(2, 0) - 1;
        if (bad_phi[ev] < 0) bad_phi[ev] = 0;
        if (bad_phi[ev] > 31) bad_phi[ev] = 31;
        bad_row[ev]   = int'(s.eta) >> coarse_shift(bad_layer[ev]);
        // the injection waits for this word, so it must differ from the one two events before
        while (energy[ev][first_of(bad_layer[ev]) + bad_row[ev]][bad_phi[ev]]
               == (ev >= 2 ? energy[ev - 2][first_of(bad_layer[ev]) + bad_row[ev]][bad_phi[ev]] : 0))
          energy[ev][first_of(bad_layer[ev]) + bad_row[ev]][bad_phi[ev]] = $urandom_range(4095, 1);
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
    if (reading >= 0 && reads_seen[reading] != READS) begin
      $display("FAIL event %0d: %0d read cycles, expected %0d", reading, reads_seen[reading], READS);
      errors++;
    end
    for (int eta = 0; eta < 16; eta++)
      for (int phi = 0; phi < 32; phi++)
        if (seen_position[eta][phi] != 4'hF) begin
          if (errors < 40) $display("FAIL position (%0d,%0d): parts %b read", eta, phi, seen_position[eta][phi]);
          errors++;
        end
    if (corrections == 0 || zeroed == 0 || edge_words == 0) begin
      $display("FAIL injected errors or edge words were never read (%0d corrected, %0d zeroed, %0d edge words)",
               corrections, zeroed, edge_words);
      errors++;
    end
    if (tmr_mismatch) begin
      $display("FAIL triplicated copies disagree");
      errors++;
    end
    $display("grid_store: %0d windows, %0d damaged words, %0d corrected and %0d zeroed reads, %0d edge words, last window at phase %0d of the next period",
             windows, injected, corrections, zeroed, edge_words, latest_phase);
    $display("RESULT grid_store %0d", errors);
    $finish;
  end
endmodule
