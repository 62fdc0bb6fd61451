// Pileup unit against the model's trace of quiet sums, pushes and densities.
module tb_trace;
  import tau_pkg::*;

  localparam int MAX_EVENTS = 256;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  cfg_proc_t                       cfg;
  logic                            cs_valid = 1'b0;
  logic [5:0]                      cs_idx = '0;
  logic [N_LANES-1:0][11:0]        cs_cell = '0;
  logic [N_LANES-1:0]              cs_uncorr = '0;
  logic                            st_valid = 1'b0;
  logic [N_LANES-1:0]              st_lane_bad = '0;
  logic [N_REGIONS-1:0][1:0][15:0] density;
  logic                            mt_ack, mt_corrected, mt_uncorr, mismatch;
  logic [19:0]                     mt_rdata;

  logic [2:0]                      q_valid;
  logic [2:0][5:0]                 q_idx;
  logic [2:0][N_LANES-1:0][10:0]   q_energy;

  pileup_entry entry (
    .clk, .rst, .lane_enable(cfg.lane_enable), .ceiling_em(cfg.ceiling_em), .ceiling_had(cfg.ceiling_had),
    .valid(cs_valid), .idx(cs_idx), .word(cs_cell), .uncorr(cs_uncorr), .q_valid, .q_idx, .q_energy
  );

  pileup dut (
    .clk, .rst, .cfg, .q_valid, .q_idx, .q_energy, .st_valid, .st_lane_bad, .density,
    .mt_req(1'b0), .mt_write(1'b0), .mt_scrub(1'b0), .mt_addr('0), .mt_wdata('0),
    .mt_ack, .mt_rdata, .mt_corrected, .mt_uncorr, .mismatch
  );

  int passed = 0, failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      if (failed <= 20) $display("FAIL %s", what);
    end
  endtask

  // STIMULUS
  int                 n_events;
  logic [11:0]        cells [MAX_EVENTS][N_LANES][N_CELLS];
  logic [N_LANES-1:0] bad [MAX_EVENTS];
  logic [15:0]        density_model [MAX_EVENTS][N_REGIONS][2];
  logic [19:0]        quiet_model [MAX_EVENTS][N_REGIONS][2];
  bit                 pushed_model [MAX_EVENTS][N_REGIONS][2];

  task automatic load(input string path);
    int fd, count, number;
    string word;
    logic [31:0] value;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", path);
    count = $fscanf(fd, "%s %d", word, n_events);
    if (count != 2 || word != "CFG" || n_events > MAX_EVENTS) $fatal(1, "bad stimulus header");
    cfg = '0;
    void'($fscanf(fd, "%h", value)); cfg.lane_enable = value;
    void'($fscanf(fd, "%h", value)); cfg.ceiling_em = 10'(value);
    void'($fscanf(fd, "%h", value)); cfg.ceiling_had = 10'(value);
    for (int layer = 0; layer < N_LAYERS; layer++) begin
      void'($fscanf(fd, "%h", value));
      cfg.weight[layer] = 8'(value);
    end
    for (int i = 0; i < 16; i++) begin
      count = $fscanf(fd, "%h", value);
      if (count != 1) $fatal(1, "bad configuration line");
      cfg.pileup_factor[i / 2][i % 2] = 16'(value);
    end
    for (int n = 0; n < n_events; n++) begin
      count = $fscanf(fd, "%s %d %h", word, number, value);
      if (count != 3 || word != "EV" || number != n) $fatal(1, "bad event line for event %0d", n);
      bad[n] = value;
      for (int l = 0; l < N_LANES; l++) begin
        count = $fscanf(fd, "%s", word);
        if (word != "C") $fatal(1, "bad cell line");
        for (int k = 0; k < N_CELLS; k++) begin
          count = $fscanf(fd, "%h", value);
          if (count != 1) $fatal(1, "bad cell value");
          cells[n][l][k] = 12'(value);
        end
      end
      for (int i = 0; i < 16; i++) begin
        logic [31:0] d, q;
        int p;
        count = $fscanf(fd, "%s %h %h %d", word, d, q, p);
        if (count != 4 || word != "X") $fatal(1, "bad expectation line");
        density_model[n][i / 2][i % 2] = 16'(d);
        quiet_model[n][i / 2][i % 2] = 20'(q);
        pushed_model[n][i / 2][i % 2] = p != 0;
      end
    end
    $fclose(fd);
  endtask

  // DRIVER, as in the reference testbench
  int status_event = -1;

  task automatic drive_cell(input int n, input int k);
    cs_valid = 1'b1;
    cs_idx   = 6'(k);
    for (int l = 0; l < N_LANES; l++) cs_cell[l] = cells[n][l][k];
  endtask

  task automatic run_period(input int prev, input int n);
    for (int p = 0; p < EVENT_PROC; p++) begin
      @(negedge clk);
      cs_valid = 1'b0;
      st_valid = 1'b0;
      if (prev >= 0 && p == 0) drive_cell(prev, N_CELLS - 1);
      if (prev >= 0 && p == 1) begin
        st_valid     = 1'b1;
        st_lane_bad  = bad[prev];
        status_event = prev;
      end
      if (n >= 0)
        for (int k = 0; k < N_CELLS - 1; k++)
          if (p == (15 * k) / 8 + 2) drive_cell(n, k);
    end
  endtask

  // CHECKS
  always @(posedge clk)
    if (st_valid) begin
      @(negedge clk);
      for (int r = 0; r < N_REGIONS; r++)
        for (int g = 0; g < 2; g++)
          check(density[r][g] == density_model[status_event][r][g],
                $sformatf("event %0d D %0d %0d %h model %h", status_event, r, g, density[r][g],
                          density_model[status_event][r][g]));
    end

  always @(posedge clk)
    if (dut.writing)
      for (int h = 0; h < 2; h++) begin
        int r, g;
        r = 4 * int'(dut.write_index[0]) + 2 * int'(dut.write_index[2]) + h;
        g = int'(dut.write_index[1]);
        check(dut.push_word[h] == quiet_model[status_event][r][g],
              $sformatf("event %0d Q %0d %0d %h model %h", status_event, r, g, dut.push_word[h],
                        quiet_model[status_event][r][g]));
        check(dut.push_flags[r] == pushed_model[status_event][r][g],
              $sformatf("event %0d push of region %0d %0d model %0d", status_event, r, dut.push_flags[r],
                        pushed_model[status_event][r][g]));
      end

  initial begin
    string path;
    if (!$value$plusargs("stimulus=%s", path)) $fatal(1, "no +stimulus= given");
    load(path);
    repeat (3) @(negedge clk);
    rst = 1'b0;
    repeat (60) @(negedge clk);
    for (int n = 0; n <= n_events; n++)
      run_period(n == 0 ? -1 : n - 1, n < n_events ? n : -1);
    repeat (100) @(negedge clk);
    check(passed == 48 * n_events, $sformatf("%0d checks for %0d events", passed, n_events));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "pileup trace test failed");
    $finish;
  end
endmodule
