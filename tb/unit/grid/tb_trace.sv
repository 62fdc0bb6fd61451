// Decode, seeds and grid windows against the model's trace of a vector case.
module tb_trace;
  import tau_pkg::*;

  logic clk = 1'b0, rst = 1'b1;
  always #5 clk = ~clk;

  cfg_proc_t                cfg = '0;
  logic                     cs_valid = 1'b0, cs_first = 1'b0;
  logic [5:0]               cs_idx = '0;
  logic [N_LANES-1:0][11:0] cs_cell = '0, gain = '0;
  logic [N_LANES-1:0]       cs_uncorr = '0, gain_uncorr = '0;
  logic                     dv_valid, dv_first;
  logic [5:0]               dv_idx;
  logic [N_LANES-1:0][11:0] dv_energy;
  logic                     sd_valid, seed_mismatch, grid_mismatch;
  seed_t [N_SEEDS-1:0]      sd_seed, win_seeds;
  logic [6:0]               sd_lost, win_lost, ecc_corrected, ecc_uncorrectable;
  logic                     win_start, win_valid, win_ecc_err;
  logic [3:0]               win_seed;
  logic [1:0]               win_part;
  logic [N_BANKS-1:0][11:0] win_cells;

  decode_array decoders (.*);
  seed_finder  seeds (.*, .tmr_mismatch(seed_mismatch));
  grid_store   grid (.*, .tmr_mismatch(grid_mismatch));

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // CASE FILES
  localparam int MAX_EVENTS = 64;
  int                  gains [N_LANES][N_CELLS];
  int                  cells [MAX_EVENTS][N_LANES][N_CELLS];
  int                  grids [MAX_EVENTS][N_LANES][N_CELLS];
  seed_t [N_SEEDS-1:0] seed_list [MAX_EVENTS];
  int                  lost [MAX_EVENTS];
  int                  events = 0, errors = 0, lines = 0;

  function automatic int digits(string text, int at, int count);
    int value = 0;
    for (int n = 0; n < count; n++) begin
      byte ch = text[at + n];
      value = value * 16 + (ch >= "a" ? ch - "a" + 10 : ch >= "A" ? ch - "A" + 10 : ch - "0");
    end
    return value;
  endfunction

  task automatic load(string dir);
    int fd, address, data, ev, lane, index, valid, eta, phi, energy, count;
    string text, kind, field;
    fd = $fopen({dir, "/config.txt"}, "r");
    if (fd == 0) begin
      $display("FAIL cannot open %s/config.txt", dir);
      errors++;
      return;
    end
    cfg.lane_enable = '1;
    for (int l = 0; l < N_LAYERS; l++) cfg.weight[l] = 8'd128;
    while ($fgets(text, fd)) begin
      if (text.len() < 2 || text[0] == "#") continue;
      if ($sscanf(text, "W %h %h", address, data) != 2) begin
        $display("FAIL unparsed config line: %s", text);
        errors++;
        continue;
      end
      if (address == 'h100) cfg.lane_enable = data;
      else if (address == 'h101) cfg.seed_threshold = 12'(data);
      else if (address >= 'h104 && address <= 'h108) cfg.weight[address - 'h104] = 8'(data);
      else if (address >= 'h10000 && address < 'h10000 + N_LANES * N_CELLS)
        gains[(address - 'h10000) / N_CELLS][(address - 'h10000) % N_CELLS] = data & 'hFFF;
    end
    $fclose(fd);

    fd = $fopen({dir, "/trace.txt"}, "r");
    if (fd == 0) begin
      $display("FAIL cannot open %s/trace.txt", dir);
      errors++;
      return;
    end
    ev = -1;
    while ($fgets(text, fd)) begin
      if (text.len() < 2 || text[0] == "#") continue;
      kind = text.substr(0, 0);
      lines++;
      case (kind)
        "E": begin
          count = $sscanf(text, "E %d", index);
          ev++;
          if (count != 1 || index != ev || ev >= MAX_EVENTS) begin
            $display("FAIL unexpected event line: %s", text);
            errors++;
          end
        end
        "C", "G": begin
          if ($sscanf(text, "%s %d %s", field, lane, field) != 3 || field.len() != 3 * N_CELLS || lane >= N_LANES) begin
            $display("FAIL unparsed line: %s", text);
            errors++;
          end else
            for (int c = 0; c < N_CELLS; c++)
              if (kind == "C") cells[ev][lane][c] = digits(field, 3 * c, 3);
              else             grids[ev][lane][c] = digits(field, 3 * c, 3);
        end
        "S": begin
          if ($sscanf(text, "S %d %h %h %h %h", index, valid, eta, phi, energy) != 5) begin
            $display("FAIL unparsed line: %s", text);
            errors++;
          end else begin
            seed_list[ev][index].valid  = 1'(valid);
            seed_list[ev][index].eta    = 4'(eta);
            seed_list[ev][index].phi    = 5'(phi);
            seed_list[ev][index].energy = 12'(energy);
          end
        end
        "L": if ($sscanf(text, "L %h", lost[ev]) != 1) begin
          $display("FAIL unparsed line: %s", text);
          errors++;
        end
        "B", "D", "R", "Q": ;
        default: begin
          $display("FAIL unknown line: %s", text);
          errors++;
        end
      endcase
    end
    $fclose(fd);
    events = ev + 1;
  endtask

  // CHECKS
  int decoded = 0, seeds_seen = 0, windows_seen = 0, dv_event = -1, sd_event = 0, win_event = -1;

  always @(posedge clk) if (!rst) begin
    if (dv_valid) begin
      if (dv_first) dv_event++;
      for (int k = 0; k < N_LANES; k++)
        if (int'(dv_energy[k]) != grids[dv_event][k][dv_idx]) begin
          if (errors < 20) $display("FAIL event %0d lane %0d cell %0d: G %0d, model %0d", dv_event, k, dv_idx,
                                    dv_energy[k], grids[dv_event][k][dv_idx]);
          errors++;
        end
      decoded++;
    end
    if (sd_valid) begin
      if (sd_seed != seed_list[sd_event] || int'(sd_lost) != lost[sd_event]) begin
        $display("FAIL event %0d: seeds or lost count differ from the model", sd_event);
        for (int i = 0; i < N_SEEDS; i++)
          $display("  %0d: v%0d (%0d,%0d) %0d, model v%0d (%0d,%0d) %0d", i, sd_seed[i].valid, sd_seed[i].eta,
                   sd_seed[i].phi, sd_seed[i].energy, seed_list[sd_event][i].valid, seed_list[sd_event][i].eta,
                   seed_list[sd_event][i].phi, seed_list[sd_event][i].energy);
        errors++;
      end
      sd_event++;
      seeds_seen++;
    end
    if (win_start) win_event++;
    // every window word against the model's grid, in the rotated order of its part
    if (win_valid && win_event >= 0 && win_seeds[win_seed].valid) begin
      for (int p = 0; p < N_BANKS; p++) begin
        int layer, i, j, row, phi, want;
        layer = -1;
        i = p / 5; j = p % 5;
        case (win_part)
          2'd0: if (p < 25) layer = LAYER_EM2;
          2'd1: if (p < 25) layer = LAYER_EM1;
          2'd2: if (p < 15) layer = LAYER_HAD;
          default: if (p < 10) layer = LAYER_PS;
                   else if (p >= 16 && p < 26) begin
                     layer = LAYER_EM3;
                     i = (p - 16) / 5; j = (p - 16) % 5;
                   end
        endcase
        want = 0;
        if (layer >= 0) begin
          int eta0, c;
          eta0 = win_seeds[win_seed].eta;
          c = 1 << coarse_shift(layer);
          row = (eta0 - 2 + 4 * c) / c - 4 + i;
          phi = int'(win_seeds[win_seed].phi) - 2 + j;
          if (row >= 0 && row < (16 >> coarse_shift(layer)) && phi >= 0 && phi < 32)
            want = grids[win_event][phi][first_of(layer) + row];
        end
        if (int'(win_cells[p]) != want) begin
          if (errors < 20) $display("FAIL event %0d seed %0d part %0d position %0d: %0d, model %0d", win_event, win_seed,
                                    win_part, p, win_cells[p], want);
          errors++;
        end
      end
      if (win_part == 2'd0) begin
        // the centre of a seed's EM2 window is the seed itself
        if (win_cells[12] != win_seeds[win_seed].energy) begin
          $display("FAIL event %0d seed %0d: window centre %0d, seed energy %0d", win_event, win_seed, win_cells[12],
                   win_seeds[win_seed].energy);
          errors++;
        end
        windows_seen++;
      end
    end
  end

  // STIMULUS
  initial begin
    string dir;
    if (!$value$plusargs("case=%s", dir)) dir = "tests/cases/unit";
    load(dir);
    if (events == 0) begin
      $display("FAIL no events in %s", dir);
      errors++;
    end
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);
    for (int ev = 0; ev < events; ev++) begin
      int start;
      start = cycle;
      for (int k = 0; k < N_CELLS; k++) begin
        while (cycle < start + (15 * k) / 8 + 2) @(posedge clk);
        cs_valid <= 1'b1;
        cs_first <= k == 0;
        cs_idx   <= 6'(k);
        for (int lane = 0; lane < N_LANES; lane++) begin
          cs_cell[lane] <= 12'(cells[ev][lane][k]);
          gain[lane]    <= 12'(gains[lane][k]);
        end
        @(posedge clk);
        cs_valid <= 1'b0;
      end
      while (cycle < start + EVENT_PROC) @(posedge clk);
    end
    repeat (2 * EVENT_PROC) @(posedge clk);

    if (decoded != events * N_CELLS || seeds_seen != events || win_event != events - 1 || windows_seen == 0) begin
      $display("FAIL %0d rows, %0d seed lists, %0d window sets for %0d events", decoded, seeds_seen, win_event + 1, events);
      errors++;
    end
    if (seed_mismatch || grid_mismatch) begin
      $display("FAIL triplicated copies disagree");
      errors++;
    end
    $display("trace: %0d events from %s, %0d lines, %0d rows, %0d seed windows", events, dir, lines, decoded, windows_seen);
    $display("RESULT trace %0d", errors);
    $finish;
  end
endmodule
