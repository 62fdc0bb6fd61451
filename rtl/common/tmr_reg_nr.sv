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
  // The initial value is the flip-flops' power-up state.
  /* verilator lint_off PROCASSINIT */
  (* keep *) logic [W-1:0] copy0 = INIT, copy1 = INIT, copy2 = INIT;
  /* verilator lint_on PROCASSINIT */
  logic [W-1:0] vote0, vote1, vote2;

  tmr_voter #(.W(W), .COPY(0)) voter0 (.a(copy0), .b(copy1), .c(copy2), .y(vote0));
  tmr_voter #(.W(W), .COPY(1)) voter1 (.a(copy1), .b(copy2), .c(copy0), .y(vote1));
  tmr_voter #(.W(W), .COPY(2)) voter2 (.a(copy2), .b(copy0), .c(copy1), .y(vote2));

  always_ff @(posedge clk) copy0 <= en ? d : vote0;
  always_ff @(posedge clk) copy1 <= en ? d : vote1;
  always_ff @(posedge clk) copy2 <= en ? d : vote2;

  assign q = vote0;
  assign mismatch = (copy0 != copy1) || (copy1 != copy2);
endmodule
