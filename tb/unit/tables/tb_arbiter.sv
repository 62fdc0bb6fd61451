// Directed ordering tests of one gain-style and one history-style table arbiter.
module tb_arbiter;
  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  int passed = 0, failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // GAIN-STYLE ARBITER, DATAPATH READS ON BOTH PORTS
  logic        g_rd = 1'b0;
  logic [9:0]  g_addr_a = '0, g_addr_b = '0;
  logic [11:0] g_data_a, g_data_b, g_rdata;
  logic        g_uncorr_a, g_uncorr_b;
  logic        g_req = 1'b0, g_write = 1'b0, g_scrub = 1'b0;
  logic [9:0]  g_mt_addr = '0;
  logic [11:0] g_wdata = '0;
  logic        g_ack, g_corrected, g_uncorr, g_idle, g_mismatch;

  table_arbiter #(.AW(10), .DW(12), .READ_A(1'b1)) gain (
    .clk(clk), .rst(rst),
    .dp_rd_a(g_rd), .dp_addr_a(g_addr_a), .dp_data_a(g_data_a), .dp_uncorr_a(g_uncorr_a),
    .dp_rd_b(g_rd), .dp_addr_b(g_addr_b), .dp_data_b(g_data_b), .dp_uncorr_b(g_uncorr_b),
    .dp_wr(1'b0), .dp_wr_addr('0), .dp_wr_data('0), .claim(1'b0), .idle(g_idle),
    .mt_req(g_req), .mt_write(g_write), .mt_scrub(g_scrub), .mt_addr(g_mt_addr), .mt_wdata(g_wdata),
    .mt_ack(g_ack), .mt_rdata(g_rdata), .mt_corrected(g_corrected), .mt_uncorr(g_uncorr),
    .mismatch(g_mismatch)
  );

  // HISTORY-STYLE ARBITER, PILEUP READS ON B AND UPDATES ON A
  logic        h_rd = 1'b0, h_wr = 1'b0, h_claim = 1'b0;
  logic [8:0]  h_addr = '0, h_wr_addr = '0;
  logic [19:0] h_wr_data = '0, h_data, h_rdata, h_unused_data;
  logic        h_uncorr_b, h_unused_uncorr;
  logic        h_req = 1'b0, h_write = 1'b0, h_scrub = 1'b0;
  logic [8:0]  h_mt_addr = '0;
  logic [19:0] h_wdata = '0;
  logic        h_ack, h_corrected, h_uncorr, h_idle, h_mismatch;

  table_arbiter #(.AW(9), .DW(20), .READ_A(1'b0), .LATE_B(1'b1)) history (
    .clk(clk), .rst(rst),
    .dp_rd_a(1'b0), .dp_addr_a('0), .dp_data_a(h_unused_data), .dp_uncorr_a(h_unused_uncorr),
    .dp_rd_b(h_rd), .dp_addr_b(h_addr), .dp_data_b(h_data), .dp_uncorr_b(h_uncorr_b),
    .dp_wr(h_wr), .dp_wr_addr(h_wr_addr), .dp_wr_data(h_wr_data), .claim(h_claim), .idle(h_idle),
    .mt_req(h_req), .mt_write(h_write), .mt_scrub(h_scrub), .mt_addr(h_mt_addr), .mt_wdata(h_wdata),
    .mt_ack(h_ack), .mt_rdata(h_rdata), .mt_corrected(h_corrected), .mt_uncorr(h_uncorr),
    .mismatch(h_mismatch)
  );

  `include "tb_code.svh"

  // GAIN SEQUENCES
  // Datapath reads follow the deskew schedule, one read every second cycle.
  bit g_schedule = 1'b0;
  int g_phase = 0;
  always @(negedge clk)
    if (g_schedule) begin
      g_rd = g_phase % 2 == 0;
      g_phase++;
    end

  task automatic g_start(input bit write, input bit scrub, input int addr, input logic [11:0] data);
    g_req = 1'b1;
    g_write = write;
    g_scrub = scrub;
    g_mt_addr = 10'(addr);
    g_wdata = data;
  endtask

  task automatic g_finish(output logic [11:0] data, output bit corrected, output bit uncorr);
    do @(posedge clk); while (!g_ack);
    data = g_rdata;
    corrected = g_corrected;
    uncorr = g_uncorr;
    @(negedge clk);
    g_req = 1'b0;
  endtask

  // Captures the value a datapath read returns, two cycles after it was issued.
  task automatic g_read_word(input int addr, output logic [11:0] data, output bit uncorr);
    g_addr_a = 10'(addr);
    g_rd = 1'b1;
    @(negedge clk);
    g_rd = 1'b0;
    @(negedge clk);
    data = g_data_a;
    uncorr = g_uncorr_a;
  endtask

  task automatic h_start(input bit write, input bit scrub, input int addr, input logic [19:0] data);
    h_req = 1'b1;
    h_write = write;
    h_scrub = scrub;
    h_mt_addr = 9'(addr);
    h_wdata = data;
  endtask

  task automatic h_finish(output logic [19:0] data, output bit corrected);
    do @(posedge clk); while (!h_ack);
    data = h_rdata;
    corrected = h_corrected;
    @(negedge clk);
    h_req = 1'b0;
  endtask

  // Waits for the acknowledge while the pileup reads on, and ends the reads after the given
  // number of cycles. An acknowledge before then is reported as early.
  task automatic h_finish_beside_reads(input int reads, output logic [19:0] data, output bit corrected,
                                       output bit early);
    int cycles;
    cycles = 0;
    forever begin
      @(posedge clk);
      if (h_ack) break;
      @(negedge clk);
      cycles++;
      if (cycles == reads) h_rd = 1'b0;
    end
    early = cycles < reads;
    data = h_rdata;
    corrected = h_corrected;
    @(negedge clk);
    h_req = 1'b0;
    h_rd = 1'b0;
  endtask

  localparam logic [2:0] IDLE = 3'd0, WAIT = 3'd1, CHECK = 3'd2, WRITE_BACK = 3'd3, ACK = 3'd4;

  // PORT USE
  // A maintenance read, write or write-back takes only a cycle in which the datapath
  // uses neither port of the block.
  int port_shared = 0;

  always @(posedge clk) begin
    if ((gain.mt_start || gain.wb_now) && g_rd) port_shared++;
    if ((history.mt_start || history.wb_now) && (h_rd || h_wr)) port_shared++;
  end

  initial begin
    logic [11:0] gd, gd2;
    logic [19:0] hd;
    bit corr, unc, early;
    int ack_cycle, wb_cycle;

    repeat (3) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    // G1: host write and datapath read of one word requested in the same cycle.
    gain.ram.mem[10] = code12(12'h111);
    g_start(1'b1, 1'b0, 10, 12'h222);
    g_read_word(10, gd, unc);
    check(gd == 12'h111, "G1 datapath read in the cycle of a host write returns the old value");
    g_finish(gd2, corr, unc);
    g_read_word(10, gd, unc);
    check(gd == 12'h222, "G1 the next datapath read returns the written value");

    // G2: host write granted first, datapath read in the next cycle.
    g_start(1'b1, 1'b0, 11, 12'h333);
    do @(posedge clk); while (!gain.mt_wr_now);
    @(negedge clk);
    g_read_word(11, gd, unc);
    check(gd == 12'h333, "G2 datapath read after a granted host write returns the new value");
    g_finish(gd2, corr, unc);

    // G3: scrub of a word with one flipped bit while datapath reads run.
    gain.ram.mem[20] = code12(12'h5A5) ^ 18'(1 << 7);
    g_schedule = 1'b1;
    g_addr_a = 10'd20;
    g_start(1'b0, 1'b1, 20, '0);
    g_finish(gd2, corr, unc);
    g_schedule = 1'b0;
    g_rd = 1'b0;
    check(gd2 == 12'h5A5 && corr && !unc, "G3 scrub returns the corrected word");
    check(gain.ram.mem[20] == code12(12'h5A5), "G3 scrub wrote the corrected word back");

    // G4: datapath read between the scrub read and its write-back.
    gain.ram.mem[21] = code12(12'h0F0) ^ 18'(1 << 3);
    g_start(1'b0, 1'b1, 21, '0);
    do @(posedge clk); while (gain.seq.state != WAIT);
    @(negedge clk);
    g_read_word(21, gd, unc);
    check(gd == 12'h0F0 && !unc, "G4 datapath read inside the scrub sequence returns corrected data");
    g_finish(gd2, corr, unc);
    check(gain.ram.mem[21] == code12(12'h0F0), "G4 write-back done after the datapath read");

    // G5: scrub then host write of the same word: the host value stays.
    gain.ram.mem[22] = code12(12'h777) ^ 18'(1 << 15);
    g_start(1'b0, 1'b1, 22, '0);
    g_finish(gd2, corr, unc);
    g_start(1'b1, 1'b0, 22, 12'h888);
    g_finish(gd2, corr, unc);
    check(gain.ram.mem[22] == code12(12'h888), "G5 host write after a scrub leaves the host value");

    // G6: host write then scrub of the same word: the scrub sees a clean word and writes nothing.
    g_start(1'b1, 1'b0, 23, 12'h999);
    g_finish(gd2, corr, unc);
    g_start(1'b0, 1'b1, 23, '0);
    g_finish(gd2, corr, unc);
    check(gd2 == 12'h999 && !corr, "G6 scrub after a host write reads the host value, no write-back");

    // G7: uncorrectable word: reported, not written back.
    gain.ram.mem[24] = code12(12'h123) ^ 18'b11;
    g_start(1'b0, 1'b1, 24, '0);
    g_finish(gd2, corr, unc);
    check(unc && gain.ram.mem[24] == (code12(12'h123) ^ 18'b11), "G7 uncorrectable word reported and left");
    g_read_word(24, gd, unc);
    check(unc, "G7 datapath read flags the uncorrectable word");

    // G8: back-to-back datapath reads hold off the scrub until a free cycle.
    gain.ram.mem[25] = code12(12'h456) ^ 18'(1 << 16);
    g_start(1'b0, 1'b1, 25, '0);
    g_rd = 1'b1;
    repeat (6) @(negedge clk);
    check(gain.seq.state == IDLE, "G8 no scrub read while both ports serve the datapath");
    g_rd = 1'b0;
    g_finish(gd2, corr, unc);
    check(corr && gain.ram.mem[25] == code12(12'h456), "G8 scrub completes in the free cycles");

    // H1: pileup update requested while a scrub is locked waits for the write-back.
    history.ram.mem[5] = code20(20'h12345) ^ 26'(1 << 22);
    h_start(1'b0, 1'b1, 5, '0);
    fork
      h_finish(hd, corr);
      begin
        do @(posedge clk); while (history.seq.state != WAIT);
        @(negedge clk);
        h_claim = 1'b1;
        check(!h_idle, "H1 arbiter not idle inside the scrub sequence");
        while (!h_idle) @(negedge clk);
        h_wr = 1'b1;
        h_wr_addr = 9'd5;
        h_wr_data = 20'hABCDE;
        @(negedge clk);
        h_wr = 1'b0;
        h_claim = 1'b0;
      end
    join
    check(hd == 20'h12345 && corr, "H1 scrub result is the corrected old word");
    check(history.ram.mem[5] == code20(20'hABCDE), "H1 pileup update after the write-back stays");

    // H2: scrub requested while the pileup holds its claim starts after the update.
    h_claim = 1'b1;
    @(negedge clk);
    h_start(1'b0, 1'b1, 6, '0);
    h_wr = 1'b1;
    h_wr_addr = 9'd6;
    h_wr_data = 20'h00777;
    @(negedge clk);
    h_wr = 1'b0;
    repeat (3) @(negedge clk);
    check(history.seq.state == IDLE, "H2 no scrub start while claimed");
    h_claim = 1'b0;
    h_finish(hd, corr);
    check(hd == 20'h00777 && !corr, "H2 scrub reads the pileup update");

    // H3: host write then pileup update of one word: the update stays.
    h_start(1'b1, 1'b0, 7, 20'h11111);
    h_finish(hd, corr);
    h_claim = 1'b1;
    while (!h_idle) @(negedge clk);
    h_wr = 1'b1;
    h_wr_addr = 9'd7;
    h_wr_data = 20'h22222;
    @(negedge clk);
    h_wr = 1'b0;
    h_claim = 1'b0;
    check(history.ram.mem[7] == code20(20'h22222), "H3 pileup update after a host write stays");

    // H4: pileup update then host write of one word: the host value stays,
    // and the host write waits for the claim to end.
    h_claim = 1'b1;
    @(negedge clk);
    h_start(1'b1, 1'b0, 8, 20'h44444);
    h_wr = 1'b1;
    h_wr_addr = 9'd8;
    h_wr_data = 20'h33333;
    @(negedge clk);
    h_wr = 1'b0;
    @(negedge clk);
    check(history.ram.mem[8] == code20(20'h33333), "H4 host write held off by the claim");
    h_claim = 1'b0;
    h_finish(hd, corr);
    check(history.ram.mem[8] == code20(20'h44444), "H4 host write after the update stays");

    // H5: pileup read and host write of one word requested in the same cycle.
    history.ram.mem[9] = code20(20'h55555);
    h_start(1'b1, 1'b0, 9, 20'h66666);
    h_rd = 1'b1;
    h_addr = 9'd9;
    @(negedge clk);
    h_rd = 1'b0;
    repeat (2) @(negedge clk);
    check(h_data == 20'h55555, "H5 pileup read in the cycle of a host write returns the old value");
    h_finish(hd, corr);
    check(history.ram.mem[9] == code20(20'h66666), "H5 host write done after the read");

    // H6: pileup read and scrub write-back of one word: the read is corrected
    // in its own decoder and the write-back waits for a free cycle.
    history.ram.mem[10] = code20(20'h0BEEF) ^ 26'(1 << 2);
    h_start(1'b0, 1'b1, 10, '0);
    do @(posedge clk); while (history.seq.state != CHECK);
    @(negedge clk);
    h_rd = 1'b1;
    h_addr = 9'd10;
    @(negedge clk);
    check(history.seq.state == WRITE_BACK && history.ram.mem[10] != code20(20'h0BEEF),
          "H6 write-back held while the pileup reads");
    h_rd = 1'b0;
    repeat (2) @(negedge clk);
    check(h_data == 20'h0BEEF && !h_uncorr_b, "H6 pileup read inside the scrub returns corrected data");
    h_finish(hd, corr);
    check(history.ram.mem[10] == code20(20'h0BEEF), "H6 write-back done after the read");

    // H7: median reads on port B for ten cycles and no claim. A host read of another word and a
    // scrub with its write-back both wait for a cycle without a read, and each returns its own word.
    history.ram.mem[12] = code20(20'h0AAAA);
    history.ram.mem[13] = code20(20'h0BBBB);
    history.ram.mem[14] = code20(20'h0CCCC) ^ 26'(1 << 9);
    h_rd = 1'b1;
    h_addr = 9'd13;
    h_start(1'b0, 1'b0, 12, '0);
    h_finish_beside_reads(10, hd, corr, early);
    check(!early, "H7 host read held off while the pileup reads port B");
    check(hd == 20'h0AAAA && !corr, $sformatf("H7 host read beside median reads returns %h", hd));
    h_start(1'b0, 1'b1, 14, '0);
    while (history.seq.state != CHECK) @(negedge clk);
    h_rd = 1'b1;
    h_finish_beside_reads(10, hd, corr, early);
    check(!early, "H7 scrub write-back held while the pileup reads port B");
    check(hd == 20'h0CCCC && corr && history.ram.mem[14] == code20(20'h0CCCC),
          "H7 scrub beside median reads corrects its own word");
    check(port_shared == 0, $sformatf("%0d maintenance cycles shared a port with the datapath", port_shared));

    check(!g_mismatch && !h_mismatch, "no TMR mismatch without upsets");

    // Upset of the scrub data copy inside the sequence is masked.
    history.ram.mem[11] = code20(20'h31337) ^ 26'(1 << 24);
    h_start(1'b0, 1'b1, 11, '0);
    do @(posedge clk); while (history.seq.state != WRITE_BACK && history.seq.state != ACK);
    h_rd = 1'b1;
    @(negedge clk);
    history.seq_reg.flop1.q[5] = ~history.seq_reg.flop1.q[5];
    @(negedge clk);
    h_rd = 1'b0;
    h_finish(hd, corr);
    check(history.ram.mem[11] == code20(20'h31337), "upset in one copy of the scrub data masked");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "arbiter test failed");
    $finish;
  end

  // TIME-OUT
  // The sequence ends at about 2 ns of simulated time, so a wait that never ends is
  // stopped at about ten times that. The self-test counts a stop here as undecided.
  initial begin
    #20us;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end
endmodule
