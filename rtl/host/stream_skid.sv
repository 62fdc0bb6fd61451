// Register slice that cuts valid, ready and data between two byte stream stages.
module stream_skid #(
  parameter int W = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic [W-1:0] in_data,
  output logic         in_ready,
  output logic         out_valid,
  output logic [W-1:0] out_data,
  input  logic         out_ready,
  output logic         mismatch
);
  typedef struct packed {
    logic valid;                           // out_data holds a word
    logic full;                            // spare holds a word
  } flags_t;

  flags_t       flags, flags_next;
  logic [W-1:0] spare;
  logic         advance, park;

  // The flags are triplicated, because a lost or doubled word would leave the stages
  // behind out of step. The words themselves are pipeline data.
  assign advance = out_ready || !flags.valid;
  assign park    = !advance && in_valid && !flags.full;

  always_comb begin
    flags_next = flags;
    if (advance) begin
      flags_next.valid = flags.full || in_valid;
      flags_next.full  = 1'b0;
    end else if (park)
      flags_next.full = 1'b1;
  end

  tmr_reg #(.W($bits(flags_t))) flags_reg (
    .clk, .rst, .en(1'b1), .d(flags_next), .q(flags), .mismatch
  );

  always_ff @(posedge clk) begin
    if (advance) out_data <= flags.full ? spare : in_data;
    if (park)    spare <= in_data;
  end

  assign in_ready  = !flags.full;
  assign out_valid = flags.valid;
endmodule
