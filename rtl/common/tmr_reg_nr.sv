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
  logic [W-1:0] vote0, vote1, vote2;

  tmr_voter #(.W(W), .COPY(0)) voter0 (.a(copy0), .b(copy1), .c(copy2), .y(vote0));
  tmr_voter #(.W(W), .COPY(1)) voter1 (.a(copy1), .b(copy2), .c(copy0), .y(vote1));
  tmr_voter #(.W(W), .COPY(2)) voter2 (.a(copy2), .b(copy0), .c(copy1), .y(vote2));

  tmr_copy #(.W(W), .RESET(INIT), .HAS_RESET(1'b0), .COPY(0)) flop0 (.clk, .rst(1'b0), .d(en ? d : vote0), .q(copy0));
  tmr_copy #(.W(W), .RESET(INIT), .HAS_RESET(1'b0), .COPY(1)) flop1 (.clk, .rst(1'b0), .d(en ? d : vote1), .q(copy1));
  tmr_copy #(.W(W), .RESET(INIT), .HAS_RESET(1'b0), .COPY(2)) flop2 (.clk, .rst(1'b0), .d(en ? d : vote2), .q(copy2));

  assign q = vote0;
  // A single upset flips the parity of one copy. Where en is tied high the
  // copies load d directly, nothing reads voters 1 and 2 and synthesis drops
  // them, which the netlist check accepts only when all copies share one d.
  assign mismatch = (^copy0 != ^copy1) || (^copy1 != ^copy2);
endmodule
