// Upset and event counters of the processing domain.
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

  // INCREMENTS
  logic [N_COUNTERS-1:0][6:0] increment;
  logic                       own_mismatch;

  // The mismatch flags of the whole domain meet here, so they are registered
  // first, which delays the count by one cycle.
  logic mismatch_seen;

  always_ff @(posedge clk or posedge rst)
    if (rst) mismatch_seen <= 1'b0;
    else     mismatch_seen <= tmr_mismatch || own_mismatch;

  assign increment = {
    7'(mismatch_seen),
    7'(late_result[1]), 7'(late_result[0]),
    7'(bad_event), 7'(seed_overflow),
    7'(table_uncorr), 7'(table_corrected),
    grid_uncorr, grid_corrected,
    7'(deskew_uncorr), 7'(deskew_corrected)
  };

  // COUNTERS
  // A host write to a counter clears it.
  logic [N_COUNTERS-1:0][31:0] count;
  logic [N_COUNTERS-1:0]       count_mismatch;
  logic                        clear_now;
  logic                        ack_mismatch;

  assign clear_now = mt_req && mt_write && !mt_ack;

  // Every copy reloads each cycle from the one vote through the adder, so an
  // idle counter adds zero and needs no hold path. The counters saturate.
  for (genvar i = 0; i < N_COUNTERS; i++) begin : g_counter
    logic [32:0] sum;
    logic [31:0] next;
    logic        clear;

    assign clear = clear_now && mt_addr == 8'(i);
    assign sum   = 33'(count[i]) + 33'(increment[i]);
    assign next  = clear ? 32'd0 : (sum[32] ? 32'hFFFF_FFFF : sum[31:0]);

    tmr_reg #(.W(32)) counter_reg (
      .clk(clk), .rst(rst), .en(1'b1), .d(next), .q(count[i]), .mismatch(count_mismatch[i])
    );
  end

  // READ
  logic ack_next;

  assign ack_next = mt_req && !mt_ack;

  tmr_reg #(.W(1)) ack_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d(ack_next), .q(mt_ack), .mismatch(ack_mismatch)
  );

  assign mt_bad       = mt_addr >= 8'(N_COUNTERS);
  assign mt_rdata     = mt_bad ? 32'd0 : count[4'(mt_addr)];
  assign own_mismatch = |count_mismatch || ack_mismatch;
  assign mismatch     = own_mismatch;
endmodule
