// One copy of a triplicated register, kept apart so synthesis cannot merge it.
(* keep_hierarchy *)
module tmr_copy #(
  parameter int W = 1,
  parameter logic [W-1:0] RESET = '0,
  parameter bit HAS_RESET = 1'b1,
  /* verilator lint_off UNUSEDPARAM */
  parameter int COPY = 0           // makes each copy a distinct module
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic         clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         rst,        // unused without HAS_RESET
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [W-1:0] d,
  output logic [W-1:0] q
);
  if (HAS_RESET) begin : with_reset
    always_ff @(posedge clk or posedge rst)
      if (rst) q <= RESET;
      else     q <= d;
  end else begin : without_reset
    // The initial value is the flip-flops' power-up state.
    /* verilator lint_off PROCASSINIT */
    logic [W-1:0] state = RESET;
    /* verilator lint_on PROCASSINIT */
    always_ff @(posedge clk) state <= d;
    assign q = state;
  end
endmodule
