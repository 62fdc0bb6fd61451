// Gain table EBRs, two lanes per EBR, with one maintenance sequencer for all of them.
module gain_tables
  import tau_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  // READ ISSUE, AND THE SAME ONE CYCLE AHEAD
  input  logic                      rd_issue,
  input  logic [5:0]                rd_idx,
  input  logic                      rd_issue_next,
  input  logic [5:0]                rd_idx_next,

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
  // EBR t holds host words 96t to 96t + 95, so word[10:5] = 3t + local[6:5]. The split is a
  // table of the 48 values of word[10:5] rather than a divider and a subtractor.
  function automatic logic [5:0] split(input logic [5:0] high);
    split = '0;
    for (int i = 0; i < 3 * N_TABLES; i++)
      if (high == 6'(i)) split = {4'(i / 3), 2'(i % 3)};
  endfunction

  // REQUEST COPY
  // The table port holds the fields from the cycle before mt_req rises until the acknowledge,
  // so a copy loaded every cycle is already current when the request arrives. Only the copy is
  // read here, which keeps the port's capture register off the address logic of the EBRs.
  // The copy holds the address already split, so the EBR addresses and write enables see
  // only its voter.
  typedef struct packed {
    logic        write;
    logic        scrub;
    logic [3:0]  table_sel;
    logic [6:0]  local_word;
  } request_t;

  request_t request;
  logic     request_mismatch, seq_mismatch;

  tmr_reg #(.W($bits(request_t))) request_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d({mt_write, mt_scrub, split(mt_addr[10:5]), mt_addr[4:0]}),
    .q(request), .mismatch(request_mismatch)
  );

  logic [3:0] table_sel;
  logic [6:0] local_word;

  assign table_sel  = request.table_sel;
  assign local_word = request.local_word;

  // READ SCHEDULE
  // Each EBR is read one cycle ahead of rd_issue and its code held, so the
  // decoder runs from a register. The next index follows the fixed schedule
  // floor(15k/8): one cycle after an index that is a multiple of 8, two cycles
  // after any other, and index 0 two cycles after index 47.
  // Between scheduled reads every idle cycle reads index 0, so the first
  // index of the first event after a reset or a realignment is also held.
  function automatic logic [5:0] after(input logic [5:0] idx);
    return (idx == 6'(N_CELLS - 1)) ? 6'd0 : idx + 6'd1;
  endfunction

  // The read of each cycle is decided a cycle ahead, from the next cycle's issue
  // for a step of one and from this cycle's issue for a step of two, so rd_issue
  // and rd_idx reach only registers, and every table takes its read address from
  // registers of its own beside its block.
  // The step-two read is taken from registers of rd_issue_next and rd_idx_next, which equal
  // rd_issue and rd_idx, and the step-one read needs no adder, because the cell after a multiple
  // of 8 only sets bit 0. rd_idx_next therefore reaches the block addresses through LUTs alone.
  logic       early_now, issue_ok, bad_1, bad_2;
  logic [5:0] read_idx, held_idx;
  logic       step_one, step_two, step_one_next, early_now_next;
  logic [5:0] read_idx_next, after_two;

  assign step_one       = rd_issue && rd_idx[2:0] == 3'd0;
  assign step_one_next  = rd_issue_next && rd_idx_next[2:0] == 3'd0;
  assign early_now_next = step_one_next || step_two;
  assign read_idx_next  = step_one_next ? {rd_idx_next[5:3], 3'd1} : step_two ? after_two : 6'd0;

  // No reset, because the reader holds rd_issue_next low through a proc reset, so these are
  // already zero when the domain is released.
  always_ff @(posedge clk) {step_two, after_two} <= {rd_issue_next && rd_idx_next[2:0] != 3'd0, after(rd_idx_next)};

  always_ff @(posedge clk or posedge rst)
    if (rst) {early_now, read_idx} <= '0;
    else     {early_now, read_idx} <= {early_now_next, read_idx_next};

  // The same read as taken from this cycle's issue, which needs rd_issue_next
  // to be rd_issue exactly one cycle ahead.
`ifndef SYNTHESIS
  logic       step_two_seen;
  logic [5:0] after_seen;

  always @(posedge clk or posedge rst)
    if (rst) {step_two_seen, after_seen} <= '0;
    else begin
      if (early_now != (step_one || step_two_seen)
          || read_idx != (step_one ? after(rd_idx) : step_two_seen ? after_seen : 6'd0))
        $error("gain_tables: read decided a cycle ahead differs from the read issue");
      step_two_seen <= rd_issue && !step_one;
      after_seen    <= after(rd_idx);
    end
`endif

  // Idle reads stop while a host or scrub request waits, so every table
  // holds the same index. An index that was not read ahead is flagged rather
  // than given a wrong gain.
  // The request is registered first, because it comes from the port's voter across the die and
  // reaches every write enable and address select. Each access therefore starts a cycle later,
  // and CLOSE waits out the cycle in which the registered request is still high after ACK.
  logic read_now, req_seen, req_mismatch;

  tmr_reg #(.W(1)) req_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d(mt_req), .q(req_seen), .mismatch(req_mismatch)
  );

  assign read_now = early_now || !req_seen;

  always_ff @(posedge clk)
    if (read_now) held_idx <= read_idx;

  assign issue_ok = held_idx == rd_idx;

  always_ff @(posedge clk or posedge rst)
    if (rst) {bad_1, bad_2} <= '0;
    else     {bad_1, bad_2} <= {rd_issue && !issue_ok, bad_1};

  // MAINTENANCE SEQUENCER
  // Every table is read on the same cycles, and a host or scrub access goes
  // to one table, so one sequencer, one check and one encoder serve all 16.
  // Maintenance takes only cycles with no datapath read, so no EBR cycle
  // ever holds a read and a write of the same word.
  typedef enum logic [2:0] {IDLE, WAIT, PICK, CHECK, DECIDE, WRITE_BACK, ACK, CLOSE} state_t;

  typedef struct packed {
    state_t      state;
    logic [11:0] data;
    logic        corrected;
    logic        uncorr;
  } seq_t;

  seq_t seq, seq_next;
  logic mt_start, mt_wr_now, wb_now, free;

  logic [17:0] code_pick, wcode, wcode_next;
  logic [11:0] check_data;
  logic        check_corr, check_uncorr;

  assign free      = !read_now;
  assign mt_start  = seq.state == IDLE && req_seen && free;
  assign mt_wr_now = mt_start && request.write;
  assign wb_now    = seq.state == WRITE_BACK && free;

  // The held code of the chosen table is picked in one cycle and checked in
  // the next, so neither the 16-way select nor the decoder sits on the EBR
  // output or in front of the triplicated state.
  logic [11:0] fixed;
  logic        fixed_corr, fixed_uncorr;

  secded_dec #(.DW(12)) check (.code(code_pick), .data(fixed), .corrected(fixed_corr),
                               .uncorrectable(fixed_uncorr));

  always_ff @(posedge clk) {check_data, check_corr, check_uncorr} <= {fixed, fixed_corr, fixed_uncorr};

  always_comb begin
    seq_next = seq;
    case (seq.state)
      IDLE:
        if (mt_start) begin
          if (request.write) seq_next.state = ACK;
          else               seq_next.state = WAIT;
          seq_next.corrected = 1'b0;
          seq_next.uncorr    = 1'b0;
        end
      WAIT:
        seq_next.state = PICK;
      PICK:
        seq_next.state = CHECK;
      CHECK:
        seq_next.state = DECIDE;
      DECIDE: begin
        seq_next.data      = check_data;
        seq_next.corrected = check_corr;
        seq_next.uncorr    = check_uncorr;
        if (request.scrub && check_corr) seq_next.state = WRITE_BACK;
        else                             seq_next.state = ACK;
      end
      WRITE_BACK:
        if (free) seq_next.state = ACK;
      ACK:
        seq_next.state = CLOSE;
      default:
        seq_next.state = IDLE;
    endcase
  end

  tmr_reg #(.W($bits(seq_t)), .RESET('0)) seq_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d(seq_next), .q(seq), .mismatch(seq_mismatch)
  );

  // WRITE CODE
  // The code is registered a cycle ahead, so the sixteen write ports see only a register. A host
  // write takes the held field, which the port drives from the cycle before the request, and a
  // write-back takes the corrected word from DECIDE on. The register is plain, because a flip in
  // it writes at most one bad bit of a code that the decoders correct and the scrubber repairs.
  logic [11:0] wcode_data;

  assign wcode_data = seq.state == DECIDE ? check_data : seq.state == WRITE_BACK ? seq.data : mt_wdata;

  secded_enc #(.DW(12)) encoder (.data(wcode_data), .code(wcode_next));

  always_ff @(posedge clk) wcode <= wcode_next;

  assign mt_ack       = seq.state == ACK;
  assign mt_rdata     = seq.data;
  assign mt_corrected = seq.corrected;
  assign mt_uncorr    = seq.uncorr;

  // TABLES
  // Port A reads the even lane and takes maintenance writes, port B reads the
  // odd lane and maintenance reads. Each port keeps the code of its last
  // datapath read until the next one, so a read issued early still answers
  // after maintenance cycles in between.
  logic                      read_seen;
  logic [N_TABLES-1:0][17:0] code_held;
  logic [N_LANES-1:0]        word_uncorr;

  always_ff @(posedge clk) read_seen <= read_now;

  for (genvar t = 0; t < N_TABLES; t++) begin : g_table
    logic        write;
    logic [5:0]  read_addr_a;
    logic [6:0]  read_addr_b;
    logic [17:0] code_a, code_b, read_a, read_b;
    logic [11:0] data_a, data_b;
    logic        uncorr_a, uncorr_b, unused_a, unused_b;

    assign write = (wb_now || mt_wr_now) && table_sel == 4'(t);

    // Kept, because the sixteen copies would otherwise merge into one register again.
    // The select stays the one read_now of all tables, because it also holds off
    // every write, so an upset in it can delay a write but never move one.
    (* keep *)
    always_ff @(posedge clk or posedge rst)
      if (rst) {read_addr_a, read_addr_b} <= {6'd0, 7'd48};
      else     {read_addr_a, read_addr_b} <= {read_idx_next, 7'(read_idx_next) + 7'd48};

    // Outside the datapath reads, port B takes the maintenance address of port A, so it reads
    // the word that a host write or a write-back stores in that clock. Its reads are waived from
    // the RAM's collision check, because the sequencer never picks a word read in a write clock
    // and read_b loads only after a datapath read.
    tdp_ram #(.AW(10), .DW(18), .CHECK_READ_B(1'b0)) ram (
      .clk_a(clk), .we_a(write), .addr_a(read_now ? {4'd0, read_addr_a} : {3'd0, local_word}),
      .wdata_a(wcode), .rdata_a(code_a),
      .clk_b(clk), .we_b(1'b0), .addr_b(read_now ? {3'd0, read_addr_b} : {3'd0, local_word}),
      .wdata_b('0), .rdata_b(code_b)
    );

    always_ff @(posedge clk) begin
      code_held[t] <= code_b;
      if (read_seen) begin
        read_a <= code_a;
        read_b <= code_b;
      end
    end

    secded_dec #(.DW(12)) check_a (.code(read_a), .data(data_a), .corrected(unused_a), .uncorrectable(uncorr_a));
    secded_dec #(.DW(12)) check_b (.code(read_b), .data(data_b), .corrected(unused_b), .uncorrectable(uncorr_b));

    always_ff @(posedge clk) begin
      gain[2*t]          <= data_a;
      word_uncorr[2*t]   <= uncorr_a;
      gain[2*t+1]        <= data_b;
      word_uncorr[2*t+1] <= uncorr_b;
    end
  end

  // The pick reads table_sel from a register of its own, because PICK comes at least two
  // cycles after the start, and the split then stays off the 16-way select.
  logic [3:0] pick_sel;

  always_ff @(posedge clk) pick_sel <= table_sel;

  always_ff @(posedge clk) code_pick <= code_held[pick_sel];

  assign gain_uncorr = word_uncorr | {N_LANES{bad_2}};
  assign mismatch    = seq_mismatch || request_mismatch || req_mismatch;
endmodule
