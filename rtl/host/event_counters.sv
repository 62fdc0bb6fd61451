// Saturating protected counters of events signalled by toggles from other clock domains.
module event_counters #(
  parameter int N = 1,
  parameter int W = 16
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                clear,
  input  logic [N-1:0]        toggle,      // asynchronous, at most one change a microsecond
  output logic [N-1:0][W-1:0] count,
  output logic                mismatch
);
  // Edges are ignored for the first clocks after reset, while the synchronizers fill.
  logic [1:0] settle, settle_next;
  logic       settle_mismatch;
  logic [N-1:0] count_mismatch;

  assign settle_next = settle == 2'd3 ? settle : settle + 2'd1;

  tmr_reg #(.W(2)) settle_reg (
    .clk, .rst, .en(settle_next != settle), .d(settle_next), .q(settle), .mismatch(settle_mismatch)
  );

  for (genvar i = 0; i < N; i++) begin : gen_source
    logic seen, last, event_seen;
    logic [W-1:0] value;

    sync_bit toggle_sync (.clk, .rst, .d(toggle[i]), .q(seen));

    always_ff @(posedge clk or posedge rst)
      if (rst) last <= 1'b0;
      else     last <= seen;

    assign event_seen = seen != last && settle == 2'd3;

    assign value = clear ? '0 : (&count[i] ? count[i] : count[i] + W'(1));

    tmr_reg #(.W(W)) counter (
      .clk, .rst, .en(event_seen || clear), .d(value), .q(count[i]), .mismatch(count_mismatch[i])
    );
  end

  assign mismatch = settle_mismatch || |count_mismatch;
endmodule
