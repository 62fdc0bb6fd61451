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

  // TABLES
  logic [N_TABLES-1:0]        ack, corrected, uncorr, table_mismatch;
  logic [N_TABLES-1:0][11:0]  rdata;
  logic [N_TABLES-1:0]        idle;     // no claim on the gain tables

  for (genvar t = 0; t < N_TABLES; t++) begin : g_table
    table_arbiter #(.AW(10), .DW(12), .READ_A(1'b1)) arbiter (
      .clk(clk), .rst(rst),
      .dp_rd_a(rd_issue), .dp_addr_a({4'd0, rd_idx}),
      .dp_data_a(gain[2*t]), .dp_uncorr_a(gain_uncorr[2*t]),
      .dp_rd_b(rd_issue), .dp_addr_b(10'(rd_idx) + 10'd48),
      .dp_data_b(gain[2*t+1]), .dp_uncorr_b(gain_uncorr[2*t+1]),
      .dp_wr(1'b0), .dp_wr_addr('0), .dp_wr_data('0),
      .claim(1'b0), .idle(idle[t]),
      .mt_req(mt_req && table_sel == 4'(t)), .mt_write(mt_write), .mt_scrub(mt_scrub),
      .mt_addr({3'd0, local_word}), .mt_wdata(mt_wdata),
      .mt_ack(ack[t]), .mt_rdata(rdata[t]), .mt_corrected(corrected[t]), .mt_uncorr(uncorr[t]),
      .mismatch(table_mismatch[t])
    );
  end

  assign mt_ack       = |ack;
  assign mt_rdata     = rdata[table_sel];
  assign mt_corrected = corrected[table_sel];
  assign mt_uncorr    = uncorr[table_sel];
  assign mismatch     = |table_mismatch;

  logic unused;
  assign unused = ^idle;
endmodule
