// Triplicated register whose copies reload from the vote every clock.
module tmr_reg #(
  parameter int W = 1,
  parameter logic [W-1:0] RESET = '0
) (
  input  logic         clk,
  input  logic         rst,        // asynchronous, active high
  input  logic         en,
  input  logic [W-1:0] d,
  output logic [W-1:0] q,          // vote of the three copies
  output logic         mismatch
);
  (* keep *) logic [W-1:0] copy0, copy1, copy2;
  logic [W-1:0] vote, load;

  // Each copy is its own kept module with its own parameter, so synthesis
  // cannot merge them. All three reload from one kept voter, which masks an
  // upset in any one copy within a clock at a third of the voter cost.
  tmr_voter #(.W(W), .COPY(0)) voter0 (.a(copy0), .b(copy1), .c(copy2), .y(vote));

  assign load = en ? d : vote;

  tmr_copy #(.W(W), .RESET(RESET), .COPY(0)) flop0 (.clk, .rst, .d(load), .q(copy0));
  tmr_copy #(.W(W), .RESET(RESET), .COPY(1)) flop1 (.clk, .rst, .d(load), .q(copy1));
  tmr_copy #(.W(W), .RESET(RESET), .COPY(2)) flop2 (.clk, .rst, .d(load), .q(copy2));

  assign q = vote;

  // A single upset flips the parity of one copy. The flag is registered,
  // because the flags of every register are ORed across the chip into the
  // upset counters, and that tree otherwise set the critical path of each clock.
  always_ff @(posedge clk or posedge rst)
    if (rst) mismatch <= 1'b0;
    else     mismatch <= (^copy0 != ^copy1) || (^copy1 != ^copy2);
endmodule
