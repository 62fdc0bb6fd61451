// Processing end of the host table path, with a toggle handshake from clk_ctrl.
module table_port
  import tau_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // REQUEST FROM CLK_CTRL, held until the acknowledge
  input  logic        treq_toggle,
  input  logic        treq_write,
  input  logic        treq_scrub,
  input  logic [19:0] treq_addr,
  input  logic [31:0] treq_wdata,

  // ACKNOWLEDGE, held until the next request
  output logic        tack_toggle,
  output logic [31:0] tack_rdata,
  output logic [1:0]  tack_status,
  output logic        tack_corrected,

  // TARGETS
  output logic        mt_write,
  output logic        mt_scrub,
  output logic [15:0] mt_addr,
  output logic [31:0] mt_wdata,
  output logic        gain_req,
  input  logic        gain_ack,
  input  logic [11:0] gain_rdata,
  input  logic        gain_corrected,
  input  logic        gain_uncorr,
  output logic        history_req,
  input  logic        history_ack,
  input  logic [19:0] history_rdata,
  input  logic        history_corrected,
  input  logic        history_uncorr,
  output logic        spy_req,
  input  logic        spy_ack,
  input  logic [31:0] spy_rdata,
  input  logic        spy_bad,
  output logic        counter_req,
  input  logic        counter_ack,
  input  logic [31:0] counter_rdata,
  input  logic        counter_bad,

  // SCRUB RESULTS
  output logic        scrub_corrected,
  output logic        scrub_uncorr,

  output logic        mismatch
);
  // SYNCHRONIZER
  logic request_seen;

  sync_bit request_sync (.clk(clk), .rst(rst), .d(treq_toggle), .q(request_seen));

  // REQUEST CAPTURE
  // The fields are loaded one cycle after the synchronized toggle is seen, when they
  // have been stable for at least two cycles, and nothing else reads them. Only the
  // load multiplexer of the three copies lies between clk_ctrl and these flip-flops.
  typedef struct packed {
    logic        write;
    logic        scrub;
    logic [19:0] addr;
    logic [31:0] wdata;
  } request_t;

  request_t request;
  logic     capture, request_mismatch;

  tmr_reg #(.W($bits(request_t))) request_reg (
    .clk(clk), .rst(rst), .en(capture), .d({treq_write, treq_scrub, treq_addr, treq_wdata}),
    .q(request), .mismatch(request_mismatch)
  );

  // DECODE
  logic [3:0]  block;
  logic [15:0] word;
  logic        to_gain, to_history, to_spy, to_counters, bad_address;

  assign block = request.addr[19:16];
  assign word  = request.addr[15:0];

  always_comb begin
    to_gain     = block == 4'h1 && word < 16'd1536;
    // Entry 15 of each region and group is a spare word that only the scrubber visits.
    to_history  = block == 4'h2 && word < 16'd256 && (word[3:0] != 4'hF || request.scrub);
    to_spy      = block == 4'h3 && word < 16'h1000 && !request.scrub;
    to_counters = block == 4'h3 && word[15:8] == 8'h80 && !request.scrub;
    bad_address = !(to_gain || to_history || to_spy || to_counters);
  end

  assign mt_write = request.write;
  assign mt_scrub = request.scrub;
  assign mt_addr  = word;
  assign mt_wdata = request.wdata;

  // REPLY STAGE
  // The acknowledges and replies of the targets are registered here before the reply
  // multiplexer, the done decode and the scrub results, because they come from across the die
  // and the arbiters' voters then sat in front of four LUTs and a second long wire. This adds
  // one cycle to every table access. The acknowledges and flags are triplicated, because a
  // false acknowledge would end an access early. The data is plain, because it is loaded
  // every cycle and read only in the cycle of done, so an upset spoils at most that reply.
  typedef struct packed {
    logic gain_ack, gain_corrected, gain_uncorr;
    logic history_ack, history_corrected, history_uncorr;
    logic spy_ack, spy_bad;
    logic counter_ack, counter_bad;
  } answer_t;

  answer_t     answer;
  logic [31:0] answer_rdata;
  logic        answer_mismatch;

  tmr_reg #(.W($bits(answer_t))) answer_reg (
    .clk(clk), .rst(rst), .en(1'b1),
    .d({gain_ack, gain_corrected, gain_uncorr, history_ack, history_corrected, history_uncorr,
        spy_ack, spy_bad, counter_ack, counter_bad}),
    .q(answer), .mismatch(answer_mismatch)
  );

  always_ff @(posedge clk)
    case (1'b1)
      to_gain:    answer_rdata <= 32'(gain_rdata);
      to_history: answer_rdata <= 32'(history_rdata);
      to_spy:     answer_rdata <= spy_rdata;
      default:    answer_rdata <= counter_rdata;
    endcase

  // CONTROL
  // Replies are written as {rdata, status, corrected} concatenations.
  typedef struct packed {
    logic captured;
    logic busy;
  } ctrl_t;

  typedef struct packed {
    logic [31:0] rdata;
    logic [1:0]  status;
    logic        corrected;
  } reply_t;

  ctrl_t  ctrl, ctrl_next;
  reply_t reply, reply_next;
  logic   toggle, toggle_next, done, pending;
  logic   ctrl_mismatch, reply_mismatch, toggle_mismatch, target_mismatch;
  logic   done_corrected, done_uncorr;

  assign pending = request_seen != toggle;

  always_comb begin
    ctrl_next  = ctrl;
    reply_next = reply;
    done           = 1'b0;
    done_corrected = 1'b0;
    done_uncorr    = 1'b0;
    capture        = 1'b0;

    if (!ctrl.captured) begin
      if (pending) begin
        capture            = 1'b1;
        ctrl_next.captured = 1'b1;
      end
    end else if (!ctrl.busy) begin
      if (bad_address) begin
        reply_next = {32'd0, BUS_BAD_ADDR, 1'b0};
        done       = 1'b1;
      end else begin
        ctrl_next.busy = 1'b1;
      end
    end else if (to_gain && answer.gain_ack) begin
      reply_next = {answer_rdata, answer.gain_uncorr ? BUS_ECC : BUS_OK, answer.gain_corrected};
      done       = 1'b1;
    end else if (to_history && answer.history_ack) begin
      reply_next = {answer_rdata, answer.history_uncorr ? BUS_ECC : BUS_OK, answer.history_corrected};
      done       = 1'b1;
    end else if (to_spy && answer.spy_ack) begin
      reply_next = {answer_rdata, answer.spy_bad ? BUS_BAD_ADDR : BUS_OK, 1'b0};
      done       = 1'b1;
    end else if (to_counters && answer.counter_ack) begin
      reply_next = {answer_rdata, answer.counter_bad ? BUS_BAD_ADDR : BUS_OK, 1'b0};
      done       = 1'b1;
    end

    if (done) begin
      ctrl_next      = '0;
      done_corrected = request.scrub && !bad_address && reply_next.corrected;
      done_uncorr    = request.scrub && !bad_address && reply_next.status == BUS_ECC;
    end
    toggle_next = done ? !toggle : toggle;
  end

  tmr_reg #(.W($bits(ctrl_t))) ctrl_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d(ctrl_next), .q(ctrl), .mismatch(ctrl_mismatch)
  );

  tmr_reg #(.W($bits(reply_t))) reply_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d(reply_next), .q(reply), .mismatch(reply_mismatch)
  );

  // The control side parks treq_toggle at 0 while this domain is in reset,
  // so both toggles restart equal and nothing from before the reset runs.
  tmr_reg #(.W(1)) toggle_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d(toggle_next), .q(toggle), .mismatch(toggle_mismatch)
  );

  // TARGET REQUESTS
  // A request is registered, so it rises in the second cycle after the capture, with busy, and
  // falls in the cycle after its acknowledge. The targets load the fields every cycle and read
  // only their own copy, which therefore holds the new request by the time its request rises.
  // The next value is taken from the acknowledges directly rather than from ctrl_next, which
  // keeps the reply multiplexer off this path. The registered acknowledge holds the request
  // low in the cycle of done, while busy is still set.
  logic [3:0] target_next;

  assign target_next = {to_gain, to_history, to_spy, to_counters}
                     & (ctrl.busy ? ~({gain_ack, history_ack, spy_ack, counter_ack}
                                      | {answer.gain_ack, answer.history_ack, answer.spy_ack, answer.counter_ack})
                                  : {4{ctrl.captured}});

  tmr_reg #(.W(4)) target_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d(target_next),
    .q({gain_req, history_req, spy_req, counter_req}), .mismatch(target_mismatch)
  );

  // The scrub results feed the counters at the other end of the domain, so they leave from a
  // register rather than from the reply multiplexer. They are counted a cycle later.
  always_ff @(posedge clk or posedge rst)
    if (rst) {scrub_corrected, scrub_uncorr} <= '0;
    else     {scrub_corrected, scrub_uncorr} <= {done_corrected, done_uncorr};

  assign tack_toggle    = toggle;
  assign tack_rdata     = reply.rdata;
  assign tack_status    = reply.status;
  assign tack_corrected = reply.corrected;
  assign mismatch       = ctrl_mismatch || reply_mismatch || toggle_mismatch || request_mismatch
                       || target_mismatch || answer_mismatch;
endmodule
