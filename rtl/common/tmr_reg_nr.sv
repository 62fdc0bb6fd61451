// Triplicated register without reset, for state that must survive a domain reset.
module tmr_reg_nr #(
  parameter int W = 1,
  parameter logic [W-1:0] INIT = '0
) (
  input  logic         clk,
  input  logic         en,
  input  logic [W-1:0] d,
  output logic [W-1:0] q,
  output logic         mismatch
);
  (* keep *) logic [W-1:0] copy0, copy1, copy2;
  logic [W-1:0] vote, load;

  tmr_voter #(.W(W), .COPY(0)) voter0 (.a(copy0), .b(copy1), .c(copy2), .y(vote));

  assign load = en ? d : vote;

  tmr_copy #(.W(W), .RESET(INIT), .HAS_RESET(1'b0), .COPY(0)) flop0 (.clk, .rst(1'b0), .d(load), .q(copy0));
  tmr_copy #(.W(W), .RESET(INIT), .HAS_RESET(1'b0), .COPY(1)) flop1 (.clk, .rst(1'b0), .d(load), .q(copy1));
  tmr_copy #(.W(W), .RESET(INIT), .HAS_RESET(1'b0), .COPY(2)) flop2 (.clk, .rst(1'b0), .d(load), .q(copy2));

  assign q = vote;

  // A single upset flips the parity of one copy. The flag is registered,
  // because the flags of every register are ORed across the chip into the
  // upset counters, and that tree otherwise set the critical path of each clock.
  always_ff @(posedge clk) mismatch <= (^copy0 != ^copy1) || (^copy1 != ^copy2);
endmodule
