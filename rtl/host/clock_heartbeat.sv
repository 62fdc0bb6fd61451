// Toggle at one sixty-fourth of clk_proc for the clock monitor, kept running through the proc reset.
module clock_heartbeat (
  input  logic clk,                        // clk_proc
  output logic beat,
  output logic mismatch
);
  // The count steps every other clock, so on the clocks between each copy reloads from its own voter.
  // The step flop has no reset, because clk_proc must show activity while it is in reset.
  /* verilator lint_off PROCASSINIT */
  logic       step = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic [4:0] count;

  always_ff @(posedge clk) step <= !step;

  tmr_reg_nr #(.W(5)) counter (
    .clk, .en(step), .d(count + 5'd1), .q(count), .mismatch
  );

  assign beat = count[4];
endmodule
