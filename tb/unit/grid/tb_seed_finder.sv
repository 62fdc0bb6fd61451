// Seed finder against a reference search on random and directed grids.
module tb_seed_finder;
  import tau_pkg::*;

  localparam int DV_DELAY = 7;             // cell stream (2) plus the decode pipeline (5)

  logic clk = 1'b0, rst = 1'b1;
  always #5 clk = ~clk;

  cfg_proc_t                cfg;
  logic                     dv_valid = 1'b0, dv_first = 1'b0;
  logic [5:0]               dv_idx = '0;
  logic [N_LANES-1:0][11:0] dv_energy = '0;
  logic                     sd_valid, tmr_mismatch;
  seed_t [N_SEEDS-1:0]      sd_seed;
  logic [6:0]               sd_lost;

  seed_finder dut (.*);

  int errors = 0, events = 0, worst_phase = 0;
  int grid [16][32];
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // REFERENCE
  function automatic int at(int eta, int phi);
    if (eta < 0 || eta > 15 || phi < 0 || phi > 31) return 0;
    return grid[eta][phi];
  endfunction

  function automatic bit is_peak(int eta, int phi, int threshold);
    int g = grid[eta][phi];
    if (g <= threshold) return 0;
    if (!(g > at(eta-1, phi-1) && g > at(eta-1, phi) && g > at(eta-1, phi+1) && g > at(eta, phi-1))) return 0;
    if (!(g >= at(eta, phi+1) && g >= at(eta+1, phi-1) && g >= at(eta+1, phi) && g >= at(eta+1, phi+1))) return 0;
    return 1;
  endfunction

  seed_t expected [N_SEEDS];
  int    expected_lost;

  function automatic void reference(int threshold);
    int energy [$], scan [$];
    bit taken [$];
    for (int eta = 0; eta < 16; eta++)
      for (int phi = 0; phi < 32; phi++)
        if (is_peak(eta, phi, threshold)) begin
          energy.push_back(grid[eta][phi]);
          scan.push_back(32 * eta + phi);
          taken.push_back(0);
        end
    expected_lost = energy.size() > 16 ? energy.size() - 16 : 0;
    for (int i = 0; i < N_SEEDS; i++) begin
      int best = -1;
      for (int c = 0; c < energy.size(); c++)
        if (!taken[c] && (best < 0 || energy[c] > energy[best])) best = c;
      expected[i] = '0;
      if (best >= 0) begin
        taken[best] = 1;
        expected[i].valid  = 1'b1;
        expected[i].eta    = 4'(scan[best] / 32);
        expected[i].phi    = 5'(scan[best] % 32);
        expected[i].energy = 12'(energy[best]);
      end
    end
  endfunction

  // ONE EVENT
  // Rows follow the deskew read schedule, index k at phase floor(15k/8) plus the delay.
  task automatic run_event(string name, int threshold);
    int start, seen = 0, phase = -1;
    cfg.seed_threshold = 12'(threshold);
    reference(threshold);
    @(posedge clk);
    start = cycle;
    fork
      begin
        for (int k = 0; k < N_CELLS; k++) begin
          while (cycle < start + (15 * k) / 8 + DV_DELAY) @(posedge clk);
          dv_valid <= 1'b1;
          dv_first <= k == 0;
          dv_idx   <= 6'(k);
          for (int phi = 0; phi < 32; phi++)
            dv_energy[phi] <= k < 16 ? 12'(grid[k][phi]) : 12'($urandom);
          @(posedge clk);
          dv_valid <= 1'b0;
        end
      end
      begin
        while (cycle < start + EVENT_PROC) begin
          @(posedge clk);
          if (sd_valid) begin
            seen++;
            phase = cycle - start - 1;
            for (int i = 0; i < N_SEEDS; i++)
              if (sd_seed[i] != expected[i]) begin
                if (errors < 20)
                  $display("FAIL %s seed %0d: got v%0d (%0d,%0d) %0d, expected v%0d (%0d,%0d) %0d", name, i,
                           sd_seed[i].valid, sd_seed[i].eta, sd_seed[i].phi, sd_seed[i].energy,
                           expected[i].valid, expected[i].eta, expected[i].phi, expected[i].energy);
                errors++;
              end
            if (int'(sd_lost) != expected_lost) begin
              $display("FAIL %s lost %0d expected %0d", name, sd_lost, expected_lost);
              errors++;
            end
          end
        end
      end
    join
    if (seen != 1) begin
      $display("FAIL %s: %0d seed pulses in the event period", name, seen);
      errors++;
    end
    if (phase > worst_phase) worst_phase = phase;
    if (phase > 88) begin
      $display("FAIL %s: seeds at phase %0d, after 88", name, phase);
      errors++;
    end
    events++;
  endtask

  // GRIDS
  task automatic fill(int top);
    for (int eta = 0; eta < 16; eta++)
      for (int phi = 0; phi < 32; phi++) grid[eta][phi] = $urandom_range(top, 0);
  endtask

  task automatic clear();
    for (int eta = 0; eta < 16; eta++)
      for (int phi = 0; phi < 32; phi++) grid[eta][phi] = 0;
  endtask

  initial begin
    cfg = '0;
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);

    clear();
    run_event("empty", 15);

    // 128 peaks with rising energy, so every one enters the list
    clear();
    for (int eta = 0; eta < 16; eta += 2)
      for (int phi = 0; phi < 32; phi += 2) grid[eta][phi] = 100 + 16 * eta + phi;
    run_event("128 rising", 15);

    // 128 equal peaks, ties go to the lower scan index
    clear();
    for (int eta = 1; eta < 16; eta += 2)
      for (int phi = 1; phi < 32; phi += 2) grid[eta][phi] = 500;
    run_event("128 equal", 15);

    // 15 and 1 peaks per row pair, odd counts at every row end
    clear();
    for (int eta = 0; eta < 16; eta += 2) begin
      for (int phi = 0; phi <= 28; phi += 2) grid[eta][phi] = 20 + 4 * eta + phi;
      grid[eta+1][31] = 300 - eta;
    end
    run_event("15 and 1", 15);

    // threshold edge
    clear();
    grid[3][4] = 15; grid[7][9] = 16; grid[0][0] = 4095; grid[15][31] = 17;
    run_event("threshold", 15);

    // plateaus and ties against neighbours
    for (int n = 0; n < 40; n++) begin
      fill(3);
      run_event("ties", n % 3);
    end

    for (int n = 0; n < 200; n++) begin
      case (n % 4)
        0: fill(4095);
        1: fill(60);
        2: begin
          fill(20);
          for (int m = 0; m < 25; m++) grid[$urandom_range(15, 0)][$urandom_range(31, 0)] = $urandom_range(4095, 0);
        end
        default: begin
          clear();
          for (int m = 0; m < 12; m++) grid[$urandom_range(15, 0)][$urandom_range(31, 0)] = $urandom_range(400, 0);
        end
      endcase
      run_event("random", $urandom_range(40, 0));
    end

    if (tmr_mismatch) begin
      $display("FAIL triplicated copies disagree");
      errors++;
    end
    $display("seed_finder: %0d events, latest result at phase %0d", events, worst_phase);
    $display("RESULT seed_finder %0d", errors);
    $finish;
  end
endmodule
