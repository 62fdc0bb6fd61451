// Decode array against the grid energy formula on random and edge values.
module tb_decode;
  import tau_pkg::*;

  localparam int LATENCY = 5;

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

  decode_array dut (.*);

  // REFERENCE
  function automatic int widen(int code);
    int e = (code >> 8) & 7, m = code & 255;
    return e == 0 ? m : (256 + m) << (e - 1);
  endfunction

  function automatic int grid_energy(int word, int g, int w, bit enabled, bit uncorr, bit gain_bad);
    longint product;
    int value;
    if (!enabled || uncorr || gain_bad) return 0;
    if (word & 'h800) return 4095;
    product = longint'(widen(word & 'h7FF)) * longint'((g * w) >> 2);
    value = int'((product + (64'd1 << 17)) >> 18);
    return value > 4095 ? 4095 : value;
  endfunction

  // EXPECTED PIPELINE
  typedef struct {
    bit valid, first;
    int idx;
    int energy [N_LANES];
  } row_t;

  row_t expected [$];
  int errors = 0, rows = 0, saturated = 0, zeros = 0;

  function automatic int pick_code();
    case ($urandom_range(7, 0))
      0: return 0;
      1: return 'h7FF;
      2: return 'h0FF;
      3: return 'h100;
      4: return 'h600 + $urandom_range(255, 0);
      default: return $urandom_range('h7FF, 0);
    endcase
  endfunction

  function automatic int pick_gain();
    case ($urandom_range(5, 0))
      0: return 0;
      1: return 4095;
      2: return 1024;
      default: return $urandom_range(4095, 0);
    endcase
  endfunction

  task automatic check();
    row_t want;
    want = expected.pop_front();
    if (dv_valid !== want.valid || (want.valid && (dv_first !== want.first || int'(dv_idx) != want.idx))) begin
      $display("FAIL strobes: valid %0d first %0d idx %0d, expected %0d %0d %0d", dv_valid, dv_first, dv_idx,
               want.valid, want.first, want.idx);
      errors++;
    end
    if (want.valid) begin
      rows++;
      for (int k = 0; k < N_LANES; k++) begin
        if (int'(dv_energy[k]) != want.energy[k]) begin
          if (errors < 20) $display("FAIL lane %0d idx %0d: got %0d expected %0d", k, want.idx, dv_energy[k], want.energy[k]);
          errors++;
        end
        if (want.energy[k] == 4095) saturated++;
        if (want.energy[k] == 0) zeros++;
      end
    end
  endtask

  initial begin
    row_t idle;
    idle.valid = 0;
    repeat (LATENCY) expected.push_back(idle);
    repeat (2) @(negedge clk);
    rst = 1'b0;

    for (int n = 0; n < 20000; n++) begin
      row_t now;
      @(negedge clk);
      check();
      if (n % 500 == 0) begin
        cfg.lane_enable = n < 10000 ? '1 : {$urandom, $urandom} >> $urandom_range(8, 0);
        for (int l = 0; l < N_LAYERS; l++)
          case ($urandom_range(3, 0))
            0: cfg.weight[l] = 8'd128;
            1: cfg.weight[l] = 8'd255;
            2: cfg.weight[l] = 8'($urandom_range(3, 0));
            default: cfg.weight[l] = 8'($urandom);
          endcase
      end
      now.valid = $urandom_range(3, 0) != 0;
      now.idx   = $urandom_range(47, 0);
      now.first = now.valid && now.idx == 0;
      cs_valid  = now.valid;
      cs_first  = now.first;
      cs_idx    = 6'(now.idx);
      for (int k = 0; k < N_LANES; k++) begin
        cs_cell[k]     = {$urandom_range(15, 0) == 0, 11'(pick_code())};
        gain[k]        = 12'(pick_gain());
        cs_uncorr[k]   = $urandom_range(31, 0) == 0;
        gain_uncorr[k] = $urandom_range(31, 0) == 0;
        now.energy[k]  = grid_energy(int'(cs_cell[k]), int'(gain[k]), int'(cfg.weight[layer_of(now.idx)]),
                                     cfg.lane_enable[k], cs_uncorr[k], gain_uncorr[k]);
      end
      expected.push_back(now);
    end
    @(negedge clk);
    check();
    expected.push_back(idle);
    cs_valid = 1'b0;
    @(negedge clk);
    repeat (LATENCY + 2) begin
      check();
      expected.push_back(idle);
      @(negedge clk);
    end

    if (saturated == 0 || zeros == 0) begin
      $display("FAIL edge values never reached");
      errors++;
    end
    $display("decode: %0d rows, %0d saturated and %0d zero cells", rows, saturated, zeros);
    $display("RESULT decode %0d", errors);
    $finish;
  end
endmodule
