// Access arbiter of one SECDED table EBR in clk_proc.
module table_arbiter #(
  parameter int AW     = 10,
  parameter int DW     = 12,
  parameter bit READ_A = 1'b1,      // datapath reads on port A (gain tables)
  parameter bit LATE_B = 1'b0,      // port B reads answer after three cycles
  parameter bit HELD   = 1'b0       // reads on both ports answer after three cycles
) (
  input  logic          clk,
  input  logic          rst,

  // DATAPATH
  input  logic          dp_rd_a,
  input  logic [AW-1:0] dp_addr_a,
  output logic [DW-1:0] dp_data_a,      // two or, with HELD, three cycles after dp_rd_a
  output logic          dp_uncorr_a,
  input  logic          dp_rd_b,
  input  logic [AW-1:0] dp_addr_b,
  output logic [DW-1:0] dp_data_b,      // two or, with LATE_B or HELD, three cycles after dp_rd_b
  output logic          dp_uncorr_b,
  input  logic          dp_wr,          // only while claim is held and idle was seen
  input  logic [AW-1:0] dp_wr_addr,
  input  logic [DW-1:0] dp_wr_data,
  input  logic          claim,
  output logic          idle,

  // HOST AND SCRUB
  input  logic          mt_req,         // held until mt_ack
  input  logic          mt_write,
  input  logic          mt_scrub,
  input  logic [AW-1:0] mt_addr,
  input  logic [DW-1:0] mt_wdata,
  output logic          mt_ack,
  output logic [DW-1:0] mt_rdata,
  output logic          mt_corrected,
  output logic          mt_uncorr,

  output logic          mismatch
);
  localparam int CW = DW + 6;

  typedef enum logic [2:0] {IDLE, WAIT, CHECK, WRITE_BACK, ACK, DECIDE} state_t;

  typedef struct packed {
    state_t        state;
    logic [DW-1:0] data;
    logic          corrected;
    logic          uncorr;
  } seq_t;

  seq_t seq, seq_next;

  // REQUEST COPY
  // The fields are loaded every cycle with the request seen outside the acknowledge, and an
  // access starts only once the copy holds that request. The copy then has the fields of the
  // request even where they change together with mt_req or right after an acknowledge, at the
  // cost of one cycle per access.
  typedef struct packed {
    logic          req;
    logic          write;
    logic          scrub;
    logic [AW-1:0] addr;
    logic [DW-1:0] wdata;
  } request_t;

  request_t request;
  logic     request_mismatch, seq_mismatch;

  tmr_reg #(.W($bits(request_t))) request_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d({mt_req && !mt_ack, mt_write, mt_scrub, mt_addr, mt_wdata}),
    .q(request), .mismatch(request_mismatch)
  );

  // RAM PORTS
  logic          we_a;
  logic [AW-1:0] addr_a, addr_b;
  logic [DW-1:0] wdata;
  logic [CW-1:0] code_a, code_b, wcode, wcode_a;
  logic          free;

  assign free = !(dp_rd_a || dp_rd_b || dp_wr);

  // Outside datapath reads, port B rests on the maintenance address, which a datapath write or a
  // maintenance write may store in that clock. Its reads are waived from the RAM's collision
  // check, because the sequencer reads only in a free clock and the datapath takes port B data
  // only after a read of its own.
  tdp_ram #(.AW(AW), .DW(CW), .CHECK_READ_B(1'b0)) ram (
    .clk_a(clk), .we_a(we_a), .addr_a(addr_a), .wdata_a(wcode_a), .rdata_a(code_a),
    .clk_b(clk), .we_b(1'b0), .addr_b(addr_b), .wdata_b('0), .rdata_b(code_b)
  );

  secded_enc #(.DW(DW)) encoder (.data(wdata), .code(wcode));

  // SEQUENCER
  // Maintenance accesses take only cycles in which the datapath uses neither
  // port, so no EBR cycle ever holds a read and a write of the same word.
  logic mt_start, mt_wr_now, wb_now;
  logic [DW-1:0] dec_data_b, check_data;
  logic          dec_uncorr_b, check_corr, check_uncorr, unused_dec_corr_b;
  logic [CW-1:0] code_held;

  secded_dec #(.DW(DW)) decoder_b (.code(code_b), .data(dec_data_b), .corrected(unused_dec_corr_b),
                                   .uncorrectable(dec_uncorr_b));

  // The read word is held as a code for one cycle before its own decoder, to
  // keep the EBR output off the sequencer path. An upset of the held code is
  // seen by that decoder like any other bit error.
  always_ff @(posedge clk)
    code_held <= code_b;

  secded_dec #(.DW(DW)) decoder_check (.code(code_held), .data(check_data), .corrected(check_corr),
                                       .uncorrectable(check_uncorr));

  assign mt_start  = seq.state == IDLE && mt_req && request.req && !claim && free;
  assign mt_wr_now = mt_start && request.write;
  assign wb_now    = seq.state == WRITE_BACK && free;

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
        seq_next.state = CHECK;
      // The write-back is decided a cycle after the check, to keep the
      // decoder off the state logic.
      CHECK: begin
        seq_next.data      = check_data;
        seq_next.corrected = check_corr;
        seq_next.uncorr    = check_uncorr;
        seq_next.state     = DECIDE;
      end
      DECIDE:
        if (request.scrub && seq.corrected) seq_next.state = WRITE_BACK;
        else                                seq_next.state = ACK;
      WRITE_BACK:
        if (free) seq_next.state = ACK;
      default:
        seq_next.state = IDLE;
    endcase
  end

  tmr_reg #(.W($bits(seq_t)), .RESET('0)) seq_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d(seq_next), .q(seq), .mismatch(seq_mismatch)
  );

  assign idle         = seq.state == IDLE;
  assign mt_ack       = seq.state == ACK;
  assign mt_rdata     = seq.data;
  assign mt_corrected = seq.corrected;
  assign mt_uncorr    = seq.uncorr;
  assign mismatch     = seq_mismatch || request_mismatch;

  // PORT SELECT
  // Datapath writes have their own encoder, and the maintenance data is
  // chosen by state alone, so the datapath write strobe only picks between
  // two codes ahead of the EBR.
  logic [CW-1:0] dp_wcode;

  secded_enc #(.DW(DW)) dp_encoder (.data(dp_wr_data), .code(dp_wcode));

  assign wdata = (seq.state == WRITE_BACK) ? seq.data : request.wdata;

  always_comb begin
    we_a    = 1'b0;
    addr_a  = request.addr;
    wcode_a = wcode;
    if (dp_rd_a) begin
      addr_a = dp_addr_a;
    end else if (dp_wr) begin
      we_a    = 1'b1;
      addr_a  = dp_wr_addr;
      wcode_a = dp_wcode;
    end else if (wb_now || mt_wr_now) begin
      we_a   = 1'b1;
    end
  end

  assign addr_b = dp_rd_b ? dp_addr_b : request.addr;

  // DATAPATH READS
  // The late reads decode the held code, which keeps the EBR output time off
  // the decoder path where the reader can wait a cycle.
  if (HELD) begin : g_held
    // Each port keeps the code of its last datapath read until the next one,
    // so a read issued early still answers after maintenance cycles between.
    logic [1:0]          read_seen;
    logic [CW-1:0]       dp_code_a, dp_code_b;
    logic [DW-1:0]       held_data_a, held_data_b;
    logic                held_uncorr_a, held_uncorr_b, unused_corr_a, unused_corr_b;

    always_ff @(posedge clk) begin
      read_seen <= {dp_rd_b, dp_rd_a};
      if (read_seen[0]) dp_code_a <= code_a;
      if (read_seen[1]) dp_code_b <= code_b;
    end

    secded_dec #(.DW(DW)) decoder_held_a (.code(dp_code_a), .data(held_data_a), .corrected(unused_corr_a),
                                          .uncorrectable(held_uncorr_a));
    secded_dec #(.DW(DW)) decoder_held_b (.code(dp_code_b), .data(held_data_b), .corrected(unused_corr_b),
                                          .uncorrectable(held_uncorr_b));

    always_ff @(posedge clk) begin
      dp_data_a   <= held_data_a;
      dp_uncorr_a <= held_uncorr_a;
      dp_data_b   <= held_data_b;
      dp_uncorr_b <= held_uncorr_b;
    end

    logic [DW:0] unused_b;
    assign unused_b = {dec_data_b, dec_uncorr_b};
  end else begin : g_direct
    always_ff @(posedge clk) begin
      dp_data_b   <= LATE_B ? check_data : dec_data_b;
      dp_uncorr_b <= LATE_B ? check_uncorr : dec_uncorr_b;
    end

    if (READ_A) begin : g_read_a
      logic [DW-1:0] dec_data_a;
      logic          dec_uncorr_a;
      logic          dec_corr_a_unused;

      secded_dec #(.DW(DW)) decoder_a (.code(code_a), .data(dec_data_a), .corrected(dec_corr_a_unused),
                                       .uncorrectable(dec_uncorr_a));

      always_ff @(posedge clk) begin
        dp_data_a   <= dec_data_a;
        dp_uncorr_a <= dec_uncorr_a;
      end
    end else begin : g_no_read_a
      // Port A only writes, so yosys maps the RAM as one pseudo dual-port EBR.
      logic [CW-1:0] code_a_unused;
      assign code_a_unused = code_a;
      assign dp_data_a     = '0;
      assign dp_uncorr_a   = 1'b0;
    end
  end
endmodule
