// Gain table EBRs, two lanes per EBR, with their arbiters.
module gain_tables
  import tau_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  // READ ISSUE
  input  logic                      rd_issue,
  input  logic [5:0]                rd_idx,

  // GAIN WORDS
  output logic [N_LANES-1:0][11:0]  gain,
  output logic [N_LANES-1:0]        gain_uncorr,

  // TABLE PORT
  input  logic                      mt_req,
  input  logic                      mt_write,
  input  logic                      mt_scrub,
  input  logic [10:0]               mt_addr,      // 48 * lane + cell, below 1536
  input  logic [11:0]               mt_wdata,
  output logic                      mt_ack,
  output logic [11:0]               mt_rdata,
  output logic                      mt_corrected,
  output logic                      mt_uncorr,

  output logic                      mismatch
);
  localparam int N_TABLES = N_LANES / 2;

  // ADDRESS SPLIT
  // EBR t holds host words 96t to 96t + 95, so t = floor(word / 96) is taken
  // from word[10:5] / 3.
  logic [3:0] table_sel;
  logic [6:0] local_word;

  always_comb begin
    table_sel  = 4'(mt_addr[10:5] / 6'd3);
    local_word = 7'(mt_addr - ({7'd0, table_sel} << 6) - ({7'd0, table_sel} << 5));
  end

  // READ SCHEDULE
  // Each EBR is read one cycle ahead of rd_issue and its code held, so the
  // decoder runs from a register. The next index follows the fixed schedule
  // floor(15k/8): one cycle after an index that is a multiple of 8, two cycles
  // after any other, and index 0 two cycles after index 47.
  logic       early_next, early_now, issue_ok, bad_1, bad_2;
  logic [5:0] early_idx, read_idx, next_idx, held_idx;
  logic       step_one;

  assign next_idx = (rd_idx == 6'(N_CELLS - 1)) ? 6'd0 : rd_idx + 6'd1;
  assign step_one = rd_issue && rd_idx[2:0] == 3'd0;

  always_ff @(posedge clk or posedge rst)
    if (rst) early_next <= 1'b0;
    else     early_next <= rd_issue && !step_one;

  always_ff @(posedge clk)
    early_idx <= next_idx;

  // Between scheduled reads every idle cycle reads index 0, so the first
  // index of the first event after a reset or a realignment is also held.
  assign early_now = step_one || early_next;
  assign read_idx  = step_one ? next_idx : early_next ? early_idx : 6'd0;

  // Idle reads stop while a host or scrub request waits, so every table
  // holds the same index. An index that was not read ahead is flagged rather
  // than given a wrong gain.
  logic read_now;

  assign read_now = early_now || !mt_req;

  always_ff @(posedge clk)
    if (read_now) held_idx <= read_idx;

  assign issue_ok = held_idx == rd_idx;

  always_ff @(posedge clk or posedge rst)
    if (rst) {bad_1, bad_2} <= '0;
    else     {bad_1, bad_2} <= {rd_issue && !issue_ok, bad_1};

  // TABLES
  logic [N_TABLES-1:0]        ack, corrected, uncorr, table_mismatch;
  logic [N_TABLES-1:0][11:0]  rdata;
  logic [N_TABLES-1:0]        idle;     // no claim on the gain tables
  logic [N_LANES-1:0]         word_uncorr;

  for (genvar t = 0; t < N_TABLES; t++) begin : g_table
    logic request;

    assign request = mt_req && table_sel == 4'(t);

    table_arbiter #(.AW(10), .DW(12), .READ_A(1'b1), .HELD(1'b1)) arbiter (
      .clk(clk), .rst(rst),
      .dp_rd_a(read_now), .dp_addr_a({4'd0, read_idx}),
      .dp_data_a(gain[2*t]), .dp_uncorr_a(word_uncorr[2*t]),
      .dp_rd_b(read_now), .dp_addr_b(10'(read_idx) + 10'd48),
      .dp_data_b(gain[2*t+1]), .dp_uncorr_b(word_uncorr[2*t+1]),
      .dp_wr(1'b0), .dp_wr_addr('0), .dp_wr_data('0),
      .claim(1'b0), .idle(idle[t]),
      .mt_req(request), .mt_write(mt_write), .mt_scrub(mt_scrub),
      .mt_addr({3'd0, local_word}), .mt_wdata(mt_wdata),
      .mt_ack(ack[t]), .mt_rdata(rdata[t]), .mt_corrected(corrected[t]), .mt_uncorr(uncorr[t]),
      .mismatch(table_mismatch[t])
    );
  end

  assign gain_uncorr = word_uncorr | {N_LANES{bad_2}};

  assign mt_ack       = |ack;
  assign mt_rdata     = rdata[table_sel];
  assign mt_corrected = corrected[table_sel];
  assign mt_uncorr    = uncorr[table_sel];
  assign mismatch     = |table_mismatch;

  logic unused;
  assign unused = ^idle;
endmodule
