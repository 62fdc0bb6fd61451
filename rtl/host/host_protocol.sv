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

  typedef enum logic [2:0] {IDLE, HEADER, DECIDE, DATA, ACCESS, DRAIN, REPLY_HEADER, SEND} mode_t;
  typedef enum logic [1:0] {AFTER_NONE, AFTER_REPLY, AFTER_RESEND} after_t;

  typedef struct packed {
    mode_t       mode;
    after_t      after;
    logic [10:0] left;                     // payload bytes not yet taken
    logic        left_zero;                // left is 0
    logic        left_one;                 // left is 1
    logic [3:0]  step;                     // header byte, data byte or reply word
    logic        decide;                   // DECIDE with the header checks held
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

  state_t state, next;

  // PAYLOAD REGISTERS
  logic [95:0] header;
  logic [31:0] word;
  logic        take;

  assign take = payload_valid && payload_ready;

  always_ff @(posedge clk)
    if (take) begin
      if (state.mode == HEADER) header <= {header[87:0], payload_data};
      if (state.mode == DATA)   word <= {word[23:0], payload_data};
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

  // The header checks are registered, so the decision waits one clock in DECIDE for them
  logic magic_held, repeated_held, bad_held, write_held;

  always_ff @(posedge clk) begin
    magic_held    <= header_magic == MAGIC;
    repeated_held <= repeated;
    bad_held      <= header_bad;
    write_held    <= header_op == OP_WRITE;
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
  always_comb begin
    next = state;
    bus_request = 1'b0;
    store_write = 1'b0;
    store_address = 7'd3 + state.done;
    store_data = bus_rdata;

    case (state.mode)
      IDLE:
        if (payload_start) begin
          next.left = payload_length;
          next.step = '0;
          next.mode = mode_t'(short_payload ? DRAIN : HEADER);
          next.after = AFTER_NONE;
        end

      HEADER: begin
        if (take) begin
          next.left = state.left - 11'd1;
          next.step = state.step + 4'd1;
          if (state.step == 4'd11) next.mode = DECIDE;
        end
      end

      // The decision itself is taken below on its own voted flag, so that the
      // mode and step decode stays off the paths of the held checks.
      DECIDE:
        if (!state.decide) begin
          next.step = 4'd13;
          next.decide = 1'b1;
        end

      DATA: begin
        if (take) begin
          next.left = state.left - 11'd1;
          next.step = state.step + 4'd1;
          if (state.step == 4'd3) begin
            next.mode = ACCESS;
            next.step = '0;
          end
        end
      end

      ACCESS: begin
        bus_request = !state.issued;
        next.issued = 1'b1;
        if (bus_done) begin
          next.issued = 1'b0;
          if (bus_status != 2'd0) begin
            next.status = {6'd0, bus_status};
            next.mode = DRAIN;
          end else begin
            store_write = state.op == OP_READ;
            next.done = state.done + 7'd1;
            next.address = state.address + 32'd1;
            if (state.last_word) next.mode = DRAIN;
            else next.mode = mode_t'(state.write ? DATA : ACCESS);
          end
        end
      end

      // Every way into DRAIN leaves the step at zero, so the exit does not clear it again and
      // the byte count stays off the step's next state.
      DRAIN: begin
        if (take) next.left = state.left - 11'd1;
        if (state.left_zero || (take && state.left_one)) begin
          case (state.after)
            AFTER_REPLY:  next.mode = REPLY_HEADER;
            AFTER_RESEND: next.mode = SEND;
            default:      next.mode = IDLE;
          endcase
        end
      end

      REPLY_HEADER: begin
        store_write = 1'b1;
        store_address = {3'd0, state.step};
        case (state.step)
          4'd0:    store_data = {MAGIC, state.sequence_number};
          4'd1:    store_data = {state.op | 8'h80, {1'b0, state.done}, state.status, 8'h00};
          default: store_data = start_address;
        endcase
        next.step = state.step + 4'd1;
        if (state.step == 4'd2) begin
          next.mode = SEND;
          next.reply_valid = 1'b1;
          next.last_sequence = state.sequence_number;
          next.last_length = state.op == OP_READ ? 9'd12 + {state.done, 2'b00} : 9'd12;
        end
      end

      SEND:
        if (reply_done) next.mode = IDLE;

      default:
        next.mode = IDLE;
    endcase

    if (state.decide) begin
      next.decide = 1'b0;
      next.sequence_number = header_sequence;
      next.op = header_op;
      next.write = write_held;
      next.count = header_count[6:0] - 7'd1;
      next.address = header[31:0];
      next.done = '0;
      next.step = '0;
      next.issued = 1'b0;
      next.status = STATUS_OK;
      if (!magic_held)
        next.mode = DRAIN;
      else if (repeated_held) begin
        next.mode = DRAIN;
        next.after = AFTER_RESEND;
      end else if (bad_held) begin
        next.mode = DRAIN;
        next.after = AFTER_REPLY;
        next.status = STATUS_MALFORMED;
      end else begin
        next.mode = mode_t'(write_held ? DATA : ACCESS);
        next.after = AFTER_REPLY;
      end
    end

    // bus_done comes a clock after its request at the earliest, and done and count change only
    // with bus_done or the decision, so the flag is a clock late but always settled when used.
    next.last_word = state.done == state.count;

    // The count flags follow left, which is loaded at the start and steps down with each byte taken
    if (state.mode == IDLE && payload_start) begin
      next.left_zero = payload_length == 11'd0;
      next.left_one  = payload_length == 11'd1;
    end else if (take) begin
      next.left_zero = state.left_one;
      next.left_one  = state.left == 11'd2;
    end
  end

  // The next state holds every field it does not change, so the register reloads every clock
  // and no enable sits in front of its copies.
  tmr_reg #(.W($bits(state_t)), .RESET('0)) state_reg (
    .clk, .rst, .en(1'b1), .d(next), .q(state), .mismatch
  );

  assign payload_ready = state.mode == HEADER || state.mode == DATA || state.mode == DRAIN;
  assign busy          = state.mode != IDLE;
  assign bus_write     = state.write;
  assign bus_address   = state.address;
  assign bus_wdata     = word;
  assign reply_request = state.mode == SEND;
  assign reply_length  = state.last_length;
endmodule
