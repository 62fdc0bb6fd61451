// Host request engine: parses a UDP request, runs its word accesses and keeps the last reply.
module host_protocol #(
  parameter logic [15:0] MAGIC = 16'h4C31
) (
  input  logic        clk,                 // clk_eth
  input  logic        rst,

  // REQUEST PAYLOAD
  input  logic        payload_start,
  input  logic [10:0] payload_length,
  input  logic        payload_valid,
  input  logic [7:0]  payload_data,
  output logic        payload_ready,
  output logic        busy,

  // WORD BUS
  output logic        bus_request,         // one clock
  output logic        bus_write,
  output logic [31:0] bus_address,
  output logic [31:0] bus_wdata,
  input  logic        bus_done,            // one clock
  input  logic [31:0] bus_rdata,
  input  logic [1:0]  bus_status,

  // REPLY
  output logic        reply_request,
  output logic [8:0]  reply_length,
  input  logic        reply_done,
  input  logic [6:0]  reply_address,
  output logic [31:0] reply_data,

  output logic        mismatch
);
  localparam logic [7:0] OP_READ = 8'h01, OP_WRITE = 8'h02;
  localparam logic [7:0] STATUS_OK = 8'd0, STATUS_MALFORMED = 8'd4;

  // The mode is one-hot, and so is what follows DRAIN (neither flag: back to IDLE). The
  // header decision takes two clocks, check while the header tests are registered and decide.
  typedef struct packed {
    logic        idle;
    logic        header;
    logic        check;
    logic        decide;
    logic        data;
    logic        access;
    logic        drain;
    logic        reply_header;
    logic        send;
    logic        after_reply;
    logic        after_resend;
    logic [10:0] left;                     // payload bytes not yet taken
    logic        left_zero;                // left is 0
    logic        left_one;                 // left is 1
    logic [3:0]  step;                     // header byte, data byte or reply word
    logic        step_end;                 // step is the last of HEADER (11), DATA (3) or REPLY_HEADER (2)
    logic        issued;
    logic [15:0] sequence_number;
    logic [7:0]  op;
    logic        write;                    // op is OP_WRITE
    logic [6:0]  count;                    // words requested, less one
    logic [6:0]  done;
    logic        last_word;                // done equalled count a clock ago
    logic [7:0]  status;
    logic [31:0] address;                  // word of the next access, start address plus done
    logic        reply_valid;
    logic [15:0] last_sequence;
    logic [8:0]  last_length;
  } state_t;

  function automatic state_t state_reset();
    state_reset      = '0;
    state_reset.idle = 1'b1;
  endfunction

  localparam state_t STATE_RESET = state_reset();

  state_t state, next;

  // PAYLOAD REGISTERS
  logic [95:0] header;
  logic [31:0] word;
  logic        take;

  assign take = payload_valid && payload_ready;

  always_ff @(posedge clk)
    if (take) begin
      if (state.header) header <= {header[87:0], payload_data};
      if (state.data)   word <= {word[23:0], payload_data};
    end

  // REPLY STORE
  logic [31:0] reply_store [0:127];
  logic        store_write;
  logic [6:0]  store_address;
  logic [31:0] store_data;

  always_ff @(posedge clk) begin
    if (store_write) reply_store[store_address] <= store_data;
    reply_data <= reply_store[reply_address];
  end

  // DECODE
  logic [15:0] header_magic, header_sequence;
  logic [7:0]  header_op, header_count;
  logic        header_bad, repeated;

  assign header_magic    = header[95:80];
  assign header_sequence = header[79:64];
  assign header_op       = header[63:56];
  assign header_count    = header[55:48];
  assign repeated        = state.reply_valid && header_sequence == state.last_sequence;
  assign header_bad      = !(header_op == OP_READ || header_op == OP_WRITE)
                        || header_count == 8'd0 || header_count > 8'd64
                        || state.left != (header_op == OP_WRITE ? {1'b0, header_count, 2'b00} : 11'd0);

  // The header checks are registered, so the decision waits one clock in check for them.
  // Like the header itself they are plain and reload every clock. A new request is accepted
  // with a good magic word and a new sequence number, and then goes on unless it is bad.
  logic magic_held, repeated_held, bad_held, write_held, accept_held;

  always_ff @(posedge clk) begin
    magic_held    <= header_magic == MAGIC;
    repeated_held <= repeated;
    bad_held      <= header_bad;
    write_held    <= header_op == OP_WRITE;
    accept_held   <= header_magic == MAGIC && !repeated;
  end

  // The payload length is settled from the UDP header on, several clocks ahead of
  // payload_start, so its compare is registered.
  logic short_payload;

  always_ff @(posedge clk) short_payload <= payload_length < 11'd12;

  // The reply's address word is the start address, which the state holds as address less done.
  // It is registered every clock from the voted state, so no subtractor feeds the reply store.
  logic [31:0] start_address;

  always_ff @(posedge clk) start_address <= state.address - {25'd0, state.done};

  // CONTROL
  // Each mode bit is set from a few terms of flags, so no decode of an encoded mode or step
  // sits in its cone. The payload is taken only in HEADER, DATA and DRAIN.
  logic drain_end, last_taken, access_done, access_ok, step_clear, step_count;

  assign payload_ready = state.header || state.data || state.drain;
  assign drain_end     = state.left_zero || (payload_valid && state.left_one);
  assign last_taken    = payload_valid && state.step_end;
  assign access_done   = bus_done && (bus_status != 2'd0 || state.last_word);
  assign access_ok     = bus_done && bus_status == 2'd0 && !state.last_word;

  always_comb begin
    next = state;
    bus_request = 1'b0;
    store_write = 1'b0;
    store_address = 7'd3 + state.done;
    store_data = bus_rdata;

    // MODE
    next.idle         = (state.idle && !payload_start) || (state.send && reply_done)
                     || (state.drain && drain_end && !state.after_reply && !state.after_resend);
    next.header       = (state.idle && payload_start && !short_payload) || (state.header && !last_taken);
    next.check        = state.header && last_taken;
    next.decide       = state.check;
    next.data         = (state.decide && accept_held && !bad_held && write_held) || (state.data && !last_taken)
                     || (state.access && access_ok && state.write);
    next.access       = (state.decide && accept_held && !bad_held && !write_held) || (state.data && last_taken)
                     || (state.access && !access_done && !(access_ok && state.write));
    next.drain        = (state.decide && (!accept_held || bad_held)) || (state.idle && payload_start && short_payload)
                     || (state.access && access_done) || (state.drain && !drain_end);
    next.reply_header = (state.drain && drain_end && state.after_reply) || (state.reply_header && !state.step_end);
    next.send         = (state.drain && drain_end && state.after_resend) || (state.reply_header && state.step_end)
                     || (state.send && !reply_done);

    // STEP
    // The step is cleared in IDLE, at the decision and at the last data byte, and counts
    // in HEADER, DATA and REPLY_HEADER. Every way into DRAIN leaves it at zero, so the exit
    // does not clear it again. Every mode is entered with the step below its last, so
    // step_end is clear on entry without a term of its own. The mode flags stand in for
    // payload_ready in each term.
    step_clear = state.idle || state.decide || (state.data && last_taken);
    step_count = (state.header && payload_valid) || (state.data && payload_valid) || state.reply_header;
    if (step_clear)      next.step = '0;
    else if (step_count) next.step = state.step + 4'd1;

    if (state.header && payload_valid) next.step_end = state.step == 4'd10;
    if (state.data && payload_valid)   next.step_end = state.step == 4'd2;
    if (state.reply_header)            next.step_end = state.step == 4'd1;

    // BYTE COUNT AND ACCESSES
    if (state.idle && payload_start) begin
      next.left = payload_length;
      next.after_reply = 1'b0;
      next.after_resend = 1'b0;
    end

    if ((state.header || state.data || state.drain) && payload_valid) next.left = state.left - 11'd1;

    // The op is a read or a write in ACCESS, because a bad header never reaches it, so the
    // write flag stands for the op compare.
    if (state.access) begin
      bus_request = !state.issued;
      next.issued = 1'b1;
      if (bus_done) begin
        next.issued = 1'b0;
        if (bus_status != 2'd0)
          next.status = {6'd0, bus_status};
        else begin
          store_write = !state.write;
          next.done = state.done + 7'd1;
          next.address = state.address + 32'd1;
        end
      end
    end

    if (state.reply_header) begin
      store_write = 1'b1;
      store_address = {3'd0, state.step};
      case (state.step)
        4'd0:    store_data = {MAGIC, state.sequence_number};
        4'd1:    store_data = {state.op | 8'h80, {1'b0, state.done}, state.status, 8'h00};
        default: store_data = start_address;
      endcase
      if (state.step_end) begin
        next.reply_valid = 1'b1;
        next.last_sequence = state.sequence_number;
        next.last_length = state.op == OP_READ ? 9'd12 + {state.done, 2'b00} : 9'd12;
      end
    end

    // DECISION
    if (state.decide) begin
      next.sequence_number = header_sequence;
      next.op = header_op;
      next.write = write_held;
      next.count = header_count[6:0] - 7'd1;
      next.address = header[31:0];
      next.done = '0;
      next.issued = 1'b0;
      next.status = STATUS_OK;
      if (magic_held && repeated_held)
        next.after_resend = 1'b1;
      else if (magic_held) begin
        next.after_reply = 1'b1;
        if (bad_held) next.status = STATUS_MALFORMED;
      end
    end

    // bus_done comes a clock after its request at the earliest, and done and count change only
    // with bus_done or the decision, so the flag is a clock late but always settled when used.
    next.last_word = state.done == state.count;

    // The count flags follow left, which is loaded at the start and steps down with each byte taken
    if (state.idle && payload_start) begin
      next.left_zero = payload_length == 11'd0;
      next.left_one  = payload_length == 11'd1;
    end else if (take) begin
      next.left_zero = state.left_one;
      next.left_one  = state.left == 11'd2;
    end
  end

  // The next state holds every field it does not change, so the register reloads every clock
  // and no enable sits in front of its copies.
  tmr_reg #(.W($bits(state_t)), .RESET(STATE_RESET)) state_reg (
    .clk, .rst, .en(1'b1), .d(next), .q(state), .mismatch
  );

  assign busy          = !state.idle;
  assign bus_write     = state.write;
  assign bus_address   = state.address;
  assign bus_wdata     = word;
  assign reply_request = state.send;
  assign reply_length  = state.last_length;
endmodule
