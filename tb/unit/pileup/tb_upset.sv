// Single upsets on the path from the deskew reader into the pileup history.
module upset_system
  import tau_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  cfg_proc_t                       cfg,
  input  logic [N_LANES-1:0]              lane_start_toggle,
  input  logic [N_LANES-1:0][3:0]         lane_frame,
  input  logic                            write_enable,
  input  logic [9:0]                      write_address,
  input  logic [N_LANES-1:0][17:0]        write_code,
  output logic [N_REGIONS-1:0][1:0][15:0] density
);
  logic                          ram_we;
  logic [9:0]                    ram_addr;
  logic [N_LANES-1:0]            ram_spare;
  logic [N_LANES-1:0][17:0]      ram_rdata, unused_rdata_a;
  logic                          rd_issue, cs_valid, cs_first, st_valid, st_ecc_err, st_aligned, q_st_valid;
  logic [5:0]                    rd_idx, cs_idx, ecc_corrected, ecc_uncorrectable;
  logic [N_LANES-1:0][11:0]      cs_cell;
  logic [N_LANES-1:0]            cs_uncorr, st_lane_bad, q_lane_bad;
  logic [3:0]                    st_tag;
  logic [1:0]                    ref_valid;
  logic [1:0][3:0]               ref_lane;
  logic [2:0]                    q_valid;
  logic [2:0][5:0]               q_idx;
  logic [2:0][N_LANES-1:0][10:0] q_energy;
  logic                          reader_mismatch, pileup_mismatch, mt_ack, mt_corrected, mt_uncorr;
  logic [19:0]                   mt_rdata;

  for (genvar l = 0; l < N_LANES; l++) begin : g_lane
    // Port A only writes, and its address rests on the status row between frames, where the
    // reader's sweep writes. Its reads are waived from the RAM's collision check because the
    // word read is not used.
    tdp_ram #(.AW(10), .DW(18), .OUTREG_B(1'b1), .CHECK_READ_A(1'b0)) deskew_ram (
      .clk_a(clk), .we_a(write_enable), .addr_a(write_address), .wdata_a(write_code[l]), .rdata_a(unused_rdata_a[l]),
      .clk_b(clk), .we_b(ram_we), .addr_b({ram_addr[9:1], ram_addr[0] | ram_spare[l]}), .wdata_b(18'd0), .rdata_b(ram_rdata[l])
    );
  end

  deskew_reader reader (
    .clk, .rst, .lane_enable(cfg.lane_enable), .ceiling_em(cfg.ceiling_em), .ceiling_had(cfg.ceiling_had),
    .lane_locked('1), .lane_start_toggle, .lane_frame,
    .ram_we, .ram_addr, .ram_spare, .ram_rdata, .rd_issue, .rd_idx,
    .cs_valid, .cs_first, .cs_idx, .cs_cell, .cs_uncorr,
    .st_valid, .st_lane_bad, .st_tag, .st_ecc_err, .st_aligned,
    .q_valid, .q_idx, .q_energy, .q_st_valid, .q_lane_bad,
    .ecc_corrected, .ecc_uncorrectable, .ref_valid, .ref_lane, .mismatch(reader_mismatch)
  );

  pileup pileup_unit (
    .clk, .rst, .cfg, .q_valid, .q_idx, .q_energy, .st_valid(q_st_valid), .st_lane_bad(q_lane_bad), .density,
    .mt_req(1'b0), .mt_write(1'b0), .mt_scrub(1'b0), .mt_addr('0), .mt_wdata('0),
    .mt_ack, .mt_rdata, .mt_corrected, .mt_uncorr, .mismatch(pileup_mismatch)
  );
endmodule

module tb_upset;
  import tau_pkg::*;

  localparam int N_EVENTS    = 90;
  localparam int FIRST_FLIP  = 8;         // events before it fill the history
  localparam int WRITE_PHASE = 10;        // first deskew write of a frame
  localparam int START_PHASE = 66;        // frame start toggle

  // Bit positions in the reader's pipe_t, {aligned, ram_we, ram_addr, issue, status, idx}.
  // Stage 4 is the check of the read words, stage 6 the status valid into the pileup.
  localparam int PIPE_ISSUE4  = 33;
  localparam int PIPE_STATUS6 = 29;
  localparam int PIPE_IDX4    = 18;
  localparam int PIPE_ADDR    = 34;
  localparam int PIPE_BITS    = 46;

  // The checked tag in the reader's state_t, above arrived, arriving, toggle_last and sweep.
  localparam int STATE_CHECKED = 100;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  cfg_proc_t                       cfg;
  logic [N_LANES-1:0]              lane_start_toggle = '0;
  logic [N_LANES-1:0][3:0]         lane_frame = '0;
  logic                            write_enable = 1'b0;
  logic [9:0]                      write_address = '0;
  logic [N_LANES-1:0][11:0]        write_word = '0;
  logic [N_LANES-1:0][17:0]        write_code, write_spoil = '0;
  logic [N_REGIONS-1:0][1:0][15:0] density_clean, density_hit;

  for (genvar l = 0; l < N_LANES; l++) begin : g_encode
    logic [17:0] code;
    secded_enc #(.DW(12)) encoder (.data(write_word[l]), .code(code));
    assign write_code[l] = code ^ write_spoil[l];
  end

  upset_system clean (.clk, .rst, .cfg, .lane_start_toggle, .lane_frame, .write_enable, .write_address,
                      .write_code, .density(density_clean));
  upset_system hit   (.clk, .rst, .cfg, .lane_start_toggle, .lane_frame, .write_enable, .write_address,
                      .write_code, .density(density_hit));

  int passed = 0, failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // STIMULUS
  logic [11:0] cells [N_EVENTS][N_LANES][N_CELLS];
  logic        spoil [N_EVENTS][N_LANES][N_CELLS];
  logic [3:0]  status_tag [N_EVENTS][N_LANES];

  function automatic void make_event(input int n);
    for (int l = 0; l < N_LANES; l++) begin
      for (int c = 0; c < N_CELLS; c++) begin
        int pick = $urandom_range(0, 99);
        if (pick < 70)      cells[n][l][c] = 12'($urandom_range(0, 99));
        else if (pick < 80) cells[n][l][c] = 12'($urandom_range(0, 699));
        else if (pick < 95) cells[n][l][c] = 12'($urandom_range(0, 2047));
        else                cells[n][l][c] = 12'($urandom_range(2048, 4095));
        spoil[n][l][c] = $urandom_range(0, 199) == 0;
      end
      status_tag[n][l] = 4'(n);
    end
    if (n % 5 == 2) status_tag[n][(7 * n) % N_LANES] = 4'(n + 3);
    // Quiet cells where the corrected words are upset, so the flip shows
    // when it is not masked.
    cells[n][3][14] = 12'd50;
    cells[n][17][22] = 12'd60;
    spoil[n][3][14] = 1'b0;
    spoil[n][17][22] = 1'b0;
  endfunction

  // DRIVER
  // Frame n is written at {n mod 16, c} and its start toggles late in the
  // same period, so the reader reads it in the next one.
  int event_now = -1;

  task automatic run_period(input int n);
    for (int p = 0; p < EVENT_PROC; p++) begin
      @(negedge clk);
      write_enable = 1'b0;
      write_spoil  = '0;
      if (n >= 0 && n < N_EVENTS) begin
        if (p == WRITE_PHASE) begin
          event_now = n;
          for (int l = 0; l < N_LANES; l++) lane_frame[l] = 4'(n);
        end
        if (p >= WRITE_PHASE && p <= WRITE_PHASE + N_CELLS) begin
          int c = p - WRITE_PHASE;
          write_enable  = 1'b1;
          write_address = {4'(n), 6'(c)};
          for (int l = 0; l < N_LANES; l++)
            if (c == STATUS_IDX) write_word[l] = {3'b111, 5'd0, status_tag[n][l]};
            else begin
              write_word[l] = cells[n][l][c];
              if (spoil[n][l][c]) write_spoil[l] = 18'h00011;
            end
        end
        if (p == START_PHASE) lane_start_toggle = ~lane_start_toggle;
      end
    end
  endtask

  // COMPARISON
  // Every push, push flag, pointer and density of the upset system must equal
  // the clean one, in every cycle.
  int differences = 0;
  bit compare_on = 1'b0;

  always @(posedge clk)
    if (compare_on) begin
      logic same;
      same = density_hit == density_clean
          && hit.pileup_unit.ctrl == clean.pileup_unit.ctrl
          && hit.pileup_unit.pointer == clean.pileup_unit.pointer
          && hit.pileup_unit.table_write == clean.pileup_unit.table_write
          && (!clean.pileup_unit.writing || hit.pileup_unit.push_word == clean.pileup_unit.push_word);
      if (!same) begin
        if (differences < 10)
          $display("%0t: upset system differs from the clean one in event %0d", $time, event_now);
        differences++;
      end
    end

  // QUIET STREAM OF THE CLEAN READER
  // The copies carry the same cells and status as the decode path.
  int stream_errors = 0, pushes = 0, nonzero_pushes = 0;

  function automatic logic [10:0] narrow(input logic [11:0] value, input bit uncorr, input bit enabled,
                                         input logic [9:0] ceiling);
    logic [10:0] energy;
    if (!enabled || uncorr || value[11] || value[10] || value[9:0] >= ceiling) return '0;
    case (value[9:8])
      2'd0:    energy = {3'd0, value[7:0]};
      2'd1:    energy = {2'd0, 1'b1, value[7:0]};
      2'd2:    energy = {1'b0, 1'b1, value[7:0], 1'b0};
      default: energy = {1'b1, value[7:0], 2'd0};
    endcase
    return energy;
  endfunction

  // The quiet copies hold a cell one cycle after the decode path.
  logic                     last_valid = 1'b0;
  logic [5:0]               last_idx;
  logic [N_LANES-1:0][11:0] last_cell;
  logic [N_LANES-1:0]       last_uncorr;

  always @(posedge clk) begin
    if (clean.q_st_valid != clean.st_valid || (clean.st_valid && clean.q_lane_bad != clean.st_lane_bad))
      stream_errors++;
    for (int k = 0; k < 3; k++) begin
      if (clean.q_valid[k] != last_valid) stream_errors++;
      if (last_valid) begin
        logic [9:0] ceiling;
        ceiling = (last_idx >= 32 && last_idx < 40) ? cfg.ceiling_had : cfg.ceiling_em;
        if (clean.q_idx[k] != last_idx) stream_errors++;
        for (int l = 0; l < N_LANES; l++)
          if (clean.q_energy[k][l] != narrow(last_cell[l], last_uncorr[l], cfg.lane_enable[l], ceiling))
            stream_errors++;
      end
    end
    last_valid  <= clean.cs_valid;
    last_idx    <= clean.cs_idx;
    last_cell   <= clean.cs_cell;
    last_uncorr <= clean.cs_uncorr;
    if (clean.pileup_unit.writing)
      for (int h = 0; h < 2; h++) begin
        pushes += int'(|clean.pileup_unit.table_write);
        nonzero_pushes += int'(clean.pileup_unit.push_word[h] != 0);
      end
  end

  // UPSETS
  // Each upset is one bit of one register in the upset system, made in the
  // cycle in which that register holds the named cell or status. With
  // +flip_all every copy of the bit is flipped together, which must show,
  // and +only=N makes upset N alone.
  bit flip_all, active;
  int only = -1;
  int flip_count = 0;
  int differences_before;
  string flip_name;

  task automatic wait_cell(input int c);
    do @(negedge clk); while (!(hit.cs_valid && hit.cs_idx == 6'(c)));
  endtask

  task automatic wait_quiet(input int c);
    do @(negedge clk); while (!(hit.q_valid[2] && hit.q_idx[2] == 6'(c)));
  endtask

  task automatic wait_issue(input int c);
    do @(negedge clk); while (!(hit.reader.pipe.issue[3] && hit.reader.pipe.idx[3] == 6'(c)));
  endtask

  // The port B address is issued for one cycle only, so the flip must meet an issued read.
  task automatic wait_address(input int c);
    do @(negedge clk); while (!(hit.reader.pipe.issue[0] && hit.reader.pipe.ram_addr[5:0] == 6'(c)));
  endtask

  task automatic wait_status(input int stage);
    do @(negedge clk); while (!hit.reader.pipe.status[stage]);
  endtask

  task automatic next_flip(input string name);
    wait (event_now >= FIRST_FLIP + 3 * flip_count);
    active    = only < 0 || only == flip_count;
    flip_name = name;
    differences_before = differences;
  endtask

  task automatic flip_done(input bit applied);
    check(!active || applied, $sformatf("upset %0d (%s) applied", flip_count, flip_name));
    flip_count++;
    // Three events for the upset's cell to be read and pushed, and for the
    // densities that follow.
    wait (event_now >= FIRST_FLIP + 3 * flip_count);
    check(differences == differences_before,
          $sformatf("upset %0d (%s): %0d cycles differ", flip_count - 1, flip_name,
                    differences - differences_before));
  endtask

  // Flips one bit of the kept quiet copy k of the reader, or of every copy.
  task automatic flip_copy(input int b);
    if (!active) return;
    hit.reader.quiet_entry.g_copy[0].flop.q[b] = ~hit.reader.quiet_entry.g_copy[0].flop.q[b];
    if (flip_all) begin
      hit.reader.quiet_entry.g_copy[1].flop.q[b] = ~hit.reader.quiet_entry.g_copy[1].flop.q[b];
      hit.reader.quiet_entry.g_copy[2].flop.q[b] = ~hit.reader.quiet_entry.g_copy[2].flop.q[b];
    end
  endtask

  task automatic flip_held(input int b);
    if (!active) return;
    hit.reader.quiet_entry.g_held[1].flop.q[b] = ~hit.reader.quiet_entry.g_held[1].flop.q[b];
    if (flip_all) begin
      hit.reader.quiet_entry.g_held[0].flop.q[b] = ~hit.reader.quiet_entry.g_held[0].flop.q[b];
      hit.reader.quiet_entry.g_held[2].flop.q[b] = ~hit.reader.quiet_entry.g_held[2].flop.q[b];
    end
  endtask

  task automatic flip_pipe(input int b);
    if (!active) return;
    hit.reader.pipe_reg.flop1.q[b] = ~hit.reader.pipe_reg.flop1.q[b];
    if (flip_all) begin
      hit.reader.pipe_reg.flop0.q[b] = ~hit.reader.pipe_reg.flop0.q[b];
      hit.reader.pipe_reg.flop2.q[b] = ~hit.reader.pipe_reg.flop2.q[b];
    end
  endtask

  task automatic flip_lane_bad(input int b);
    if (!active) return;
    hit.reader.lane_bad_reg.flop2.q[b] = ~hit.reader.lane_bad_reg.flop2.q[b];
    if (flip_all) begin
      hit.reader.lane_bad_reg.flop0.q[b] = ~hit.reader.lane_bad_reg.flop0.q[b];
      hit.reader.lane_bad_reg.flop1.q[b] = ~hit.reader.lane_bad_reg.flop1.q[b];
    end
  endtask

  task automatic flip_status_bad(input int b);
    if (!active) return;
    hit.reader.status_bad_reg.flop0.q[b] = ~hit.reader.status_bad_reg.flop0.q[b];
    if (flip_all) begin
      hit.reader.status_bad_reg.flop1.q[b] = ~hit.reader.status_bad_reg.flop1.q[b];
      hit.reader.status_bad_reg.flop2.q[b] = ~hit.reader.status_bad_reg.flop2.q[b];
    end
  endtask

  task automatic flip_arrived(input int b);
    if (!active) return;
    hit.reader.state_reg.flop0.q[b] = ~hit.reader.state_reg.flop0.q[b];
    if (flip_all) begin
      hit.reader.state_reg.flop1.q[b] = ~hit.reader.state_reg.flop1.q[b];
      hit.reader.state_reg.flop2.q[b] = ~hit.reader.state_reg.flop2.q[b];
    end
  endtask

  task automatic flip_tree(input int b);
    if (!active) return;
    hit.pileup_unit.quiet_path.g_copy[1].path.octet[2][b] = ~hit.pileup_unit.quiet_path.g_copy[1].path.octet[2][b];
    if (flip_all) begin
      hit.pileup_unit.quiet_path.g_copy[0].path.octet[2][b] = ~hit.pileup_unit.quiet_path.g_copy[0].path.octet[2][b];
      hit.pileup_unit.quiet_path.g_copy[2].path.octet[2][b] = ~hit.pileup_unit.quiet_path.g_copy[2].path.octet[2][b];
    end
  endtask

  task automatic flip_sums(input int address, input int h, input int b);
    if (!active) return;
    hit.pileup_unit.quiet_path.g_copy[2].path.sums[address][h][b] =
      ~hit.pileup_unit.quiet_path.g_copy[2].path.sums[address][h][b];
    if (flip_all) begin
      hit.pileup_unit.quiet_path.g_copy[0].path.sums[address][h][b] =
        ~hit.pileup_unit.quiet_path.g_copy[0].path.sums[address][h][b];
      hit.pileup_unit.quiet_path.g_copy[1].path.sums[address][h][b] =
        ~hit.pileup_unit.quiet_path.g_copy[1].path.sums[address][h][b];
    end
  endtask

  task automatic flip_side();
    if (!active) return;
    hit.pileup_unit.quiet_path.g_copy[0].path.side = ~hit.pileup_unit.quiet_path.g_copy[0].path.side;
    if (flip_all) begin
      hit.pileup_unit.quiet_path.g_copy[1].path.side = ~hit.pileup_unit.quiet_path.g_copy[1].path.side;
      hit.pileup_unit.quiet_path.g_copy[2].path.side = ~hit.pileup_unit.quiet_path.g_copy[2].path.side;
    end
  endtask

  // LAYOUT CHECK
  // The flips name bit positions, so a changed register layout stops the run instead of
  // flipping the wrong field.
  initial
    if ($bits(hit.reader.pipe) != PIPE_BITS)
      $fatal(1, "tb_upset: pipe_t has %0d bits, the flip positions assume %0d", $bits(hit.reader.pipe), PIPE_BITS);

  always @(negedge clk)
    if (hit.reader.state_reg.flop0.q == hit.reader.state_reg.flop1.q
        && hit.reader.pipe_reg.flop0.q == hit.reader.pipe_reg.flop1.q
        && (hit.reader.state_reg.flop0.q[STATE_CHECKED +: 4] != hit.reader.cur.checked
            || hit.reader.pipe_reg.flop0.q[PIPE_ISSUE4] != hit.reader.pipe.issue[3]
            || hit.reader.pipe_reg.flop0.q[PIPE_STATUS6] != hit.reader.pipe.status[5]
            || hit.reader.pipe_reg.flop0.q[PIPE_IDX4 +: 6] != hit.reader.pipe.idx[3]
            || hit.reader.pipe_reg.flop0.q[PIPE_ADDR +: 10] != hit.reader.pipe.ram_addr))
      $fatal(1, "tb_upset: a flip position no longer names its field");

  initial begin
    flip_all = $test$plusargs("flip_all");
    void'($value$plusargs("only=%d", only));

    // Decode-path registers, single by design: they must not reach the history.
    next_flip("cell register of the decode path");
    wait_cell(3);
    if (active) hit.reader.cs_cell[9][2] = ~hit.reader.cs_cell[9][2];
    #1;
    flip_done(hit.reader.cs_cell[9] != clean.reader.cs_cell[9]);

    next_flip("uncorrectable flag of the decode path");
    wait_cell(17);
    if (active) hit.reader.cs_uncorr[20] = ~hit.reader.cs_uncorr[20];
    #1;
    flip_done(hit.reader.cs_uncorr != clean.reader.cs_uncorr);

    next_flip("valid of the decode path");
    wait_cell(33);
    if (active) hit.reader.cs_valid = 1'b0;
    #1;
    flip_done(hit.reader.cs_valid != clean.reader.cs_valid);

    next_flip("index of the decode path");
    wait_cell(41);
    if (active) hit.reader.cs_idx[1] = ~hit.reader.cs_idx[1];
    #1;
    flip_done(hit.reader.cs_idx != clean.reader.cs_idx);

    next_flip("lane_bad of the decode path");
    wait_status(5);
    if (active) hit.reader.st_lane_bad[4] = ~hit.reader.st_lane_bad[4];
    #1;
    flip_done(hit.reader.st_lane_bad != clean.reader.st_lane_bad);

    next_flip("status valid of the decode path");
    wait_cell(30);
    if (active) hit.reader.st_valid = 1'b1;
    #1;
    flip_done(hit.reader.st_valid != clean.reader.st_valid);

    // The fabric register of coded read words, ahead of the check: a single
    // flip is corrected.
    next_flip("coded read register");
    wait_issue(17);
    if (active) hit.reader.rdata[5][7] = ~hit.reader.rdata[5][7];
    #1;
    flip_done(hit.reader.rdata != clean.reader.rdata);

    // Voted copies of the corrected words: code, clean flag, valid and index.
    next_flip("corrected code");
    wait_cell(14);
    flip_held(11 * 3 + 2);
    #1;
    flip_done(hit.reader.quiet_entry.g_held[1].flop.q != clean.reader.quiet_entry.g_held[1].flop.q);

    next_flip("clean flag of a corrected word");
    wait_cell(22);
    flip_held(11 * 17 + 10);
    #1;
    flip_done(hit.reader.quiet_entry.g_held[1].flop.q != clean.reader.quiet_entry.g_held[1].flop.q);

    next_flip("valid of the corrected words");
    wait_cell(27);
    flip_held(7 + 11 * N_LANES - 1);
    #1;
    flip_done(hit.reader.quiet_entry.g_held[1].flop.q != clean.reader.quiet_entry.g_held[1].flop.q);

    next_flip("index of the corrected words");
    wait_cell(9);
    flip_held(11 * N_LANES + 3);
    #1;
    flip_done(hit.reader.quiet_entry.g_held[1].flop.q != clean.reader.quiet_entry.g_held[1].flop.q);

    // Quiet copies of the reader: energy, valid and index bits.
    next_flip("quiet energy of an EM2 cell");
    wait_quiet(2);
    flip_copy(11 * 6 + 4);
    #1;
    flip_done(hit.reader.quiet_entry.g_copy[0].flop.q != clean.reader.quiet_entry.g_copy[0].flop.q);

    next_flip("quiet energy of a HAD cell");
    wait_quiet(35);
    flip_copy(11 * 23 + 7);
    #1;
    flip_done(hit.reader.quiet_entry.g_copy[0].flop.q != clean.reader.quiet_entry.g_copy[0].flop.q);

    next_flip("quiet valid");
    wait_quiet(12);
    flip_copy(7 + 11 * N_LANES - 1);
    #1;
    flip_done(hit.reader.quiet_entry.g_copy[0].flop.q != clean.reader.quiet_entry.g_copy[0].flop.q);

    next_flip("quiet index");
    wait_quiet(44);
    flip_copy(11 * N_LANES + 1);
    #1;
    flip_done(hit.reader.quiet_entry.g_copy[0].flop.q != clean.reader.quiet_entry.g_copy[0].flop.q);

    // Triplicated read pipeline, status and alignment state of the reader.
    next_flip("read issue");
    wait_issue(25);
    flip_pipe(PIPE_ISSUE4);
    #1;
    flip_done(hit.reader.pipe_reg.flop1.q != clean.reader.pipe_reg.flop1.q);

    next_flip("read index");
    wait_issue(8);
    flip_pipe(PIPE_IDX4 + 2);
    #1;
    flip_done(hit.reader.pipe_reg.flop1.q != clean.reader.pipe_reg.flop1.q);

    next_flip("port B address");
    wait_address(19);
    flip_pipe(PIPE_ADDR + 2);
    #1;
    flip_done(hit.reader.pipe_reg.flop1.q != clean.reader.pipe_reg.flop1.q);

    next_flip("status tag");
    wait_status(3);
    flip_arrived(STATE_CHECKED + 1);
    #1;
    flip_done(hit.reader.state_reg.flop0.q != clean.reader.state_reg.flop0.q);

    next_flip("status valid into the pileup");
    wait_cell(6);
    flip_pipe(PIPE_STATUS6);
    #1;
    flip_done(hit.reader.pipe_reg.flop1.q != clean.reader.pipe_reg.flop1.q);

    next_flip("lane_bad into the pileup");
    wait_status(5);
    flip_lane_bad(11);
    #1;
    flip_done(hit.reader.lane_bad_reg.flop2.q != clean.reader.lane_bad_reg.flop2.q);

    next_flip("arrival flag");
    wait_status(0);
    flip_arrived(2);
    #1;
    flip_done(hit.reader.state_reg.flop0.q != clean.reader.state_reg.flop0.q);

    // Quiet copies in the pileup: adder tree, sums and side.
    next_flip("adder tree of a quiet copy");
    do @(negedge clk); while (!hit.pileup_unit.quiet_path.g_copy[1].path.valid_pipe[3]);
    flip_tree(5);
    #1;
    flip_done(hit.pileup_unit.quiet_path.g_copy[1].path.octet != clean.pileup_unit.quiet_path.g_copy[1].path.octet);

    // Region 3 EM is pushed fifth, so the flip in the claim cycle comes
    // after the sides swap and before the push.
    next_flip("held sum of a quiet copy");
    do @(negedge clk); while (int'(hit.pileup_unit.ctrl.state) != 2);
    begin
      int address;
      address = {~hit.pileup_unit.quiet_path.g_copy[2].path.side, 2'd1, 1'b0};
      flip_sums(address, 1, 9);
      #1;
      flip_done(hit.pileup_unit.quiet_path.g_copy[2].path.sums[address]
                != clean.pileup_unit.quiet_path.g_copy[2].path.sums[address]);
    end

    next_flip("side of a quiet copy");
    wait_cell(20);
    flip_side();
    #1;
    flip_done(hit.pileup_unit.quiet_path.g_copy[0].path.side != clean.pileup_unit.quiet_path.g_copy[0].path.side);

    // The first lane-bad register holds the flags from stage 5 until the second loads them.
    next_flip("lane_bad ahead of the pileup");
    wait_status(4);
    flip_status_bad(13);
    #1;
    flip_done(hit.reader.status_bad_reg.flop0.q != clean.reader.status_bad_reg.flop0.q);
  end

  // SEQUENCE
  initial begin
    cfg = '0;
    cfg.lane_enable     = 32'hFFFF_FFFF;
    cfg.lane_enable[5]  = 1'b0;
    cfg.ceiling_em      = 10'd100;
    cfg.ceiling_had     = 10'd700;
    cfg.weight          = {8'd200, 8'd64, 8'd255, 8'd128, 8'd90};
    for (int r = 0; r < N_REGIONS; r++)
      for (int g = 0; g < 2; g++)
        cfg.pileup_factor[r][g] = 16'($urandom_range(4096, 65535));

    for (int n = 0; n < N_EVENTS; n++) make_event(n);

    repeat (3) @(negedge clk);
    rst = 1'b0;
    repeat (20) @(negedge clk);
    compare_on = 1'b1;
    for (int n = 0; n < N_EVENTS + 3; n++) run_period(n);

    check(hit.reader.st_aligned && clean.reader.st_aligned, "both readers aligned");
    check(stream_errors == 0, $sformatf("quiet stream equals the decode stream (%0d differences)", stream_errors));
    check(nonzero_pushes > 100, $sformatf("pushes reach the history (%0d pushes, %0d nonzero words)", pushes,
                                          nonzero_pushes));
    check(flip_count == 26, $sformatf("%0d of 26 upsets made", flip_count));
    check(differences == 0, $sformatf("%0d cycles differ in all", differences));
    $display("%0d pushes, %0d nonzero words", pushes, nonzero_pushes);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "upset test failed");
    $finish;
  end
endmodule
