// Upset and event counters of the processing domain, held in three voted block RAM copies.
module proc_counters (
  input  logic        clk,
  input  logic        rst,

  // INCREMENTS PER CYCLE
  input  logic [5:0]  deskew_corrected,
  input  logic [5:0]  deskew_uncorr,
  input  logic [6:0]  grid_corrected,
  input  logic [6:0]  grid_uncorr,
  input  logic        table_corrected,
  input  logic        table_uncorr,
  input  logic        seed_overflow,
  input  logic        bad_event,
  input  logic [1:0]  late_result,       // left, right
  input  logic        tmr_mismatch,

  // TABLE PORT
  input  logic        mt_req,
  input  logic        mt_write,
  input  logic [7:0]  mt_addr,
  output logic        mt_ack,
  output logic [31:0] mt_rdata,
  output logic        mt_bad,

  output logic        mismatch
);
  localparam int N_COUNTERS = 11;

  // Counter k is folded into its RAM word once every N_COUNTERS cycles. Between two visits its
  // increments collect in a short triplicated pending count, wide enough for eleven cycles
  // of the largest increment.
  function automatic int pending_width(input int k);
    if (k < 2) return 10;                 // 6-bit increments
    if (k < 4) return 11;                 // 7-bit increments
    return 4;
  endfunction

  // INCREMENTS
  logic [N_COUNTERS-1:0][6:0] increment;
  logic                       own_mismatch;

  // Increments are registered on entry, so that no path from another unit or
  // from the mismatch flags of the domain reaches the pending counts.
  always_ff @(posedge clk or posedge rst)
    if (rst) increment <= '0;
    else     increment <= {
      7'(tmr_mismatch || own_mismatch),
      7'(late_result[1]), 7'(late_result[0]),
      7'(bad_event), 7'(seed_overflow),
      7'(table_uncorr), 7'(table_corrected),
      grid_uncorr, grid_corrected,
      7'(deskew_uncorr), 7'(deskew_corrected)
    };

  // VISIT SCHEDULE
  // The word read at slot s leaves the block RAM a cycle later and is voted into a register,
  // so it is folded two cycles after its read, as word visit. After a reset the first round
  // writes the pending counts alone, which clears the RAM.
  typedef struct packed {
    logic [3:0] slot;
    logic [3:0] visit;
    logic       initializing;
  } schedule_t;

  localparam schedule_t SCHEDULE_RESET = {4'd0, 4'(N_COUNTERS - 2), 1'b1};

  schedule_t schedule, schedule_next;
  logic [3:0] visit;
  logic       schedule_mismatch;

  assign visit = schedule.visit;

  function automatic logic [3:0] step(input logic [3:0] index);
    return index == 4'(N_COUNTERS - 1) ? 4'd0 : index + 4'd1;
  endfunction

  always_comb begin
    schedule_next = schedule;
    schedule_next.slot  = step(schedule.slot);
    schedule_next.visit = step(schedule.visit);
    if (schedule.slot == 4'(N_COUNTERS - 1)) schedule_next.initializing = 1'b0;
  end

  tmr_reg #(.W($bits(schedule_t)), .RESET(SCHEDULE_RESET)) schedule_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d(schedule_next), .q(schedule), .mismatch(schedule_mismatch)
  );

  // REQUEST COPY
  // The table port holds the fields from the cycle before mt_req rises, so this copy is current
  // when the request arrives.
  typedef struct packed {
    logic       write;
    logic [7:0] addr;
  } request_t;

  request_t request;
  logic     request_mismatch;

  tmr_reg #(.W($bits(request_t))) request_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d({mt_write, mt_addr}), .q(request), .mismatch(request_mismatch)
  );

  // HOST ACCESS
  // A request is served at its counter's visit, so a read returns the increments presented
  // up to two cycles before, and a write clears the count, dropping those of the cycle before.
  // The bad-address flag is registered with the acknowledge. A hit needs only the upper address
  // bits clear, because the visit index is always below N_COUNTERS, which keeps the compare
  // off the pending counts.
  // The hit is registered from the next visit, so the fold and the pending counts start at a
  // voted flag. A request that is pending and unanswered stays so for the next cycle, but the
  // visit in the cycle the request rises is missed, which adds a round of the schedule to one
  // request in eleven and a clock to the longest wait.
  logic hit, hit_next, clear, bad, ack_next, ack_mismatch, hit_mismatch;

  assign hit_next = mt_req && !mt_ack && request.addr[7:4] == 4'd0 && request.addr[3:0] == schedule_next.visit
                 && !schedule_next.initializing;

  tmr_reg #(.W(1)) hit_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d(hit_next), .q(hit), .mismatch(hit_mismatch)
  );

  assign bad      = request.addr >= 8'(N_COUNTERS);
  assign clear    = hit && request.write;
  assign ack_next = hit || (mt_req && !mt_ack && bad);

  tmr_reg #(.W(2)) ack_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d({ack_next, bad}), .q({mt_ack, mt_bad}), .mismatch(ack_mismatch)
  );

  // PENDING COUNTS
  logic [N_COUNTERS-1:0][10:0] pending_next;
  logic [N_COUNTERS-1:0]       pending_mismatch;

  for (genvar k = 0; k < N_COUNTERS; k++) begin : g_pending
    localparam int PW = pending_width(k);
    logic [PW-1:0] value, next;

    always_comb begin
      next = value + PW'(increment[k]);
      // A clear is a hit, so it falls only in its own counter's visit.
      if (visit == 4'(k)) next = clear ? '0 : PW'(increment[k]);
    end

    tmr_reg #(.W(PW)) count_reg (
      .clk(clk), .rst(rst), .en(1'b1), .d(next), .q(value), .mismatch(pending_mismatch[k])
    );

    assign pending_next[k] = 11'(next);
  end

  // The count of the next visit is selected a cycle early, from its next value.
  logic [10:0] pending_visit;

  always_ff @(posedge clk) pending_visit <= pending_next[step(visit)];

  // RAM COPIES
  localparam int SLICES = 2;

  logic [2:0][SLICES*18-1:0] copy_data;
  logic [31:0]               voted, folded;
  logic [32:0]               sum;
  logic [SLICES*18-1:0]      write_data;
  logic                      copies_differ;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0][SLICES*18-1:0] write_echo;  // port B only writes
  logic [2:0][3:0]           spare_bits;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar c = 0; c < 3; c++) begin : gen_copy
    for (genvar s = 0; s < SLICES; s++) begin : gen_slice
      // Slot runs two words ahead of visit once the reset has loaded the schedule, so the ports
      // meet only in a clock before that. Port A reads are waived from the RAM's collision check,
      // because the round after the reset writes every word and ignores the word read.
      tdp_ram #(.AW(10), .DW(18), .CHECK_READ_A(1'b0)) ram (
        .clk_a(clk), .we_a(1'b0), .addr_a({6'd0, schedule.slot}), .wdata_a('0), .rdata_a(copy_data[c][18*s +: 18]),
        .clk_b(clk), .we_b(1'b1), .addr_b({6'd0, visit}), .wdata_b(write_data[18*s +: 18]),
        .rdata_b(write_echo[c][18*s +: 18])
      );
    end
  end

  // The block RAM output is slow, so the copies are registered before the vote and the compare
  logic [2:0][31:0] copy_held;

  for (genvar c = 0; c < 3; c++) begin : g_held
    always_ff @(posedge clk) copy_held[c] <= copy_data[c][31:0];
  end

  tmr_voter #(.W(32)) copy_vote (.a(copy_held[0]), .b(copy_held[1]), .c(copy_held[2]), .y(voted));

  assign spare_bits = {copy_data[2][35:32], copy_data[1][35:32], copy_data[0][35:32]};

  // FOLD
  assign sum    = 33'(schedule.initializing ? 32'd0 : voted) + 33'(pending_visit);
  assign folded = clear ? 32'd0 : (sum[32] ? 32'hFFFF_FFFF : sum[31:0]);

  assign write_data = 36'(folded);

  // The compare of the copies is registered like the flags of the triplicated registers
  always_ff @(posedge clk or posedge rst)
    if (rst) copies_differ <= 1'b0;
    else     copies_differ <= !schedule.initializing
                           && (copy_held[0] != copy_held[1] || copy_held[1] != copy_held[2]);

  // READ
  always_ff @(posedge clk or posedge rst)
    if (rst)                     mt_rdata <= '0;
    else if (hit)                mt_rdata <= folded;
    else if (mt_req && bad)      mt_rdata <= '0;

  assign own_mismatch = schedule_mismatch || |pending_mismatch || ack_mismatch || copies_differ
                      || request_mismatch || hit_mismatch;
  assign mismatch     = own_mismatch;
endmodule
